// ============================================================================
// fkns_march.sv    March C- sequencer for single-port macros
// ============================================================================

// Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
// Commands leave from flops. check is high in the cycle that holds the
// read data of the previous cycle's read, with expect its solid value, and
// finished pulses two cycles after the last check so that a checker with a
// registered compare stage has folded every result.
module fkns_march #(
  parameter int ADDR_W = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              active,
  output logic              mem_ce,
  output logic              mem_we,
  output logic [ADDR_W-1:0] mem_addr,
  output logic              mem_data,
  output logic              check,
  output logic              expect_value,
  output logic              finished
);

  localparam logic [ADDR_W-1:0] LAST_ADDR = '1;

  logic [2:0]        element;
  logic              second_op;
  logic [ADDR_W-1:0] address;
  logic              issuing;
  logic [1:0]        drain;

  // ==========================================================================
  // Element decode
  // ==========================================================================

  logic              two_ops;
  logic              descending;
  logic              op_write;
  logic              op_value;
  logic              element_end;
  logic [ADDR_W-1:0] next_start;

  always_comb begin
    two_ops    = (element != 3'd0) && (element != 3'd5);
    descending = (element == 3'd3) || (element == 3'd4);

    // first op reads (or writes in element 0), second op writes the complement
    op_write = (element == 3'd0) || second_op;
    case (element)
      3'd0:    op_value = 1'b0;
      3'd1:    op_value = second_op;
      3'd2:    op_value = !second_op;
      3'd3:    op_value = second_op;
      3'd4:    op_value = !second_op;
      default: op_value = 1'b0;
    endcase

    element_end = descending ? (address == '0) : (address == LAST_ADDR);
    next_start  = ((element == 3'd2) || (element == 3'd3)) ? LAST_ADDR : '0;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      issuing   <= 1'b0;
      drain     <= '0;
      element   <= '0;
      second_op <= 1'b0;
      address   <= '0;
      mem_ce    <= 1'b0;
      mem_we    <= 1'b0;
      check     <= 1'b0;
      finished  <= 1'b0;
    end else begin
      check    <= mem_ce && !mem_we;
      finished <= 1'b0;
      mem_ce   <= 1'b0;
      mem_we   <= 1'b0;

      if (start && !active) begin
        active    <= 1'b1;
        issuing   <= 1'b1;
        element   <= '0;
        second_op <= 1'b0;
        address   <= '0;
      end else if (issuing) begin
        mem_ce <= 1'b1;
        mem_we <= op_write;
        if (two_ops && !second_op) begin
          second_op <= 1'b1;
        end else begin
          second_op <= 1'b0;
          if (!element_end) begin
            address <= descending ? address - 1'b1 : address + 1'b1;
          end else if (element == 3'd5) begin
            issuing <= 1'b0;
            drain   <= '0;
          end else begin
            element <= element + 3'd1;
            address <= next_start;
          end
        end
      end else if (active) begin
        drain <= drain + 2'd1;
        if (drain == 2'd2) begin
          finished <= 1'b1;
          active   <= 1'b0;
        end
      end
    end
  end

  // command data and the expected value of the read in flight
  always_ff @(posedge clk) begin
    mem_addr     <= address;
    mem_data     <= op_value;
    expect_value <= mem_data;
  end

endmodule
