// ============================================================================
// part_gain_lane.sv    Gain pipeline for one bin per cycle
// ============================================================================

module part_gain_lane (
  input  logic        clk,

  input  logic        first,
  input  logic [3:0]  noise_shift,
  input  logic [4:0]  dither_shift,
  input  logic [3:0]  power_shift,
  input  logic [15:0] tile_hash,

  input  logic [15:0] re,
  input  logic [15:0] im,
  input  logic        use_re,
  input  logic        use_im,
  input  logic [15:0] noise,
  input  logic [15:0] bin_hash,

  input  logic [31:0] entry,

  output logic [15:0] noise_new,
  output logic [31:0] result
);

  localparam int APPLY_STAGE = 13;

  // ==========================================================================
  // Sample delay to the apply stages
  // ==========================================================================

  logic [15:0] re_delay     [1:APPLY_STAGE+1];
  logic [15:0] im_delay     [1:APPLY_STAGE+1];
  logic        use_re_delay [1:APPLY_STAGE+1];
  logic        use_im_delay [1:APPLY_STAGE+1];

  always_ff @(posedge clk) begin
    re_delay[1]     <= re;
    im_delay[1]     <= im;
    use_re_delay[1] <= use_re;
    use_im_delay[1] <= use_im;
    for (int k = 2; k <= APPLY_STAGE + 1; k++) begin
      re_delay[k]     <= re_delay[k-1];
      im_delay[k]     <= im_delay[k-1];
      use_re_delay[k] <= use_re_delay[k-1];
      use_im_delay[k] <= use_im_delay[k-1];
    end
  end

  // ==========================================================================
  // Stage 0: squares and dither hash
  // ==========================================================================

  logic signed [15:0] re_in;
  logic signed [15:0] im_in;
  logic        [31:0] re_square;
  logic        [31:0] im_square;
  logic        [15:0] hash;
  logic        [15:0] noise_old;

  assign re_in = use_re ? re : 16'sd0;
  assign im_in = use_im ? im : 16'sd0;

  always_ff @(posedge clk) begin
    re_square <= 32'(re_in * re_in);
    im_square <= 32'(im_in * im_in);
    hash      <= tile_hash + bin_hash;
    noise_old <= noise;
  end

  // ==========================================================================
  // Stage 1: power with shift and saturation, noise offset
  // ==========================================================================

  logic        [31:0] power_sum;
  logic        [31:0] power_shifted;
  logic        [30:0] noise_scaled;
  logic        [15:0] power;
  logic        [30:0] offset;

  assign power_sum     = re_square + im_square;
  assign power_shifted = power_sum >> power_shift;

  // N 2^s + d in one shift, because N 2^16 + hash shifted right by 16 - s is
  // exactly that, and s = 0 leaves no dither
  assign noise_scaled  = 31'({noise_old, hash} >> dither_shift);

  always_ff @(posedge clk) begin
    power  <= (power_shifted[31:16] != 16'd0) ? 16'hFFFF : power_shifted[15:0];
    offset <= first ? 31'd0 : noise_scaled - 31'(noise_old);
  end

  // ==========================================================================
  // Stage 2: noise update, three times the power
  // ==========================================================================

  // N' = (N (2^s - 1) + d + P) >> s, which is N + floor((P - N + d) / 2^s)
  logic [31:0] update_sum;
  logic [3:0]  update_shift;
  logic [15:0] update_shifted;
  logic [15:0] power_divisor;
  logic [17:0] power3;

  assign update_sum     = 32'(offset) + 32'(power);
  assign update_shift   = first ? 4'd0 : noise_shift;
  assign update_shifted = 16'(update_sum >> update_shift);

  always_ff @(posedge clk) begin
    noise_new     <= update_shifted;
    power_divisor <= power;
    power3        <= 18'(power) + {1'b0, power, 1'b0};
  end

  // ==========================================================================
  // Stages 3 to 10: quotient
  // ==========================================================================

  logic [15:0] quotient;

  part_gain_divider u_divider (
    .clk      (clk),
    .noise    (noise_new),
    .power    (power_divisor),
    .power3   (power3),
    .quotient (quotient)
  );

  // ==========================================================================
  // Stages 11 and 12: gain
  // ==========================================================================

  logic [15:0] beta;
  logic [14:0] floor_entry;
  logic        pass_entry;
  logic [23:0] gain_product_high;
  logic [23:0] gain_product_low;
  logic [14:0] floor_value;
  logic        pass_value;
  logic [15:0] gain_limit;

  always_ff @(posedge clk) begin
    beta        <= entry[15:0];
    floor_entry <= entry[30:16];
    pass_entry  <= entry[31];
  end

  always_ff @(posedge clk) begin
    gain_product_high <= beta * quotient[15:8];
    gain_product_low  <= beta * quotient[7:0];
    floor_value       <= floor_entry;
    pass_value        <= pass_entry;
    gain_limit        <= 16'd32768 - 16'(floor_entry);
  end

  // With T15 <= 32768 - floor the subtraction wins, otherwise the floor does
  logic [31:0] gain_product;
  logic [22:0] gain_t15;
  logic [16:0] gain;

  assign gain_product = {gain_product_high, 8'd0} + 32'(gain_product_low);
  assign gain_t15     = 23'(gain_product >> 9);

  always_ff @(posedge clk) begin
    if (pass_value && gain_t15 <= 23'(gain_limit)) begin
      gain <= 17'd32768 - gain_t15[16:0];
    end else begin
      gain <= 17'(floor_value);
    end
  end

  // ==========================================================================
  // Stages 13 and 14: apply
  // ==========================================================================

  logic signed [15:0] re_value;
  logic signed [15:0] im_value;
  logic signed [25:0] re_product_high;
  logic signed [24:0] re_product_low;
  logic signed [25:0] im_product_high;
  logic signed [24:0] im_product_low;

  assign re_value = re_delay[APPLY_STAGE];
  assign im_value = im_delay[APPLY_STAGE];

  always_ff @(posedge clk) begin
    re_product_high <= re_value * $signed({1'b0, gain[16:8]});
    re_product_low  <= re_value * $signed({1'b0, gain[7:0]});
    im_product_high <= im_value * $signed({1'b0, gain[16:8]});
    im_product_low  <= im_value * $signed({1'b0, gain[7:0]});
  end

  logic signed [31:0] re_sum;
  logic signed [31:0] im_sum;
  logic        [15:0] re_out;
  logic        [15:0] im_out;

  assign re_sum = (32'(re_product_high) <<< 8) + 32'(re_product_low) + 32'sd16384;
  assign im_sum = (32'(im_product_high) <<< 8) + 32'(im_product_low) + 32'sd16384;
  assign re_out = use_re_delay[APPLY_STAGE+1] ? 16'(re_sum >>> 15) : re_delay[APPLY_STAGE+1];
  assign im_out = use_im_delay[APPLY_STAGE+1] ? 16'(im_sum >>> 15) : im_delay[APPLY_STAGE+1];

  always_ff @(posedge clk) begin
    result <= {im_out, re_out};
  end

endmodule
