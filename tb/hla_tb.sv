// -----------------------------------------------------------------------------
// hla_tb.sv: self-checking testbench of the engine
// -----------------------------------------------------------------------------

module hla_tb;

  import hla_model_pkg::*;
  import hla_stim_pkg::*;

  // Must match the engine's HOPS
  localparam int HOPS = 4;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic         core_clk;
  logic         reg_clk;
  logic         rst_n;
  logic [255:0] ing_tdata;
  logic         ing_tvalid;
  logic         ing_tlast;
  logic         ing_tready;
  logic [255:0] exp_tdata;
  logic         exp_tvalid;
  logic         exp_tlast;
  logic         exp_tready;
  logic [11:0]  csr_awaddr;
  logic         csr_awvalid;
  logic         csr_awready;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_wstrb;
  logic         csr_wvalid;
  logic         csr_wready;
  logic [1:0]   csr_bresp;
  logic         csr_bvalid;
  logic         csr_bready;
  logic [11:0]  csr_araddr;
  logic         csr_arvalid;
  logic         csr_arready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_rvalid;
  logic         csr_rready;
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         trst_n;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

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
  // Drivers, monitors and tests
  // ===========================================================================

  hla_ing_driver u_ingress (
    .core_clk   (core_clk),
    .ing_tdata  (ing_tdata),
    .ing_tvalid (ing_tvalid),
    .ing_tlast  (ing_tlast),
    .ing_tready (ing_tready)
  );

  hla_exp_monitor u_export (
    .core_clk   (core_clk),
    .exp_tdata  (exp_tdata),
    .exp_tvalid (exp_tvalid),
    .exp_tlast  (exp_tlast),
    .exp_tready (exp_tready)
  );

  hla_axil_master u_axil (
    .reg_clk     (reg_clk),
    .core_clk    (core_clk),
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
    .csr_rready  (csr_rready)
  );

  hla_tap_driver u_tap (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  hla_traffic       u_traffic ();
  hla_tests_load    u_load ();
  hla_tests_flow    u_flow ();
  hla_tests_control u_control ();

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // reg_clk is toggled in the same step as core_clk, so that both clocks'
  // flops see one edge, as the related clocks of the chip do.
  real period_ns;
  real core_low_ns;
  real core_high_ns;
  real tck_period_ns;
  bit  tck_run;

  initial begin
    core_clk  = 1'b0;
    reg_clk   = 1'b0;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_low_ns  = $floor(period_ns * 500.0) / 1000.0;
    core_high_ns = period_ns - core_low_ns;
    forever begin
      #(core_low_ns);
      core_clk = 1'b1;
      reg_clk  = !reg_clk;
      #(core_high_ns);
      core_clk = 1'b0;
    end
  end

  // tck has its own phase, and a test can slow it or stop it low
  initial begin
    tck           = 1'b0;
    tck_period_ns = 20.0;
    tck_run       = 1;
    #(7.3);
    forever begin
      if (!tck_run) wait (tck_run);
      tck = 1'b1;
      #(tck_period_ns / 2.0);
      tck = 1'b0;
      #(tck_period_ns / 2.0);
    end
  end

  // ===========================================================================
  // Power-up
  // ===========================================================================

  longint cycle;
  int     errors;
  bit     reset_seen;
  longint reset_rise_edge;
  bit     ready_rise_pending;
  bit     expect_ready_rise;

  initial begin
    rst_n              = 1'b0;
    trst_n             = 1'b0;
    scan_en            = 1'b0;
    test_mode          = 1'b0;
    scan_in            = '0;
    cycle              = 0;
    errors             = 0;
    reset_seen         = 0;
    reset_rise_edge    = 0;
    ready_rise_pending = 0;
    expect_ready_rise  = 1;
    engine_model       = new(HOPS);
  end

  always @(negedge core_clk) cycle++;

  task automatic fail(string text);
    errors++;
    $display("ERROR %t bench: %s", $realtime, text);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // rst_n changes on the falling edge of core_clk, and length counts
  // core_clk cycles with rst_n low.
  task automatic assert_reset();
    rst_n = 1'b0;
    u_export.enabled = 0;
  endtask

  task automatic release_reset();
    rst_n = 1'b1;
    reset_seen         = 1;
    reset_rise_edge    = u_axil.edges;
    ready_rise_pending = expect_ready_rise;
    engine_model.reset();
    for (int s = 0; s < 4; s++) engine_model.sweep_bound[s] = 1;
    sweep_interval_now = 1024;
    sweep_count        = 0;
    u_export.restart();
    u_export.enabled = 1;
    u_ingress.enabled = 1;
  endtask

  task automatic engine_reset(input int length);
    @(negedge core_clk);
    assert_reset();
    repeat (length) @(negedge core_clk);
    release_reset();
  endtask

  // trst_n is released with tms high, between two tck edges
  task automatic tap_reset(input real length_ns);
    u_tap.set_pins(1'b1, 1'b0);
    trst_n = 1'b0;
    #(length_ns);
    trst_n = 1'b1;
  endtask

  // ===========================================================================
  // Port checks around reset
  // ===========================================================================

  // Sampled just after the falling edge, where every input has settled and
  // every output holds the value of the last rising edge. The margins cover
  // the reset synchronizers and the registered outputs.
  int since_fall;
  int since_rise;
  int ready_rise_delay;

  initial begin
    since_fall       = 0;
    since_rise       = 0;
    ready_rise_delay = -1;
  end

  always @(negedge core_clk) begin
    #0.05;
    if (!rst_n) begin
      since_fall++;
      since_rise = 0;
    end else begin
      since_rise++;
      since_fall = 0;
    end

    if (!rst_n && since_fall >= 6) begin
      if (ing_tready) fail("ing_tready high in reset");
      if (exp_tvalid) fail("exp_tvalid high in reset");
    end
    if (!rst_n && since_fall >= 10) begin
      if (csr_awready) fail("csr_awready high in reset");
      if (csr_wready)  fail("csr_wready high in reset");
      if (csr_arready) fail("csr_arready high in reset");
    end

    // The clearing takes 128 cycles, and ing_tready must rise within 144
    if (rst_n && ready_rise_pending) begin
      if (ing_tready) begin
        ready_rise_pending = 0;
        ready_rise_delay   = since_rise - 1;
        if (since_rise <= 129) fail($sformatf("ing_tready rose %0d cycles after rst_n, before the clearing ended",
                                              since_rise - 1));
      end else if (since_rise >= 145) begin
        ready_rise_pending = 0;
        fail("ing_tready still low 144 cycles after rst_n rose");
      end
    end
  end

  // ===========================================================================
  // Port level over a register read
  // ===========================================================================

  // A register read returns a value taken in some cycle between its address
  // and its data, so a port is compared with it only where the port held
  // its level through the whole read.
  longint ready_high_from;

  initial ready_high_from = -1;

  always @(negedge core_clk) begin
    #0.05;
    if (!ing_tready) ready_high_from = -1;
    else if (ready_high_from < 0) ready_high_from = cycle;
  end

  function automatic bit ready_high_since(input longint start);
    return ready_high_from >= 0 && ready_high_from < start;
  endfunction

  // ===========================================================================
  // Sweeper bound
  // ===========================================================================

  // Counts the most sweep operations per slice that SWEEP_INTERVAL allows
  int sweep_interval_now;
  int sweep_count;

  initial begin
    sweep_interval_now = 0;
    sweep_count        = 0;
  end

  always @(negedge core_clk) begin
    #0.05;
    if (rst_n && reset_seen && sweep_interval_now > 0) begin
      sweep_count++;
      if (sweep_count >= sweep_interval_now) begin
        sweep_count = 0;
        for (int s = 0; s < 4; s++) engine_model.sweep_bound[s]++;
      end
    end
  end

  // The new interval may act from the write's handshake, a few cycles ahead
  // of its response, so two more operations are allowed.
  function void note_sweep_interval(int value);
    for (int s = 0; s < 4; s++) engine_model.sweep_bound[s] += 2;
    sweep_interval_now = value;
    sweep_count        = 0;
  endfunction

  // ===========================================================================
  // Registers
  // ===========================================================================

  task automatic csr_write(input bit [11:0] addr, input bit [31:0] data);
    u_axil.expect_write(addr, data, 4'hF, 2'b00);
  endtask

  task automatic csr_read(input bit [11:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    u_axil.read(addr, data, resp);
    if (resp != 2'b00) fail($sformatf("read %h: rresp %0d", addr, resp));
  endtask

  task automatic set_bin_shift(input int value);
    csr_write(ADDR_BIN_SHIFT, value);
    engine_model.bin_shift = value & 31;
  endtask

  task automatic set_age_limit(input int value);
    csr_write(ADDR_AGE_LIMIT, value);
    engine_model.age_limit = value & 3;
  endtask

  task automatic set_sweep_interval(input int value);
    csr_write(ADDR_SWEEP_INTERVAL, value);
    note_sweep_interval(value & 16'hFFFF);
  endtask

  task automatic wait_init_done(input int limit);
    bit [31:0] status;
    longint start;
    start = cycle;
    do begin
      csr_read(ADDR_STATUS, status);
    end while (!status[0] && cycle - start < limit);
    if (!status[0]) fail($sformatf("STATUS.INIT_DONE still low after %0d cycles", limit));
  endtask

  // Every counter through a snapshot, against the model
  task automatic check_counters(input string where);
    string     names [8];
    bit [31:0] value;
    names = '{"CNT_RECORDS", "CNT_HITS", "CNT_INSERTS", "CNT_EVICTIONS", "CNT_AGEOUTS", "CNT_FLUSHED",
              "CNT_EXPORTS", "CNT_DISCARDS"};
    csr_write(ADDR_CTRL, 32'h2);
    for (int c = 0; c < 8; c++) begin
      csr_read(ADDR_COUNTERS + 12'(4*c), value);
      if (value != engine_model.count[c]) begin
        fail($sformatf("%s: %s reads %0d, model %0d", where, names[c], value, engine_model.count[c]));
      end
    end
  endtask

  // ===========================================================================
  // Flush
  // ===========================================================================

  task automatic flush_all(input int limit);
    flush_begin();
    flush_wait(limit);
    for (int s = 0; s < 4; s++) begin
      if (engine_model.valid_flows(s) != 0) fail($sformatf("model keeps flows of slice %0d after a flush", s));
    end
  endtask

  longint flush_start_cycle;

  task automatic flush_begin();
    bit [31:0] value;
    csr_write(ADDR_CTRL, 32'h1);
    engine_model.flush_start();
    flush_start_cycle = cycle;
    csr_read(ADDR_STATUS, value);
    if (value[1]) fail("STATUS.FLUSH_DONE still set right after CTRL.FLUSH was written");
    csr_read(ADDR_CTRL, value);
    if (!value[0]) fail("CTRL.FLUSH reads 0 right after a flush was started");
  endtask

  // Until CTRL.FLUSH reads 0 and STATUS.FLUSH_DONE 1
  task automatic flush_wait(input int limit);
    bit [31:0] value;
    csr_read(ADDR_CTRL, value);
    while (value[0] && cycle - flush_start_cycle < limit) csr_read(ADDR_CTRL, value);
    if (value[0]) fail($sformatf("CTRL.FLUSH still 1 after %0d cycles", limit));
    csr_read(ADDR_STATUS, value);
    while (!value[1] && cycle - flush_start_cycle < limit) csr_read(ADDR_STATUS, value);
    if (!value[1]) fail($sformatf("STATUS.FLUSH_DONE still low after %0d cycles", limit));

    // Every flush export has left the port by now
    engine_model.flush_finish();
    if (engine_model.pending_exports() > 0) begin
      fail($sformatf("STATUS.FLUSH_DONE rose with %0d flush exports not seen", engine_model.pending_exports()));
      u_export.wait_drained(1);
    end
  endtask

  // ===========================================================================
  // Start and end of a run
  // ===========================================================================

  // From power-up, with rst_n and trst_n low since time 0. A sweep interval
  // other than the reset value is written before the clearing ends, so the
  // sweeper's set pointers are known.
  task automatic start_engine(input int reset_length, input int interval);
    bit [31:0] status;
    repeat (reset_length) @(negedge core_clk);
    release_reset();
    #(3.1);
    trst_n = 1'b1;
    if (interval != 1024) begin
      set_sweep_interval(interval);
      csr_read(ADDR_STATUS, status);
      if (status[0]) fail("STATUS.INIT_DONE set before the flow-table clearing could have ended");
    end
    wait_init_done(2000);
  endtask

  task automatic finish_test(input bit flush);
    u_ingress.wait_empty(50000);
    u_export.wait_drained(50000);
    if (flush) flush_all(60000);
    check_counters("end of run");
    verdict();
  endtask

  function int total_errors();
    return errors + u_ingress.errors + u_export.errors + u_axil.errors + u_tap.errors;
  endfunction

  // The simulator ends the time step after $finish, so a second call is ignored
  bit finished = 0;

  task automatic verdict();
    if (finished) return;
    finished = 1;
    $display("records %0d, exports %0d, cycles %0d, time %0.1f us", u_ingress.records_accepted,
             u_export.exports_seen, cycle, $realtime / 1000.0);
`ifdef HLA_BOUND_CHECKS
    $display("SRAM writes judged: flow tables %0d, sketch banks %0d, key store %0d, export queue %0d",
             hla_check_pkg::judged[0], hla_check_pkg::judged[1], hla_check_pkg::judged[2], hla_check_pkg::judged[3]);
    if (u_ingress.records_accepted > 0 && hla_check_pkg::judged[0] == 0) begin
      fail("records were taken but no flow-table write was judged: the SRAM checks are not bound");
    end
`endif
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", total_errors());
    end
    $finish;
  endtask

  // Long error lists help nobody
  always @(negedge core_clk) begin
    if (total_errors() >= 30) begin
      $display("stopping after %0d errors", total_errors());
      verdict();
    end
  end

  // ===========================================================================
  // Runs
  // ===========================================================================

  function automatic real time_limit_us(input string test);
    case (test)
      "workload":     return 200.0;
      "hot_slice":    return 200.0;
      "quarter":      return 200.0;
      "idle":         return 200.0;
      "hazards":      return 300.0;
      "sweep":        return 300.0;
      "resets":       return 600.0;
      "mbist":        return 600.0;
      "mbist_fault":  return 300.0;
      "mbist_status": return 100.0;
      "csr":          return 600.0;
      "mixed":        return 200.0;
      "sweep_spread": return 100.0;
      "sweep_pair":   return 100.0;
      "sweep_evict":  return 100.0;
      "sweep_rate":   return 100.0;
      "flush_rate":   return 200.0;
      "flush_busy":   return 100.0;
      "mbist_update": return 100.0;
      default:        return 10.0;
    endcase
  endfunction

  initial begin : watchdog
    string test;
    real   limit_us;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    limit_us = time_limit_us(test);
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: %s did not end within %0.0f us", test, limit_us));
    verdict();
  end

  function automatic bit selected(input string name);
    string test;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    return test == name;
  endfunction

  // +seed=N gives a run its own random sequence
  initial begin
    string test;
    int    seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", test)) test = "workload";
    #0.01;
    $display("run %s, core_clk %0.3f ns", test, period_ns);
    if (time_limit_us(test) < 100.0) begin
      fail($sformatf("no run named %s", test));
      verdict();
    end
  end

endmodule
