// ============================================================================
// part_gain_digit.sv    One radix-4 quotient digit and its remainder
// ============================================================================

module part_gain_digit (
  input  logic [17:0] partial,
  input  logic [15:0] power,
  input  logic [17:0] power3,
  output logic [1:0]  digit,
  output logic [15:0] rest
);

  logic [18:0] minus1;
  logic [18:0] minus2;
  logic [18:0] minus3;
  logic [5:0]  unused_high;

  // Three trial subtractions side by side
  assign minus1 = {1'b0, partial} - {3'd0, power};
  assign minus2 = {1'b0, partial} - {2'd0, power, 1'b0};
  assign minus3 = {1'b0, partial} - {1'b0, power3};

  // A chosen difference is below the power, so its bits 17:16 are zero
  assign unused_high = {minus3[17:16], minus2[17:16], minus1[17:16]};

  always_comb begin
    if (!minus3[18]) begin
      digit = 2'd3;
      rest  = minus3[15:0];
    end else if (!minus2[18]) begin
      digit = 2'd2;
      rest  = minus2[15:0];
    end else if (!minus1[18]) begin
      digit = 2'd1;
      rest  = minus1[15:0];
    end else begin
      digit = 2'd0;
      rest  = partial[15:0];
    end
  end

endmodule
