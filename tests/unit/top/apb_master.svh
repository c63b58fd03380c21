// ============================================================================
// apb_master.svh    APB master tasks of the top's unit tests
// ============================================================================

// Included inside a testbench module that declares pclk, psel, penable,
// pwrite, paddr, pwdata, prdata, pready, pslverr and a task fail(string).

logic        last_error;
logic [31:0] last_rdata;

task automatic apb(input logic write, input logic [15:0] addr, input logic [31:0] wdata);
  @(posedge pclk);
  psel    <= 1'b1;
  penable <= 1'b0;
  pwrite  <= write;
  paddr   <= addr;
  pwdata  <= wdata;
  @(posedge pclk);
  penable <= 1'b1;
  forever begin
    @(negedge pclk);
    if (pready) begin
      last_error = pslverr;
      last_rdata = prdata;
      break;
    end
  end
  @(posedge pclk);
  psel    <= 1'b0;
  penable <= 1'b0;
endtask

task automatic expect_read(input logic [15:0] addr, input logic [31:0] value);
  apb(1'b0, addr, '0);
  if (last_error || last_rdata !== value) begin
    fail($sformatf("read %h: got %h error %b, expected %h", addr, last_rdata, last_error, value));
  end
endtask

task automatic expect_write(input logic [15:0] addr, input logic [31:0] value, input logic error);
  apb(1'b1, addr, value);
  if (last_error !== error) begin
    fail($sformatf("write %h: error %b, expected %b", addr, last_error, error));
  end
endtask

task automatic expect_error_read(input logic [15:0] addr);
  apb(1'b0, addr, '0);
  if (!last_error) begin
    fail($sformatf("read %h ended without an error", addr));
  end
endtask
