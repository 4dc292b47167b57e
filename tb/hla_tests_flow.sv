// -----------------------------------------------------------------------------
// hla_tests_flow.sv: pipeline hazard and sweeper runs
// -----------------------------------------------------------------------------

module hla_tests_flow;

  import hla_model_pkg::*;
  import hla_stim_pkg::*;

  function bit [511:0] with_latency(input bit [103:0] key, input bit [31:0] sequence_number, input int hop_count,
                                    input bit [31:0] latency);
    bit [31:0] latencies [4];
    bit [23:0] depths [4];
    for (int h = 0; h < 4; h++) begin
      latencies[h] = latency;
      depths[h]    = random_depth();
    end
    return make_record(key, sequence_number, hop_count, latencies, depths);
  endfunction

  // Hops 0 to 3 in bins 4 to 7 at the reset BIN_SHIFT
  function bit [511:0] upper_bins(input bit [103:0] key, input bit [31:0] sequence_number);
    bit [31:0] latencies [4];
    bit [23:0] depths [4];
    latencies = '{32'd600, 32'd1500, 32'd3000, 32'd100000};
    for (int h = 0; h < 4; h++) depths[h] = random_depth();
    return make_record(key, sequence_number, 4, latencies, depths);
  endfunction

  task automatic send(input bit [103:0] key, input bit [31:0] sequence_number, input int hop_count);
    hla_tb.u_traffic.send(random_record(key, sequence_number, hop_count), 0);
  endtask

  // ===========================================================================
  // Hazards
  // ===========================================================================

  // Back-to-back records that meet on one flow, set or slot, all at the full
  // rate and checked against the model, with the sweeper stopped.
  task automatic hazards();
    bit [103:0] flow;
    bit [103:0] other;
    bit [103:0] third;
    bit [103:0] ways [4];
    bit [31:0]  sequence_number [4];
    bit [31:0]  hash;
    int         pick;
    int         saturate;
    saturate = 8200;
    void'($value$plusargs("saturate=%d", saturate));
    hla_tb.start_engine(16, 0);

    // One flow back to back, with duplicates and reordering
    flow = key_in(1, 10, 16'h0A0A);
    for (int i = 0; i < 40; i++) begin
      send(flow, 32'd1000 + i - (($urandom_range(0, 7) == 0) ? 3 : 0), $urandom_range(0, 7));
    end

    // Four tags on one set in random order: inserts, evictions, hits on
    // slots just taken over, and recency from every kind
    for (int t = 0; t < 4; t++) begin
      ways[t]     = key_in(2, 33, 16'h0100 + t);
      sequence_number[t] = $urandom;
    end
    for (int i = 0; i < 120; i++) begin
      pick = $urandom_range(0, 3);
      sequence_number[pick]++;
      send(ways[pick], sequence_number[pick], $urandom_range(0, 7));
    end

    // Explicit order: Z evicts X, then hits the slot it just took, and so on
    flow  = key_in(3, 77, 16'h0777);
    other = key_in(3, 77, 16'h0778);
    third = key_in(3, 77, 16'h0779);
    send(flow, 1, 4);
    send(other, 1, 4);
    send(third, 1, 4);
    send(third, 2, 4);
    send(flow, 2, 4);
    send(flow, 3, 4);
    send(other, 2, 3);
    send(other, 3, 1);
    send(third, 5, 4);

    // Mixed hop counts on one slot: a two-hop flow evicts a four-hop flow,
    // whose four rows leave whole, and its own rows restart from zero
    flow  = key_in(0, 5, 16'h0505);
    other = key_in(0, 5, 16'h0506);
    third = key_in(0, 5, 16'h0507);
    for (int i = 0; i < 3; i++) send(flow, 10 + i, 4);
    send(other, 1, 4);
    send(third, 1, 2);
    send(third, 2, 4);
    send(third, 3, 0);
    send(third, 4, 7);
    send(flow, 20, 1);
    send(flow, 21, 4);
    send(other, 2, 3);

    // Sequence numbers: loss, late, duplicate, saturation and wrap
    flow = key_in(1, 90, 16'h0900);
    send(flow, 100, 1);
    send(flow, 101, 1);
    send(flow, 105, 1);
    send(flow, 103, 1);
    send(flow, 105, 1);
    send(flow, 106, 1);
    send(flow, 106 + 32'h7FFF_FFFF, 1);
    send(flow, 107, 1);
    flow = key_in(1, 91, 16'h0910);
    send(flow, 32'hFFFF_FFF0, 2);
    send(flow, 32'hFFFF_FFF2, 2);
    send(flow, 32'h0000_0003, 2);
    send(flow, 32'hFFFF_FFFF, 2);
    send(flow, 32'h8000_0003, 2);
    send(flow, 32'h8000_0002, 2);
    send(flow, 32'h8000_0010, 2);

    // Hop counts 0 to 7
    flow = key_in(2, 100, 16'h1000);
    for (int hops = 0; hops < 8; hops++) send(flow, 50 + hops, hops);

    // Two keys with equal hash bits 24:0 are one flow, under the first key
    hash  = {7'h11, 16'h5555, 7'd64, 2'd3};
    flow  = key_for_hash(random_key(), hash);
    hash  = {7'h22, 16'h5555, 7'd64, 2'd3};
    other = key_for_hash(random_key(), hash);
    send(flow, 1, 4);
    send(other, 2, 4);
    send(other, 3, 4);

    // Latencies on every bin edge at the reset BIN_SHIFT
    flow = key_in(0, 120, 16'h1200);
    for (int e = 0; e < 14; e++) begin
      hla_tb.u_traffic.send(with_latency(flow, e, 4, (32'd1 << (e + 2)) - 1), 0);
      hla_tb.u_traffic.send(with_latency(flow, e, 4, 32'd1 << (e + 2)), 0);
    end
    hla_tb.u_traffic.send(with_latency(flow, 99, 4, 32'hFFFF_FFFF), 0);
    hla_tb.u_traffic.send(with_latency(flow, 99, 4, 32'h0), 0);

    soak();

    // Bin counters saturate at 8,191: bin 2 of every bank, then bins 4 to 7
    if (saturate > 0) begin
      flow = key_in(3, 3, 16'h0303);
      for (int i = 0; i < saturate; i++) hla_tb.u_traffic.send(with_latency(flow, i, 4, 32'd200), 0);
      flow = key_in(2, 3, 16'h0203);
      for (int i = 0; i < saturate; i++) hla_tb.u_traffic.send(upper_bins(flow, i), 0);
    end

    hla_tb.finish_test(1);
  endtask

  // Few flows on few sets, so that nearly every record meets the one ahead
  task automatic soak();
    bit [103:0] flows [16];
    bit [31:0]  sequence_number [16];
    int         pick;
    for (int f = 0; f < 16; f++) begin
      flows[f]    = key_in(f < 9 ? 0 : f % 4, f < 9 ? f / 3 : 64, 16'h2000 + f);
      sequence_number[f] = $urandom;
    end
    for (int i = 0; i < 800; i++) begin
      pick = ($urandom_range(0, 1) == 0) ? $urandom_range(0, 2) : $urandom_range(0, 15);
      case ($urandom_range(0, 9))
        0:       sequence_number[pick] -= $urandom_range(1, 3);
        1:       ;
        2:       sequence_number[pick] += $urandom_range(2, 30);
        default: sequence_number[pick]++;
      endcase
      send(flows[pick], sequence_number[pick], $urandom_range(0, 7));
    end
  endtask

  // ===========================================================================
  // Sweeper
  // ===========================================================================

  task automatic fill_slice(input int slice, input int ways, input int stride, input int tag_base);
    for (int w = 0; w < ways; w++) begin
      for (int set = 0; set < 128; set += stride) send(key_in(slice, set, 16'(tag_base + 2*set + w)), $urandom, 4);
    end
  endtask

  task automatic wait_ageouts(input longint count, input int limit);
    int waited;
    waited = 0;
    while (hla_tb.u_export.exports_by_reason[REASON_AGEOUT] < count && waited < limit) begin
      @(negedge hla_tb.core_clk);
      waited++;
    end
    if (hla_tb.u_export.exports_by_reason[REASON_AGEOUT] < count) begin
      hla_tb.fail($sformatf("%0d of %0d age-outs after %0d cycles", hla_tb.u_export.exports_by_reason[REASON_AGEOUT],
                            count, limit));
    end
  endtask

  // Age-out decisions counted by the engine, seen through snapshots while
  // their exports may still be held at the port
  task automatic decided_ageouts(input int count, input int limit);
    bit [31:0] value;
    longint    start;
    start = hla_tb.cycle;
    do begin
      hla_tb.csr_write(ADDR_CTRL, 32'h2);
      hla_tb.csr_read(ADDR_COUNTERS + 12'(4*CNT_AGEOUTS), value);
    end while (value < count && hla_tb.cycle - start < limit);
    if (value < count) hla_tb.fail($sformatf("CNT_AGEOUTS %0d of %0d after %0d cycles", value, count, limit));
  endtask

  // A fresh start with the sweeper stopped, so its pointers stay at set 0
  task automatic restart_stopped();
    bit [31:0] status;
    hla_tb.engine_reset(16);
    hla_tb.set_sweep_interval(0);
    hla_tb.csr_read(ADDR_STATUS, status);
    if (status[0]) hla_tb.fail("STATUS.INIT_DONE set before the flow-table clearing could have ended");
    hla_tb.wait_init_done(2000);
  endtask

  task automatic sweep();
    longint start_cycle;
    longint start_records;
    longint cycles;
    real    rate;
    longint     low_before;
    longint     exports_before;
    bit [103:0] old_flows [8];
    hla_tb.start_engine(16, 0);

    // Three slices full of flows, then traffic moves to the fourth, one
    // record in two evicting, while the sweeper ages the 768 flows out
    for (int s = 0; s < 3; s++) fill_slice(s, 2, 1, 16'h4000);
    hla_tb.u_traffic.hot_begin(3);
    hla_tb.u_traffic.hot_fill();
    hla_tb.u_ingress.wait_empty(5000);
    hla_tb.set_age_limit(0);
    for (int s = 0; s < 3; s++) engine_model.quiet[s] = 1;
    fork
      hla_tb.u_traffic.hot_background();
      begin
        repeat (400) @(negedge hla_tb.core_clk);
        hla_tb.u_ingress.hold_ready = 1;
        start_cycle   = hla_tb.u_ingress.cycle;
        start_records = hla_tb.u_ingress.records_accepted;
        hla_tb.set_sweep_interval(4);
        wait_ageouts(768, 25000);
        cycles = hla_tb.u_ingress.cycle - start_cycle;
        rate   = 1000.0 * real'(hla_tb.u_ingress.records_accepted - start_records) / real'(cycles);
        hla_tb.u_ingress.hold_ready = 0;
        hla_tb.set_sweep_interval(0);
        repeat (300) @(negedge hla_tb.core_clk);
        hla_tb.u_traffic.running = 0;
      end
    join
    $display("FIGURE sweep_hot_slice_records_per_kcycle %0.1f", rate);
    $display("%0d age-outs in %0d cycles beside the hot slice", hla_tb.u_export.exports_by_reason[REASON_AGEOUT], cycles);
    if (rate < 499.5) hla_tb.fail($sformatf("hot slice fell to %0.1f records per 1,000 cycles during the sweep", rate));
    hla_tb.u_ingress.wait_empty(5000);
    hla_tb.u_export.wait_drained(5000);
    hla_tb.flush_all(20000);

    // Every AGE_LIMIT: flows leave at the visit after their age reaches it
    for (int limit = 1; limit < 4; limit++) begin
      restart_stopped();
      for (int s = 0; s < 4; s++) fill_slice(s, 1 + s % 2, 2 + s, 16'h5000);
      hla_tb.u_ingress.wait_empty(5000);
      for (int s = 0; s < 4; s++) engine_model.quiet[s] = 1;
      hla_tb.set_age_limit(limit);
      hla_tb.set_sweep_interval(3);
      wait_ageouts(hla_tb.u_export.exports_by_reason[REASON_AGEOUT] + engine_model.count[CNT_INSERTS], 30000);
      hla_tb.set_sweep_interval(0);
      hla_tb.u_export.wait_drained(2000);
      $display("AGE_LIMIT %0d: %0d flows aged out", limit, engine_model.count[CNT_AGEOUTS]);
    end

    // An age-out, then a new flow in the same slot while the age-out's
    // export still waits at the port; the export keeps the old key
    restart_stopped();
    exports_before = hla_tb.u_export.exports_seen;
    for (int i = 0; i < 8; i++) begin
      old_flows[i] = key_in(2, 16*i + 3, 16'hA000 + i);
      send(old_flows[i], $urandom, 4);
    end
    hla_tb.u_ingress.wait_empty(2000);
    repeat (50) @(negedge hla_tb.core_clk);
    hla_tb.set_age_limit(0);
    hla_tb.u_export.hold_low = 1000000;
    hla_tb.set_sweep_interval(2);
    decided_ageouts(8, 20000);
    hla_tb.set_sweep_interval(0);
    repeat (50) @(negedge hla_tb.core_clk);
    engine_model.sweep_operations(2, 128);
    for (int i = 0; i < 8; i++) send(key_in(2, 16*i + 3, 16'hB000 + i), $urandom, 3);
    hla_tb.u_ingress.wait_empty(2000);
    repeat (50) @(negedge hla_tb.core_clk);
    if (hla_tb.u_export.exports_seen != exports_before || !hla_tb.exp_tvalid) begin
      hla_tb.fail("age-out exports not waiting at exp_");
    end
    hla_tb.u_export.hold_low = 0;
    hla_tb.u_export.wait_drained(2000);

    // exp_tready held low for long stretches under eviction-heavy traffic:
    // ing_tready must fall, and nothing may be lost
    restart_stopped();
    hla_tb.u_traffic.make_pool(2400, 4'b1111);
    fork
      hla_tb.u_traffic.background(0, 4);
      begin
        for (int stretch = 0; stretch < 2; stretch++) begin
          repeat (1500) @(negedge hla_tb.core_clk);
          low_before = hla_tb.u_ingress.ready_low_cycles;
          hla_tb.u_export.hold_low = 2500;
          repeat (2600) @(negedge hla_tb.core_clk);
          if (hla_tb.u_ingress.ready_low_cycles == low_before) begin
            hla_tb.fail("ing_tready never fell while exp_tready was held low");
          end
        end
        hla_tb.u_traffic.running = 0;
      end
    join
    hla_tb.u_ingress.wait_empty(5000);
    hla_tb.u_export.wait_drained(10000);

    // Flush under a slow collector
    hla_tb.u_export.ready_percent = 30;
    hla_tb.flush_all(40000);
    hla_tb.u_export.ready_percent = 100;

    flush_with_records();
    free_slots();
    ageout_rates();
    empty_rates();
    hla_tb.finish_test(1);
  endtask

  // ===========================================================================
  // Records during a flush
  // ===========================================================================

  // Records of slice 2 during a flush, which exports one flow from each of
  // its sets. Sets whose flush export has been seen are behind the flush,
  // so a new flow there stays. The sweeper issues only with room in the
  // export queue (21 records) for all that it owes, so the flush runs at
  // most about 24 sets past the last export seen. A set 48 beyond that is
  // still ahead, and hits and inserts there leave with the flush.
  localparam int FLUSH_LEAD = 48;

  task automatic flush_with_records();
    bit [103:0] resident [128];
    bit [31:0]  resident_sequence [128];
    bit         second_way [128];
    bit [103:0] stays [$];
    bit [31:0]  stays_sequence [$];
    int         behind;
    int         ahead;
    int         pick;
    int         pointer;
    longint     start;
    restart_stopped();
    for (int set = 0; set < 128; set++) begin
      resident[set]          = key_in(2, set, 16'h6000 + set);
      resident_sequence[set] = $urandom;
      second_way[set]        = 0;
      send(resident[set], resident_sequence[set], 4);
    end
    fill_slice(0, 1, 2, 16'h6400);
    hla_tb.u_ingress.wait_empty(5000);
    repeat (100) @(negedge hla_tb.core_clk);

    // A slow collector paces the flush
    hla_tb.u_export.ready_percent = 25;
    hla_tb.flush_begin();
    behind = 0;
    start  = hla_tb.cycle;
    while (engine_model.flush_set[2] + FLUSH_LEAD < 128 && hla_tb.cycle - start < 40000) begin
      pointer = engine_model.flush_set[2];
      if (behind < pointer && $urandom_range(0, 2) == 0) begin
        stays.push_back(key_in(2, behind, 16'h6800 + behind));
        stays_sequence.push_back($urandom);
        hla_tb.u_traffic.send(random_record(stays[$], stays_sequence[$], $urandom_range(0, 7)), 6);
        behind += $urandom_range(1, 3);
      end else if (stays.size() > 0 && $urandom_range(0, 3) == 0) begin
        pick = $urandom_range(0, stays.size() - 1);
        stays_sequence[pick] += $urandom_range(1, 3);
        hla_tb.u_traffic.send(random_record(stays[pick], stays_sequence[pick], $urandom_range(0, 7)), 6);
      end else begin
        ahead = $urandom_range(pointer + FLUSH_LEAD, 127);
        if (!second_way[ahead] && $urandom_range(0, 2) == 0) begin
          second_way[ahead] = 1;
          hla_tb.u_traffic.send(random_record(key_in(2, ahead, 16'h6C00 + ahead), $urandom, $urandom_range(0, 7)), 6);
        end else begin
          resident_sequence[ahead] += $urandom_range(1, 4);
          hla_tb.u_traffic.send(random_record(resident[ahead], resident_sequence[ahead], $urandom_range(0, 7)), 6);
        end
      end
    end
    $display("flush with records: %0d new flows behind the flush", stays.size());
    hla_tb.u_ingress.wait_empty(5000);
    hla_tb.flush_wait(40000);
    hla_tb.u_export.ready_percent = 100;

    // Only the flows inserted behind the flush are left, and they still hit
    if (engine_model.valid_flows(0) != 0) hla_tb.fail("model keeps flows of slice 0 after a flush");
    if (engine_model.valid_flows(2) != stays.size()) begin
      hla_tb.fail($sformatf("model keeps %0d flows of slice 2 after a flush with records, expected %0d",
                            engine_model.valid_flows(2), stays.size()));
    end
    foreach (stays[i]) send(stays[i], stays_sequence[i] + 1, 4);
    hla_tb.u_ingress.wait_empty(2000);
    repeat (64) @(negedge hla_tb.core_clk);
    hla_tb.check_counters("after a flush with records");
  endtask


  // ===========================================================================
  // Operations in the free slots of busy slices
  // ===========================================================================

  // An operation takes at most 7 cycles: 4 of lead and request beats, and 3
  // waiting for two cycles free of that slice's records. A turn over the
  // four slices therefore takes at most 28 cycles, and 128 turns, a sweep
  // pass or a whole flush, at most 3,584.
  localparam int OPERATION_CYCLES = 7;
  localparam int PASS_CYCLES      = 128 * 4 * OPERATION_CYCLES;

  // With one slice at a record every two cycles, a turn spends at most 8
  // cycles there (lead, four cycles of waiting, a new choice) and 4 on each
  // other slice.
  localparam int BUSY_TURN_CYCLES = 8 + 3 * 4;

  // The register write and the first interval on the way in, and the last
  // export through the slice, the return buffer, the queue and the port.
  // These take about 60 cycles, and four times that is allowed.
  localparam int SLOT_MARGIN = 256;

  // Three passes at the nominal 16 cycles a set
  localparam int BUSY_WINDOW = 3 * 128 * 16;

  function automatic int idle_flows(input int slice);
    int left;
    left = 0;
    for (int set = 64; set < 128; set++) left += engine_model.slot_valid(slice, set);
    return left;
  endfunction

  // One flow per slice below set 64 and 64 idle flows in sets 64 to 127,
  // then a record every two cycles for the flows of the first busy slices
  // in turn, with AGE_LIMIT 0 and SWEEP_INTERVAL 16. Each busy slice has a
  // free slot in every four cycles, so every slice must be swept and then
  // flushed while the records run, and no record may be delayed. Every
  // record carries a hop, so that each one changes its flow's rows and an
  // export shows exactly where an operation went among them.
  task automatic free_slot_sweep(input string where, input int busy);
    bit [103:0] active [4];
    bit [31:0]  active_sequence [4];
    longint     ageouts_before [4];
    longint     aged_cycle [4];
    longint     start;
    longint     written;
    longint     active_ageouts;
    bit [31:0]  value;
    restart_stopped();

    for (int s = 0; s < 4; s++) begin
      active[s]          = key_in(s, 8 + 16*s, 16'h7000 + s);
      active_sequence[s] = $urandom;
      send(active[s], active_sequence[s], 4);
      for (int set = 64; set < 128; set++) send(key_in(s, set, 16'(16'h7100 + set)), $urandom, 4);
    end
    hla_tb.u_ingress.wait_empty(5000);
    hla_tb.u_export.wait_drained(1000);
    for (int s = 0; s < 4; s++) begin
      engine_model.quiet[s]            = s >= busy;
      engine_model.place_operations[s] = s < busy;
      ageouts_before[s]                = hla_tb.u_export.exports_by_slice[s][REASON_AGEOUT];
      aged_cycle[s]                    = -1;
    end
    hla_tb.set_age_limit(0);
    hla_tb.set_sweep_interval(16);
    start = hla_tb.cycle;

    fork
      begin
        hla_tb.u_traffic.running = 1;
        while (hla_tb.u_traffic.running) begin
          for (int s = 0; s < busy; s++) begin
            hla_tb.u_traffic.send(random_record(active[s], hla_tb.u_traffic.next_sequence(active_sequence[s]),
                                                $urandom_range(1, 7)), 0);
          end
        end
      end
      begin
        repeat (16) @(negedge hla_tb.core_clk);
        hla_tb.u_ingress.hold_ready = 1;

        // Every idle flow leaves within one pass
        while (hla_tb.cycle - start < PASS_CYCLES + SLOT_MARGIN) begin
          @(negedge hla_tb.core_clk);
          for (int s = 0; s < 4; s++) begin
            if (aged_cycle[s] < 0 && idle_flows(s) == 0) aged_cycle[s] = hla_tb.cycle - start;
          end
        end
        for (int s = 0; s < 4; s++) begin
          if (aged_cycle[s] < 0) begin
            hla_tb.fail($sformatf("%s: slice %0d kept %0d of its 64 idle flows %0d cycles after SWEEP_INTERVAL 16",
                                  where, s, idle_flows(s), PASS_CYCLES + SLOT_MARGIN));
          end else begin
            $display("%s: slice %0d aged out its idle flows in %0d cycles", where, s, aged_cycle[s]);
          end
        end

        // A busy slice's own flow, at set 56 at most, is visited within
        // 16 + 57 x 28 cycles and again within a pass, by cycle 5,196
        repeat (BUSY_WINDOW - PASS_CYCLES - SLOT_MARGIN) @(negedge hla_tb.core_clk);
        for (int s = 0; s < busy; s++) begin
          active_ageouts = hla_tb.u_export.exports_by_slice[s][REASON_AGEOUT] - ageouts_before[s]
                         - (64 - idle_flows(s));
          if (active_ageouts < 2) begin
            hla_tb.fail($sformatf("%s: slice %0d's busy flow aged out %0d times in %0d cycles, expected 2 at least",
                                  where, s, active_ageouts, BUSY_WINDOW));
          end
        end

        // A flush of every set, 512 operations, ends while the records run
        hla_tb.set_sweep_interval(0);
        hla_tb.flush_begin();
        written = hla_tb.flush_start_cycle;
        do begin
          hla_tb.csr_read(ADDR_CTRL, value);
        end while (value[0] && hla_tb.cycle - written < PASS_CYCLES + SLOT_MARGIN);
        if (value[0]) begin
          hla_tb.fail($sformatf("%s: CTRL.FLUSH still 1 %0d cycles after it was written", where,
                                hla_tb.cycle - written));
        end else begin
          $display("%s: CTRL.FLUSH read 0 %0d cycles after it was written", where, hla_tb.cycle - written);
        end
        hla_tb.u_ingress.hold_ready = 0;
        hla_tb.u_traffic.running    = 0;
      end
    join
    hla_tb.u_ingress.wait_empty(5000);
    hla_tb.flush_wait(20000);
    for (int s = 0; s < 4; s++) begin
      if (idle_flows(s) != 0) begin
        hla_tb.fail($sformatf("%s: model keeps idle flows of slice %0d after the flush", where, s));
      end
    end

    // The busy flows were inserted again behind the flush, and their rows
    // leave now
    hla_tb.flush_all(20000);
    hla_tb.check_counters(where);
  endtask

  // Slices 1 to 3 hold a flow in every set, and slice 0 one flow that takes
  // a record every two cycles and 127 more. A flush written then must empty
  // slices 1 to 3 while slice 0 stays busy, and only slice 0's part waits.
  task automatic flush_beside_hot_slice();
    bit [103:0] hot;
    bit [31:0]  hot_sequence;
    longint     flushed_before [4];
    longint     flushed [4];
    longint     written;
    bit         finished;
    bit [31:0]  value;
    restart_stopped();

    hot          = key_in(0, 0, 16'h7800);
    hot_sequence = $urandom;
    send(hot, hot_sequence, 4);
    for (int set = 1; set < 128; set++) send(key_in(0, set, 16'(16'h7900 + set)), $urandom, 4);
    for (int s = 1; s < 4; s++) fill_slice(s, 1, 1, 16'h7A00);
    hla_tb.u_ingress.wait_empty(5000);
    hla_tb.u_export.wait_drained(1000);
    for (int s = 0; s < 4; s++) flushed_before[s] = hla_tb.u_export.exports_by_slice[s][REASON_FLUSH];

    fork
      begin
        hla_tb.u_traffic.running = 1;
        while (hla_tb.u_traffic.running) begin
          hla_tb.u_traffic.send(random_record(hot, hla_tb.u_traffic.next_sequence(hot_sequence), $urandom_range(0, 7)),
                                0);
        end
      end
      begin
        repeat (100) @(negedge hla_tb.core_clk);
        hla_tb.u_ingress.hold_ready = 1;
        hla_tb.flush_begin();
        written  = hla_tb.flush_start_cycle;
        finished = 0;

        // 128 turns, each with one operation of every idle slice
        while (!finished && hla_tb.cycle - written < 128 * BUSY_TURN_CYCLES + SLOT_MARGIN) begin
          @(negedge hla_tb.core_clk);
          for (int s = 0; s < 4; s++) begin
            flushed[s] = hla_tb.u_export.exports_by_slice[s][REASON_FLUSH] - flushed_before[s];
          end
          finished = flushed[1] == 128 && flushed[2] == 128 && flushed[3] == 128;
        end
        $display("flush beside a busy slice: slices 1 to 3 flushed %0d, %0d and %0d flows in %0d cycles", flushed[1],
                 flushed[2], flushed[3], hla_tb.cycle - written);
        for (int s = 1; s < 4; s++) begin
          if (flushed[s] != 128) begin
            hla_tb.fail($sformatf("flush beside a busy slice: slice %0d flushed %0d of 128 flows in %0d cycles", s,
                                  flushed[s], hla_tb.cycle - written));
          end
        end

        // Slice 0 has no free slot, so none of its flush is sent
        if (flushed[0] != 0) begin
          hla_tb.fail($sformatf("flush beside a busy slice: slice 0 flushed %0d flows while it took a record %s",
                                flushed[0], "every two cycles"));
        end
        hla_tb.csr_read(ADDR_CTRL, value);
        if (!value[0]) begin
          hla_tb.fail("flush beside a busy slice: CTRL.FLUSH read 0 while slice 0 took a record every two cycles");
        end
        hla_tb.u_ingress.hold_ready = 0;
        hla_tb.u_traffic.running    = 0;
      end
    join
    hla_tb.u_ingress.wait_empty(5000);
    hla_tb.flush_wait(20000);
    for (int s = 0; s < 4; s++) begin
      if (engine_model.valid_flows(s) != 0) hla_tb.fail($sformatf("model keeps flows of slice %0d after a flush", s));
    end
    hla_tb.check_counters("flush beside a busy slice");
  endtask

  // Idle flows leave at their fourth visit with AGE_LIMIT 3, so the last one
  // (set 126) by 16 + (3 x 128 + 127) x 28 cycles, inside four passes, if
  // every turn is taken. A slice that owes an export is passed over at its
  // turn, as the evictions of set 20 often make it, so a fifth pass is
  // allowed.
  localparam int EVICT_AGE_LIMIT     = 3;
  localparam int EVICT_IDLE_FLOWS    = 33;
  localparam int AGEOUT_CYCLES       = (EVICT_AGE_LIMIT + 1) * PASS_CYCLES + SLOT_MARGIN;
  localparam int EVICT_AGEOUT_CYCLES = AGEOUT_CYCLES + PASS_CYCLES;

  // Slices 0 and 1 each hold an idle flow in set 8 and in every even set
  // from 64, and take a record every four cycles on three flows of set 20.
  // A record after an eviction hits the newest flow, and one after a hit
  // brings the next flow, which evicts, three times in four, so that fewer
  // than one record in two evicts. An operation can overtake an evicting
  // record there, which then exports after the operation's own exports.
  task automatic free_slot_evictions();
    string      where;
    bit [103:0] churn [2][3];
    bit [31:0]  churn_sequence [2][3];
    int         newest [2];
    bit         evicted [2];
    longint     ageouts_before [2];
    longint     ageouts;
    longint     start;
    longint     aged_cycle [2];
    longint     written;
    bit [31:0]  value;
    bit [511:0] record;
    where = "evictions on two slices";
    restart_stopped();

    for (int s = 0; s < 2; s++) begin
      send(key_in(s, 8, 16'h7C08), $urandom, 4);
      for (int set = 64; set < 128; set += 2) send(key_in(s, set, 16'(16'h7C00 + set)), $urandom, 4);
      for (int k = 0; k < 3; k++) begin
        churn[s][k]          = key_in(s, 20, 16'(16'h7D00 + 16*s + k));
        churn_sequence[s][k] = $urandom;
      end
      newest[s]  = 0;
      evicted[s] = 1;
    end
    hla_tb.u_ingress.wait_empty(5000);
    hla_tb.u_export.wait_drained(1000);
    for (int s = 0; s < 4; s++) begin
      engine_model.quiet[s]            = s >= 2;
      engine_model.place_operations[s] = s < 2;
    end
    for (int s = 0; s < 2; s++) begin
      ageouts_before[s] = hla_tb.u_export.exports_by_slice[s][REASON_AGEOUT];
      aged_cycle[s]     = -1;
    end
    hla_tb.set_age_limit(EVICT_AGE_LIMIT);
    hla_tb.set_sweep_interval(16);
    start = hla_tb.cycle;

    fork
      begin
        hla_tb.u_traffic.running = 1;
        while (hla_tb.u_traffic.running) begin
          for (int s = 0; s < 2; s++) begin
            if (!evicted[s] && $urandom_range(0, 3) != 0) begin
              newest[s]  = (newest[s] + 1) % 3;
              evicted[s] = 1;
            end else begin
              evicted[s] = 0;
            end
            record = random_record(churn[s][newest[s]],
                                   hla_tb.u_traffic.next_sequence(churn_sequence[s][newest[s]]),
                                   $urandom_range(1, 7));
            hla_tb.u_traffic.send(record, 0);
          end
        end
      end
      begin
        repeat (16) @(negedge hla_tb.core_clk);
        hla_tb.u_ingress.hold_ready = 1;

        // Idle flows
        while (hla_tb.cycle - start < EVICT_AGEOUT_CYCLES && (aged_cycle[0] < 0 || aged_cycle[1] < 0)) begin
          @(negedge hla_tb.core_clk);
          for (int s = 0; s < 2; s++) begin
            ageouts = hla_tb.u_export.exports_by_slice[s][REASON_AGEOUT] - ageouts_before[s];
            if (aged_cycle[s] < 0 && ageouts >= EVICT_IDLE_FLOWS) aged_cycle[s] = hla_tb.cycle - start;
          end
        end
        for (int s = 0; s < 2; s++) begin
          ageouts = hla_tb.u_export.exports_by_slice[s][REASON_AGEOUT] - ageouts_before[s];
          if (aged_cycle[s] < 0) begin
            hla_tb.fail($sformatf("%s: slice %0d aged out %0d of its %0d idle flows in %0d cycles", where, s, ageouts,
                                  EVICT_IDLE_FLOWS, EVICT_AGEOUT_CYCLES));
          end else begin
            $display("%s: slice %0d aged out its idle flows in %0d cycles", where, s, aged_cycle[s]);
          end
        end

        // Flush of set 20 and of every other set while the records run
        hla_tb.set_sweep_interval(0);
        hla_tb.flush_begin();
        written = hla_tb.flush_start_cycle;
        do begin
          hla_tb.csr_read(ADDR_CTRL, value);
        end while (value[0] && hla_tb.cycle - written < PASS_CYCLES + SLOT_MARGIN);
        if (value[0]) begin
          hla_tb.fail($sformatf("%s: CTRL.FLUSH still 1 %0d cycles after it was written", where,
                                hla_tb.cycle - written));
        end else begin
          $display("%s: CTRL.FLUSH read 0 %0d cycles after it was written", where, hla_tb.cycle - written);
        end
        hla_tb.u_ingress.hold_ready = 0;
        hla_tb.u_traffic.running    = 0;
      end
    join
    hla_tb.u_ingress.wait_empty(5000);
    hla_tb.u_export.wait_drained(5000);
    hla_tb.flush_wait(20000);

    // Only the idle flows age out, each exactly once
    for (int s = 0; s < 2; s++) begin
      ageouts = hla_tb.u_export.exports_by_slice[s][REASON_AGEOUT] - ageouts_before[s];
      if (ageouts != EVICT_IDLE_FLOWS) begin
        hla_tb.fail($sformatf("%s: slice %0d made %0d age-outs, expected %0d", where, s, ageouts, EVICT_IDLE_FLOWS));
      end
    end

    // The flows of set 20 inserted behind the flush leave now
    hla_tb.flush_all(20000);
    hla_tb.check_counters(where);
  endtask

  // Case A spreads the records over the four slices, a record every eight
  // cycles for each. Case B gives two slices a record every four cycles,
  // and case C the same with evictions.
  task automatic free_slots();
    free_slot_sweep("records spread over four slices", 4);
    free_slot_sweep("records on two slices", 2);
    free_slot_evictions();
    flush_beside_hot_slice();
  endtask

  // ===========================================================================
  // Record rate while flows age out
  // ===========================================================================

  // A record every two cycles for a few flows in each slice, the slice of
  // every record drawn at random, while the sweeper ages flows out. An
  // operation's credits stay out until its ways are decided or their
  // exports have left the return buffer, and a record at the queue head
  // whose slice has no credit holds the records of every slice behind it.
  // Every record is drawn before the run, so that the engine's timing
  // cannot change the draw, and the rate is taken over a fixed window.
  localparam int RATE_START   = 20;
  localparam int RATE_CYCLES  = 10000;
  localparam int RATE_RECORDS = RATE_CYCLES / 2 + 64;

  // Draws that fall below the goal when an operation may take the last two
  // credits of its slice
  localparam int RATE_DRAWS [2] = '{1, 2};

  // Valid flows other than the busy ones, in one slice or in all (-1)
  function automatic int idle_flows_left(input int slice, input bit [103:0] flows [$], input int per_slice);
    int left;
    left = 0;
    for (int s = 0; s < 4; s++) begin
      if (slice < 0 || slice == s) begin
        left += engine_model.valid_flows(s);
        for (int f = 0; f < per_slice; f++) left -= engine_model.lookup(flow_hash(flows[s*per_slice + f])) >= 0;
      end
    end
    return left;
  endfunction

  // Every record of a draw, the fill first
  function automatic void draw_rate_records(input int draw, input int per_slice, input int rounds,
                                            output bit [103:0] flows [$], output bit [511:0] fill [$],
                                            output bit [511:0] stream [$]);
    int        set;
    int        pick;
    bit        used [128];
    bit [31:0] flow_sequence [64];
    flows.delete();
    fill.delete();
    stream.delete();
    void'($urandom(draw));
    for (int round = 0; round < rounds; round++) begin
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < 128; i++) begin
          fill.push_back(random_record(key_in(s, i, 16'(16'h8000 + 128*round + i)), $urandom, 4));
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 128; i++) used[i] = 0;
      for (int f = 0; f < per_slice; f++) begin
        if (f % 2 == 0) begin
          do set = $urandom_range(0, 127); while (used[set]);
          used[set] = 1;
        end
        flows.push_back(key_in(s, set, 16'(16'h9000 + f)));
        flow_sequence[s*per_slice + f] = $urandom;
      end
    end
    for (int i = 0; i < RATE_RECORDS; i++) begin
      pick = $urandom_range(0, 4 * per_slice - 1);
      stream.push_back(random_record(flows[pick], hla_tb.u_traffic.next_sequence(flow_sequence[pick]), 4));
    end
  endfunction

  // Case A: one flow per slice in a table of two flows per set, AGE_LIMIT 0.
  // Case B: 16 flows per slice in a table that evicting records filled,
  // AGE_LIMIT 3. Case B puts its flows in pairs, one set for each pair,
  // because an idle flow that ages out beside a busy one shows no trace of
  // its place among that flow's records, and the busy flow's recency bit
  // then depends on it.
  task automatic ageout_rate(input int draw, input bit evicted);
    string      where;
    int         per_slice;
    int         rounds;
    bit [103:0] flows [$];
    bit [511:0] fill [$];
    bit [511:0] stream [$];
    int         idle [4];
    int         idle_left [4];
    longint     ageouts_before [4];
    longint     ageouts [4];
    longint     window_ageouts [4];
    longint     exports_before;
    longint     made_before;
    longint     made;
    longint     records_from;
    longint     low_from;
    longint     taken;
    longint     low;
    longint     waited;
    real        rate;
    per_slice = evicted ? 16 : 1;
    rounds    = evicted ? 3 : 2;
    where     = $sformatf("age-outs, %0d busy flows, draw %0d", 4 * per_slice, draw);

    draw_rate_records(draw, per_slice, rounds, flows, fill, stream);

    // Full table, then the flows of the draw take every slice's records
    restart_stopped();
    foreach (fill[i]) hla_tb.u_traffic.send(fill[i], 0);
    hla_tb.u_ingress.wait_empty(10000);
    hla_tb.u_export.wait_drained(5000);
    exports_before = hla_tb.u_export.exports_seen;
    made_before    = longint'(engine_model.count[CNT_EVICTIONS]) + engine_model.count[CNT_AGEOUTS]
                   + engine_model.count[CNT_FLUSHED];
    for (int s = 0; s < 4; s++) begin
      engine_model.place_operations[s] = 1;
      idle[s]           = engine_model.valid_flows(s) - per_slice;
      ageouts_before[s] = hla_tb.u_export.exports_by_slice[s][REASON_AGEOUT];
    end
    hla_tb.set_age_limit(evicted ? 3 : 0);
    hla_tb.set_sweep_interval(16);

    fork
      foreach (stream[i]) hla_tb.u_traffic.send(stream[i], 0);
      begin
        repeat (RATE_START) @(negedge hla_tb.core_clk);
        records_from = hla_tb.u_ingress.records_accepted;
        low_from     = hla_tb.u_ingress.ready_low_cycles;
        repeat (RATE_CYCLES) @(negedge hla_tb.core_clk);
        taken = hla_tb.u_ingress.records_accepted - records_from;
        low   = hla_tb.u_ingress.ready_low_cycles - low_from;
        for (int s = 0; s < 4; s++) begin
          window_ageouts[s] = hla_tb.u_export.exports_by_slice[s][REASON_AGEOUT] - ageouts_before[s];
          idle_left[s]      = idle_flows_left(s, flows, per_slice);
        end
      end
    join
    rate = 1000.0 * real'(taken) / real'(RATE_CYCLES);
    $display("%s: %0.1f records per 1,000 cycles, ing_tready low %0d cycles, age-outs per slice %0d %0d %0d %0d",
             where, rate, low, window_ageouts[0], window_ageouts[1], window_ageouts[2], window_ageouts[3]);
    if (rate < 499.5) begin
      hla_tb.fail($sformatf("%s: %0.1f records per 1,000 cycles while flows aged out, ing_tready low %0d cycles",
                            where, rate, low));
    end

    // Each pass takes at most PASS_CYCLES, so in case A the idle flows have
    // left within the window, and a record every eight cycles brings the
    // busy flow back between at least two later visits.
    for (int s = 0; s < 4; s++) begin
      if (window_ageouts[s] == 0) hla_tb.fail($sformatf("%s: slice %0d made no age-out in the window", where, s));
      if (!evicted && idle_left[s] > 0) begin
        hla_tb.fail($sformatf("%s: slice %0d kept %0d of its %0d idle flows through the window", where, s,
                              idle_left[s], idle[s]));
      end
      if (!evicted && window_ageouts[s] - idle[s] < 2) begin
        hla_tb.fail($sformatf("%s: slice %0d's busy flow aged out %0d times in the window, expected 2 at least",
                              where, s, window_ageouts[s] - idle[s]));
      end
    end

    // The sweeper goes on until every idle flow has aged out
    hla_tb.u_ingress.wait_empty(5000);
    waited = 0;
    while (idle_flows_left(-1, flows, per_slice) > 0 && waited < AGEOUT_CYCLES) begin
      @(negedge hla_tb.core_clk);
      waited++;
    end
    hla_tb.set_sweep_interval(0);
    hla_tb.u_export.wait_drained(5000);

    for (int s = 0; s < 4; s++) begin
      ageouts[s] = hla_tb.u_export.exports_by_slice[s][REASON_AGEOUT] - ageouts_before[s];
      idle_left[s] = idle_flows_left(s, flows, per_slice);
      if (idle_left[s] > 0) begin
        hla_tb.fail($sformatf("%s: slice %0d kept %0d of its %0d idle flows", where, s, idle_left[s], idle[s]));
      end
    end
    $display("%s: age-outs per slice %0d %0d %0d %0d, the last idle flow gone %0d cycles after the records", where,
             ageouts[0], ageouts[1], ageouts[2], ageouts[3], waited);

    // Every export seen is one that the model made
    made = longint'(engine_model.count[CNT_EVICTIONS]) + engine_model.count[CNT_AGEOUTS]
         + engine_model.count[CNT_FLUSHED] - made_before;
    if (hla_tb.u_export.exports_seen - exports_before != made) begin
      hla_tb.fail($sformatf("%s: %0d exports seen, the model made %0d", where,
                            hla_tb.u_export.exports_seen - exports_before, made));
    end
    hla_tb.flush_all(20000);
    hla_tb.check_counters(where);
  endtask

  // +draw=N runs the draw alone
  task automatic ageout_rates();
    int draw;
    if ($value$plusargs("draw=%d", draw)) begin
      ageout_rate(draw, 0);
      ageout_rate(draw, 1);
    end else begin
      foreach (RATE_DRAWS[i]) ageout_rate(RATE_DRAWS[i], 0);
      ageout_rate(RATE_DRAWS[0], 1);
    end
  endtask

  // ===========================================================================
  // Record rate while a flush or the sweeper empties a full table
  // ===========================================================================

  // Two flows in every set, then a record every two cycles from cycle 0.
  // Each even record brings a new flow to a slice and set drawn at random,
  // which evicts while the sets are full, and each odd record hits it.
  // Evictions then take three quarters of the export port's beats, and the
  // flush or the sweeper must fit in the rest without holding a record
  // back. At EMPTY_START a flush is written and the rate is taken until
  // CTRL.FLUSH reads 0, or the sweeper is started with AGE_LIMIT 0 and the
  // rate is taken over SWEEP_RATE_CYCLES.
  //
  // The paired shape sends the records to slices 0 and 1 in turn, so each
  // takes one every four cycles, one in two evicting. Those two slices must
  // also be flushed while their records run. A flush export queued behind
  // evictions that a slice still owes holds its next evictions, with their
  // credits, behind it.
  localparam int EMPTY_START       = 1000;
  localparam int FLUSH_RATE_LIMIT  = 60000;
  localparam int SWEEP_RATE_CYCLES = 10000;

  localparam int EMPTY_DRAWS [2] = '{1, 2};

  // The sweeper is stopped and no record frees a way, so every set is
  // still full when the flush reaches it.
  localparam int FLUSHED_PER_SLICE = 256;

  // The fill first, then the stream, long enough for the longest window
  function automatic void draw_empty_records(input int draw, input bit paired, input int records,
                                             output bit [511:0] fill [$], output bit [511:0] stream [$]);
    bit [103:0] flow;
    bit [31:0]  flow_sequence;
    bit [103:0] newest [2];
    bit [31:0]  newest_sequence [2];
    int         slice;
    fill.delete();
    stream.delete();
    void'($urandom(draw));
    for (int s = 0; s < 4; s++) begin
      for (int set = 0; set < 128; set++) begin
        for (int w = 0; w < 2; w++) fill.push_back(random_record(key_in(s, set, 16'(16'hC000 + w)), $urandom, 1));
      end
    end
    if (!paired) begin
      for (int i = 0; i < records / 2; i++) begin
        flow          = key_in($urandom_range(0, 3), $urandom_range(0, 127), 16'(i));
        flow_sequence = $urandom;
        stream.push_back(random_record(flow, flow_sequence, 4));
        stream.push_back(random_record(flow, hla_tb.u_traffic.next_sequence(flow_sequence), 4));
      end
      return;
    end

    // Slices 0 and 1 in turn. Both take their new flows back to back and
    // then hit them, so that their evictions reach the merger together.
    for (int i = 0; i < records; i++) begin
      slice = i % 2;
      if (i % 4 < 2) begin
        newest[slice]          = key_in(slice, $urandom_range(0, 127), 16'(i));
        newest_sequence[slice] = $urandom;
        stream.push_back(random_record(newest[slice], newest_sequence[slice], 4));
      end else begin
        stream.push_back(random_record(newest[slice], hla_tb.u_traffic.next_sequence(newest_sequence[slice]), 4));
      end
    end
  endfunction

  task automatic empty_rate(input int draw, input bit flush, input bit paired);
    string      where;
    bit [511:0] fill [$];
    bit [511:0] stream [$];
    bit         streaming;
    bit [31:0]  value;
    longint     exports_before;
    longint     made_before;
    longint     made;
    longint     ageouts_before [4];
    longint     window_ageouts [4];
    longint     flushed_before [4];
    longint     flushed [4];
    longint     records_from;
    longint     low_from;
    longint     start;
    longint     window;
    longint     taken;
    longint     low;
    real        rate;
    string      operation;
    string      slices;
    operation = flush ? "flush" : "sweep";
    slices    = paired ? "slices 0 and 1" : "every slice";
    where     = $sformatf("%s of a full table, records on %s, one record in two evicting, draw %0d", operation, slices,
                          draw);

    draw_empty_records(draw, paired, (EMPTY_START + (flush ? FLUSH_RATE_LIMIT : SWEEP_RATE_CYCLES)) / 2 + 64, fill,
                       stream);

    // Full table, drained
    restart_stopped();
    foreach (fill[i]) hla_tb.u_traffic.send(fill[i], 0);
    hla_tb.u_ingress.wait_empty(10000);
    hla_tb.u_export.wait_drained(5000);
    exports_before = hla_tb.u_export.exports_seen;
    made_before    = longint'(engine_model.count[CNT_EVICTIONS]) + engine_model.count[CNT_AGEOUTS]
                   + engine_model.count[CNT_FLUSHED];
    for (int s = 0; s < 4; s++) begin
      engine_model.place_operations[s] = 1;
      ageouts_before[s] = hla_tb.u_export.exports_by_slice[s][REASON_AGEOUT];
      flushed_before[s] = hla_tb.u_export.exports_by_slice[s][REASON_FLUSH];
    end

    streaming = 1;
    value     = '0;
    fork
      for (int i = 0; i < stream.size() && streaming; i++) hla_tb.u_traffic.send(stream[i], 0);
      begin
        repeat (EMPTY_START) @(negedge hla_tb.core_clk);
        start        = hla_tb.cycle;
        records_from = hla_tb.u_ingress.records_accepted;
        low_from     = hla_tb.u_ingress.ready_low_cycles;
        if (flush) begin
          hla_tb.flush_begin();
          do begin
            hla_tb.csr_read(ADDR_CTRL, value);
          end while (value[0] && hla_tb.cycle - start < FLUSH_RATE_LIMIT);
        end else begin
          hla_tb.set_age_limit(0);
          hla_tb.set_sweep_interval(16);
          while (hla_tb.cycle - start < SWEEP_RATE_CYCLES) @(negedge hla_tb.core_clk);
        end
        window    = hla_tb.cycle - start;
        taken     = hla_tb.u_ingress.records_accepted - records_from;
        low       = hla_tb.u_ingress.ready_low_cycles - low_from;
        streaming = 0;
        for (int s = 0; s < 4; s++) begin
          window_ageouts[s] = hla_tb.u_export.exports_by_slice[s][REASON_AGEOUT] - ageouts_before[s];
        end
      end
    join

    rate = 1000.0 * real'(taken) / real'(window);
    $display("%s: %0.1f records per 1,000 cycles over %0d cycles, ing_tready low %0d cycles", where, rate, window,
             low);
    if (value[0]) hla_tb.fail($sformatf("%s: CTRL.FLUSH still 1 %0d cycles after it was written", where, window));
    if (rate < 499.5) begin
      hla_tb.fail($sformatf("%s: %0.1f records per 1,000 cycles over %0d cycles, ing_tready low %0d cycles", where,
                            rate, window, low));
    end
    if (!flush) begin
      for (int s = 0; s < 4; s++) begin
        if (window_ageouts[s] == 0) hla_tb.fail($sformatf("%s: slice %0d made no age-out in the window", where, s));
      end
    end

    // Evictions of the last records can still leave after STATUS.FLUSH_DONE
    // rises, so they are drained before it is read.
    hla_tb.u_ingress.wait_empty(5000);
    hla_tb.u_export.wait_drained(5000);
    if (flush) hla_tb.flush_wait(FLUSH_RATE_LIMIT + 20000);
    else hla_tb.set_sweep_interval(0);
    hla_tb.u_export.wait_drained(5000);

    // Every slice flushed its whole table, each export matched by the model
    if (flush) begin
      for (int s = 0; s < 4; s++) begin
        flushed[s] = hla_tb.u_export.exports_by_slice[s][REASON_FLUSH] - flushed_before[s];
        if (flushed[s] != FLUSHED_PER_SLICE) begin
          hla_tb.fail($sformatf("%s: slice %0d flushed %0d flows, expected %0d", where, s, flushed[s],
                                FLUSHED_PER_SLICE));
        end
      end
      $display("%s: flushed per slice %0d %0d %0d %0d", where, flushed[0], flushed[1], flushed[2], flushed[3]);
    end

    // Every export seen is one that the model made
    made = longint'(engine_model.count[CNT_EVICTIONS]) + engine_model.count[CNT_AGEOUTS]
         + engine_model.count[CNT_FLUSHED] - made_before;
    if (hla_tb.u_export.exports_seen - exports_before != made) begin
      hla_tb.fail($sformatf("%s: %0d exports seen, the model made %0d", where,
                            hla_tb.u_export.exports_seen - exports_before, made));
    end
    hla_tb.flush_all(20000);
    hla_tb.check_counters(where);
  endtask

  // +draw=N runs the draw alone
  task automatic empty_rates();
    int draw;
    if ($value$plusargs("draw=%d", draw)) begin
      empty_rate(draw, 1, 0);
      empty_rate(draw, 1, 1);
      empty_rate(draw, 0, 0);
    end else begin
      foreach (EMPTY_DRAWS[i]) empty_rate(EMPTY_DRAWS[i], 1, 0);
      empty_rate(EMPTY_DRAWS[0], 1, 1);
      empty_rate(EMPTY_DRAWS[0], 0, 0);
    end
  endtask

  // ===========================================================================
  // Start
  // ===========================================================================

  // Each run has a process of its own, which keeps the generated code in
  // pieces that compile quickly.
  initial begin
    if (hla_tb.selected("hazards")) begin
      #0.01;
      hazards();
      hla_tb.verdict();
    end
  end

  initial begin
    if (hla_tb.selected("sweep")) begin
      #0.01;
      sweep();
      hla_tb.verdict();
    end
  end

  // The free-slot runs alone, as they also end test=sweep
  initial begin
    if (hla_tb.selected("sweep_spread")) begin
      #0.01;
      hla_tb.start_engine(16, 0);
      free_slot_sweep("records spread over four slices", 4);
      hla_tb.finish_test(0);
    end
  end

  initial begin
    if (hla_tb.selected("sweep_pair")) begin
      #0.01;
      hla_tb.start_engine(16, 0);
      free_slot_sweep("records on two slices", 2);
      hla_tb.finish_test(0);
    end
  end

  initial begin
    if (hla_tb.selected("sweep_evict")) begin
      #0.01;
      hla_tb.start_engine(16, 0);
      free_slot_evictions();
      hla_tb.finish_test(0);
    end
  end

  initial begin
    if (hla_tb.selected("sweep_rate")) begin
      #0.01;
      hla_tb.start_engine(16, 0);
      ageout_rates();
      hla_tb.finish_test(0);
    end
  end

  initial begin
    if (hla_tb.selected("flush_rate")) begin
      #0.01;
      hla_tb.start_engine(16, 0);
      empty_rates();
      hla_tb.finish_test(0);
    end
  end

  initial begin
    if (hla_tb.selected("flush_busy")) begin
      #0.01;
      hla_tb.start_engine(16, 0);
      flush_beside_hot_slice();
      hla_tb.finish_test(0);
    end
  end

endmodule
