// ============================================================================
// part_gain_divider.sv    Radix-4 noise-to-power quotient, eight stages
// ============================================================================

module part_gain_divider (
  input  logic        clk,
  input  logic [15:0] noise,
  input  logic [15:0] power,
  input  logic [17:0] power3,
  output logic [15:0] quotient
);

  localparam int STAGES = 8;

  // ==========================================================================
  // Stage registers, index k feeds stage k
  // ==========================================================================

  logic [15:0] remainder   [1:STAGES-1];
  logic [15:0] power_q     [1:STAGES-1];
  logic [17:0] power3_q    [1:STAGES-1];
  logic        saturate_q  [1:STAGES-1];
  logic        zero_q      [1:STAGES-1];
  logic [15:0] digits_q    [1:STAGES-1];
  logic [1:0]  noise_low;

  // ==========================================================================
  // Range compare and first digit
  // ==========================================================================

  logic [17:0] first_partial;
  logic [15:0] first_result;
  logic [1:0]  first_digit;
  logic        range_exceeded;

  assign first_partial  = {4'd0, noise[15:2]};
  assign range_exceeded = first_partial >= {power, 2'b00};

  part_gain_digit u_digit_first (
    .partial (first_partial),
    .power   (power),
    .power3  (power3),
    .digit   (first_digit),
    .rest    (first_result)
  );

  always_ff @(posedge clk) begin
    remainder[1]  <= first_result;
    noise_low     <= noise[1:0];
    power_q[1]    <= power;
    power3_q[1]   <= power3;
    saturate_q[1] <= range_exceeded;
    zero_q[1]     <= noise == 16'd0;
    digits_q[1]   <= {first_digit, 14'd0};
  end

  // ==========================================================================
  // Digit stages
  // ==========================================================================

  for (genvar k = 1; k < STAGES; k++) begin : g_stage
    logic [17:0] partial;
    logic [15:0] result;
    logic [1:0]  digit;
    logic [15:0] digits;

    if (k == 1) begin : g_low_bits
      assign partial = {remainder[k], noise_low};
    end else begin : g_zero_bits
      assign partial = {remainder[k], 2'b00};
    end

    part_gain_digit u_digit (
      .partial (partial),
      .power   (power_q[k]),
      .power3  (power3_q[k]),
      .digit   (digit),
      .rest    (result)
    );

    always_comb begin
      digits = digits_q[k];
      digits[15-2*k -: 2] = digit;
    end

    if (k < STAGES - 1) begin : g_pass
      always_ff @(posedge clk) begin
        remainder[k+1]  <= result;
        power_q[k+1]    <= power_q[k];
        power3_q[k+1]   <= power3_q[k];
        saturate_q[k+1] <= saturate_q[k];
        zero_q[k+1]     <= zero_q[k];
        digits_q[k+1]   <= digits;
      end
    end else begin : g_last
      logic [15:0] unused_rest;

      assign unused_rest = result;

      // N = 0 wins over the range check, so N = P = 0 gives zero
      always_ff @(posedge clk) begin
        if (zero_q[k]) begin
          quotient <= 16'd0;
        end else if (saturate_q[k]) begin
          quotient <= 16'hFFFF;
        end else begin
          quotient <= digits;
        end
      end
    end
  end

endmodule
