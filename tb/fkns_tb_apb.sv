// ============================================================================
// fkns_tb_apb.sv    APB master of the testbench
// ============================================================================

module fkns_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [15:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int unsigned errors;
  int unsigned transfers;
  int unsigned starts;
  int unsigned timeout_cycles;
  bit          reset_seen;
  bit          synchronous_reset;
  realtime     end_time;

  initial begin
    psel              = 1'b0;
    penable           = 1'b0;
    pwrite            = 1'b0;
    paddr             = '0;
    pwdata            = '0;
    errors            = 0;
    transfers         = 0;
    starts            = 0;
    timeout_cycles    = 400;
    reset_seen        = 1'b0;
    synchronous_reset = 1'b0;
    end_time          = 0.0;
  end

  task automatic report(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t apb: %s", $time, text);
  endtask

  // The master is reset with the slave, so a falling presetn ends the
  // transfer at once, as a real master's asynchronous reset would. With
  // synchronous_reset set, the master acts on presetn only at pclk edges, so
  // psel and penable stay asserted through the first edge of the reset and
  // the transfer ends there as aborted.
  always @(negedge presetn) begin
    reset_seen = 1'b1;
    if (!synchronous_reset) begin
      psel    = 1'b0;
      penable = 1'b0;
    end
  end

  // Outputs change one picosecond after the pclk edge, which keeps them
  // clear of the edge in every simulator, and inputs are sampled at it.

  // ==========================================================================
  // Transfer engine
  // ==========================================================================

  // Transfers run and are judged in one process, and callers post requests
  // to it. That keeps each call site small when the simulator inlines tasks.
  localparam int PLAIN   = 0;
  localparam int OKAY    = 1;
  localparam int CHECK   = 2;
  localparam int REFUSED = 3;

  bit          request;
  int          request_mode;
  bit          request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [31:0] request_expected;
  logic [31:0] request_mask;
  string       request_label;
  logic [31:0] result_data;
  bit          result_error;
  bit          result_aborted;

  task automatic judge();
    string kind;
    kind = request_write ? $sformatf("write %h to %h", request_data, request_address)
                         : $sformatf("read of %h", request_address);
    case (request_mode)
      OKAY, CHECK: begin
        if (result_aborted)
          report($sformatf("%s: %s aborted", request_label, kind));
        else if (result_error)
          report($sformatf("%s: %s ended with PSLVERR", request_label, kind));
        else if (request_mode == CHECK &&
                 (result_data & request_mask) !== (request_expected & request_mask))
          report($sformatf("%s: read %h from %h, expected %h (mask %h)", request_label,
                           result_data, request_address, request_expected, request_mask));
      end
      REFUSED: begin
        if (result_aborted || !result_error)
          report($sformatf("%s: %s ended without PSLVERR", request_label, kind));
      end
      default: ;
    endcase
  endtask

  // Transfers follow one another without an idle cycle while requests are
  // waiting, as a busy APB master would.
  initial begin
    int unsigned cycles;
    bit          chained;
    request = 1'b0;
    chained = 1'b0;
    forever begin
      if (!chained) begin
        wait (request);
        do @(posedge pclk); while (!presetn);
        reset_seen = 1'b0;
        #1ps;
      end
      result_data    = '0;
      result_error   = 1'b0;
      result_aborted = 1'b0;
      starts++;
      psel           = 1'b1;
      penable        = 1'b0;
      pwrite         = request_write;
      paddr          = request_address;
      pwdata         = request_write ? request_data : 32'h0BAD_F00D;

      @(posedge pclk);
      if (reset_seen || !presetn) begin
        result_aborted = 1'b1;
      end else begin
        #1ps;
        penable = 1'b1;
        cycles  = 0;
        forever begin
          @(posedge pclk);
          if (reset_seen || !presetn) begin
            result_aborted = 1'b1;
            break;
          end
          if ($isunknown(pready))
            report($sformatf("pready unknown in a transfer to %h", request_address));
          if (pready === 1'b1) begin
            if ($isunknown(pslverr))
              report($sformatf("pslverr unknown on completion at %h", request_address));
            if (!request_write && pslverr === 1'b0 && $isunknown(prdata))
              report($sformatf("prdata unknown on a read of %h", request_address));
            result_data  = prdata;
            result_error = (pslverr === 1'b1);
            break;
          end
          cycles++;
          if (cycles >= timeout_cycles) begin
            report($sformatf("no pready within %0d pclk cycles at %h", cycles, request_address));
            result_aborted = 1'b1;
            break;
          end
        end
      end

      end_time = $realtime;
      transfers++;
      judge();
      request = 1'b0;
      #1ps;
      chained = request && presetn && !reset_seen;
      if (!chained) begin
        psel    = 1'b0;
        penable = 1'b0;
      end
    end
  end

  task automatic post(input int mode, input bit write, input logic [15:0] address,
                      input logic [31:0] data, input logic [31:0] expected,
                      input logic [31:0] mask, input string label);
    wait (!request);
    request_mode     = mode;
    request_write    = write;
    request_address  = address;
    request_data     = data;
    request_expected = expected;
    request_mask     = mask;
    request_label    = label;
    request          = 1'b1;
    wait (!request);
  endtask

  // ==========================================================================
  // Accesses
  // ==========================================================================

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error, output bit aborted);
    post(PLAIN, write, address, data, 32'h0, 32'h0, "");
    read_data = result_data;
    error     = result_error;
    aborted   = result_aborted;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    post(OKAY, 1'b1, address, data, 32'h0, 32'h0, "write");
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    post(OKAY, 1'b0, address, 32'h0, 32'h0, 32'h0, "read");
    data = result_data;
  endtask

  task automatic check(input logic [15:0] address, input logic [31:0] expected,
                       input logic [31:0] mask, input string what);
    post(CHECK, 1'b0, address, 32'h0, expected, mask, what);
  endtask

  task automatic write_refused(input logic [15:0] address, input logic [31:0] data,
                               input string what);
    post(REFUSED, 1'b1, address, data, 32'h0, 32'h0, what);
  endtask

  task automatic read_refused(input logic [15:0] address, input string what);
    post(REFUSED, 1'b0, address, 32'h0, 32'h0, 32'h0, what);
  endtask

endmodule
