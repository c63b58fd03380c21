// ============================================================================
// part_fft_multiply.sv    Twiddle multiplier of one lane
// ============================================================================

module part_fft_multiply (
  input  logic        clk,
  input  logic [31:0] x,
  input  logic [31:0] x_copy,
  input  logic [31:0] twiddle,
  output logic [31:0] y
);

  // ==========================================================================
  // Partial sums
  // ==========================================================================

  // Each twiddle part is split into a signed high byte and an unsigned low
  // byte, so the first cycle forms sums of two 16 x 8 products. The parts lie
  // within +-16384, so the high sums fit 24 bits and the low sums 25. The
  // cosine products take x and the sine products its copy.
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] copy_re;
  logic signed [15:0] copy_im;
  logic signed [7:0]  cos_high;
  logic signed [7:0]  sin_high;
  logic signed [8:0]  cos_low;
  logic signed [8:0]  sin_low;
  logic signed [23:0] re_high;
  logic signed [24:0] re_low;
  logic signed [23:0] im_high;
  logic signed [24:0] im_low;

  assign x_re     = x[15:0];
  assign x_im     = x[31:16];
  assign copy_re  = x_copy[15:0];
  assign copy_im  = x_copy[31:16];
  assign cos_high = twiddle[15:8];
  assign cos_low  = {1'b0, twiddle[7:0]};
  assign sin_high = twiddle[31:24];
  assign sin_low  = {1'b0, twiddle[23:16]};

  always_ff @(posedge clk) begin
    re_high <= 24'(x_re * cos_high) - 24'(copy_im * sin_high);
    re_low  <= 25'(x_re * cos_low) - 25'(copy_im * sin_low);
    im_high <= 24'(copy_re * sin_high) + 24'(x_im * cos_high);
    im_low  <= 25'(copy_re * sin_low) + 25'(x_im * cos_low);
  end

  // ==========================================================================
  // Sums, rounding and saturation
  // ==========================================================================

  logic signed [17:0] re_sum;
  logic signed [17:0] im_sum;

  assign re_sum = 18'(((33'(re_high) <<< 8) + 33'(re_low) + 33'sd8192) >>> 14);
  assign im_sum = 18'(((33'(im_high) <<< 8) + 33'(im_low) + 33'sd8192) >>> 14);

  function automatic logic [15:0] saturate(input logic [17:0] shifted);
    if (shifted[17:15] != {3{shifted[17]}}) begin
      saturate = {shifted[17], {15{!shifted[17]}}};
    end else begin
      saturate = shifted[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    y <= {saturate(im_sum), saturate(re_sum)};
  end

endmodule
