// -----------------------------------------------------------------------------
// hla_scan_tb.sv: scan shift through every chain of one level
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module hla_scan_tb;

  parameter integer CHAINS = 8;

  reg               clk;
  reg               rst_n;
  reg               scan_en;
  reg               test_mode;
  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // ===========================================================================
  // Level under test
  // ===========================================================================

  // Inputs with no part in shifting are held low, the TAP in reset
`ifdef HLA_SCAN_TOP
  hla_top dut (
    .core_clk    (clk),
    .reg_clk     (clk),
    .rst_n       (rst_n),
    .ing_tdata   (256'd0),
    .ing_tvalid  (1'b0),
    .ing_tlast   (1'b0),
    .exp_tready  (1'b0),
    .csr_awaddr  (12'd0),
    .csr_awvalid (1'b0),
    .csr_wdata   (32'd0),
    .csr_wstrb   (4'd0),
    .csr_wvalid  (1'b0),
    .csr_bready  (1'b0),
    .csr_araddr  (12'd0),
    .csr_arvalid (1'b0),
    .csr_rready  (1'b0),
    .tck         (1'b0),
    .tms         (1'b1),
    .tdi         (1'b0),
    .trst_n      (1'b0),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  hla_slice dut (
    .core_clk      (clk),
    .rst_n         (rst_n),
    .wake          (1'b0),
    .req_valid     (1'b0),
    .req_last      (1'b0),
    .req_data      (88'd0),
    .rsp_ret_ready (1'b0),
    .cfg_age_limit (2'd0),
    .bist_start    (1'b0),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // ===========================================================================
  // Shift
  // ===========================================================================

  // core_clk and reg_clk run in phase at 10 ns
  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Three loads of +cycles each: two patterns, then the second's unload.
  // Inputs change after a falling edge and outputs are read just before the
  // next rising edge, so a chain of n flops returns a bit n lines later.
  integer cycles;
  integer seed;
  integer cycle;
  integer chain;
  integer value;

  // rst_n is held released. Every reset is synchronous, so it could not
  // reach the shift path in any case.
  initial begin
    rst_n     = 1'b1;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = {CHAINS{1'b0}};
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT ERROR no +cycles");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    for (cycle = 0; cycle < 3 * cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        value          = $random(seed);
        scan_in[chain] = value[20];
      end
      #4;
      $display("shift %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SHIFT DONE %0d", 3 * cycles);
    $finish;
  end

endmodule
