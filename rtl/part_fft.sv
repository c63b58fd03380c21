// ============================================================================
// part_fft.sv    Two-lane 64-point transform engine
// ============================================================================

module part_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_inverse,
  input  logic [0:0]  in_order,
  input  logic [31:0] in_lane0,
  input  logic [31:0] in_lane1,

  output logic        out_valid,
  output logic        out_first,
  output logic [31:0] out_lane0,
  output logic [31:0] out_lane1
);

  // ==========================================================================
  // Pipeline timing
  // ==========================================================================

  // Cycle, counted from in_first, in which position 0 of a frame reaches each
  // point. A delay-feedback stage of delay D gives position p when p + D
  // arrives, one register later.
  localparam int MULTIPLY_DEPTH = 2;
  localparam int REORDER_DELAY  = 64;

  localparam int AT_STAGE0      = 1;
  localparam int AT_STAGE1      = AT_STAGE0 + 33;
  localparam int AT_TWIDDLE1    = AT_STAGE1 + 17;
  localparam int AT_STAGE2      = AT_TWIDDLE1 + MULTIPLY_DEPTH;
  localparam int AT_STAGE3      = AT_STAGE2 + 9;
  localparam int AT_TWIDDLE2    = AT_STAGE3 + 5;
  localparam int AT_STAGE4      = AT_TWIDDLE2 + MULTIPLY_DEPTH;
  localparam int AT_STAGE5      = AT_STAGE4 + 3;
  localparam int AT_STORE       = AT_STAGE5 + 2;
  localparam int AT_WRITE       = AT_STORE - 1;
  localparam int AT_READ        = AT_WRITE + REORDER_DELAY;

  localparam int FFT_LATENCY    = AT_READ + 2;

  if (fkns_pkg::TILE_EDGE != 64) begin : edge_check
    $error("part_fft is built for TILE_EDGE = 64 only");
  end

  if (FFT_LATENCY > 200) begin : latency_check
    $error("part_fft latency exceeds 200 cycles");
  end

  // ==========================================================================
  // Frame counters
  // ==========================================================================

  // Each counter follows the frame at one point of the pipeline and is
  // started by the one before it, which is still in the same frame.
  logic       start_stage0;
  logic       start_stage1;
  logic       start_stage2;
  logic       start_stage3;
  logic       start_stage4;
  logic       start_stage5;
  logic       start_twiddle1;
  logic       start_twiddle2;
  logic       start_write;
  logic       start_read;

  logic       active_stage0;
  logic       active_stage1;
  logic       active_stage2;
  logic       active_stage3;
  logic       active_stage4;
  logic       active_stage5;
  logic       active_write;
  logic       active_read;

  logic [5:0] position_stage0;
  logic [5:0] position_stage1;
  logic [5:0] position_stage2;
  logic [5:0] position_stage3;
  logic [5:0] position_stage4;
  logic [5:0] position_stage5;
  logic [5:0] position_write;
  logic [5:0] position_read;

  assign start_stage0   = in_valid && in_first;
  assign start_stage1   = active_stage0 && position_stage0 == 6'(AT_STAGE1 - AT_STAGE0 - 1);
  assign start_twiddle1 = active_stage1 && position_stage1 == 6'(AT_TWIDDLE1 - AT_STAGE1 - 2);
  assign start_stage2   = active_stage1 && position_stage1 == 6'(AT_STAGE2 - AT_STAGE1 - 1);
  assign start_stage3   = active_stage2 && position_stage2 == 6'(AT_STAGE3 - AT_STAGE2 - 1);
  assign start_twiddle2 = active_stage3 && position_stage3 == 6'(AT_TWIDDLE2 - AT_STAGE3 - 2);
  assign start_stage4   = active_stage3 && position_stage3 == 6'(AT_STAGE4 - AT_STAGE3 - 1);
  assign start_stage5   = active_stage4 && position_stage4 == 6'(AT_STAGE5 - AT_STAGE4 - 1);
  assign start_write    = active_stage5 && position_stage5 == 6'(AT_WRITE - AT_STAGE5 - 1);
  assign start_read     = active_write && position_write == 6'(AT_READ - AT_WRITE - 1);

  part_fft_frame u_frame_stage0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start_stage0),
    .active   (active_stage0),
    .position (position_stage0)
  );

  part_fft_frame u_frame_stage1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start_stage1),
    .active   (active_stage1),
    .position (position_stage1)
  );

  part_fft_frame u_frame_stage2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start_stage2),
    .active   (active_stage2),
    .position (position_stage2)
  );

  part_fft_frame u_frame_stage3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start_stage3),
    .active   (active_stage3),
    .position (position_stage3)
  );

  part_fft_frame u_frame_stage4 (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start_stage4),
    .active   (active_stage4),
    .position (position_stage4)
  );

  part_fft_frame u_frame_stage5 (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start_stage5),
    .active   (active_stage5),
    .position (position_stage5)
  );

  part_fft_frame u_frame_write (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start_write),
    .active   (active_write),
    .position (position_write)
  );

  part_fft_frame u_frame_read (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start_read),
    .active   (active_read),
    .position (position_read)
  );

  // ==========================================================================
  // Frame attributes
  // ==========================================================================

  // The order is handed over where the frame counters overlap by more than a
  // few cycles: stage 0 to stage 3 to the store.
  logic [5:0] inverse;
  logic       order_stage0;
  logic       order_stage3;
  logic       write_inverse;
  logic       write_order;
  logic       write_table;
  logic       write_restart;
  logic       read_table;
  logic       table_toggle;
  logic       tables_ready;

  always_ff @(posedge clk) begin
    if (start_stage0) begin
      inverse[0]   <= in_inverse;
      order_stage0 <= in_order[0];
    end
    if (start_stage1) begin
      inverse[1] <= inverse[0];
    end
    if (start_stage2) begin
      inverse[2] <= inverse[1];
    end
    if (start_stage3) begin
      inverse[3]   <= inverse[2];
      order_stage3 <= order_stage0;
    end
    if (start_stage4) begin
      inverse[4] <= inverse[3];
    end
    if (start_stage5) begin
      inverse[5] <= inverse[4];
    end
    if (start_write) begin
      write_inverse <= inverse[5];
      write_order   <= order_stage3;
      write_table   <= table_toggle;
      write_restart <= !tables_ready;
    end
    if (start_read) begin
      read_table <= write_table;
    end
  end

  // The first frame after reset is stored at addresses equal to its
  // positions, so the address tables need no reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_toggle <= 1'b0;
      tables_ready <= 1'b0;
    end else if (start_write) begin
      table_toggle <= !table_toggle;
      tables_ready <= 1'b1;
    end
  end

  // ==========================================================================
  // Stage controls
  // ==========================================================================

  // The controls of each lane are registered from the next state of the
  // frame counters and frame flags, so that every register drives one lane's
  // stage and its fanout is not on the butterfly paths.
  logic [5:0] stage_start;
  logic [5:0] stage_active;
  logic [5:0] stage_position [6];
  logic [5:0] next_active;
  logic [5:0] next_position [6];
  logic [5:0] next_inverse;
  logic       in_swap;

  assign stage_start  = {start_stage5, start_stage4, start_stage3, start_stage2, start_stage1, start_stage0};
  assign stage_active = {active_stage5, active_stage4, active_stage3, active_stage2, active_stage1, active_stage0};

  assign stage_position[0] = position_stage0;
  assign stage_position[1] = position_stage1;
  assign stage_position[2] = position_stage2;
  assign stage_position[3] = position_stage3;
  assign stage_position[4] = position_stage4;
  assign stage_position[5] = position_stage5;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      if (!rst_n) begin
        next_active[k]   = 1'b0;
        next_position[k] = '0;
      end else if (stage_start[k]) begin
        next_active[k]   = 1'b1;
        next_position[k] = '0;
      end else if (stage_active[k]) begin
        next_active[k]   = stage_position[k] != 6'd63;
        next_position[k] = stage_position[k] + 6'd1;
      end else begin
        next_active[k]   = 1'b0;
        next_position[k] = stage_position[k];
      end
    end
  end

  always_comb begin
    next_inverse[0] = start_stage0 ? in_inverse : inverse[0];
    for (int k = 1; k < 6; k++) begin
      next_inverse[k] = stage_start[k] ? inverse[k-1] : inverse[k];
    end
  end

  // Forward shifts 0,1,1,1,1,1 and inverse shifts 1,0,0,0,0,0
  logic [5:0] butterfly [2];
  logic [5:0] shift [2];
  logic [2:0] rotate [2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int k = 0; k < 6; k++) begin
        butterfly[lane][k] <= next_active[k] && next_position[k][5-k];
      end
      shift[lane]  <= {~next_inverse[5:1], next_inverse[0]};
      rotate[lane] <= {next_position[5][1], next_position[3][3], next_position[1][5]};
    end
  end

  // Position 0 arrives before inverse[0] holds the frame's flag
  assign in_swap = in_first ? in_inverse : inverse[0];

  // ==========================================================================
  // Twiddles
  // ==========================================================================

  // Position i*Q + n of a block of 4Q takes W64^(e*64/(4Q)), e = 0, 2n, n, 3n
  // for i = 0..3.
  function automatic logic [5:0] exponent(input logic [1:0] quarter, input logic [3:0] index);
    case (quarter)
      2'd0:    exponent = 6'd0;
      2'd1:    exponent = {1'b0, index, 1'b0};
      2'd2:    exponent = {2'b00, index};
      default: exponent = {2'b00, index} + {1'b0, index, 1'b0};
    endcase
  endfunction

  logic [5:0]  position_twiddle1;
  logic [3:0]  position_twiddle2;
  logic [5:0]  exponent1;
  logic [3:0]  exponent2_quarter;
  logic [5:0]  exponent2;
  logic [31:0] table1;
  logic [31:0] table2;
  logic [31:0] twiddle1 [2];
  logic [31:0] twiddle2 [2];

  // The tables need no frame bounds, so their counters just run on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_twiddle1 <= '0;
    end else if (start_twiddle1) begin
      position_twiddle1 <= '0;
    end else begin
      position_twiddle1 <= position_twiddle1 + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_twiddle2 <= '0;
    end else if (start_twiddle2) begin
      position_twiddle2 <= '0;
    end else begin
      position_twiddle2 <= position_twiddle2 + 4'd1;
    end
  end

  assign exponent1 = exponent(position_twiddle1[5:4], position_twiddle1[3:0]);
  assign exponent2_quarter = 4'(exponent(position_twiddle2[3:2], {2'b00, position_twiddle2[1:0]}));
  assign exponent2         = {exponent2_quarter, 2'b00};

  part_fft_twiddle u_table1 (
    .exponent (exponent1),
    .twiddle  (table1)
  );

  part_fft_twiddle u_table2 (
    .exponent (exponent2),
    .twiddle  (table2)
  );

  // One copy a lane, so that each copy drives only its own multipliers.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      twiddle1[lane] <= table1;
      twiddle2[lane] <= table2;
    end
  end

  // ==========================================================================
  // Reorder addressing
  // ==========================================================================

  logic       store_write;
  logic [5:0] store_write_address;
  logic [5:0] store_read_address;
  logic       store_swap;

  part_fft_order u_order (
    .clk                 (clk),
    .rst_n               (rst_n),
    .write_active        (active_write),
    .write_position      (position_write),
    .write_order         (write_order),
    .write_table         (write_table),
    .write_restart       (write_restart),
    .read_position       (position_read),
    .read_table          (read_table),
    .store_write         (store_write),
    .store_write_address (store_write_address),
    .store_read_address  (store_read_address)
  );

  always_ff @(posedge clk) begin
    store_swap <= write_inverse;
  end

  // The address tables serve the write side from the table of the latest
  // frame at the read point.
  tables_apart: assert property (@(posedge clk) disable iff (!rst_n)
    active_write && !write_restart |-> write_table != read_table);

  // ==========================================================================
  // Lanes
  // ==========================================================================

  part_fft_lane u_lane0 (
    .clk                 (clk),
    .in_data             (in_lane0),
    .in_swap             (in_swap),
    .butterfly           (butterfly[0]),
    .shift               (shift[0]),
    .rotate              (rotate[0]),
    .twiddle1            (twiddle1[0]),
    .twiddle2            (twiddle2[0]),
    .store_write         (store_write),
    .store_write_address (store_write_address),
    .store_swap          (store_swap),
    .store_read_address  (store_read_address),
    .out_data            (out_lane0)
  );

  part_fft_lane u_lane1 (
    .clk                 (clk),
    .in_data             (in_lane1),
    .in_swap             (in_swap),
    .butterfly           (butterfly[1]),
    .shift               (shift[1]),
    .rotate              (rotate[1]),
    .twiddle1            (twiddle1[1]),
    .twiddle2            (twiddle2[1]),
    .store_write         (store_write),
    .store_write_address (store_write_address),
    .store_swap          (store_swap),
    .store_read_address  (store_read_address),
    .out_data            (out_lane1)
  );

  // ==========================================================================
  // Output flags
  // ==========================================================================

  logic read_valid;
  logic read_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      out_valid  <= 1'b0;
      out_first  <= 1'b0;
    end else begin
      read_valid <= active_read;
      read_first <= active_read && position_read == 6'd0;
      out_valid  <= read_valid;
      out_first  <= read_first;
    end
  end

  // ==========================================================================
  // Input protocol
  // ==========================================================================

  // A frame is 64 cycles of in_valid, the first with in_first, and the clock
  // gate request is high while one arrives.
  logic frame_open;

  assign frame_open = active_stage0 && position_stage0 != 6'd63;

  first_with_valid: assert property (@(posedge clk) disable iff (!rst_n)
    in_first |-> in_valid);

  first_outside_frame: assert property (@(posedge clk) disable iff (!rst_n)
    in_first |-> !frame_open);

  valid_within_frame: assert property (@(posedge clk) disable iff (!rst_n)
    in_valid && !in_first |-> frame_open);

  frame_unbroken: assert property (@(posedge clk) disable iff (!rst_n)
    frame_open |-> in_valid);

  enabled_for_input: assert property (@(posedge clk) disable iff (!rst_n)
    in_valid |-> enable);

endmodule
