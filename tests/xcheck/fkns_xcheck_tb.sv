// ============================================================================
// fkns_xcheck_tb.sv    Control outputs known after reset, from all unknown
// ============================================================================

module fkns_xcheck_tb;

  // ==========================================================================
  // Clocks and reset lengths
  // ==========================================================================

  localparam real CLK_PERIOD_NS  = 0.941;
  localparam real PCLK_PERIOD_NS = 10.0;

  // Minimum reset lengths. 64 clk also cover the 4 pclk that rst_n needs,
  // and 4 pclk cover the 16 clk of presetn.
  localparam int  CORE_RESET_CLK  = 64;
  localparam int  APB_RESET_PCLK  = 4;
  localparam int  IDLE_CLK        = 400;
  localparam int  ACCESS_TIMEOUT  = 64;
  localparam int  REPORT_LIMIT    = 10;

  localparam logic [15:0] ID_ADDR   = 16'h0000;
  localparam logic [15:0] CTRL_ADDR = 16'h0004;
  localparam logic [31:0] ID_VALUE  = 32'h464B_0100;

  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;

  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;
  logic [2:0]  in_fiber;
  logic [15:0] in_tile;
  logic        in_last;
  logic        out_valid;
  logic        out_ready;
  logic        out_last;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [15:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  fkns dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_fiber  (in_fiber),
    .in_tile   (in_tile),
    .in_last   (in_last),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (),
    .out_fiber (),
    .out_tile  (),
    .out_last  (out_last),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = !clk;
  end

  // The APB clock starts a third of a period late, so that its edges never
  // line up with those of clk.
  initial begin
    pclk = 1'b0;
    #(PCLK_PERIOD_NS / 3.0);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = !pclk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int unsigned failures;
  int unsigned clk_checks;
  int unsigned reads;
  bit          checking;

  task automatic fail(input string text);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $error("%0.1f ns: %s", $realtime, text);
    end
  endtask

  // out_data, out_fiber and out_tile are datapath, valid only with out_valid,
  // which stays low here
  always @(posedge clk) begin
    if (checking) begin
      clk_checks <= clk_checks + 1;
      if ($isunknown(in_ready)) fail("in_ready unknown");
      if ($isunknown(out_valid)) fail("out_valid unknown");
      if ($isunknown(out_last)) fail("out_last unknown");
      if ($isunknown(scan_out)) fail($sformatf("scan_out unknown (%b) with scan_en low", scan_out));
    end
  end

  // pslverr is valid with pready, prdata with pready on a read without error
  always @(posedge pclk) begin
    if (checking) begin
      if ($isunknown(pready)) fail("pready unknown");
      if (pready === 1'b1 && psel && penable) begin
        if ($isunknown(pslverr)) fail($sformatf("pslverr unknown at address 0x%04h", paddr));
        if (!pwrite && pslverr === 1'b0 && $isunknown(prdata)) fail($sformatf("prdata unknown (%h) at address 0x%04h", prdata, paddr));
      end
    end
  end

  // ==========================================================================
  // APB accesses
  // ==========================================================================

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(posedge pclk);
    #0.001;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(posedge pclk);
    #0.001;
    penable = 1'b1;
    waited  = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < ACCESS_TIMEOUT);
    if (pready !== 1'b1) begin
      $fatal(1, "access to 0x%04h got no pready in %0d pclk cycles", address, ACCESS_TIMEOUT);
    end
    read_data = prdata;
    if (!write) reads++;
    #0.001;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int          core_reset_clk;
  int          apb_reset_pclk;
  logic [31:0] read_data;

  // Every mapped register, and one unmapped address that ends with an error
  logic [15:0] register_addr [14] = '{
    16'h0000, 16'h0004, 16'h0008, 16'h000C, 16'h0010, 16'h0014, 16'h0018,
    16'h001C, 16'h0020, 16'h0024, 16'h0028, 16'h0030, 16'h0034, 16'h002C
  };

  initial begin
    failures   = 0;
    clk_checks = 0;
    reads      = 0;
    checking   = 1'b0;
    if (!$value$plusargs("core_reset_clk=%d", core_reset_clk)) core_reset_clk = CORE_RESET_CLK;
    if (!$value$plusargs("apb_reset_pclk=%d", apb_reset_pclk)) apb_reset_pclk = APB_RESET_PCLK;

    // Idle inputs. The resets start unknown, like every flop in the design.
    rst_n     = 1'bx;
    presetn   = 1'bx;
    in_valid  = 1'b0;
    in_data   = '0;
    in_fiber  = '0;
    in_tile   = '0;
    in_last   = 1'b0;
    out_ready = 1'b1;
    psel      = 1'b0;
    penable   = 1'b0;
    pwrite    = 1'b0;
    paddr     = '0;
    pwdata    = '0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;

    // Both resets fall together and each rises after its own length
    repeat (8) @(posedge clk);
    #0.1;
    if (core_reset_clk > 0) rst_n = 1'b0;
    if (apb_reset_pclk > 0) presetn = 1'b0;
    fork
      begin
        repeat (core_reset_clk) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
      end
      begin
        repeat (apb_reset_pclk) @(posedge pclk);
        #0.1;
        presetn = 1'b1;
      end
    join
    $display("resets released at %0.1f ns, rst_n after %0d clk and presetn after %0d pclk", $realtime, core_reset_clk, apb_reset_pclk);

    // Checks run from the first clk edge after both resets
    @(posedge clk);
    checking = 1'b1;

    foreach (register_addr[i]) begin
      access(1'b0, register_addr[i], 32'd0, read_data);
      if (register_addr[i] == ID_ADDR && read_data !== ID_VALUE) begin
        fail($sformatf("ID reads %h", read_data));
      end
    end
    access(1'b1, CTRL_ADDR, 32'd1, read_data);
    access(1'b0, CTRL_ADDR, 32'd0, read_data);
    repeat (IDLE_CLK) @(posedge clk);
    if (in_ready !== 1'b1) fail("in_ready not high with the input enabled and idle");

    $display("%0d clk cycles and %0d register reads checked by %0.1f ns", clk_checks, reads, $realtime);
    if (failures != 0) begin
      $fatal(1, "XCHECK FAIL: %0d unknown or wrong control outputs", failures);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
