// -----------------------------------------------------------------------------
// hla_model.sv: reference model of the engine
// -----------------------------------------------------------------------------

package hla_model_pkg;

  typedef bit [767:0] export_t;

  // A record of a slice whose operations are placed, with the state of its
  // set before it
  typedef struct packed {
    bit [511:0]           record;
    bit [4:0]             shift;
    bit [1:0]             kind;
    bit [1:0][103:0]      key;
    bit [1:0][3:0][127:0] row;
    bit [1:0][63:0]       entry;
  } placed_record_t;

  localparam int CNT_RECORDS   = 0;
  localparam int CNT_HITS      = 1;
  localparam int CNT_INSERTS   = 2;
  localparam int CNT_EVICTIONS = 3;
  localparam int CNT_AGEOUTS   = 4;
  localparam int CNT_FLUSHED   = 5;
  localparam int CNT_EXPORTS   = 6;
  localparam int CNT_DISCARDS  = 7;

  localparam int REASON_EVICTION = 1;
  localparam int REASON_AGEOUT   = 2;
  localparam int REASON_FLUSH    = 3;

  localparam int KIND_HIT      = 0;
  localparam int KIND_INSERT   = 1;
  localparam int KIND_EVICTION = 2;

  // ===========================================================================
  // Flow hash, latency bins and keys with a chosen hash
  // ===========================================================================

  // Static class methods are compiled once; package functions would be
  // expanded at every call.
  class hla_hash;

    static bit [31:0] solve_column [32];
    static bit        solve_ready = 0;

    static function bit [31:0] crc(bit [103:0] key);
      bit [31:0] value;
      value = 32'hFFFF_FFFF;
      for (int k = 0; k < 13; k++) begin
        value ^= {24'd0, key[8*k +: 8]};
        for (int b = 0; b < 8; b++) begin
          value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
        end
      end
      return ~value;
    endfunction

    static function int bin(bit [31:0] latency, int shift);
      int msb;
      if (shift > 24) shift = 24;
      if ({32'd0, latency} < (64'd1 << shift)) return 0;
      msb = 31;
      while (!latency[msb]) msb--;
      if (msb - shift + 1 > 7) return 7;
      return msb - shift + 1;
    endfunction

    // The CRC is affine in the key, so the source address (key bits 31:0)
    // can be solved for any 32-bit hash once the other fields are fixed.
    static function void prepare();
      bit [31:0] image [32];
      bit [31:0] combo [32];
      bit [31:0] zero_hash;
      bit [31:0] swap;
      int pivot;
      zero_hash = crc('0);
      for (int i = 0; i < 32; i++) begin
        image[i] = crc(104'(1) << i) ^ zero_hash;
        combo[i] = 32'd1 << i;
      end
      for (int j = 0; j < 32; j++) begin
        pivot = -1;
        for (int r = j; r < 32; r++) begin
          if (pivot < 0 && image[r][j]) pivot = r;
        end
        swap = image[j]; image[j] = image[pivot]; image[pivot] = swap;
        swap = combo[j]; combo[j] = combo[pivot]; combo[pivot] = swap;
        for (int r = 0; r < 32; r++) begin
          if (r != j && image[r][j]) begin
            image[r] ^= image[j];
            combo[r] ^= combo[j];
          end
        end
      end
      for (int j = 0; j < 32; j++) solve_column[j] = combo[j];
      solve_ready = 1;
    endfunction

    static function bit [103:0] key_with_hash(bit [103:0] base, bit [31:0] hash);
      bit [103:0] key;
      bit [31:0] want;
      bit [31:0] source;
      if (!solve_ready) prepare();
      key = base;
      key[31:0] = '0;
      want = hash ^ crc(key);
      source = '0;
      for (int j = 0; j < 32; j++) begin
        if (want[j]) source ^= solve_column[j];
      end
      key[31:0] = source;
      return key;
    endfunction

  endclass

  function automatic bit [31:0] flow_hash(bit [103:0] key);
    return hla_hash::crc(key);
  endfunction

  function automatic int latency_bin(bit [31:0] latency, int shift);
    return hla_hash::bin(latency, shift);
  endfunction

  function automatic bit [103:0] key_for_hash(bit [103:0] base, bit [31:0] hash);
    return hla_hash::key_with_hash(base, hash);
  endfunction

  // ===========================================================================
  // Model
  // ===========================================================================

  class hla_model;

    // Configuration
    int hops      = 4;
    int bin_shift = 6;
    int age_limit = 2;

    // Flow slots, indexed [slice][{way, set}]
    bit [63:0]  entry [4][256];
    bit [127:0] row   [4][256][4];
    bit [103:0] key   [4][256];

    // Sweeper. The bench raises sweep_bound to the most operations that
    // SWEEP_INTERVAL allows; the model applies them only when an age-out
    // shows where the engine's pointer went.
    int     sweep_set     [4];
    longint sweep_applied [4];
    longint sweep_bound   [4];
    bit     quiet         [4];
    bit     age_raised    [4][128];

    // Flush progress
    bit flush_active [4];
    int flush_set    [4];

    // Operations placed among records. The bench cannot see where an
    // operation went between the records of a slice that keeps taking them,
    // so each record of such a slice is kept with the state of its set
    // before it, until the next operation on that set is placed. The SRAM
    // write checks take a record's writes when it is accepted, so they
    // cannot judge a run that places operations. Past the depth, more than
    // a sweep pass at one record every two cycles, the oldest are dropped.
    localparam int PLACED_DEPTH = 2048;

    bit             place_operations [4];
    placed_record_t since_operation  [4][128][$];
    bit             replaying;

    // Exports per slice, in processing order
    export_t expected [4][$];

    // Framing
    bit         have_first;
    bit [255:0] first_beat;

    // Counters and last outcome
    bit [31:0] count [8];
    int        last_kind;
    int        last_slice;
    int        last_slot;

    function new(int hop_banks);
      hops = hop_banks;
      reset();
    endfunction

    // -------------------------------------------------------------------------
    // Reset and BIST
    // -------------------------------------------------------------------------

    function void reset();
      forget();
      for (int s = 0; s < 4; s++) begin
        expected[s].delete();
        sweep_set[s]        = 0;
        sweep_applied[s]    = 0;
        sweep_bound[s]      = 0;
        quiet[s]            = 0;
        flush_active[s]     = 0;
        flush_set[s]        = 0;
        place_operations[s] = 0;
        for (int set = 0; set < 128; set++) age_raised[s][set] = 0;
      end
      for (int c = 0; c < 8; c++) count[c] = 0;
      hla_check_pkg::forget_writes();
      have_first = 0;
      first_beat = '0;
      bin_shift  = 6;
      age_limit  = 2;
      last_kind  = -1;
      last_slice = -1;
      last_slot  = -1;
    endfunction

    function void forget();
      for (int s = 0; s < 4; s++) begin
        for (int slot = 0; slot < 256; slot++) entry[s][slot] = '0;
        for (int set = 0; set < 128; set++) since_operation[s][set].delete();
      end
      replaying = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Queries
    // -------------------------------------------------------------------------

    function int valid_flows(int s);
      int n = 0;
      for (int slot = 0; slot < 256; slot++) n += entry[s][slot][63];
      return n;
    endfunction

    function int pending_exports();
      int n = 0;
      for (int s = 0; s < 4; s++) n += expected[s].size();
      return n;
    endfunction

    function bit slot_valid(int s, int slot);
      return entry[s][slot][63];
    endfunction

    // Way that a record of this hash would hit, or -1
    function int lookup(bit [31:0] hash);
      int s = hash[1:0];
      int set = hash[8:2];
      for (int w = 0; w < 2; w++) begin
        if (entry[s][w*128 + set][63] && entry[s][w*128 + set][47:32] == hash[24:9]) return w;
      end
      return -1;
    endfunction

    function bit set_full(int s, int set);
      return entry[s][set][63] && entry[s][128 + set][63];
    endfunction

    // -------------------------------------------------------------------------
    // Exports
    // -------------------------------------------------------------------------

    function export_t make_export(int s, int slot, int reason, bit [103:0] flow, bit [63:0] value,
                                  bit [3:0][127:0] rows);
      export_t x;
      x = '0;
      x[103:0]   = flow;
      x[167:104] = value;
      x[169:168] = 2'(reason);
      x[171:170] = 2'(s);
      x[179:172] = 8'(slot);
      for (int b = 0; b < 4; b++) begin
        if (b < hops) x[256 + 128*b +: 128] = rows[b];
      end
      return x;
    endfunction

    function void push_export(int s, int slot, int reason);
      bit [3:0][127:0] rows;
      for (int b = 0; b < 4; b++) rows[b] = row[s][slot][b];
      expected[s].push_back(make_export(s, slot, reason, key[s][slot], entry[s][slot], rows));
    endfunction

    // -------------------------------------------------------------------------
    // Ingress framing
    // -------------------------------------------------------------------------

    // Returns 1 when the beat completes a record
    function bit ingress_beat(bit [255:0] data, bit last);
      if (!have_first) begin
        if (last) begin
          count[CNT_DISCARDS]++;
        end else begin
          first_beat = data;
          have_first = 1;
        end
        return 0;
      end
      if (!last) begin
        count[CNT_DISCARDS]++;
        first_beat = data;
        return 0;
      end
      have_first = 0;
      apply_record({data, first_beat});
      return 1;
    endfunction

    // -------------------------------------------------------------------------
    // Record
    // -------------------------------------------------------------------------

    function void apply_record(bit [511:0] record);
      placed_record_t kept;
      bit [31:0]      hash;
      int             s;
      int             set;
      hash = flow_hash(record[103:0]);
      s    = hash[1:0];
      set  = hash[8:2];
      if (place_operations[s]) kept = set_state(s, set);
      update(record);
      if (!place_operations[s]) return;

      // No operation is placed ahead of an eviction, whose export is already
      // owed in its place
      if (last_kind == KIND_EVICTION) begin
        since_operation[s][set].delete();
        return;
      end
      kept.record = record;
      kept.shift  = 5'(bin_shift);
      kept.kind   = 2'(last_kind);
      since_operation[s][set].push_back(kept);
      if (since_operation[s][set].size() > PLACED_DEPTH) void'(since_operation[s][set].pop_front());
    endfunction

    function void update(bit [511:0] record);
      bit [103:0] flow;
      bit [31:0]  sequence_number;
      bit [31:0]  hash;
      bit [15:0]  tag;
      bit [63:0]  current;
      bit [63:0]  other;
      bit [63:0]  fresh;
      bit [31:0]  latency;
      bit [23:0]  depth [4];
      int         bin [4];
      bit         present [4];
      int         hop_count;
      int         s;
      int         set;
      int         way;
      int         slot;
      int         victim;
      bit         evict;
      longint     gap;
      longint     loss;

      flow      = record[103:0];
      sequence_number  = record[135:104];
      hop_count = record[138:136];
      if (hop_count > 4) hop_count = 4;
      for (int h = 0; h < 4; h++) begin
        present[h] = (h < hop_count) && (h < hops);
        latency    = record[144 + 88*h + 32 +: 32] - record[144 + 88*h +: 32];
        depth[h]   = record[144 + 88*h + 64 +: 24];
        bin[h]     = latency_bin(latency, bin_shift);
      end

      hash = flow_hash(flow);
      s    = hash[1:0];
      set  = hash[8:2];
      tag  = hash[24:9];
      count[CNT_RECORDS]++;
      last_slice = s;

      // Hit
      way = lookup(hash);
      if (way >= 0) begin
        slot    = way*128 + set;
        current = entry[s][slot];
        other   = entry[s][(1 - way)*128 + set];
        gap     = longint'($signed(sequence_number - current[31:0]));
        if (gap > 0) begin
          loss = longint'(current[59:48]) + gap - 1;
          if (loss > 4095) loss = 4095;
          current[59:48] = 12'(loss);
          current[31:0]  = sequence_number;
        end
        current[61:60] = 2'd0;
        current[62]    = 1'(way) ^ other[62];
        entry[s][slot] = current;
        for (int h = 0; h < 4; h++) begin
          if (present[h]) row[s][slot][h] = count_hop(row[s][slot][h], bin[h], depth[h]);
        end
        owe_writes(s, slot, tag, present, 0, flow);
        count[CNT_HITS]++;
        last_kind = KIND_HIT;
        last_slot = slot;
        return;
      end

      // Miss: insert or eviction
      evict = 0;
      if (!entry[s][set][63]) begin
        victim = 0;
      end else if (!entry[s][128 + set][63]) begin
        victim = 1;
      end else begin
        victim = 1 - int'(entry[s][set][62] ^ entry[s][128 + set][62]);
        evict  = 1;
      end
      slot  = victim*128 + set;
      other = entry[s][(1 - victim)*128 + set];
      if (evict) begin
        push_export(s, slot, REASON_EVICTION);
        count[CNT_EVICTIONS]++;
        last_kind = KIND_EVICTION;
      end else begin
        count[CNT_INSERTS]++;
        last_kind = KIND_INSERT;
      end
      fresh          = '0;
      fresh[63]      = 1'b1;
      fresh[62]      = 1'(victim) ^ other[62];
      fresh[47:32]   = tag;
      fresh[31:0]    = sequence_number;
      entry[s][slot] = fresh;
      key[s][slot]   = flow;
      for (int h = 0; h < 4; h++) begin
        row[s][slot][h] = '0;
        if (present[h]) row[s][slot][h] = count_hop('0, bin[h], depth[h]);
      end
      owe_writes(s, slot, tag, present, 1, flow);
      last_slot = slot;
    endfunction

    // SRAM writes of one record: its flow-table entry, the rows of the banks
    // that it changes (a hit's present hops, every bank on a miss) and, on a
    // miss, its key
    function void owe_writes(int s, int slot, bit [15:0] tag, bit present [4], bit miss, bit [103:0] flow);
      if (replaying) return;
      hla_check_pkg::entry_writes[s].push_back('{slot: slot, tag: tag});
      for (int h = 0; h < hops; h++) begin
        if (miss || present[h]) hla_check_pkg::row_writes[s][h].push_back('{slot: slot, row: row[s][slot][h]});
      end
      if (miss) hla_check_pkg::key_writes[s].push_back('{slot: slot, key: flow});
    endfunction

    function bit [127:0] count_hop(bit [127:0] value, int bin, bit [23:0] depth);
      bit [127:0] result;
      result = value;
      if (result[13*bin +: 13] != 13'h1FFF) result[13*bin +: 13] = result[13*bin +: 13] + 13'd1;
      if (depth > result[127:104]) result[127:104] = depth;
      return result;
    endfunction

    // -------------------------------------------------------------------------
    // Sweep and flush operations
    // -------------------------------------------------------------------------

    function void set_operation(int s, int set, bit flush);
      bit [63:0] current;
      int slot;
      for (int w = 0; w < 2; w++) begin
        slot    = w*128 + set;
        current = entry[s][slot];
        if (current[63]) begin
          if (flush) begin
            push_export(s, slot, REASON_FLUSH);
            entry[s][slot] = '0;
            count[CNT_FLUSHED]++;
          end else if (int'(current[61:60]) >= age_limit) begin
            push_export(s, slot, REASON_AGEOUT);
            entry[s][slot] = '0;
            count[CNT_AGEOUTS]++;
          end else if (current[61:60] != 2'd3) begin
            current[61:60] = current[61:60] + 2'd1;
            entry[s][slot] = current;
          end
        end
      end
    endfunction

    // One sweep operation at the model's pointer. With the export that it
    // must account for, a slice whose operations are placed places it.
    function void sweep_step(int s, bit seen_valid, export_t seen);
      if (seen_valid) operate(s, sweep_set[s], 0, 1, seen);
      else set_operation(s, sweep_set[s], 0);
      sweep_set[s] = (sweep_set[s] + 1) % 128;
      sweep_applied[s]++;
    endfunction

    // Operations the engine may have made on this set that the model has not
    // applied yet
    function int sweeps_pending(int s, int set);
      longint pending;
      int     distance;
      pending  = sweep_bound[s] - sweep_applied[s];
      distance = (set - sweep_set[s] + 128) % 128;
      if (pending <= longint'(distance)) return 0;
      return int'((pending - distance - 1) / 128) + 1;
    endfunction

    // Sweeps of a quiet slice in pointer order, up to the first that exports
    function bit sweep_until_export(int s, export_t seen);
      int size_before;
      size_before = expected[s].size();
      while (sweep_applied[s] < sweep_bound[s]) begin
        sweep_step(s, 1, seen);
        if (expected[s].size() > size_before) return 1;
      end
      return 0;
    endfunction

    function void sweep_operations(int s, int number);
      export_t none;
      none = '0;
      for (int i = 0; i < number; i++) sweep_step(s, 0, none);
    endfunction

    function void flush_start();
      for (int s = 0; s < 4; s++) begin
        flush_active[s] = 1;
        flush_set[s] = 0;
      end
    endfunction

    function bit flush_until_export(int s, export_t seen);
      int size_before;
      size_before = expected[s].size();
      while (flush_active[s] && flush_set[s] < 128) begin
        operate(s, flush_set[s], 1, 1, seen);
        flush_set[s]++;
        if (expected[s].size() > size_before) return 1;
      end
      return 0;
    endfunction

    // Every flush export has been seen, so the operations left exported
    // nothing
    function void flush_finish();
      export_t none;
      none = '0;
      for (int s = 0; s < 4; s++) begin
        while (flush_active[s] && flush_set[s] < 128) begin
          operate(s, flush_set[s], 1, 0, none);
          flush_set[s]++;
        end
        flush_active[s] = 0;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Operations placed among records
    // -------------------------------------------------------------------------

    function void operate(int s, int set, bit flush, bit seen_valid, export_t seen);
      if (place_operations[s]) place_operation(s, set, flush, seen_valid, seen);
      else set_operation(s, set, flush);
    endfunction

    function placed_record_t set_state(int s, int set);
      placed_record_t state;
      state = '0;
      for (int w = 0; w < 2; w++) begin
        state.entry[w] = entry[s][w*128 + set];
        state.key[w]   = key[s][w*128 + set];
        for (int b = 0; b < 4; b++) state.row[w][b] = row[s][w*128 + set][b];
      end
      return state;
    endfunction

    function void restore_set(int s, int set, placed_record_t state);
      for (int w = 0; w < 2; w++) begin
        entry[s][w*128 + set] = state.entry[w];
        key[s][w*128 + set]   = state.key[w];
        for (int b = 0; b < 4; b++) row[s][w*128 + set][b] = state.row[w][b];
      end
    endfunction

    // The first export of an operation on a set in the given state; way 0
    // goes first
    function bit first_export(int s, int set, bit flush, placed_record_t state, output export_t x);
      x = '0;
      for (int w = 0; w < 2; w++) begin
        if (state.entry[w][63] && (flush || int'(state.entry[w][61:60]) >= age_limit)) begin
          x = make_export(s, w*128 + set, flush ? REASON_FLUSH : REASON_AGEOUT, state.key[w], state.entry[w],
                          state.row[w]);
          return 1;
        end
      end
      return 0;
    endfunction

    // Equal, or apart only in an age that sweeps not yet applied may have
    // raised
    function bit agrees(export_t want, export_t got);
      int slack;
      int seen_age;
      int want_age;
      if (want == got) return 1;
      slack    = sweeps_pending(int'(want[171:170]), int'(want[178:172]));
      seen_age = got[165:164];
      want_age = want[165:164];
      if (seen_age < want_age || seen_age > want_age + slack) return 0;
      want[165:164] = got[165:164];
      return want == got;
    endfunction

    // The operation went in after the latest kept record that makes its first
    // export the one seen, or, when the export seen belongs to another set or
    // none is left to see, after the latest one that makes it export nothing.
    // Records and operations of one slice apply one at a time in the order
    // that they were sent, so the records after that place are applied again
    // behind the operation. No place fits when the engine is wrong, and the
    // operation then goes after every record, so that the export comparison
    // reports it. A record that changes nothing in its set (no hop, no newer
    // sequence number) gives two places the same export, and the later one
    // is taken although the record may have been an insert behind the
    // operation, so a run that places operations sends a hop in every record.
    function void place_operation(int s, int set, bit flush, bit seen_valid, export_t seen);
      placed_record_t later [$];
      placed_record_t state;
      export_t        first;
      bit             exports;
      bit             here;
      bit             found;
      int             place;
      int             kept;
      int             saved_shift;
      kept  = since_operation[s][set].size();
      here  = seen_valid && int'(seen[178:172]) == set;
      place = kept;
      found = 0;
      for (int k = kept; k >= 0 && !found; k--) begin
        state   = (k == kept) ? set_state(s, set) : since_operation[s][set][k];
        exports = first_export(s, set, flush, state, first);
        if (here ? (exports && agrees(first, seen)) : !exports) begin
          place = k;
          found = 1;
        end
      end

      for (int k = place; k < kept; k++) later.push_back(since_operation[s][set][k]);
      since_operation[s][set].delete();
      if (later.size() > 0) restore_set(s, set, later[0]);
      foreach (later[i]) begin
        count[CNT_RECORDS]--;
        if (int'(later[i].kind) == KIND_HIT) count[CNT_HITS]--;
        else count[CNT_INSERTS]--;
      end
      set_operation(s, set, flush);

      saved_shift = bin_shift;
      replaying   = 1;
      foreach (later[i]) begin
        bin_shift = later[i].shift;
        apply_record(later[i].record);
      end
      replaying = 0;
      bin_shift = saved_shift;
    endfunction

    // -------------------------------------------------------------------------
    // Export comparison
    // -------------------------------------------------------------------------

    // Empty string when the export is the next one expected from its slice
    function string check_export(export_t got);
      export_t want;
      int s;
      int reason;
      int set;
      int slack;
      int seen_age;
      int want_age;
      s = got[171:170];
      reason = got[169:168];
      count[CNT_EXPORTS]++;

      if (expected[s].size() == 0 && reason == REASON_AGEOUT) begin
        if (!quiet[s] && !place_operations[s]) return {"age-out from a slice that receives records ", describe(got)};
        if (!sweep_until_export(s, got)) begin
          return $sformatf("age-out beyond the %0d sweep operations that SWEEP_INTERVAL allows %s",
                           sweep_bound[s], describe(got));
        end
      end
      if (expected[s].size() == 0 && reason == REASON_FLUSH) void'(flush_until_export(s, got));
      if (expected[s].size() == 0) return {"unexpected export ", describe(got)};
      want = expected[s].pop_front();

      // A sweep that the model has not applied may have raised the age
      if (want != got) begin
        set      = want[178:172];
        slack    = sweeps_pending(s, set);
        seen_age = got[165:164];
        want_age = want[165:164];
        if (seen_age > want_age && seen_age <= want_age + slack) begin
          want[165:164] = 2'(seen_age);
          age_raised[s][set] = 1;
        end
      end

      if (want == got) return "";
      return {"export mismatch\n    seen     ", describe(got), "\n    expected ", describe(want),
              row_difference(got, want)};
    endfunction

    function string describe(export_t x);
      string slot;
      string entry;
      slot  = $sformatf("slice %0d slot {%0d,%0d} reason %0d key %h", x[171:170], x[179], x[178:172], x[169:168],
                        x[103:0]);
      entry = $sformatf("valid %0d recency %0d age %0d loss %0d tag %h last %h", x[167], x[166], x[165:164],
                        x[163:152], x[151:136], x[135:104]);
      return {slot, " entry ", entry};
    endfunction

    function string row_difference(export_t got, export_t want);
      string text;
      text = "";
      if (got[255:180] != want[255:180]) text = {text, $sformatf("\n    bits 255:180 %h", got[255:180])};
      for (int b = 0; b < 4; b++) begin
        if (got[256 + 128*b +: 128] != want[256 + 128*b +: 128]) begin
          text = {text, $sformatf("\n    hop %0d row seen %h expected %h", b, got[256 + 128*b +: 128],
                                  want[256 + 128*b +: 128])};
        end
      end
      return text;
    endfunction

  endclass

  // The bench's one model, shared by its drivers, monitors and tests
  hla_model engine_model;

endpackage
