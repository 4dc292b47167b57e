// -----------------------------------------------------------------------------
// hla_tests_load.sv: full, hot-slice, quarter and idle load runs
// -----------------------------------------------------------------------------

module hla_tests_load;

  import hla_model_pkg::*;
  import hla_stim_pkg::*;

  // ===========================================================================
  // Measurement
  // ===========================================================================

  longint window_cycle;
  longint window_records;

  task automatic window_open();
    longint start;
    start = hla_tb.u_ingress.records_accepted;
    while (hla_tb.u_ingress.records_accepted == start) @(negedge hla_tb.core_clk);
    window_cycle   = hla_tb.u_ingress.cycle;
    window_records = hla_tb.u_ingress.records_accepted;
  endtask

  // Records per 1,000 cycles since window_open, closed once count more
  // records have been accepted
  task automatic window_close(input int count, output real rate, output longint cycles);
    while (hla_tb.u_ingress.records_accepted < window_records + count) @(negedge hla_tb.core_clk);
    cycles = hla_tb.u_ingress.cycle - window_cycle;
    rate   = 1000.0 * real'(hla_tb.u_ingress.records_accepted - window_records) / real'(cycles);
  endtask

  function void print_mix(input string what);
    $display("%s: %0d records, %0d hits, %0d inserts, %0d evictions", what, engine_model.count[CNT_RECORDS],
             engine_model.count[CNT_HITS], engine_model.count[CNT_INSERTS], engine_model.count[CNT_EVICTIONS]);
  endfunction

  // ===========================================================================
  // Full load
  // ===========================================================================

  // A record every two cycles over all slices, four hops each. The measured
  // window gives the activity for power.
  task automatic workload();
    int     steady;
    real    rate;
    longint cycles;
    steady = 4000;
    void'($value$plusargs("records=%d", steady));
    hla_tb.start_engine(16, 1024);
    hla_tb.u_traffic.make_pool(1600, 4'b1111);

    hla_tb.u_traffic.spread(1500, 0, 4);
    window_open();
    hla_tb.u_ingress.hold_ready = 1;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    hla_tb.u_traffic.spread(steady, 0, 4);
    window_close(steady - 8, rate, cycles);
    hla_tb.u_ingress.hold_ready = 0;
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("FIGURE workload_records_per_kcycle %0.1f", rate);
    $display("workload window: %0d cycles", cycles);
    print_mix("workload");
    if (rate < 499.5) hla_tb.fail($sformatf("full load accepted %0.1f records per 1,000 cycles", rate));
    hla_tb.finish_test(1);
  endtask

  // ===========================================================================
  // Hot slice
  // ===========================================================================

  // Every flow in one slice and one record in two evicting
  task automatic hot_slice();
    int     slice;
    int     measured;
    real    rate;
    longint cycles;
    slice    = 0;
    measured = 1100;
    void'($value$plusargs("hot=%d", slice));
    hla_tb.start_engine(16, 1024);

    hla_tb.u_traffic.hot_begin(slice);
    hla_tb.u_traffic.hot_fill();
    hla_tb.u_traffic.hot_stream(300);
    window_open();
    hla_tb.u_ingress.hold_ready = 1;
    fork
      hla_tb.u_traffic.hot_stream(measured + 200);
      begin
        window_close(measured, rate, cycles);
        hla_tb.u_ingress.hold_ready = 0;
      end
      snapshot_in_traffic();
    join
    $display("FIGURE hot_slice_records_per_kcycle %0.1f", rate);
    $display("hot slice %0d window: %0d records in %0d cycles", slice, measured, cycles);
    print_mix("hot slice");
    if (cycles < 2000) hla_tb.fail($sformatf("hot-slice window of %0d cycles is too short", cycles));
    if (rate < 499.5) hla_tb.fail($sformatf("hot slice accepted %0.1f records per 1,000 cycles", rate));

    // Counters once every record has been decided and exported
    hla_tb.u_ingress.wait_empty(5000);
    hla_tb.u_export.wait_drained(5000);
    repeat (64) @(negedge hla_tb.core_clk);
    hla_tb.check_counters("hot slice, after traffic");
    hla_tb.finish_test(1);
  endtask

  // All eight counters are copied in one cycle between the snapshot write's
  // handshake and its response. Decisions trail acceptance by the pipeline.
  task automatic snapshot_in_traffic();
    bit [31:0] value [8];
    longint    low;
    longint    high;
    longint    decided;
    repeat (600) @(negedge hla_tb.core_clk);
    low = engine_model.count[CNT_RECORDS];
    hla_tb.csr_write(ADDR_CTRL, 32'h2);
    high = engine_model.count[CNT_RECORDS];
    for (int c = 0; c < 8; c++) hla_tb.csr_read(ADDR_COUNTERS + 12'(4*c), value[c]);
    if (value[CNT_RECORDS] + 4 < low || value[CNT_RECORDS] > high) begin
      hla_tb.fail($sformatf("snapshot in traffic: CNT_RECORDS %0d outside %0d to %0d", value[CNT_RECORDS], low, high));
    end
    decided = longint'(value[CNT_HITS]) + value[CNT_INSERTS] + value[CNT_EVICTIONS];
    if (decided > value[CNT_RECORDS] || decided + 16 < value[CNT_RECORDS]) begin
      hla_tb.fail($sformatf("snapshot in traffic: %0d decisions against %0d records", decided, value[CNT_RECORDS]));
    end
    if (value[CNT_EXPORTS] > value[CNT_EVICTIONS]) begin
      hla_tb.fail($sformatf("snapshot in traffic: %0d exports against %0d evictions", value[CNT_EXPORTS],
                            value[CNT_EVICTIONS]));
    end
    $display("snapshot in traffic: records %0d (accepted %0d to %0d), decided %0d", value[CNT_RECORDS], low, high,
             decided);
  endtask

  // ===========================================================================
  // Quarter load
  // ===========================================================================

  // The table is warmed at full rate, then a record every eight cycles
  task automatic quarter();
    int     steady;
    real    rate;
    longint cycles;
    steady = 1200;
    hla_tb.start_engine(16, 1024);
    hla_tb.u_traffic.make_pool(1600, 4'b1111);

    hla_tb.u_traffic.spread(1000, 0, 4);
    hla_tb.u_traffic.spread(40, 6, 4);
    window_open();
    $display("FIGURE quarter_start_ns %0.1f", $realtime);
    hla_tb.u_traffic.spread(steady, 6, 4);
    window_close(steady - 4, rate, cycles);
    $display("FIGURE quarter_end_ns %0.1f", $realtime);
    $display("FIGURE quarter_records_per_kcycle %0.1f", rate);
    $display("quarter load window: %0d cycles, sweeper interval 1024 cycles", cycles);
    print_mix("quarter load");
    if (rate < 124.5 || rate > 125.5) hla_tb.fail($sformatf("quarter load accepted %0.1f records per 1,000 cycles", rate));
    hla_tb.finish_test(1);
  endtask

  // ===========================================================================
  // Idle
  // ===========================================================================

  // Open cycles allowed per sweep interval while no record is sent. Every
  // slice takes one operation in each interval, and the four operations of
  // an interval share one opening of the middle block gate.
  localparam int ROOT_GATE_INTERVAL_CYCLES   = 12;
  localparam int MIDDLE_GATE_INTERVAL_CYCLES = 36;

  // One flow per set of every slice, then no records while the sweeper runs
  // at its reset interval. The flush ages then show which sets were swept,
  // which must be a run from set 0 whose length follows the interval. Over
  // the same window each slice's root gate and the top's middle block gate
  // may open only for the sweep intervals that it spans, one of which may
  // have begun before it, and the west strip's gate not at all.
  task automatic idle();
    int     window;
    int     interval;
    int     intervals;
    int     operations;
    int     swept;
    int     least;
    longint exports_before;
    window    = 16384;
    interval  = 1024;
    intervals = window / interval + 1;
    hla_tb.start_engine(16, 0);
    for (int s = 0; s < 4; s++) begin
      for (int set = 0; set < 128; set++) begin
        hla_tb.u_traffic.send(random_record(key_in(s, set, 16'(set + 1)), $urandom, 4), 0);
      end
    end
    hla_tb.u_ingress.wait_empty(5000);
    repeat (100) @(negedge hla_tb.core_clk);
    exports_before = hla_tb.u_export.exports_seen;

    hla_tb.set_sweep_interval(interval);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    hla_check_pkg::gate_window_open();
    repeat (window) @(negedge hla_tb.core_clk);
    hla_check_pkg::gate_window_close();
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    $display("idle window: %0d cycles, sweeper interval %0d cycles", window, interval);
    hla_tb.set_sweep_interval(0);
    if (hla_tb.u_export.exports_seen != exports_before) hla_tb.fail("exports while idle with AGE_LIMIT 2");

    hla_tb.flush_all(20000);
    least      = window / interval - 2;
    operations = 0;
    for (int s = 0; s < 4; s++) begin
      swept = 0;
      while (swept < 128 && engine_model.age_raised[s][swept]) swept++;
      for (int set = swept; set < 128; set++) begin
        if (engine_model.age_raised[s][set]) hla_tb.fail($sformatf("slice %0d: set %0d aged, set %0d not", s, set, swept));
      end
      $display("slice %0d: sets 0 to %0d swept while idle", s, swept - 1);
      if (swept < least) hla_tb.fail($sformatf("slice %0d: %0d sweep operations in %0d cycles", s, swept, window));
`ifdef HLA_BOUND_CHECKS
      check_root_gate(s, swept, intervals, window);
`endif
      operations += swept;
    end
`ifdef HLA_BOUND_CHECKS
    check_region_gates(operations, intervals, window);
    check_access_edges();
    check_rest_after_records();
`endif
    hla_tb.finish_test(0);
  endtask


  task automatic check_root_gate(input int s, input int operations, input int intervals, input int window);
    longint edges;
    longint most;
    edges = hla_check_pkg::root_edges[s];
    most  = longint'(ROOT_GATE_INTERVAL_CYCLES) * intervals;
    $display("slice %0d: root gate %0d edges in %0d cycles for %0d sweep operations in %0d intervals, at most %0d",
             s, edges, window, operations, intervals, most);
    if (!hla_check_pkg::root_found[s]) begin
      hla_tb.fail($sformatf("slice %0d: no root gate found, so its edges were not counted", s));
    end else if (edges > most) begin
      hla_tb.fail($sformatf("slice %0d: root gate passed %0d edges while idle, at most %0d for %0d sweep intervals",
                            s, edges, most, intervals));
    end else if (edges < 2 * operations) begin
      hla_tb.fail($sformatf("slice %0d: root gate passed %0d edges while idle, fewer than the %0d request beats",
                            s, edges, 2 * operations));
    end
  endtask

  task automatic check_region_gates(input int operations, input int intervals, input int window);
    longint middle;
    longint west;
    longint most;
    middle = hla_check_pkg::region_edges[0];
    west   = hla_check_pkg::region_edges[1];
    most   = longint'(MIDDLE_GATE_INTERVAL_CYCLES) * intervals;
    $display("top: middle block gate %0d edges, west strip gate %0d, in %0d cycles for %0d sweep intervals, at most %0d and 0",
             middle, west, window, intervals, most);
    if (hla_check_pkg::region_found != 2'b11) begin
      hla_tb.fail($sformatf("top: region gates found %b of middle block and west strip, so their edges were not counted",
                            hla_check_pkg::region_found));
    end else begin
      if (middle > most) begin
        hla_tb.fail($sformatf("top: middle block gate passed %0d edges while idle, at most %0d for %0d sweep intervals",
                              middle, most, intervals));
      end
      if (middle < 2 * operations) begin
        hla_tb.fail($sformatf("top: middle block gate passed %0d edges while idle, fewer than the %0d request beats",
                              middle, 2 * operations));
      end
      if (west != 0) hla_tb.fail($sformatf("top: west strip gate passed %0d edges while nothing was exported", west));
    end
  endtask

  // With the engine at rest, a register read opens the middle block's gate
  // from the cycle after csr_arready is seen low until one cycle after it is
  // seen high again, and for nothing else. The expected edges follow the
  // access flag on the steady clock and its trailing cycle, with csr_arready
  // sampled between edges.
  task automatic check_access_edges();
    localparam int CYCLES = 400;
    bit [31:0] value;
    bit        access;
    bit        access_before;
    bit        access_next;
    longint    expected;
    longint    middle;
    repeat (200) @(negedge hla_tb.core_clk);
    access        = 0;
    access_before = 0;
    expected      = 0;
    hla_check_pkg::gate_window_open();
    fork
      for (int i = 0; i < 4; i++) begin
        hla_tb.csr_read(ADDR_ID, value);
        repeat (20 + 7 * i) @(negedge hla_tb.core_clk);
      end
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        access_next   = ~hla_tb.csr_arready;
        expected     += access | access_before;
        access_before = access;
        access        = access_next;
        @(negedge hla_tb.core_clk);
      end
    join
    hla_check_pkg::gate_window_close();
    middle = hla_check_pkg::region_edges[0];
    $display("top: middle block gate %0d edges for four register reads, %0d expected", middle, expected);
    if (expected == 0) begin
      hla_tb.fail("top: csr_arready never seen low during four register reads");
    end else if (middle != expected) begin
      hla_tb.fail($sformatf("top: middle block gate passed %0d edges for four register reads, expected %0d",
                            middle, expected));
    end
    if (hla_check_pkg::region_edges[1] != 0) begin
      hla_tb.fail($sformatf("top: west strip gate passed %0d edges for register reads",
                            hla_check_pkg::region_edges[1]));
    end
  endtask

  // One record to each slice in turn with the sweeper stopped, each followed
  // by a rest in which no gate may pass an edge. The distributor keeps the
  // slice of its last record, so a wake that this record holds up shows only
  // in a rest after a record to that slice, and each slice gets its own.
  localparam int SETTLE_CYCLES = 64;
  localparam int REST_CYCLES   = 512;

  task automatic check_rest_after_records();
    longint edges;
    repeat (SETTLE_CYCLES) @(negedge hla_tb.core_clk);
    for (int s = 0; s < 4; s++) begin

      // Record: only its own slice's root gate opens
      hla_check_pkg::gate_window_open();
      hla_tb.u_traffic.send(random_record(key_in(s, s, 16'(200 + s)), $urandom, 4), 0);
      hla_tb.u_ingress.wait_empty(1000);
      repeat (SETTLE_CYCLES) @(negedge hla_tb.core_clk);
      hla_check_pkg::gate_window_close();
      edges = hla_check_pkg::root_edges[s];
      $display("record to slice %0d: root gates %0d %0d %0d %0d edges", s, hla_check_pkg::root_edges[0],
               hla_check_pkg::root_edges[1], hla_check_pkg::root_edges[2], hla_check_pkg::root_edges[3]);
      if (edges < 2) begin
        hla_tb.fail($sformatf("slice %0d: root gate passed %0d edges for a record, fewer than its two request beats",
                              s, edges));
      end
      for (int other = 0; other < 4; other++) begin
        if (other != s && hla_check_pkg::root_edges[other] != 0) begin
          hla_tb.fail($sformatf("slice %0d: root gate passed %0d edges for a record to slice %0d", other,
                                hla_check_pkg::root_edges[other], s));
        end
      end

      // Rest: no gate passes an edge
      hla_check_pkg::gate_window_open();
      repeat (REST_CYCLES) @(negedge hla_tb.core_clk);
      hla_check_pkg::gate_window_close();
      $display("rest after a record to slice %0d: root gates %0d %0d %0d %0d, middle block %0d, west strip %0d edges",
               s, hla_check_pkg::root_edges[0], hla_check_pkg::root_edges[1], hla_check_pkg::root_edges[2],
               hla_check_pkg::root_edges[3], hla_check_pkg::region_edges[0], hla_check_pkg::region_edges[1]);
      for (int slice = 0; slice < 4; slice++) begin
        if (hla_check_pkg::root_edges[slice] != 0) begin
          hla_tb.fail($sformatf("slice %0d: root gate passed %0d edges in %0d cycles of rest after a record to slice %0d",
                                slice, hla_check_pkg::root_edges[slice], REST_CYCLES, s));
        end
      end
      for (int region = 0; region < 2; region++) begin
        if (hla_check_pkg::region_edges[region] != 0) begin
          hla_tb.fail($sformatf("top: %s gate passed %0d edges in %0d cycles of rest after a record to slice %0d",
                                region == 0 ? "middle block" : "west strip", hla_check_pkg::region_edges[region],
                                REST_CYCLES, s));
        end
      end
    end
  endtask

  // ===========================================================================
  // Mixed traffic
  // ===========================================================================

  // Hop counts 0 to 7, idle gaps, stray beats that framing must discard, a
  // slow collector, and a new BIN_SHIFT for each phase
  task automatic mixed();
    int choice;
    hla_tb.start_engine(16, 1024);
    hla_tb.u_traffic.make_pool(900, 4'b1111);
    hla_tb.u_export.ready_percent = 60;
    for (int phase = 0; phase < 3; phase++) begin
      hla_tb.set_bin_shift($urandom_range(0, 31));
      for (int i = 0; i < 1500; i++) begin
        choice = $urandom_range(0, 99);
        hla_tb.u_ingress.wait_room(6);
        if (choice < 2) begin
          hla_tb.u_ingress.push_beat({8{$urandom}}, 1'b1, $urandom_range(0, 3));
        end else if (choice < 4) begin
          hla_tb.u_ingress.push_beat({8{$urandom}}, 1'b0, $urandom_range(0, 3));
        end else begin
          hla_tb.u_traffic.send(hla_tb.u_traffic.pool_record(hla_tb.u_traffic.pick(), $urandom_range(0, 7)),
                                $urandom_range(0, 3));
        end
      end
      hla_tb.u_ingress.wait_empty(10000);
      hla_tb.u_export.wait_drained(10000);
      print_mix($sformatf("mixed, phase %0d", phase));
    end
    hla_tb.u_export.ready_percent = 100;
    hla_tb.finish_test(1);
  endtask

  // ===========================================================================
  // Start
  // ===========================================================================

  // Each run has a process of its own, which keeps the generated code in
  // pieces that compile quickly.
  initial begin
    if (hla_tb.selected("workload")) begin
      #0.01;
      workload();
      hla_tb.verdict();
    end
  end

  initial begin
    if (hla_tb.selected("hot_slice")) begin
      #0.01;
      hot_slice();
      hla_tb.verdict();
    end
  end

  initial begin
    if (hla_tb.selected("quarter")) begin
      #0.01;
      quarter();
      hla_tb.verdict();
    end
  end

  initial begin
    if (hla_tb.selected("mixed")) begin
      #0.01;
      mixed();
      hla_tb.verdict();
    end
  end

  initial begin
    if (hla_tb.selected("idle")) begin
      #0.01;
      idle();
      hla_tb.verdict();
    end
  end

endmodule
