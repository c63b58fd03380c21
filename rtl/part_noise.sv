// ============================================================================
// part_noise.sv    Noise spectra of both fiber slots
// ============================================================================

module part_noise (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   cfg_noise_restart,
  input  logic         bist_start,
  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata,
  output logic [127:0] bist_rdata0,
  output logic [127:0] bist_rdata1,

  input  logic         noise_slot,
  input  logic         noise_begin,
  input  logic         noise_end,
  output logic         noise_first,
  output logic [15:0]  noise_count,
  input  logic [1:0]   noise_ce,
  input  logic         noise_we,
  input  logic [7:0]   noise_addr,
  input  logic [127:0] noise_wdata,
  output logic [127:0] noise_rdata,
  output logic [31:0]  noise_extra_rdata,
  input  logic         noise_extra_we,
  input  logic [31:0]  noise_extra_wdata
);

  // ==========================================================================
  // Spectrum macros, one per slot
  // ==========================================================================

  logic [127:0] macro_rdata [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_macro
    fkns_sram_256x128 u_sram (
      .clk        (clk),
      .ce         (noise_ce[slot]),
      .we         (noise_we),
      .addr       (noise_addr),
      .wdata      (noise_wdata),
      .rdata      (macro_rdata[slot]),
      .bist_en    (bist_en),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata)
    );
  end

  assign bist_rdata0 = macro_rdata[0];
  assign bist_rdata1 = macro_rdata[1];
  assign noise_rdata = macro_rdata[noise_slot];

  // ==========================================================================
  // First-tile flags and tile counts
  // ==========================================================================

  // A restart is held until the slot's next pass takes its settings, so a
  // pass already running keeps the estimate it started with.
  logic [1:0]  restart_pending;
  logic [1:0]  first_tile;
  logic [15:0] tile_count [2];
  logic [1:0]  restart_now;

  assign restart_now = cfg_noise_restart | {2{bist_start}};

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic taking;
    logic ending;

    assign taking = noise_begin && noise_slot == 1'(slot);
    assign ending = noise_end && noise_slot == 1'(slot);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        restart_pending[slot] <= 1'b0;
        first_tile[slot]      <= 1'b1;
        tile_count[slot]      <= 16'd0;
      end else begin
        if (taking) begin
          restart_pending[slot] <= restart_now[slot];
          first_tile[slot]      <= first_tile[slot] || restart_pending[slot];
          if (restart_pending[slot]) begin
            tile_count[slot] <= 16'd0;
          end
        end else if (restart_now[slot]) begin
          restart_pending[slot] <= 1'b1;
        end
        if (ending) begin
          first_tile[slot] <= 1'b0;
          tile_count[slot] <= tile_count[slot] + 16'd1;
        end
      end
    end
  end

  assign noise_first = first_tile[noise_slot] || restart_pending[noise_slot];
  assign noise_count = restart_pending[noise_slot] ? 16'd0 : tile_count[noise_slot];

  // ==========================================================================
  // Im bins of entries 0 and 1
  // ==========================================================================

  logic [31:0] extra_value [2];

  always_ff @(posedge clk) begin
    if (noise_extra_we) begin
      extra_value[noise_slot] <= noise_extra_wdata;
    end
  end

  assign noise_extra_rdata = extra_value[noise_slot];

endmodule
