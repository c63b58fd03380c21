// ============================================================================
// fkns_regs.sv    Control and status registers
// ============================================================================

module fkns_regs (
  input  logic         clk,
  input  logic         rst_n,

  // register access
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [15:0]  access_addr,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [31:0]  access_rdata,
  output logic         access_error,

  // profile unit
  output logic         profile_valid,
  output logic         profile_write,
  output logic         profile_kind,
  output logic [10:0]  profile_entry,
  output logic [31:0]  profile_wdata,
  input  logic         profile_done,
  input  logic [31:0]  profile_rdata,

  // memory test
  output logic         bist_start,
  input  logic         test_active,
  input  logic         test_done,
  input  logic [25:0]  fail_map,
  input  logic         test_end,

  // events and status
  input  logic         tile_good,
  input  logic         tile_dropped,
  input  logic         tile_delivered,
  input  logic         error_short,
  input  logic         error_long,
  input  logic         error_tag,
  input  logic         error_protocol,
  input  logic         ingress_busy,
  input  logic         egress_busy,
  input  logic [3:0]   part_busy,

  // settings
  output logic         enable,
  output logic [7:0]   fiber_kind,
  output logic [3:0]   noise_shift,
  output logic [31:0]  power_shift,
  output logic [7:0]   noise_restart
);

  localparam logic [31:0] ID_VALUE = 32'h464B_0100;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  typedef enum logic [3:0] {
    REG_ID            = 4'h0,
    REG_CTRL          = 4'h1,
    REG_STATUS        = 4'h2,
    REG_ERR           = 4'h3,
    REG_FIBER_KIND    = 4'h4,
    REG_NOISE_SHIFT   = 4'h5,
    REG_POWER_SHIFT   = 4'h6,
    REG_NOISE_RESTART = 4'h7,
    REG_TILES_IN      = 4'h8,
    REG_TILES_OUT     = 4'h9,
    REG_TILES_DROPPED = 4'hA,
    REG_BIST_CTRL     = 4'hC,
    REG_BIST_FAIL     = 4'hD
  } register_t;

  logic       aligned;
  logic       low_page;
  logic       profile_page;
  logic [3:0] index;
  logic       index_mapped;
  logic       busy;

  // The bridge holds the address from a cycle before access_valid until the
  // access ends, so the decode is registered without a qualifier.
  always_ff @(posedge clk) begin
    aligned      <= (access_addr[1:0] == 2'b00);
    low_page     <= (access_addr[15:6] == '0);
    profile_page <= (access_addr[15:14] == 2'b10);
    index        <= access_addr[5:2];
    index_mapped <= (access_addr[5:2] != 4'hB) && (access_addr[5:2] != 4'hE) && (access_addr[5:2] != 4'hF);
  end

  // Busy comes from across the die and is registered on arrival, after the
  // stream units' own flops, so STATUS.busy and the test refusal see it two
  // cycles late. No tile can start while CTRL.enable is 0, which the refusal
  // also needs, and the clearing write ends many cycles before a start can
  // arrive.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= ingress_busy || egress_busy || (|part_busy);
    end
  end

  // ==========================================================================
  // Access
  // ==========================================================================

  logic        do_register;
  logic        do_profile;
  logic        refused;
  logic        write_err;
  logic        write_restart;
  logic        write_bist;
  logic        bist_refused;
  logic [31:0] read_value;
  logic [4:0]  err;
  logic [15:0] tiles_in;
  logic [15:0] tiles_out;
  logic [15:0] tiles_dropped;

  // Writes to CTRL and every profile access end with an error while the
  // memory test runs, because the test owns the macros and the enable.
  always_comb begin
    refused     = !aligned;
    do_register = 1'b0;
    do_profile  = 1'b0;
    if (aligned && low_page && index_mapped) begin
      if (test_active && access_write && (index == REG_CTRL)) begin
        refused = 1'b1;
      end else begin
        do_register = 1'b1;
      end
    end else if (aligned && profile_page) begin
      if (test_active) begin
        refused = 1'b1;
      end else begin
        do_profile = 1'b1;
      end
    end else begin
      refused = 1'b1;
    end
  end

  assign write_err     = access_valid && do_register && access_write && (index == REG_ERR);
  assign write_restart = access_valid && do_register && access_write && (index == REG_NOISE_RESTART);
  assign write_bist    = access_valid && do_register && access_write && (index == REG_BIST_CTRL) && access_wdata[0];
  assign bist_refused  = enable || busy || test_active;

  // read word, registered as the decode
  logic [31:0] read_word;

  always_ff @(posedge clk) begin
    read_word <= read_value;
  end

  always_comb begin
    case (access_addr[5:2])
      REG_ID:            read_value = ID_VALUE;
      REG_CTRL:          read_value = {31'd0, enable};
      REG_STATUS:        read_value = {28'd0, test_done && (fail_map == '0), test_done, test_active, busy};
      REG_ERR:           read_value = {27'd0, err};
      REG_FIBER_KIND:    read_value = {24'd0, fiber_kind};
      REG_NOISE_SHIFT:   read_value = {28'd0, noise_shift};
      REG_POWER_SHIFT:   read_value = power_shift;
      REG_TILES_IN:      read_value = {16'd0, tiles_in};
      REG_TILES_OUT:     read_value = {16'd0, tiles_out};
      REG_TILES_DROPPED: read_value = {16'd0, tiles_dropped};
      REG_BIST_FAIL:     read_value = {6'd0, fail_map};
      default:           read_value = '0;
    endcase
  end

  logic profile_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done     <= 1'b0;
      access_error    <= 1'b0;
      profile_valid   <= 1'b0;
      profile_pending <= 1'b0;
    end else begin
      access_done   <= 1'b0;
      profile_valid <= 1'b0;
      if (access_valid && !profile_pending) begin
        if (do_profile) begin
          profile_valid   <= 1'b1;
          profile_pending <= 1'b1;
        end else begin
          access_done  <= 1'b1;
          access_error <= refused;
        end
      end
      if (profile_pending && profile_done) begin
        profile_pending <= 1'b0;
        access_done     <= 1'b1;
        access_error    <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid && !profile_pending) begin
      access_rdata  <= access_write ? '0 : read_word;
      profile_write <= access_write;
      profile_kind  <= access_addr[13];
      profile_entry <= access_addr[12:2];
      profile_wdata <= access_wdata;
    end
    if (profile_pending && profile_done) begin
      access_rdata <= profile_write ? '0 : profile_rdata;
    end
  end

  // ==========================================================================
  // Settings
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable        <= 1'b0;
      fiber_kind    <= '0;
      noise_shift   <= 4'd4;
      power_shift   <= '0;
      noise_restart <= '0;
      bist_start    <= 1'b0;
    end else begin
      noise_restart <= '0;
      bist_start    <= 1'b0;
      if (access_valid && do_register && access_write) begin
        case (index)
          REG_CTRL:        enable      <= access_wdata[0];
          REG_FIBER_KIND:  fiber_kind  <= access_wdata[7:0];
          REG_NOISE_SHIFT: noise_shift <= access_wdata[3:0];
          REG_POWER_SHIFT: power_shift <= access_wdata;
          default:         ;
        endcase
      end
      if (write_restart) begin
        noise_restart <= access_wdata[7:0];
      end
      if (test_end) begin
        noise_restart <= '1;
      end
      if (write_bist && !bist_refused) begin
        bist_start <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Errors and counters
  // ==========================================================================

  logic [4:0] err_set;
  logic       tile_good_seen;
  logic       tile_dropped_seen;
  logic       tile_delivered_seen;

  assign err_set = {error_protocol, write_bist && bist_refused, error_tag, error_long, error_short};

  // tile events, taken into a flop on arrival like busy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_good_seen      <= 1'b0;
      tile_dropped_seen   <= 1'b0;
      tile_delivered_seen <= 1'b0;
    end else begin
      tile_good_seen      <= tile_good;
      tile_dropped_seen   <= tile_dropped;
      tile_delivered_seen <= tile_delivered;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err           <= '0;
      tiles_in      <= '0;
      tiles_out     <= '0;
      tiles_dropped <= '0;
    end else begin
      if (write_err) begin
        err <= (err & ~access_wdata[4:0]) | err_set;
      end else begin
        err <= err | err_set;
      end
      if (tile_good_seen) begin
        tiles_in <= tiles_in + 16'd1;
      end
      if (tile_delivered_seen) begin
        tiles_out <= tiles_out + 16'd1;
      end
      if (tile_dropped_seen) begin
        tiles_dropped <= tiles_dropped + 16'd1;
      end
    end
  end

endmodule
