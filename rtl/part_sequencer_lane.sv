// ============================================================================
// part_sequencer_lane.sv    Split, merge and packing of one lane
// ============================================================================

module part_sequencer_lane (
  input  logic [2:0]  op,
  input  logic [31:0] first,
  input  logic [31:0] second,
  output logic [31:0] result
);

  // ==========================================================================
  // Operations
  // ==========================================================================

  localparam logic [2:0] OP_FIRST     = 3'd0;
  localparam logic [2:0] OP_SECOND    = 3'd1;
  localparam logic [2:0] OP_EVEN      = 3'd2;
  localparam logic [2:0] OP_ODD       = 3'd3;
  localparam logic [2:0] OP_LOW       = 3'd4;
  localparam logic [2:0] OP_HIGH      = 3'd5;
  localparam logic [2:0] OP_REAL_PAIR = 3'd6;
  localparam logic [2:0] OP_IMAG_PAIR = 3'd7;

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;

  assign a_re = first[15:0];
  assign a_im = first[31:16];
  assign b_re = second[15:0];
  assign b_im = second[31:16];

  // ==========================================================================
  // Sums
  // ==========================================================================

  // The splits halve with round half to even, so only a sum ending in binary
  // 11 rounds up. The two low bits are summed apart and the round-up enters
  // the adder as a carry.
  logic signed [17:0] sum_re;
  logic signed [17:0] sum_im;
  logic        [1:0]  low_re;
  logic        [1:0]  low_im;
  logic               halve;

  always_comb begin
    sum_re = 18'(a_re);
    sum_im = 18'(a_im);
    low_re = 2'd0;
    low_im = 2'd0;
    halve  = 1'b0;
    case (op)
      OP_FIRST: begin
        sum_re = 18'(a_re);
        sum_im = 18'(a_im);
      end
      OP_SECOND: begin
        sum_re = 18'(b_re);
        sum_im = 18'(b_im);
      end
      OP_EVEN: begin
        low_re = a_re[1:0] + b_re[1:0];
        low_im = a_im[1:0] - b_im[1:0];
        sum_re = 18'(a_re) + 18'(b_re) + 18'(low_re == 2'd3);
        sum_im = 18'(a_im) - 18'(b_im) + 18'(low_im == 2'd3);
        halve  = 1'b1;
      end
      OP_ODD: begin
        low_re = a_im[1:0] + b_im[1:0];
        low_im = b_re[1:0] - a_re[1:0];
        sum_re = 18'(a_im) + 18'(b_im) + 18'(low_re == 2'd3);
        sum_im = 18'(b_re) - 18'(a_re) + 18'(low_im == 2'd3);
        halve  = 1'b1;
      end
      OP_LOW: begin
        sum_re = 18'(a_re) - 18'(b_im);
        sum_im = 18'(a_im) + 18'(b_re);
      end
      OP_HIGH: begin
        sum_re = 18'(a_re) + 18'(b_im);
        sum_im = 18'(b_re) - 18'(a_im);
      end
      OP_REAL_PAIR: begin
        sum_re = 18'(a_re);
        sum_im = 18'(b_re);
      end
      OP_IMAG_PAIR: begin
        sum_re = 18'(a_im);
        sum_im = 18'(b_im);
      end
    endcase
  end

  // ==========================================================================
  // Round and saturate
  // ==========================================================================

  logic signed [17:0] scaled_re;
  logic signed [17:0] scaled_im;

  assign scaled_re = halve ? (sum_re >>> 1) : sum_re;
  assign scaled_im = halve ? (sum_im >>> 1) : sum_im;

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      saturate = 16'h7fff;
    end else if (value < -18'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  assign result = {saturate(scaled_im), saturate(scaled_re)};

endmodule
