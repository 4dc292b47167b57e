// -----------------------------------------------------------------------------
// hla_reset_tb.sv: four-state reset check of the engine's outputs
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module hla_reset_tb;

  // ===========================================================================
  // Ports
  // ===========================================================================

  reg          core_clk;
  reg          reg_clk;
  reg          rst_n;
  reg  [255:0] ing_tdata;
  reg          ing_tvalid;
  reg          ing_tlast;
  wire         ing_tready;
  wire [255:0] exp_tdata;
  wire         exp_tvalid;
  wire         exp_tlast;
  reg          exp_tready;
  reg  [11:0]  csr_awaddr;
  reg          csr_awvalid;
  wire         csr_awready;
  reg  [31:0]  csr_wdata;
  reg  [3:0]   csr_wstrb;
  reg          csr_wvalid;
  wire         csr_wready;
  wire [1:0]   csr_bresp;
  wire         csr_bvalid;
  reg          csr_bready;
  reg  [11:0]  csr_araddr;
  reg          csr_arvalid;
  wire         csr_arready;
  wire [31:0]  csr_rdata;
  wire [1:0]   csr_rresp;
  wire         csr_rvalid;
  reg          csr_rready;
  reg          tck;
  reg          tms;
  reg          tdi;
  wire         tdo;
  reg          trst_n;
  reg          scan_en;
  reg          test_mode;
  reg  [15:0]  scan_in;
  wire [15:0]  scan_out;

  hla_top dut (
    .core_clk    (core_clk),
    .reg_clk     (reg_clk),
    .rst_n       (rst_n),
    .ing_tdata   (ing_tdata),
    .ing_tvalid  (ing_tvalid),
    .ing_tlast   (ing_tlast),
    .ing_tready  (ing_tready),
    .exp_tdata   (exp_tdata),
    .exp_tvalid  (exp_tvalid),
    .exp_tlast   (exp_tlast),
    .exp_tready  (exp_tready),
    .csr_awaddr  (csr_awaddr),
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_bresp   (csr_bresp),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (csr_bready),
    .csr_araddr  (csr_araddr),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (csr_rready),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .trst_n      (trst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Control outputs
  // ===========================================================================

  // Every output but the data buses (exp_tdata, csr_rdata) and the scan
  // chain ends, which carry whatever the chains hold. tdo has no enable, so
  // Z counts as unknown there too.
  localparam integer OUTPUTS = 11;

  wire [2*OUTPUTS-1:0] control = {{1'b0, ing_tready}, {1'b0, exp_tvalid}, {1'b0, exp_tlast}, {1'b0, csr_awready},
                                  {1'b0, csr_wready}, {1'b0, csr_bvalid}, csr_bresp, {1'b0, csr_arready},
                                  {1'b0, csr_rvalid}, csr_rresp, {1'b0, tdo}};

  reg [8*12-1:0] names [0:OUTPUTS-1];
  integer        unknown_count [0:OUTPUTS-1];
  integer        first_unknown [0:OUTPUTS-1];
  integer        samples;
  integer        index;

  initial begin
    names[10] = "ing_tready";
    names[9]  = "exp_tvalid";
    names[8]  = "exp_tlast";
    names[7]  = "csr_awready";
    names[6]  = "csr_wready";
    names[5]  = "csr_bvalid";
    names[4]  = "csr_bresp";
    names[3]  = "csr_arready";
    names[2]  = "csr_rvalid";
    names[1]  = "csr_rresp";
    names[0]  = "tdo";
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      unknown_count[index] = 0;
      first_unknown[index] = -1;
    end
    samples = 0;
  end

  // Cycle 0 is the last cycle of the reset
  task sample(input integer cycle);
    begin
      samples = samples + 1;
      for (index = 0; index < OUTPUTS; index = index + 1) begin
        if (^control[2*index +: 2] === 1'bx) begin
          unknown_count[index] = unknown_count[index] + 1;
          if (first_unknown[index] < 0) first_unknown[index] = cycle;
        end
      end
    end
  endtask

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // reg_clk is core_clk divided by two, toggled in the same step
  initial begin
    core_clk = 1'b0;
    reg_clk  = 1'b0;
    forever begin
      #0.471;
      core_clk = 1'b1;
      reg_clk  = !reg_clk;
      #0.472;
      core_clk = 1'b0;
    end
  end

  initial begin
    tck = 1'b0;
    #7.3;
    forever begin
      tck = 1'b1;
      #10.0;
      tck = 1'b0;
      #10.0;
    end
  end

  // ===========================================================================
  // Reset and checks
  // ===========================================================================

  integer reset_cycles;
  integer check_cycles;
  integer cycle;
  integer failures;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      $display("FAIL: +reset_cycles=N is missing");
      $finish;
    end
    if (!$value$plusargs("check_cycles=%d", check_cycles)) check_cycles = 400;

    rst_n       = 1'b0;
    trst_n      = 1'b0;
    ing_tdata   = 256'b0;
    ing_tvalid  = 1'b0;
    ing_tlast   = 1'b0;
    exp_tready  = 1'b1;
    csr_awaddr  = 12'b0;
    csr_awvalid = 1'b0;
    csr_wdata   = 32'b0;
    csr_wstrb   = 4'b0;
    csr_wvalid  = 1'b0;
    csr_bready  = 1'b1;
    csr_araddr  = 12'b0;
    csr_arvalid = 1'b0;
    csr_rready  = 1'b1;
    tms         = 1'b1;
    tdi         = 1'b0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = 16'b0;

    // rst_n and trst_n low from power-up for the minimum length exactly
    for (cycle = 0; cycle < reset_cycles; cycle = cycle + 1) @(negedge core_clk);
    #0.05;
    sample(0);
    rst_n  = 1'b1;
    trst_n = 1'b1;

    for (cycle = 1; cycle <= check_cycles; cycle = cycle + 1) begin
      @(negedge core_clk);
      #0.05;
      sample(cycle);
    end

    failures = 0;
    for (index = OUTPUTS - 1; index >= 0; index = index - 1) begin
      if (unknown_count[index] > 0) begin
        failures = failures + 1;
        $display("output %0s unknown in %0d of %0d samples, first at cycle %0d", names[index], unknown_count[index],
                 samples, first_unknown[index]);
      end else begin
        $display("output %0s known in all %0d samples", names[index], samples);
      end
    end
    $display("checked %0d outputs from the last cycle of a %0d-cycle reset to %0d cycles after it", OUTPUTS,
             reset_cycles, check_cycles);
    if (failures == 0) $display("RESET PASS");
    else $display("RESET FAIL");
    $finish;
  end

endmodule
