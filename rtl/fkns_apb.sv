// ============================================================================
// fkns_apb.sv    APB slave with handshake into the core clock
// ============================================================================

module fkns_apb (
  // APB side
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // core side
  input  logic        clk,
  input  logic        bridge_rst_n,
  input  logic        core_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [31:0] answer_rdata;
  logic        answer_error;

  // ==========================================================================
  // APB side
  // ==========================================================================

  // The request rises in the access phase and stays high until the
  // acknowledge is seen. Address, write flag and data are held meanwhile
  // and are read in the core clock only behind the synchronized request.
  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_DONE
  } apb_state_t;

  apb_state_t  apb_state;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;

  fkns_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_state <= APB_IDLE;
      request   <= 1'b0;
      pready    <= 1'b0;
      pslverr   <= 1'b0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      case (apb_state)
        APB_IDLE: begin
          if (psel && penable && !acknowledge_sync) begin
            apb_state <= APB_WAIT;
            request   <= 1'b1;
          end
        end
        APB_WAIT: begin
          if (acknowledge_sync) begin
            apb_state <= APB_DONE;
            request   <= 1'b0;
            pready    <= 1'b1;
            pslverr   <= answer_error;
          end
        end
        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if ((apb_state == APB_IDLE) && psel && penable) begin
      held_write <= pwrite;
      held_addr  <= paddr;
      held_wdata <= pwdata;
    end
    if ((apb_state == APB_WAIT) && acknowledge_sync) begin
      prdata <= answer_rdata;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  // This end is reset by the APB reset only. While the core is in reset it
  // answers with an error, and an answer is held until the request falls.
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ISSUE,
    CORE_BUSY,
    CORE_HOLD
  } core_state_t;

  core_state_t core_state;
  logic        capture;

  fkns_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!bridge_rst_n) begin
      core_state   <= CORE_IDLE;
      access_valid <= 1'b0;
      acknowledge  <= 1'b0;
      answer_error <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_sync && !core_rst_n) begin
            core_state   <= CORE_HOLD;
            acknowledge  <= 1'b1;
            answer_error <= 1'b1;
          end else if (request_sync) begin
            core_state <= CORE_ISSUE;
          end
        end
        CORE_ISSUE: begin
          if (!core_rst_n) begin
            core_state   <= CORE_HOLD;
            acknowledge  <= 1'b1;
            answer_error <= 1'b1;
          end else begin
            core_state   <= CORE_BUSY;
            access_valid <= 1'b1;
          end
        end
        CORE_BUSY: begin
          // an answer already registered wins over a reset that starts now
          if (access_done) begin
            core_state   <= CORE_HOLD;
            acknowledge  <= 1'b1;
            answer_error <= access_error;
          end else if (!core_rst_n) begin
            core_state   <= CORE_HOLD;
            acknowledge  <= 1'b1;
            answer_error <= 1'b1;
          end
        end
        CORE_HOLD: begin
          if (!request_sync) begin
            core_state  <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // The held words are taken into clk flops on the synchronized request, and
  // the access starts a cycle later, so the crossing's bound covers only a
  // wire and the registers decode the address in a cycle of its own.
  assign capture = (core_state == CORE_IDLE) && request_sync;

  always_ff @(posedge clk) begin
    if (capture) begin
      access_write <= held_write;
      access_addr  <= held_addr;
      access_wdata <= held_wdata;
    end
    if ((core_state == CORE_BUSY) && access_done) begin
      answer_rdata <= access_rdata;
    end
  end

endmodule
