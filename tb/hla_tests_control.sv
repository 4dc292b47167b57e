// -----------------------------------------------------------------------------
// hla_tests_control.sv: reset, memory BIST and register runs
// -----------------------------------------------------------------------------

module hla_tests_control;

  import hla_model_pkg::*;
  import hla_stim_pkg::*;

  localparam int DONE    = 0;
  localparam int PASS    = 1;
  localparam int ABORTED = 2;
  localparam int BUSY    = 3;

  localparam int OUTCOME_RUN     = 0;
  localparam int OUTCOME_ABORTED = 1;
  localparam int OUTCOME_EITHER  = 2;

  // One access a cycle and ten per word of the 256-word SRAMs
  localparam int MARCH_CYCLES = 2560;

  // Update-DR of the scan that last raised REQ
  real request_ns = 0.0;

  // ===========================================================================
  // Memory BIST through the TAP
  // ===========================================================================

  // BIST owns the SRAMs from a raised request until bist_over, once the
  // clearing after the run or after its abort is seen done
  task automatic request(input bit value, input bit previous_expected);
    bit previous;
    if (value) hla_check_pkg::bist_take();
    hla_tb.u_tap.mbist_request(value, previous);
    if (value) request_ns = hla_tb.u_tap.update_ns;
    if (previous != previous_expected) begin
      hla_tb.fail($sformatf("MBIST_CTRL captured REQ %0d, expected %0d", previous, previous_expected));
    end
  endtask

  task automatic bist_over();
    hla_check_pkg::bist_release();
  endtask

  task automatic status(output bit [35:0] value);
    hla_tb.u_tap.mbist_status(value);
  endtask

  task automatic expect_status_idle(input string where);
    bit [35:0] value;
    status(value);
    if (value[DONE] || value[ABORTED] || value[BUSY]) begin
      hla_tb.fail($sformatf("%s: MBIST_STATUS %h, expected DONE, ABORTED and BUSY low", where, value));
    end
  endtask

  // The drain ends after the request and after the last export of the
  // records taken before the run, so a run may not finish sooner than the
  // March C- cycles after the later of the two. A run is one March C- pass
  // and the clearing, so it must also end before a second pass could have.
  task automatic check_length(input string where, input real end_ns, input string seen);
    real start_ns;
    real cycles;
    start_ns = request_ns;
    if (hla_tb.u_export.last_beat_ns > start_ns) start_ns = hla_tb.u_export.last_beat_ns;
    cycles = (end_ns - start_ns) / hla_tb.period_ns;
    $display("%s: %s %0.0f cycles after the drain could have ended", where, seen, cycles);
    if (cycles < real'(MARCH_CYCLES)) begin
      hla_tb.fail($sformatf("%s: %s %0.0f cycles after the later of REQ and the last export, within one March C- run",
                            where, seen, cycles));
    end
    if (cycles >= real'(2 * MARCH_CYCLES)) begin
      hla_tb.fail($sformatf("%s: %s %0.0f cycles after the later of REQ and the last export, past two March C- runs",
                            where, seen, cycles));
    end
  endtask

  task automatic wait_done(input string where, input real limit_us);
    wait_result(where, limit_us, 32'd0);
  endtask

  // Short scans until DONE, so that its capture time is known to a few tck
  // cycles, then the whole register for PASS and FAIL
  task automatic finished_status(input string where, input real limit_us, output bit [35:0] value, output bit done);
    bit [3:0] flags;
    real      limit_ns;
    value    = '0;
    limit_ns = $realtime + limit_us * 1000.0;
    hla_tb.u_tap.select(IR_MBIST_STATUS);
    do begin
      hla_tb.u_tap.mbist_flags(flags);
      if (flags[ABORTED]) hla_tb.fail($sformatf("%s: ABORTED during a run", where));
    end while (!flags[DONE] && $realtime < limit_ns);
    done = flags[DONE];
    if (!done) begin
      hla_tb.fail($sformatf("%s: MBIST_STATUS.DONE still low after %0.0f us", where, limit_us));
      return;
    end
    check_length(where, hla_tb.u_tap.capture_ns, "DONE");
    hla_tb.u_tap.mbist_status_again(value);
  endtask

  task automatic wait_result(input string where, input real limit_us, input bit [31:0] expected_fail);
    bit [35:0] value;
    bit        done;
    finished_status(where, limit_us, value, done);
    if (!done) return;
    if (!value[DONE] || value[PASS] != (expected_fail == 0) || value[35:4] != expected_fail || value[ABORTED]) begin
      hla_tb.fail($sformatf("%s: BIST finished with DONE %0d, PASS %0d, ABORTED %0d, FAIL %h, expected FAIL %h", where,
                            value[DONE], value[PASS], value[ABORTED], value[35:4], expected_fail));
    end
  endtask

  // Polls until BUSY, so that a run is known to be under way
  task automatic wait_busy(input string where);
    bit [35:0] value;
    int        count;
    count = 0;
    status(value);
    while (!value[BUSY] && !value[DONE] && count < 4) begin
      hla_tb.u_tap.mbist_status_again(value);
      count++;
    end
    if (!value[BUSY]) hla_tb.fail($sformatf("%s: MBIST_STATUS %h, expected BUSY", where, value));
  endtask

  task automatic expect_aborted(input string where);
    bit [35:0] value;
    status(value);
    if (!value[ABORTED] || value[DONE] || value[BUSY]) begin
      hla_tb.fail($sformatf("%s: MBIST_STATUS %h, expected ABORTED alone", where, value));
    end
  endtask

  // A whole run from idle, with the core side watched over AXI4-Lite:
  // STATUS.MBIST_ACTIVE must rise, and ing_tready is low whenever it is set
  task automatic full_run(input string where);
    bit [31:0] value;
    bit        active_seen;
    bit        ready_seen;
    bit        finished;
    longint    read_start;
    active_seen = 0;
    ready_seen  = 0;
    finished    = 0;
    hla_tb.u_export.wait_drained(5000);
    engine_model.forget();
    request(1'b1, 1'b0);
    fork
      begin
        wait_done(where, 40.0);
        finished = 1;
      end
      begin
        value = '0;
        while (!finished && !(active_seen && !value[2])) begin
          read_start = hla_tb.cycle;
          hla_tb.csr_read(ADDR_STATUS, value);
          if (value[2]) active_seen = 1;
          if (value[2] && hla_tb.ready_high_since(read_start)) ready_seen = 1;
        end
      end
    join
    if (!active_seen) hla_tb.fail($sformatf("%s: STATUS.MBIST_ACTIVE never read 1", where));
    if (ready_seen) hla_tb.fail($sformatf("%s: ing_tready high with STATUS.MBIST_ACTIVE set", where));
`ifdef HLA_BOUND_CHECKS
    if (hla_tb.sweep_interval_now == 0) check_done_rest(where);
`endif
    request(1'b0, 1'b1);
    expect_status_idle({where, ", after REQ fell"});
    hla_tb.wait_init_done(2000);
    bist_over();
  endtask

  // A finished run held in DONE changes no state until REQ falls, so with
  // the sweeper stopped the middle block's gate passes no edge
  task automatic check_done_rest(input string where);
    repeat (32) @(negedge hla_tb.core_clk);
    hla_check_pkg::gate_window_open();
    repeat (256) @(negedge hla_tb.core_clk);
    hla_check_pkg::gate_window_close();
    $display("%s: middle block gate %0d edges in 256 cycles held in DONE", where, hla_check_pkg::region_edges[0]);
    if (hla_check_pkg::region_found[0] == 0) begin
      hla_tb.fail($sformatf("%s: no middle block gate found, so its edges were not counted", where));
    end else if (hla_check_pkg::region_edges[0] != 0) begin
      hla_tb.fail($sformatf("%s: middle block gate passed %0d edges while BIST was held in DONE",
                            where, hla_check_pkg::region_edges[0]));
    end
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // An access already waiting when rst_n rises must be taken by the fourth
  // reg_clk edge: the synchronizer ends its reset within three.
  task automatic first_access(input string where);
    bit [1:0]  bresp;
    bit [31:0] rdata;
    bit [1:0]  rresp;
    longint    last;
    hla_tb.u_axil.transfer(ADDR_AGE_LIMIT, 32'd2, 4'hF, 0, 0, ADDR_ID, 0, bresp, rdata, rresp);
    if (bresp != 2'b00 || rresp != 2'b00 || rdata != ENGINE_ID) begin
      hla_tb.fail($sformatf("%s: first access gave bresp %0d, rresp %0d, ID %h", where, bresp, rresp, rdata));
    end
    last = hla_tb.u_axil.aw_edge;
    if (hla_tb.u_axil.w_edge > last) last = hla_tb.u_axil.w_edge;
    if (hla_tb.u_axil.ar_edge > last) last = hla_tb.u_axil.ar_edge;
    if (last > hla_tb.reset_rise_edge + 4) begin
      hla_tb.fail($sformatf("%s: access taken %0d reg_clk edges after rst_n rose", where,
                            last - hla_tb.reset_rise_edge));
    end
  endtask

  task automatic engine_reset_with_access(input string where);
    fork
      hla_tb.engine_reset(16);
      begin
        repeat (10) @(negedge hla_tb.core_clk);
        first_access(where);
      end
    join
  endtask

  // rst_n for 16 cycles, started at a rising tck edge of the DR scan that
  // raises REQ (edge 5 enters Update-DR, edge 6 leaves it) plus a delay
  task automatic reset_in_request(input int edge_number, input real delay_ns, input int expected);
    bit [63:0] out;
    bit [35:0] value;
    int        outcome;
    string     where;
    where = $sformatf("rst_n at tck edge %0d + %0.1f ns of the REQ scan", edge_number, delay_ns);
    hla_tb.u_tap.select(IR_MBIST_CTRL);
    @(posedge hla_tb.tck);
    #1;
    hla_check_pkg::bist_take();
    fork
      hla_tb.u_tap.dr_scan(1, 64'd1, out);
      begin
        repeat (edge_number) @(posedge hla_tb.tck);
        #(delay_ns);
        hla_tb.engine_reset(16);
      end
    join
    if (out[0]) hla_tb.fail($sformatf("%s: MBIST_CTRL captured REQ 1", where));
    request_ns = hla_tb.u_tap.update_ns;

    status(value);
    if (value[ABORTED] && !value[BUSY] && !value[DONE]) begin
      outcome = OUTCOME_ABORTED;
    end else if ((value[BUSY] || value[DONE]) && !value[ABORTED]) begin
      outcome = OUTCOME_RUN;
    end else begin
      hla_tb.fail($sformatf("%s: MBIST_STATUS %h shows neither a run nor an abort", where, value));
      outcome = -1;
    end
    if (outcome == OUTCOME_RUN) $display("%s: run", where);
    if (outcome == OUTCOME_ABORTED) $display("%s: aborted", where);
    if (expected != OUTCOME_EITHER && outcome != expected) begin
      hla_tb.fail($sformatf("%s: expected %s", where, expected == OUTCOME_RUN ? "a run" : "ABORTED"));
    end

    if (outcome == OUTCOME_RUN) wait_done(where, 40.0);
    request(1'b0, 1'b1);
    expect_status_idle({where, ", after REQ fell"});
    hla_tb.wait_init_done(3000);
    bist_over();
  endtask

  task automatic resets();
    bit [511:0] record;
    bit [63:0]  out;
    bit [31:0]  value;
    bit [1:0]   bresp;
    bit [31:0]  rdata;
    bit [1:0]   rresp;
    longint     aw_before;

    // From a random start: the power-up reset at its minimum length, with
    // random beats and an access already waiting at the ports
    fork
      begin
        repeat (16) @(negedge hla_tb.core_clk);
        hla_tb.release_reset();
        #(3.1);
        hla_tb.trst_n = 1'b1;
      end
      begin
        repeat (8) @(negedge hla_tb.core_clk);
        for (int i = 0; i < 7; i++) hla_tb.u_ingress.push_beat({8{$urandom}}, 1'($urandom), 0);
      end
      begin
        repeat (10) @(negedge hla_tb.core_clk);
        first_access("power-up reset");
      end
    join
    hla_tb.wait_init_done(2000);

    // The TAP's first scan after trst_n
    hla_tb.u_tap.idle(1);
    hla_tb.u_tap.dr_scan(32, 64'h1234_5678, out);
    if (out[31:0] != TAP_ID) hla_tb.fail($sformatf("IDCODE after trst_n read %h", out[31:0]));

    // rst_n alone in traffic; the TAP keeps its instruction (BYPASS)
    hla_tb.u_traffic.make_pool(1600, 4'b1111);
    hla_tb.u_tap.select(IR_BYPASS);
    fork
      hla_tb.u_traffic.background(0, 4);
      begin
        repeat (1500) @(negedge hla_tb.core_clk);
        engine_reset_with_access("rst_n in traffic");
        repeat (1200) @(negedge hla_tb.core_clk);
        $display("ing_tready rose %0d cycles after rst_n", hla_tb.ready_rise_delay);
        hla_tb.u_traffic.running = 0;
      end
    join
    hla_tb.u_tap.dr_scan(8, 64'hA5, out);
    if (out[7:0] != 8'h4A) hla_tb.fail($sformatf("BYPASS lost over rst_n: shifted out %h", out[7:0]));

    // rst_n between the two beats of a record: the second beat stays valid
    // through the reset and is then discarded
    hla_tb.u_ingress.wait_empty(5000);
    hla_tb.u_export.wait_drained(5000);
    record = hla_tb.u_traffic.pool_record(0, 4);
    hla_tb.u_ingress.push_beat(record[255:0], 1'b0, 0);
    hla_tb.u_ingress.wait_empty(100);
    fork
      hla_tb.engine_reset(16);
      begin
        repeat (10) @(negedge hla_tb.core_clk);
        hla_tb.u_ingress.push_beat(record[511:256], 1'b1, 0);
      end
    join
    hla_tb.u_ingress.wait_empty(400);
    hla_tb.u_traffic.spread(300, 0, 4);
    hla_tb.u_ingress.wait_empty(5000);
    hla_tb.u_export.wait_drained(5000);
    repeat (50) @(negedge hla_tb.core_clk);
    if (engine_model.count[CNT_DISCARDS] != 1) hla_tb.fail("the second beat after reset was not taken as a discard");
    hla_tb.check_counters("after rst_n between two beats");

    // rst_n and trst_n together in traffic; right after trst_n the TAP is in
    // Test-Logic-Reset with IDCODE selected
    hla_tb.u_tap.select(IR_BYPASS);
    fork
      hla_tb.u_traffic.background(0, 4);
      begin
        repeat (800) @(negedge hla_tb.core_clk);
        fork
          engine_reset_with_access("rst_n with trst_n");
          begin
            @(negedge hla_tb.core_clk);
            hla_tb.tap_reset(15.1);
          end
        join
        hla_tb.u_tap.idle(1);
        hla_tb.u_tap.dr_scan(32, 64'h1234_5678, out);
        if (out[31:0] != TAP_ID) hla_tb.fail($sformatf("IDCODE after rst_n with trst_n read %h", out[31:0]));
        repeat (600) @(negedge hla_tb.core_clk);
        hla_tb.u_traffic.running = 0;
      end
    join
    hla_tb.u_ingress.wait_empty(5000);
    hla_tb.u_export.wait_drained(5000);

    // rst_n in each cycle of the request's crossing from tck to core_clk
    hla_tb.expect_ready_rise = 0;
    reset_in_request(1, 2.0, OUTCOME_RUN);
    reset_in_request(3, 2.0, OUTCOME_RUN);
    reset_in_request(4, 2.0, OUTCOME_EITHER);
    reset_in_request(5, 2.0, OUTCOME_EITHER);
    reset_in_request(5, 11.0, OUTCOME_EITHER);
    reset_in_request(6, 0.5, OUTCOME_ABORTED);
    reset_in_request(6, 1.5, OUTCOME_ABORTED);
    reset_in_request(6, 2.4, OUTCOME_ABORTED);
    reset_in_request(6, 3.3, OUTCOME_ABORTED);
    reset_in_request(6, 5.2, OUTCOME_ABORTED);
    reset_in_request(6, 8.0, OUTCOME_ABORTED);
    reset_in_request(6, 12.0, OUTCOME_ABORTED);
    hla_tb.expect_ready_rise = 1;

    // rst_n between a write's address and its data; the register keeps its
    // reset value and the port serves the next access
    aw_before = hla_tb.u_axil.aw_edge;
    fork
      hla_tb.u_axil.transfer(ADDR_BIN_SHIFT, 32'd20, 4'hF, 0, 24, 12'h000, -1, bresp, rdata, rresp);
      begin
        while (hla_tb.u_axil.aw_edge == aw_before) @(negedge hla_tb.core_clk);
        hla_tb.engine_reset(16);
      end
    join_any
    disable fork;
    hla_tb.u_axil.abort();
    hla_tb.u_axil.expect_read(ADDR_BIN_SHIFT, 32'hFFFF_FFFF, 32'd6, 2'b00);
    hla_tb.wait_init_done(2000);

    // test_mode bypasses the reset synchronizers, so rst_n acts at once
    hla_tb.u_traffic.spread(200, 0, 4);
    hla_tb.u_ingress.wait_empty(5000);
    hla_tb.u_export.wait_drained(5000);
    @(negedge hla_tb.core_clk);
    hla_tb.test_mode = 1'b1;
    hla_tb.assert_reset();
    repeat (3) @(negedge hla_tb.core_clk);
    #0.1;
    if (hla_tb.ing_tready) hla_tb.fail("ing_tready high 3 cycles into rst_n with test_mode set");
    repeat (13) @(negedge hla_tb.core_clk);
    hla_tb.release_reset();
    @(negedge hla_tb.core_clk);
    hla_tb.test_mode = 1'b0;
    hla_tb.wait_init_done(2000);

    hla_tb.u_traffic.spread(200, 0, 4);
    hla_tb.finish_test(1);
  endtask

  // ===========================================================================
  // Memory BIST
  // ===========================================================================

  // Ingress must stop at a record boundary: once ing_tready has stayed low
  // for 16 cycles no half record may be held. Records accepted before the
  // stop are exported before the run, and the next beat taken after the run
  // meets a forgotten flow table.
  task automatic request_in_traffic();
    int low;
    request(1'b1, 1'b0);
    low = 0;
    while (low < 16) begin
      @(negedge hla_tb.core_clk);
      #0.1;
      low = hla_tb.ing_tready ? 0 : low + 1;
    end
    if (engine_model.have_first) hla_tb.fail("ingress stopped for BIST inside a record");
    hla_tb.u_ingress.forget_pending = 1;
    hla_tb.u_traffic.running = 0;
    hla_tb.u_ingress.drop_waiting();
    wait_done("run in traffic", 40.0);
    if (engine_model.pending_exports() != 0) begin
      hla_tb.fail($sformatf("%0d exports of records taken before BIST were not sent before it",
                            engine_model.pending_exports()));
      hla_tb.u_export.wait_drained(1);
    end
    request(1'b0, 1'b1);
    expect_status_idle("run in traffic, after REQ fell");
    hla_tb.wait_init_done(2000);
    bist_over();
  endtask

  // REQ raised between the two beats of a record that evicts a flow, with
  // the second beat held back for 200 cycles. The port must still take that
  // beat, and the eviction must leave exp_ before DONE, exactly once.
  task automatic request_inside_record();
    bit [103:0] keys [3];
    bit [511:0] record;
    longint     evictions;
    bit         finished;
    for (int t = 0; t < 3; t++) keys[t] = key_in(1, 40, 16'h0C40 + t);
    hla_tb.u_traffic.send(random_record(keys[0], 1, 4), 0);
    hla_tb.u_traffic.send(random_record(keys[1], 1, 4), 0);
    hla_tb.u_ingress.wait_empty(1000);
    repeat (50) @(negedge hla_tb.core_clk);
    evictions = hla_tb.u_export.exports_by_reason[REASON_EVICTION];

    record = random_record(keys[2], 1, 4);
    hla_tb.u_ingress.push_beat(record[255:0], 1'b0, 0);
    hla_tb.u_ingress.wait_empty(1000);
    request(1'b1, 1'b0);
    repeat (200) @(negedge hla_tb.core_clk);
    hla_tb.u_ingress.push_beat(record[511:256], 1'b1, 0);

    // The flow table is forgotten once the beat after this record moves
    finished = 0;
    fork
      begin
        while (hla_tb.u_ingress.pending() > 0 && !finished) @(negedge hla_tb.core_clk);
        if (hla_tb.u_ingress.pending() > 0) hla_tb.fail("second beat of a begun record not taken before DONE");
        hla_tb.u_ingress.forget_pending = 1;
      end
      begin
        wait_done("REQ inside a record", 40.0);
        finished = 1;
      end
    join
    if (hla_tb.u_export.exports_by_reason[REASON_EVICTION] != evictions + 1) begin
      hla_tb.fail($sformatf("%0d evictions exported before DONE, expected 1",
                            hla_tb.u_export.exports_by_reason[REASON_EVICTION] - evictions));
    end
    if (engine_model.pending_exports() != 0) begin
      hla_tb.fail("the eviction of a record begun before REQ was not exported before the run");
      hla_tb.u_export.wait_drained(1);
    end
    request(1'b0, 1'b1);
    expect_status_idle("REQ inside a record, after REQ fell");
    hla_tb.wait_init_done(2000);
    bist_over();
  endtask

  // rst_n while REQ is held high: ABORTED, no new run until REQ is seen low,
  // and the engine works meanwhile
  task automatic abort_case(input string where, input real tck_ns, input bit stop);
    bit [31:0] value;
    hla_tb.tck_period_ns = tck_ns;
    request(1'b1, 1'b0);
    wait_busy(where);
    if (stop) begin
      @(negedge hla_tb.tck);
      hla_tb.tck_run = 0;
    end
    hla_tb.engine_reset(16);
    hla_tb.wait_init_done(2000);
    bist_over();
    hla_tb.u_traffic.spread(300, 0, 4);
    hla_tb.u_ingress.wait_empty(3000);
    repeat (3000) @(negedge hla_tb.core_clk);
    hla_tb.csr_read(ADDR_STATUS, value);
    if (value[2]) hla_tb.fail($sformatf("%s: BIST restarted after rst_n with REQ held", where));
    hla_tb.u_export.wait_drained(3000);
    hla_tb.tck_run = 1;
    expect_aborted(where);
    request(1'b0, 1'b1);
    expect_status_idle({where, ", after REQ fell"});
    hla_tb.tck_period_ns = 20.0;
  endtask

  // trst_n released with tms high, then tms 0, 1, 1, 0, 0 reaches Shift-IR.
  // The IR shifts out its captured 0001 and then the bits shifted in, and
  // the instruction left in it (MBIST_STATUS) has a 36-bit register.
  task automatic release_to_shift_ir(input bit late);
    bit        unused;
    bit [63:0] out;
    hla_tb.u_tap.set_pins(1'b1, 1'b0);
    hla_tb.trst_n = 1'b0;
    #(30.0);
    if (!late) begin
      @(posedge hla_tb.tck);
      #(3.0);
    end else begin
      @(negedge hla_tb.tck);
      #(hla_tb.tck_period_ns / 2.0 - 2.0);
    end
    hla_tb.trst_n = 1'b1;
    if (late) @(posedge hla_tb.tck);
    hla_tb.u_tap.clock(1'b0, 1'b0, unused);
    hla_tb.u_tap.clock(1'b1, 1'b0, unused);
    hla_tb.u_tap.clock(1'b1, 1'b0, unused);
    hla_tb.u_tap.clock(1'b0, 1'b0, unused);
    hla_tb.u_tap.clock(1'b0, 1'b0, unused);
    hla_tb.u_tap.shift(8, 64'h3A, out);
    if (out[7:0] != 8'hA1) hla_tb.fail($sformatf("Shift-IR after trst_n shifted out %h, expected a1", out[7:0]));
    hla_tb.u_tap.dr_scan(40, 64'h9, out);
    if (out[39:36] != 4'h9 || out[3] || out[0]) begin
      hla_tb.fail($sformatf("MBIST_STATUS after Shift-IR from trst_n shifted out %h", out[39:0]));
    end
  endtask

  // IEEE 1149.1 updates a data register on the falling edge of tck in
  // Update-DR, and the test logic holds its state while tck stays low. With
  // tck stopped right after that edge, the core must see REQ rise and run
  // BIST to its end before tck moves again.
  task automatic update_with_tck_stopped();
    string     where;
    bit        captured;
    bit        unused;
    bit        active_seen;
    bit        ready_seen;
    real       active_low_ns;
    longint    start;
    longint    read_start;
    longint    active_from;
    longint    active_to;
    longint    ready_cycles [$];
    bit        watching;
    bit [31:0] value;
    bit [35:0] result;
    bit [3:0]  flags;
    real       limit_ns;
    where = "REQ at Update-DR with tck stopped";
    hla_tb.u_export.wait_drained(5000);
    engine_model.forget();
    hla_check_pkg::bist_take();
    hla_tb.u_tap.select(IR_MBIST_CTRL);

    // Select-DR-Scan, Capture-DR, Shift-DR, REQ 1 shifted on the way to
    // Exit1-DR, Update-DR
    hla_tb.u_tap.clock(1'b1, 1'b0, unused);
    hla_tb.u_tap.clock(1'b0, 1'b0, unused);
    hla_tb.u_tap.clock(1'b0, 1'b0, unused);
    hla_tb.u_tap.clock(1'b1, 1'b1, captured);
    hla_tb.u_tap.clock(1'b1, 1'b0, unused);
    @(posedge hla_tb.tck);
    @(negedge hla_tb.tck);
    hla_tb.tck_run = 0;
    request_ns = $realtime;
    hla_tb.u_tap.set_pins(1'b0, 1'b0);
    if (captured) hla_tb.fail($sformatf("%s: MBIST_CTRL captured REQ 1, expected 0", where));

    // The run ends within two March C- passes of the request. Between the
    // end of the first read that shows it active and the start of the last,
    // ing_tready must stay low in every cycle.
    active_seen   = 0;
    ready_seen    = 0;
    active_low_ns = 0.0;
    active_from   = 0;
    active_to     = 0;
    start         = hla_tb.cycle;
    watching      = 1;
    fork
      begin
        while (active_low_ns == 0.0 && hla_tb.cycle - start < 2 * MARCH_CYCLES + 256) begin
          read_start = hla_tb.cycle;
          hla_tb.csr_read(ADDR_STATUS, value);
          if (value[2] && !active_seen) active_from = hla_tb.cycle;
          if (value[2]) active_to = read_start;
          if (value[2]) active_seen = 1;
          if (value[2] && hla_tb.ready_high_since(read_start)) ready_seen = 1;
          if (active_seen && !value[2]) active_low_ns = $realtime;
        end
        watching = 0;
      end
      while (watching) begin
        @(negedge hla_tb.core_clk);
        #0.1;
        if (hla_tb.ing_tready) ready_cycles.push_back(hla_tb.cycle);
      end
    join
    foreach (ready_cycles[i]) begin
      if (ready_cycles[i] >= active_from && ready_cycles[i] <= active_to) ready_seen = 1;
    end
    if (!active_seen) begin
      hla_tb.fail($sformatf("%s: STATUS.MBIST_ACTIVE never read 1 in %0d cycles with tck stopped", where,
                            hla_tb.cycle - start));
    end else if (active_low_ns == 0.0) begin
      hla_tb.fail($sformatf("%s: STATUS.MBIST_ACTIVE still 1 after %0d cycles with tck stopped", where,
                            hla_tb.cycle - start));
    end else begin
      check_length(where, active_low_ns, "STATUS.MBIST_ACTIVE low");
    end
    if (ready_seen) hla_tb.fail($sformatf("%s: ing_tready high with STATUS.MBIST_ACTIVE set", where));

    // A run that tck had to start is waited for, so that REQ can fall
    hla_tb.tck_run = 1;
    if (active_low_ns == 0.0) begin
      limit_ns = $realtime + 40000.0;
      hla_tb.u_tap.select(IR_MBIST_STATUS);
      do begin
        hla_tb.u_tap.mbist_flags(flags);
      end while (!flags[DONE] && $realtime < limit_ns);
    end
    status(result);
    if (!result[DONE] || !result[PASS] || result[ABORTED] || result[35:4] != 0) begin
      hla_tb.fail($sformatf("%s: MBIST_STATUS %h after tck ran again, expected DONE and PASS alone", where, result));
    end
    request(1'b0, 1'b1);
    expect_status_idle({where, ", after REQ fell"});
    hla_tb.wait_init_done(2000);
    bist_over();
  endtask

  task automatic mbist();
    bit [63:0] out;
    bit [31:0] id;
    bit [31:0] value;
    longint    start;
    real       active_low_ns;
    active_low_ns = 0.0;
    hla_tb.start_engine(16, 0);

    // IDCODE first, from Test-Logic-Reset, then through the IR
    hla_tb.u_tap.idle(1);
    hla_tb.u_tap.dr_scan(32, 64'hFFFF_FFFF, out);
    if (out[31:0] != TAP_ID) hla_tb.fail($sformatf("IDCODE from Test-Logic-Reset read %h", out[31:0]));
    hla_tb.u_tap.read_idcode(id);
    if (id != TAP_ID) hla_tb.fail($sformatf("IDCODE read %h", id));
    hla_tb.u_tap.select(4'b0110);
    hla_tb.u_tap.dr_scan(8, 64'hA5, out);
    if (out[7:0] != 8'h4A) hla_tb.fail($sformatf("IR 0110 is not BYPASS: shifted out %h", out[7:0]));

    expect_status_idle("before the first run");
    full_run("first run");

    // In traffic
    hla_tb.u_traffic.make_pool(1600, 4'b1111);
    fork
      hla_tb.u_traffic.background(0, 4);
      begin
        repeat (2000) @(negedge hla_tb.core_clk);
        request_in_traffic();
      end
    join
    hla_tb.u_traffic.spread(300, 0, 4);
    hla_tb.u_ingress.wait_empty(5000);
    hla_tb.u_export.wait_drained(5000);

    // Between the two beats of a record
    request_inside_record();
    hla_tb.u_traffic.spread(200, 0, 4);
    hla_tb.u_ingress.wait_empty(5000);
    hla_tb.u_export.wait_drained(5000);

    // rst_n with REQ held, tck normal, slow and stopped
    abort_case("rst_n with REQ held", 20.0, 0);
    abort_case("rst_n with REQ held, tck at 60 ns", 60.0, 0);
    abort_case("rst_n with REQ held, tck stopped", 20.0, 1);
    full_run("run after aborts");

    // trst_n during a run: the run completes and the core returns to idle
    request(1'b1, 1'b0);
    wait_busy("trst_n during a run");
    hla_tb.tap_reset(25.0);
    start = hla_tb.cycle;
    do begin
      hla_tb.csr_read(ADDR_STATUS, value);
      if (!value[2] && active_low_ns == 0.0) active_low_ns = $realtime;
    end while ((value[2] || !value[0]) && hla_tb.cycle - start < 20000);
    if (value[2] || !value[0]) hla_tb.fail($sformatf("core not idle after trst_n during a run: STATUS %h", value));
    else check_length("trst_n during a run", active_low_ns, "STATUS.MBIST_ACTIVE low");
    bist_over();
    hla_tb.u_tap.idle(1);
    expect_status_idle("after trst_n during a run");

    // Shift-IR right after trst_n, released in the high and in the low phase
    release_to_shift_ir(0);
    release_to_shift_ir(1);

    // REQ from the falling edge in Update-DR, with tck stopped there
    update_with_tck_stopped();

    hla_tb.u_traffic.spread(200, 0, 4);
    hla_tb.finish_test(1);
  endtask

  // ===========================================================================
  // Memory BIST with stuck bits
  // ===========================================================================

  // Cycles from the REQ update to the late faults. Every engine is then in
  // its down r1,w0 element. For every SRAM size the earlier r0 reads of the
  // last word are past, and the final element has not reached it yet.
  localparam int LATE_CYCLES = 1950;

  // Words and bits of SRAM n, numbered as the FAIL bits
  function automatic int sram_words(input int number);
    if (number < 24) return (number % 6 < 2) ? 128 : 256;
    return (number < 28) ? 256 : 64;
  endfunction

  function automatic int sram_bits(input int number);
    if (number < 24) return (number % 6 < 2) ? 64 : 128;
    return (number < 28) ? 128 : 64;
  endfunction

  function automatic void plant_random(input bit [31:0] numbers);
    for (int n = 0; n < 32; n++) begin
      if (numbers[n]) begin
        hla_fault_pkg::plant(n, $urandom_range(0, sram_words(n) - 1), $urandom_range(0, sram_bits(n) - 1),
                             1'($urandom));
      end
    end
  endfunction

  // The faults stay in until DONE has been read. By then the flow tables
  // are cleared, and nothing reads them before the faults are taken out.
  task automatic faulty_run(input string where, input bit [31:0] expected_fail);
    hla_tb.u_export.wait_drained(5000);
    engine_model.forget();
    request(1'b1, 1'b0);
    wait_result(where, 40.0, expected_fail);
    hla_fault_pkg::clear_all();
    request(1'b0, 1'b1);
    expect_status_idle({where, ", after REQ fell"});
    hla_tb.wait_init_done(2000);
    bist_over();
  endtask

  // A stuck-at-1 bit appears in the last word of every SRAM once the
  // descending r0 element has passed it. Only the final r0 element can find
  // it, so each engine must run that element to its last address.
  task automatic late_fault_run(input string where);
    real plant_ns;
    hla_tb.u_export.wait_drained(5000);
    engine_model.forget();
    request(1'b1, 1'b0);
    plant_ns = request_ns + LATE_CYCLES * hla_tb.period_ns;
    fork
      wait_result(where, 40.0, 32'hFFFF_FFFF);
      begin
        if (plant_ns > $realtime) #(plant_ns - $realtime);
        else hla_tb.fail($sformatf("%s: the faults came too late to plant", where));
        for (int n = 0; n < 32; n++) begin
          hla_fault_pkg::plant(n, sram_words(n) - 1, $urandom_range(0, sram_bits(n) - 1), 1'b1);
        end
      end
    join
    hla_fault_pkg::clear_all();
    request(1'b0, 1'b1);
    expect_status_idle({where, ", after REQ fell"});
    hla_tb.wait_init_done(2000);
    bist_over();
  endtask

  task automatic mbist_fault();
    bit [31:0] half;
    hla_tb.start_engine(16, 0);
    hla_tb.u_tap.idle(1);
    if (hla_fault_pkg::present != 32'hFFFF_FFFF) begin
      hla_tb.fail($sformatf("SRAM models found only for FAIL bits %h", hla_fault_pkg::present));
    end
    expect_status_idle("before the first run");

    // One SRAM of a slice and one of the top, at the last and first word
    hla_fault_pkg::plant(10, 255, 127, 1'b0);
    hla_fault_pkg::plant(26, 0, 0, 1'b1);
    faulty_run("slice 1 bank 2 and key store 2", 32'h0400_0400);
    hla_fault_pkg::plant(19, 127, 63, 1'b1);
    hla_fault_pkg::plant(31, 63, 17, 1'b0);
    faulty_run("slice 3 way 1 and export queue 3", 32'h8008_0000);

    // A random half of the SRAMs, then the other half, so that every FAIL
    // bit is seen high and low
    half = $urandom;
    plant_random(half);
    faulty_run("random half", half);
    plant_random(~half);
    faulty_run("other half", ~half);

    late_fault_run("late faults in every SRAM");

    // No fail bit stays from the runs before
    full_run("run without faults");

    hla_tb.u_traffic.make_pool(400, 4'b1111);
    hla_tb.u_traffic.spread(400, 0, 4);
    hla_tb.finish_test(1);
  endtask

  // ===========================================================================
  // Registers
  // ===========================================================================

  localparam bit [1:0] OKAY   = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  task automatic read_write_bits(input bit [11:0] addr, input bit [31:0] mask, input bit [31:0] reset_value);
    hla_tb.u_axil.expect_write(addr, 32'hFFFF_FFFF, 4'hF, OKAY);
    hla_tb.u_axil.expect_read(addr, 32'hFFFF_FFFF, mask, OKAY);
    hla_tb.u_axil.expect_write(addr, 32'h5A5A_5A5A, 4'hF, OKAY);
    hla_tb.u_axil.expect_read(addr, 32'hFFFF_FFFF, 32'h5A5A_5A5A & mask, OKAY);
    hla_tb.u_axil.expect_write(addr, 32'h0, 4'hF, OKAY);
    hla_tb.u_axil.expect_read(addr, 32'hFFFF_FFFF, 32'h0, OKAY);
    hla_tb.u_axil.expect_write(addr, reset_value, 4'hF, OKAY);
  endtask

  task automatic strobe_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strobes,
                              input bit [31:0] want);
    hla_tb.u_axil.expect_write(addr, data, strobes, OKAY);
    hla_tb.u_axil.expect_read(addr, 32'hFFFF_FFFF, want, OKAY);
  endtask

  // A write and a read of one register in the same cycle: the write first
  task automatic write_and_read(input bit [11:0] addr, input bit [31:0] data, input int aw_delay, input int w_delay,
                                input int ar_delay, input bit [31:0] want);
    bit [1:0]  bresp;
    bit [31:0] rdata;
    bit [1:0]  rresp;
    hla_tb.u_axil.transfer(addr, data, 4'hF, aw_delay, w_delay, addr, ar_delay, bresp, rdata, rresp);
    if (bresp != OKAY || rresp != OKAY || rdata != want) begin
      hla_tb.fail($sformatf("write %h and read together: bresp %0d, rresp %0d, read %h, expected %h", addr, bresp,
                            rresp, rdata, want));
    end
  endtask

  // Latencies around the bin edges of this BIN_SHIFT
  function bit [511:0] record_near(input bit [103:0] key, input int shift);
    bit [31:0] latencies [4];
    bit [23:0] depths [4];
    int        exponent;
    for (int h = 0; h < 4; h++) begin
      exponent = (shift > 24 ? 24 : shift) + $urandom_range(0, 9) - 2;
      if (exponent < 0) exponent = 0;
      if (exponent > 31) exponent = 31;
      case ($urandom_range(0, 2))
        0:       latencies[h] = (32'd1 << exponent) - 1;
        1:       latencies[h] = 32'd1 << exponent;
        default: latencies[h] = (32'd1 << exponent) | ($urandom & ((32'd1 << exponent) - 1));
      endcase
      depths[h] = random_depth();
    end
    return make_record(key, $urandom, 4, latencies, depths);
  endfunction

  task automatic csr();
    bit [31:0] value;
    bit [11:0] unmapped [8];
    int        shifts [6];
    longint    exports_before;
    longint    ageouts_before;
    int        flows;

    // Reset values, STATUS first since INIT_DONE rises 128 cycles on
    repeat (16) @(negedge hla_tb.core_clk);
    hla_tb.release_reset();
    #(3.1);
    hla_tb.trst_n = 1'b1;
    hla_tb.u_axil.expect_read(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, OKAY);
    hla_tb.u_axil.expect_read(ADDR_ID, 32'hFFFF_FFFF, ENGINE_ID, OKAY);
    hla_tb.u_axil.expect_read(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, OKAY);
    hla_tb.u_axil.expect_read(ADDR_BIN_SHIFT, 32'hFFFF_FFFF, 32'd6, OKAY);
    hla_tb.u_axil.expect_read(ADDR_SWEEP_INTERVAL, 32'hFFFF_FFFF, 32'd1024, OKAY);
    hla_tb.u_axil.expect_read(ADDR_AGE_LIMIT, 32'hFFFF_FFFF, 32'd2, OKAY);
    for (int c = 0; c < 8; c++) hla_tb.u_axil.expect_read(ADDR_COUNTERS + 12'(4*c), 32'hFFFF_FFFF, 32'h0, OKAY);
    hla_tb.wait_init_done(2000);
    hla_tb.u_axil.expect_read(ADDR_STATUS, 32'hFFFF_FFFF, 32'h1, OKAY);

    // Read-write bits; unlisted bits read 0
    read_write_bits(ADDR_BIN_SHIFT, 32'h1F, 32'd6);
    read_write_bits(ADDR_SWEEP_INTERVAL, 32'hFFFF, 32'd1024);
    read_write_bits(ADDR_AGE_LIMIT, 32'h3, 32'd2);
    hla_tb.note_sweep_interval(1024);
    hla_tb.u_axil.expect_write(ADDR_CTRL, 32'hFFFF_FFFC, 4'hF, OKAY);
    hla_tb.u_axil.expect_read(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, OKAY);
    hla_tb.u_axil.expect_write(ADDR_CTRL, 32'h2, 4'hF, OKAY);
    hla_tb.u_axil.expect_read(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, OKAY);

    // Read-only registers refuse writes and keep their values
    hla_tb.u_axil.expect_write(ADDR_ID, 32'h0, 4'hF, SLVERR);
    hla_tb.u_axil.expect_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, SLVERR);
    for (int c = 0; c < 8; c++) hla_tb.u_axil.expect_write(ADDR_COUNTERS + 12'(4*c), 32'hFFFF_FFFF, 4'hF, SLVERR);
    hla_tb.u_axil.expect_read(ADDR_ID, 32'hFFFF_FFFF, ENGINE_ID, OKAY);
    hla_tb.u_axil.expect_read(ADDR_STATUS, 32'hFFFF_FFFF, 32'h1, OKAY);
    for (int c = 0; c < 8; c++) hla_tb.u_axil.expect_read(ADDR_COUNTERS + 12'(4*c), 32'hFFFF_FFFF, 32'h0, OKAY);

    // Unmapped addresses: SLVERR both ways, reads return 0, nothing changes
    unmapped = '{12'h018, 12'h01C, 12'h040, 12'h044, 12'h080, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      hla_tb.u_axil.expect_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
      hla_tb.u_axil.expect_read(unmapped[i], 32'hFFFF_FFFF, 32'h0, SLVERR);
    end
    hla_tb.u_axil.expect_read(ADDR_BIN_SHIFT, 32'hFFFF_FFFF, 32'd6, OKAY);
    hla_tb.u_axil.expect_read(ADDR_SWEEP_INTERVAL, 32'hFFFF_FFFF, 32'd1024, OKAY);
    hla_tb.u_axil.expect_read(ADDR_AGE_LIMIT, 32'hFFFF_FFFF, 32'd2, OKAY);
    hla_tb.u_axil.expect_read(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, OKAY);

    // Byte strobes
    strobe_write(ADDR_SWEEP_INTERVAL, 32'h0000_1234, 4'b1111, 32'h1234);
    strobe_write(ADDR_SWEEP_INTERVAL, 32'hFFFF_FF56, 4'b0001, 32'h1256);
    strobe_write(ADDR_SWEEP_INTERVAL, 32'h0000_AB00, 4'b0010, 32'hAB56);
    strobe_write(ADDR_SWEEP_INTERVAL, 32'hFFFF_FFFF, 4'b1100, 32'hAB56);
    strobe_write(ADDR_SWEEP_INTERVAL, 32'h0000_0000, 4'b0000, 32'hAB56);
    strobe_write(ADDR_BIN_SHIFT, 32'h0000_0A00, 4'b0010, 32'd6);
    strobe_write(ADDR_BIN_SHIFT, 32'h0000_000B, 4'b0001, 32'd11);
    strobe_write(ADDR_AGE_LIMIT, 32'hFFFF_FF01, 4'b0001, 32'd1);
    hla_tb.set_sweep_interval(1024);

    // A write and a read together, and channels apart or slow to respond
    write_and_read(ADDR_BIN_SHIFT, 32'd9, 0, 0, 0, 32'd9);
    write_and_read(ADDR_AGE_LIMIT, 32'd3, 0, 0, 0, 32'd3);
    write_and_read(ADDR_BIN_SHIFT, 32'd7, 0, 5, 16, 32'd7);
    write_and_read(ADDR_BIN_SHIFT, 32'd8, 6, 0, 16, 32'd8);
    hla_tb.u_axil.response_delay = 3;
    write_and_read(ADDR_AGE_LIMIT, 32'd1, 2, 1, 20, 32'd1);
    hla_tb.u_axil.response_delay = 0;
    hla_tb.set_bin_shift(6);
    hla_tb.set_age_limit(2);

    // BIN_SHIFT on the bins of exported rows; 25 and 31 act as 24
    shifts = '{0, 3, 12, 24, 25, 31};
    foreach (shifts[i]) begin
      hla_tb.set_bin_shift(shifts[i]);
      for (int f = 0; f < 24; f++) begin
        hla_tb.u_traffic.send(record_near(key_in(f % 4, 8*i + f / 4, 16'(100*i + f)), shifts[i]), 0);
        hla_tb.u_traffic.send(record_near(key_in(f % 4, 8*i + f / 4, 16'(100*i + f)), shifts[i]), 0);
      end
      hla_tb.u_ingress.wait_empty(2000);
      hla_tb.u_export.wait_drained(2000);
      hla_tb.flush_all(20000);
    end
    hla_tb.set_bin_shift(6);
    shift_in_traffic();

    // SWEEP_INTERVAL 0 stops the sweeper, from a fresh start so that its
    // pointers are known when it runs again
    hla_tb.engine_reset(16);
    hla_tb.set_sweep_interval(0);
    hla_tb.csr_read(ADDR_STATUS, value);
    if (value[0]) hla_tb.fail("STATUS.INIT_DONE set before the flow-table clearing could have ended");
    hla_tb.wait_init_done(2000);
    flows = 0;
    for (int s = 0; s < 4; s++) begin
      for (int set = s; set < 128; set += 11) begin
        hla_tb.u_traffic.send(random_record(key_in(s, set, 16'(set + 7)), $urandom, 4), 0);
        flows++;
      end
    end
    hla_tb.u_ingress.wait_empty(2000);
    for (int s = 0; s < 4; s++) engine_model.quiet[s] = 1;
    hla_tb.set_age_limit(0);
    exports_before = hla_tb.u_export.exports_seen;
    ageouts_before = hla_tb.u_export.exports_by_reason[REASON_AGEOUT];
    repeat (3000) @(negedge hla_tb.core_clk);
    if (hla_tb.u_export.exports_seen != exports_before) hla_tb.fail("exports with SWEEP_INTERVAL 0");
    hla_tb.set_sweep_interval(16);
    start_wait(ageouts_before + flows, 6000);
    hla_tb.set_sweep_interval(0);
    for (int s = 0; s < 4; s++) engine_model.quiet[s] = 0;

    counter_crossing();
    eviction_crossing();

    hla_tb.u_traffic.make_pool(400, 4'b1111);
    hla_tb.u_traffic.spread(400, 1, 4);
    hla_tb.finish_test(1);
  endtask

  // BIN_SHIFT written under full-rate traffic. Records accepted after the
  // write response use the new value. Those still in the front end at the
  // write may use either, so from 200 cycles before the write until its
  // response every hop lands in a bin that both values agree on.
  task automatic shift_in_traffic();
    int new_shifts [4];
    int old_shift;
    int low;
    int high;
    bit agreeing;
    bit [511:0] record;
    new_shifts = '{10, 0, 31, 6};
    old_shift  = 6;
    agreeing   = 0;
    low        = 0;
    high       = 0;
    hla_tb.u_traffic.make_pool(600, 4'b1111);
    fork
      begin
        hla_tb.u_traffic.running = 1;
        while (hla_tb.u_traffic.running) begin
          if (agreeing) record = hla_tb.u_traffic.pool_record_edge_bins(hla_tb.u_traffic.pick(), 4, low, high);
          else record = hla_tb.u_traffic.pool_record(hla_tb.u_traffic.pick(), 4);
          hla_tb.u_traffic.send(record, 0);
        end
      end
      begin
        foreach (new_shifts[i]) begin
          repeat (800) @(negedge hla_tb.core_clk);
          low  = old_shift < new_shifts[i] ? old_shift : new_shifts[i];
          high = old_shift > new_shifts[i] ? old_shift : new_shifts[i];
          if (low > 24) low = 24;
          if (high > 24) high = 24;
          agreeing = 1;
          repeat (200) @(negedge hla_tb.core_clk);
          hla_tb.set_bin_shift(new_shifts[i]);
          agreeing  = 0;
          old_shift = new_shifts[i];
        end
        repeat (400) @(negedge hla_tb.core_clk);
        hla_tb.u_traffic.running = 0;
      end
    join
    hla_tb.u_ingress.wait_empty(2000);
    hla_tb.u_export.wait_drained(5000);
    hla_tb.flush_all(20000);
  endtask

  task automatic start_wait(input longint count, input int limit);
    int waited;
    waited = 0;
    while (hla_tb.u_export.exports_by_reason[REASON_AGEOUT] < count && waited < limit) begin
      @(negedge hla_tb.core_clk);
      waited++;
    end
    if (hla_tb.u_export.exports_by_reason[REASON_AGEOUT] < count) begin
      hla_tb.fail($sformatf("%0d of %0d age-outs with SWEEP_INTERVAL 16", hla_tb.u_export.exports_by_reason[REASON_AGEOUT],
                            count));
    end
  endtask

  // ===========================================================================
  // Counters past 2^16
  // ===========================================================================

  task automatic discard_beats(input int count);
    for (int i = 0; i < count; i++) begin
      hla_tb.u_ingress.wait_room(8);
      hla_tb.u_ingress.push_beat({8{$urandom}}, 1'b1, 0);
    end
  endtask

  task automatic wait_quiet();
    hla_tb.u_ingress.wait_empty(5000);
    hla_tb.u_export.wait_drained(5000);
    repeat (50) @(negedge hla_tb.core_clk);
  endtask

  // Records and discards run past 65,536, where every counter bit above the
  // low 16 first moves. A read without a new snapshot must give the last
  // copy, and a snapshot taken while a count crosses must give that count.
  task automatic counter_crossing();
    bit [31:0] saved [8];
    bit [31:0] value;
    bit [31:0] floor_count;
    bit [31:0] ceiling_count;
    bit        streaming;
    int        samples;

    hla_tb.u_traffic.make_pool(64, 4'b1111);
    hla_tb.u_traffic.spread(65536 - 600 - int'(engine_model.count[CNT_RECORDS]), 0, 4);
    wait_quiet();
    hla_tb.check_counters("600 records below 2^16");
    saved = engine_model.count;

    hla_tb.u_traffic.spread(1200, 0, 4);
    wait_quiet();
    if (engine_model.count[CNT_RECORDS] < 32'h1_0000 || engine_model.count[CNT_HITS] < 32'h1_0000) begin
      hla_tb.fail($sformatf("records %0d and hits %0d, not past 2^16", engine_model.count[CNT_RECORDS],
                            engine_model.count[CNT_HITS]));
    end
    for (int c = 0; c < 8; c++) begin
      hla_tb.csr_read(ADDR_COUNTERS + 12'(4*c), value);
      if (value != saved[c]) begin
        hla_tb.fail($sformatf("counter %0d reads %0d past 2^16 with no new snapshot, last copy %0d", c, value,
                              saved[c]));
      end
    end
    hla_tb.check_counters("records past 2^16");

    // Discards come one a cycle. The copy lies between the count a little
    // before the snapshot write, since a beat takes a few cycles to reach
    // its counter, and the count at the write's response.
    discard_beats(65536 - 1500 - int'(engine_model.count[CNT_DISCARDS]));
    wait_quiet();
    hla_tb.check_counters("1,500 discards below 2^16");
    streaming = 1;
    samples   = 0;
    fork
      begin
        discard_beats(3000);
        hla_tb.u_ingress.wait_empty(5000);
        streaming = 0;
      end
      while (streaming) begin
        floor_count = engine_model.count[CNT_DISCARDS] - 16;
        hla_tb.csr_write(ADDR_CTRL, 32'h2);
        ceiling_count = engine_model.count[CNT_DISCARDS];
        hla_tb.csr_read(ADDR_COUNTERS + 12'(4*CNT_DISCARDS), value);
        samples++;
        if (value < floor_count || value > ceiling_count) begin
          hla_tb.fail($sformatf("CNT_DISCARDS snapshot %0d in a stream, outside %0d to %0d", value, floor_count,
                                ceiling_count));
        end
      end
    join
    $display("%0d snapshots while discards crossed 2^16", samples);
    wait_quiet();
    hla_tb.check_counters("discards past 2^16");
  endtask

  // ===========================================================================
  // Evictions past 2^16
  // ===========================================================================

  // Slices and sets in turn, with a new tag on every pass, so that once the
  // first pass has filled the table every record evicts
  int churn_count = 0;

  function automatic bit [511:0] churn_record();
    int slice;
    int set;
    int pass;
    slice = churn_count % 4;
    set   = (churn_count / 4) % 128;
    pass  = churn_count / 512;
    churn_count++;
    return random_record(key_in(slice, set, 16'h8000 + 16'(pass)), $urandom, 4);
  endfunction

  // The model counts a record once the port takes it, so the records still
  // queued carry the count a few past the mark
  task automatic churn_until(input bit [31:0] evictions);
    while (engine_model.count[CNT_EVICTIONS] < evictions) hla_tb.u_traffic.send(churn_record(), 0);
  endtask

  // Evictions, and with them exports, run past 65,536 at the export port's
  // pace of one record in three cycles. A snapshot in the stream may leave
  // out the records still between ingress and their slice decision (well
  // under 32), and holds none taken after the write's response.
  task automatic eviction_crossing();
    bit [31:0] value;
    bit [31:0] floor_count;
    bit [31:0] ceiling_count;
    bit        streaming;
    int        samples;

    churn_until(65536 - 600);
    wait_quiet();
    hla_tb.check_counters("600 evictions below 2^16");

    streaming = 1;
    samples   = 0;
    fork
      begin
        churn_until(65536 + 600);
        hla_tb.u_ingress.wait_empty(5000);
        streaming = 0;
      end
      while (streaming) begin
        floor_count = engine_model.count[CNT_EVICTIONS] - 32;
        hla_tb.csr_write(ADDR_CTRL, 32'h2);
        ceiling_count = engine_model.count[CNT_EVICTIONS];
        hla_tb.csr_read(ADDR_COUNTERS + 12'(4*CNT_EVICTIONS), value);
        samples++;
        if (value < floor_count || value > ceiling_count) begin
          hla_tb.fail($sformatf("CNT_EVICTIONS snapshot %0d in a stream, outside %0d to %0d", value, floor_count,
                                ceiling_count));
        end
      end
    join
    $display("%0d snapshots while evictions crossed 2^16", samples);
    wait_quiet();
    if (engine_model.count[CNT_EVICTIONS] < 32'h1_0000 || engine_model.count[CNT_EXPORTS] < 32'h1_0000) begin
      hla_tb.fail($sformatf("evictions %0d and exports %0d, not past 2^16", engine_model.count[CNT_EVICTIONS],
                            engine_model.count[CNT_EXPORTS]));
    end
    hla_tb.check_counters("evictions past 2^16");
  endtask


  // ===========================================================================
  // Memory BIST with faults from the command line
  // ===========================================================================

  // One run with whatever stuck bits the command line planted. The status
  // word is printed and judged by the check that planted them.
  task automatic mbist_status();
    bit [35:0] value;
    bit        done;
    hla_tb.start_engine(16, 0);
    hla_tb.u_tap.idle(1);
    expect_status_idle("before the run");
    request(1'b1, 1'b0);
    finished_status("run", 40.0, value, done);
    if (done) begin
      $display("MBIST_STATUS %09h DONE %0d PASS %0d ABORTED %0d BUSY %0d FAIL %08h", value, value[DONE], value[PASS],
               value[ABORTED], value[BUSY], value[35:4]);
    end
    hla_fault_pkg::clear_all();
    request(1'b0, 1'b1);
    expect_status_idle("after REQ fell");
    hla_tb.wait_init_done(2000);
    bist_over();
    hla_tb.finish_test(0);
  endtask

  // ===========================================================================
  // Start
  // ===========================================================================

  // Each run has a process of its own, which keeps the generated code in
  // pieces that compile quickly.
  initial begin
    if (hla_tb.selected("resets")) begin
      #0.01;
      resets();
      hla_tb.verdict();
    end
  end

  initial begin
    if (hla_tb.selected("mbist")) begin
      #0.01;
      mbist();
      hla_tb.verdict();
    end
  end

  initial begin
    if (hla_tb.selected("mbist_fault")) begin
      #0.01;
      mbist_fault();
      hla_tb.verdict();
    end
  end

  initial begin
    if (hla_tb.selected("mbist_status")) begin
      #0.01;
      mbist_status();
      hla_tb.verdict();
    end
  end

  // The stopped-tck update alone, as it also runs in test=mbist
  initial begin
    if (hla_tb.selected("mbist_update")) begin
      #0.01;
      hla_tb.start_engine(16, 0);
      hla_tb.u_tap.idle(1);
      update_with_tck_stopped();
      hla_tb.u_traffic.make_pool(200, 4'b1111);
      hla_tb.u_traffic.spread(200, 0, 4);
      hla_tb.finish_test(1);
    end
  end

  initial begin
    if (hla_tb.selected("csr")) begin
      #0.01;
      csr();
      hla_tb.verdict();
    end
  end

endmodule
