// ============================================================================
// fkns_strip.sv    Register chain for runs along the strips
// ============================================================================

// The low CONTROL_BITS bits are reset, the rest carry data qualified by them.
module fkns_strip #(
  parameter int WIDTH        = 1,
  parameter int DEPTH        = 1,
  parameter int CONTROL_BITS = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int DATA_BITS = WIDTH - CONTROL_BITS;

  generate
    if (DEPTH == 0) begin : g_wire
      assign q = d;
    end else begin : g_chain
      logic [CONTROL_BITS-1:0] control_stage [DEPTH];

      // control bits
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          for (int i = 0; i < DEPTH; i++) begin
            control_stage[i] <= '0;
          end
        end else begin
          control_stage[0] <= d[CONTROL_BITS-1:0];
          for (int i = 1; i < DEPTH; i++) begin
            control_stage[i] <= control_stage[i-1];
          end
        end
      end

      assign q[CONTROL_BITS-1:0] = control_stage[DEPTH-1];

      // data bits
      if (DATA_BITS > 0) begin : g_data
        logic [DATA_BITS-1:0] data_stage [DEPTH];

        always_ff @(posedge clk) begin
          data_stage[0] <= d[WIDTH-1:CONTROL_BITS];
          for (int i = 1; i < DEPTH; i++) begin
            data_stage[i] <= data_stage[i-1];
          end
        end

        assign q[WIDTH-1:CONTROL_BITS] = data_stage[DEPTH-1];
      end
    end
  endgenerate

endmodule
