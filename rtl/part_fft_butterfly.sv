// ============================================================================
// part_fft_butterfly.sv    Delay-feedback butterfly stage of one lane
// ============================================================================

module part_fft_butterfly #(
  parameter int DELAY = 32,
  parameter bit COPY  = 1'b0
) (
  input  logic        clk,
  input  logic [31:0] x,
  input  logic        butterfly,
  input  logic        rotate,
  input  logic        shift,
  output logic [31:0] y,
  output logic [31:0] y_copy
);

  // Every tap after the first holds the complement of the one before. The
  // library's flops give only the inverted output, so the line then needs no
  // inverters between them.
  logic [31:0] line [DELAY];
  logic [31:0] head;

  assign head = DELAY % 2 == 0 ? ~line[DELAY-1] : line[DELAY-1];

  // ==========================================================================
  // Sums
  // ==========================================================================

  // With rotate the input is taken times -j, which swaps its parts and moves
  // the sign onto the imaginary sum.
  logic signed [15:0] head_re;
  logic signed [15:0] head_im;
  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;
  logic signed [17:0] re_plus;
  logic signed [17:0] re_minus;
  logic signed [17:0] im_plus;
  logic signed [17:0] im_minus;

  assign head_re    = head[15:0];
  assign head_im    = head[31:16];
  assign operand_re = rotate ? x[31:16] : x[15:0];
  assign operand_im = rotate ? x[15:0] : x[31:16];

  // Halving rounds half to even, so only a sum ending in binary 11 rounds up.
  // The two low bits are summed apart and the round-up enters each adder as a
  // carry, which keeps a second addition off the path.
  logic [1:0] re_plus_low;
  logic [1:0] re_minus_low;
  logic [1:0] im_plus_low;
  logic [1:0] im_minus_low;
  logic       re_plus_up;
  logic       re_minus_up;
  logic       im_plus_up;
  logic       im_minus_up;

  assign re_plus_low  = head_re[1:0] + operand_re[1:0];
  assign re_minus_low = head_re[1:0] - operand_re[1:0];
  assign im_plus_low  = head_im[1:0] + operand_im[1:0];
  assign im_minus_low = head_im[1:0] - operand_im[1:0];

  assign re_plus_up  = shift && re_plus_low == 2'd3;
  assign re_minus_up = shift && re_minus_low == 2'd3;
  assign im_plus_up  = shift && im_plus_low == 2'd3;
  assign im_minus_up = shift && im_minus_low == 2'd3;

  assign re_plus  = 18'(head_re) + 18'(operand_re) + 18'(re_plus_up);
  assign re_minus = 18'(head_re) - 18'(operand_re) + 18'(re_minus_up);
  assign im_plus  = 18'(head_im) + 18'(operand_im) + 18'(im_plus_up);
  assign im_minus = 18'(head_im) - 18'(operand_im) + 18'(im_minus_up);

  // ==========================================================================
  // Shift and saturation
  // ==========================================================================

  function automatic logic [15:0] scale(input logic signed [17:0] value, input logic halve);
    logic [16:0] shifted;
    shifted = halve ? value[17:1] : value[16:0];
    if (shifted[16] != shifted[15]) begin
      scale = {shifted[16], {15{!shifted[16]}}};
    end else begin
      scale = shifted[15:0];
    end
  endfunction

  logic [31:0] sum;
  logic [31:0] difference;

  assign sum[15:0]         = scale(re_plus, shift);
  assign sum[31:16]        = scale(rotate ? im_minus : im_plus, shift);
  assign difference[15:0]  = scale(re_minus, shift);
  assign difference[31:16] = scale(rotate ? im_plus : im_minus, shift);

  // ==========================================================================
  // Delay line and output
  // ==========================================================================

  always_ff @(posedge clk) begin
    line[0] <= butterfly ? difference : x;
    y       <= butterfly ? sum : head;
  end

  // A stage that feeds a twiddle multiplier drives its sine products from a
  // second register, which halves the load on each output bit.
  if (COPY) begin : g_copy
    always_ff @(posedge clk) begin
      y_copy <= butterfly ? sum : head;
    end
  end else begin : g_single
    assign y_copy = y;
  end

  for (genvar i = 1; i < DELAY; i++) begin : delay
    always_ff @(posedge clk) begin
      line[i] <= ~line[i-1];
    end
  end

endmodule
