// ============================================================================
// part_fft_lane.sv    One lane of the transform engine
// ============================================================================

module part_fft_lane (
  input  logic        clk,

  input  logic [31:0] in_data,
  input  logic        in_swap,

  input  logic [5:0]  butterfly,
  input  logic [5:0]  shift,
  input  logic [2:0]  rotate,
  input  logic [31:0] twiddle1,
  input  logic [31:0] twiddle2,

  input  logic        store_write,
  input  logic [5:0]  store_write_address,
  input  logic        store_swap,
  input  logic [5:0]  store_read_address,
  output logic [31:0] out_data
);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic [31:0] x0;

  always_ff @(posedge clk) begin
    x0 <= in_swap ? {in_data[15:0], in_data[31:16]} : in_data;
  end

  // ==========================================================================
  // Stages
  // ==========================================================================

  logic [31:0] y0;
  logic [31:0] y1;
  logic [31:0] y1_copy;
  logic [31:0] x2;
  logic [31:0] y2;
  logic [31:0] y3;
  logic [31:0] y3_copy;
  logic [31:0] x4;
  logic [31:0] y4;
  logic [31:0] y5;

  // Only the stages ahead of the multipliers drive a copy of their output.
  // verilator lint_off PINCONNECTEMPTY
  part_fft_butterfly #(.DELAY(32)) u_stage0 (
    .clk       (clk),
    .x         (x0),
    .butterfly (butterfly[0]),
    .rotate    (1'b0),
    .shift     (shift[0]),
    .y         (y0),
    .y_copy    ()
  );

  part_fft_butterfly #(.DELAY(16), .COPY(1'b1)) u_stage1 (
    .clk       (clk),
    .x         (y0),
    .butterfly (butterfly[1]),
    .rotate    (rotate[0]),
    .shift     (shift[1]),
    .y         (y1),
    .y_copy    (y1_copy)
  );

  part_fft_multiply u_twiddle1 (
    .clk     (clk),
    .x       (y1),
    .x_copy  (y1_copy),
    .twiddle (twiddle1),
    .y       (x2)
  );

  part_fft_butterfly #(.DELAY(8)) u_stage2 (
    .clk       (clk),
    .x         (x2),
    .butterfly (butterfly[2]),
    .rotate    (1'b0),
    .shift     (shift[2]),
    .y         (y2),
    .y_copy    ()
  );

  part_fft_butterfly #(.DELAY(4), .COPY(1'b1)) u_stage3 (
    .clk       (clk),
    .x         (y2),
    .butterfly (butterfly[3]),
    .rotate    (rotate[1]),
    .shift     (shift[3]),
    .y         (y3),
    .y_copy    (y3_copy)
  );

  part_fft_multiply u_twiddle2 (
    .clk     (clk),
    .x       (y3),
    .x_copy  (y3_copy),
    .twiddle (twiddle2),
    .y       (x4)
  );

  part_fft_butterfly #(.DELAY(2)) u_stage4 (
    .clk       (clk),
    .x         (x4),
    .butterfly (butterfly[4]),
    .rotate    (1'b0),
    .shift     (shift[4]),
    .y         (y4),
    .y_copy    ()
  );

  part_fft_butterfly #(.DELAY(1)) u_stage5 (
    .clk       (clk),
    .x         (y4),
    .butterfly (butterfly[5]),
    .rotate    (rotate[2]),
    .shift     (shift[5]),
    .y         (y5),
    .y_copy    ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // ==========================================================================
  // Reorder store
  // ==========================================================================

  part_fft_store u_store (
    .clk           (clk),
    .write         (store_write),
    .write_address (store_write_address),
    .write_data    (store_swap ? {y5[15:0], y5[31:16]} : y5),
    .read_address  (store_read_address),
    .read_data     (out_data)
  );

endmodule
