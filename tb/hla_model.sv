// -----------------------------------------------------------------------------
// hla_model.sv: reference model of the engine
// -----------------------------------------------------------------------------

package hla_model_pkg;

  typedef bit [767:0] export_t;

  // A record of a slice whose operations are placed, with its number in the
  // slice, its eviction export once seen, and the state of its set before it
  typedef struct packed {
    longint               number;
    bit                   seen_valid;
    export_t              seen;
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
    // cannot judge a run that places operations. Sweeps are placed only
    // when an age-out shows the pointer, which with AGE_LIMIT 3 is four
    // passes after the first of them, so the depth holds four passes at one
    // record every two cycles. Past it the oldest records are dropped, and an
    // operation that went among them takes the place of the next one.
    localparam int PLACED_DEPTH = 8192;

    bit             place_operations [4];
    placed_record_t since_operation  [4][128][$];
    bit             replaying;

    // Exports per slice, in processing order, each with the number of the
    // record that made it, or -1 for an operation's
    export_t expected        [4][$];
    longint  expected_origin [4][$];

    // Records are numbered per slice. An operation goes ahead of every
    // record from some number on, which is no lower than the place of an
    // earlier operation (operation_floor) and, if the operation exports, lies
    // above the latest record whose export has been seen.
    longint next_record     [4];
    longint last_exported   [4];
    longint operation_floor [4];
    longint export_origin;
    int     operation_index;

    // Trial placements
    bit      trial;
    bit      trial_made;
    export_t trial_export;

    // Places of an operation that its next export decides
    bit             choice_open   [4];
    int             choice_set    [4];
    bit             choice_flush  [4];
    longint         choice_lowest [4];
    longint         choice_floor  [4];
    int             choice_taken  [4];
    longint         choice_places [4][$];
    int             choice_made   [4][$];
    export_t        choice_second [4][$];
    placed_record_t choice_kept   [4][$];
    placed_record_t choice_state  [4];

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
        expected_origin[s].delete();
        next_record[s]      = 0;
        choice_open[s]      = 0;
        last_exported[s]    = -1;
        operation_floor[s]  = 0;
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
      for (int s = 0; s < 4; s++) choice_open[s] = 0;
      replaying = 0;
      trial     = 0;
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

    // An operation's exports go where the operation was placed. A record's
    // go behind those of every record ahead of it, and a replayed record
    // whose export has been seen makes none again.
    function void push_export(int s, int slot, int reason);
      bit [3:0][127:0] rows;
      export_t         x;
      int              index;
      for (int b = 0; b < 4; b++) rows[b] = row[s][slot][b];
      x = make_export(s, slot, reason, key[s][slot], entry[s][slot], rows);
      if (trial) begin
        trial_export = x;
        trial_made   = 1;
        return;
      end

      if (export_origin < 0) begin
        index = operation_index;
        operation_index++;
      end else begin
        if (export_origin <= last_exported[s]) return;
        index = expected[s].size();
        while (index > 0 && expected_origin[s][index - 1] > export_origin) index--;
      end
      expected[s].insert(index, x);
      expected_origin[s].insert(index, export_origin);
    endfunction

    // Index ahead of the exports of records numbered from first on
    function int export_place(int s, longint first);
      int index;
      index = expected[s].size();
      while (index > 0 && expected_origin[s][index - 1] >= first) index--;
      return index;
    endfunction

    // Number of the first record whose export is still owed
    function longint first_owed(int s);
      foreach (expected_origin[s][i]) begin
        if (expected_origin[s][i] >= 0) return expected_origin[s][i];
      end
      return next_record[s];
    endfunction

    function void drop_owed(int s, longint number);
      foreach (expected_origin[s][i]) begin
        if (expected_origin[s][i] == number) begin
          expected[s].delete(i);
          expected_origin[s].delete(i);
          return;
        end
      end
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
      hash        = flow_hash(record[103:0]);
      s           = hash[1:0];
      kept        = '0;
      kept.number = next_record[s];
      kept.record = record;
      kept.shift  = 5'(bin_shift);
      next_record[s]++;
      keep_record(kept);
    endfunction

    // Applies a record with the BIN_SHIFT of its time, and keeps it where
    // operations are placed
    function void keep_record(placed_record_t kept);
      placed_record_t state;
      bit [31:0]      hash;
      int             s;
      int             set;
      hash = flow_hash(kept.record[103:0]);
      s    = hash[1:0];
      set  = hash[8:2];
      if (place_operations[s]) state = set_state(s, set);
      export_origin = kept.number;
      update(kept.record);
      if (!place_operations[s]) return;

      kept.entry = state.entry;
      kept.key   = state.key;
      kept.row   = state.row;
      kept.kind  = 2'(last_kind);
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

    // In processing order, behind every export owed
    function void apply_operation(int s, int set, bit flush);
      export_origin   = -1;
      operation_index = expected[s].size();
      set_operation(s, set, flush);
    endfunction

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
      else apply_operation(s, sweep_set[s], 0);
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
      bit [31:0] ageouts;
      ageouts = count[CNT_AGEOUTS];
      while (sweep_applied[s] < sweep_bound[s]) begin
        sweep_step(s, 1, seen);
        if (count[CNT_AGEOUTS] != ageouts) return 1;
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
      bit [31:0] flushed;
      flushed = count[CNT_FLUSHED];
      while (flush_active[s] && flush_set[s] < 128) begin
        operate(s, flush_set[s], 1, 1, seen);
        flush_set[s]++;
        if (count[CNT_FLUSHED] != flushed) return 1;
      end
      return 0;
    endfunction

    // Every flush export has been seen, so the operations left exported
    // nothing
    function void flush_finish();
      export_t none;
      none = '0;
      for (int s = 0; s < 4; s++) begin
        choice_open[s] = 0;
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
      else apply_operation(s, set, flush);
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

    // Records and operations of one slice apply one at a time in the order in
    // which the distributor sent them, and an operation can go ahead of
    // records that the ingress port took before it, evicting ones included.
    // The operation is placed before kept record k of its set, and the kept
    // records from k on are applied again behind it, their owed evictions
    // remade in place. It goes ahead of every record whose export is still
    // owed and behind the places of earlier operations. An operation that
    // exports goes behind every record whose export has been seen and takes
    // the latest place at which its first export is the one seen. One that
    // exports nothing takes the earliest place at which the evictions seen
    // since agree with it, because a later place would credit the ages that
    // it raised to later sweeps. With no place the engine is wrong, and the
    // operation goes behind every record so that the comparison reports it.
    // A record that changes nothing in its set (no hop, no newer sequence
    // number) makes two places alike, so a run that places operations sends
    // a hop in every record.
    function void place_operation(int s, int set, bit flush, bit seen_valid, export_t seen);
      int     places [$];
      bit     here;
      int     kept;
      int     place;
      longint lowest;
      longint highest;
      kept    = since_operation[s][set].size();
      here    = seen_valid && int'(seen[178:172]) == set;
      lowest  = operation_floor[s];
      highest = first_owed(s);
      if (here && last_exported[s] + 1 > lowest) lowest = last_exported[s] + 1;

      if (here) begin
        for (int k = kept; k >= 0; k--) begin
          if (fits(s, set, flush, k, lowest, highest, here, seen)) places.push_back(k);
        end
      end else begin
        for (int k = 0; k <= kept && places.size() == 0; k++) begin
          if (fits(s, set, flush, k, lowest, highest, here, seen)) places.push_back(k);
        end
      end
      if (places.size() == 0) begin
        put_operation(s, set, flush, kept, lowest, 0);
        return;
      end

      place = places[0];
      if (here) place = open_choice(s, set, flush, lowest, places);
      put_operation(s, set, flush, place, lowest, 1);
    endfunction

    // Undoes the kept records from place on, applies the operation, and
    // applies them again
    function void put_operation(int s, int set, bit flush, int place, longint lowest, bit raise_floor);
      placed_record_t later [$];
      int             kept;
      int             saved_shift;
      longint         first;
      kept  = since_operation[s][set].size();
      first = lowest;
      if (place > 0 && since_operation[s][set][place - 1].number >= first) begin
        first = since_operation[s][set][place - 1].number + 1;
      end
      if (raise_floor && first > operation_floor[s]) operation_floor[s] = first;

      for (int k = place; k < kept; k++) later.push_back(since_operation[s][set][k]);
      since_operation[s][set].delete();
      if (later.size() > 0) restore_set(s, set, later[0]);
      foreach (later[i]) undo_record(s, later[i]);

      export_origin   = -1;
      operation_index = export_place(s, first);
      set_operation(s, set, flush);

      saved_shift = bin_shift;
      replaying   = 1;
      foreach (later[i]) begin
        bin_shift = later[i].shift;
        keep_record(later[i]);
      end
      replaying = 0;
      bin_shift = saved_shift;
    endfunction

    function void undo_record(int s, placed_record_t kept);
      count[CNT_RECORDS]--;
      case (int'(kept.kind))
        KIND_HIT:    count[CNT_HITS]--;
        KIND_INSERT: count[CNT_INSERTS]--;
        default:     count[CNT_EVICTIONS]--;
      endcase
      drop_owed(s, kept.number);
    endfunction

    // -------------------------------------------------------------------------
    // Operations that export both ways
    // -------------------------------------------------------------------------

    // The first export can fit at places whose second export differs, when
    // the records between them change only way 1. The operation then takes
    // the latest place with no second export, or else the latest place, and
    // the next export of its slice moves it to the latest place whose second
    // export that one is, or, if it is none, to the latest with no second.
    function int open_choice(int s, int set, bit flush, longint lowest, int places [$]);
      placed_record_t state;
      export_t        exports [2];
      int             made;
      int             taken;
      bit             differ;
      choice_places[s].delete();
      choice_made[s].delete();
      choice_second[s].delete();
      taken  = 0;
      differ = 0;
      foreach (places[i]) begin
        state = (places[i] == since_operation[s][set].size()) ? set_state(s, set)
                                                             : since_operation[s][set][places[i]];
        made = operation_exports(s, set, flush, state, exports);
        choice_places[s].push_back(place_number(s, set, places[i]));
        choice_made[s].push_back(made);
        choice_second[s].push_back(exports[1]);
        if (i > 0 && (made != choice_made[s][0] || exports[1] != choice_second[s][0])) differ = 1;
        if (made == 1 && choice_made[s][taken] != 1) taken = i;
      end
      if (!differ) return places[0];

      choice_open[s]   = 1;
      choice_set[s]    = set;
      choice_flush[s]  = flush;
      choice_lowest[s] = lowest;
      choice_floor[s]  = operation_floor[s];
      choice_taken[s]  = taken;
      choice_state[s]  = set_state(s, set);
      choice_kept[s]   = since_operation[s][set];
      return places[taken];
    endfunction

    // Number of the record that a place goes ahead of
    function longint place_number(int s, int set, int place);
      if (place < since_operation[s][set].size()) return since_operation[s][set][place].number;
      return next_record[s];
    endfunction

    function int place_index(placed_record_t kept [$], longint number);
      foreach (kept[i]) begin
        if (kept[i].number >= number) return i;
      end
      return kept.size();
    endfunction

    // Exports of an operation on a set in the given state, way 0 first
    function int operation_exports(int s, int set, bit flush, placed_record_t state, output export_t x [2]);
      int made;
      made = 0;
      x[0] = '0;
      x[1] = '0;
      for (int w = 0; w < 2; w++) begin
        if (state.entry[w][63] && (flush || int'(state.entry[w][61:60]) >= age_limit)) begin
          x[made] = make_export(s, w*128 + set, flush ? REASON_FLUSH : REASON_AGEOUT, state.key[w], state.entry[w],
                                state.row[w]);
          made++;
        end
      end
      return made;
    endfunction

    function void settle_choice(int s, export_t got);
      int target;
      choice_open[s] = 0;
      target = -1;
      foreach (choice_places[s][i]) begin
        if (target < 0 && choice_made[s][i] == 2 && agrees(choice_second[s][i], got)) target = i;
      end
      foreach (choice_places[s][i]) begin
        if (target < 0 && choice_made[s][i] == 1) target = i;
      end
      if (target >= 0 && target != choice_taken[s]) move_operation(s, target);
    endfunction

    // Takes the operation out of the place taken, with the records applied
    // behind it since, and puts it in again at the place chosen. Its first
    // export, already seen, is dropped again.
    function void move_operation(int s, int target);
      placed_record_t later [$];
      int             set;
      int             taken;
      int             saved_shift;
      set   = choice_set[s];
      later = since_operation[s][set];
      foreach (later[i]) undo_record(s, later[i]);
      for (int i = 1; i < choice_made[s][choice_taken[s]]; i++) begin
        void'(expected[s].pop_front());
        void'(expected_origin[s].pop_front());
      end
      count[choice_flush[s] ? CNT_FLUSHED : CNT_AGEOUTS] -= choice_made[s][choice_taken[s]];

      taken = place_index(choice_kept[s], choice_places[s][choice_taken[s]]);
      restore_set(s, set, (taken < choice_kept[s].size()) ? choice_kept[s][taken] : choice_state[s]);
      since_operation[s][set].delete();
      for (int i = 0; i < taken; i++) since_operation[s][set].push_back(choice_kept[s][i]);
      saved_shift = bin_shift;
      replaying   = 1;
      foreach (later[i]) begin
        bin_shift = later[i].shift;
        keep_record(later[i]);
      end
      replaying = 0;
      bin_shift = saved_shift;
      operation_floor[s] = choice_floor[s];

      put_operation(s, set, choice_flush[s], place_index(since_operation[s][set], choice_places[s][target]),
                    choice_lowest[s], 1);
      void'(expected[s].pop_front());
      void'(expected_origin[s].pop_front());
    endfunction

    // Whether the operation can go before kept record k
    function bit fits(int s, int set, bit flush, int k, longint lowest, longint highest, bit here, export_t seen);
      placed_record_t state;
      export_t        exports [2];
      int             made;
      longint         low;
      longint         high;
      int             kept;
      kept = since_operation[s][set].size();
      low  = (k > 0) ? since_operation[s][set][k - 1].number + 1 : lowest;
      high = (k < kept) ? since_operation[s][set][k].number : highest;
      if (low < lowest) low = lowest;
      if (high > highest) high = highest;
      if (low > high) return 0;

      state = (k == kept) ? set_state(s, set) : since_operation[s][set][k];
      made  = operation_exports(s, set, flush, state, exports);
      if (here) return made > 0 && agrees(exports[0], seen);
      if (made > 0) return 0;
      return evictions_agree(s, set, flush, k, state);
    endfunction

    // Applies the operation and kept records k on to the state on trial, and
    // compares their evictions with those seen. Only ages can differ, since
    // an operation that exports nothing removes no flow.
    function bit evictions_agree(int s, int set, bit flush, int k, placed_record_t state);
      placed_record_t saved;
      placed_record_t later;
      bit [31:0]      saved_count [8];
      int             saved_kind;
      int             saved_slice;
      int             saved_slot;
      int             saved_shift;
      int             seen_index;
      bit             consistent;
      seen_index = -1;
      for (int j = k; j < since_operation[s][set].size(); j++) begin
        if (since_operation[s][set][j].seen_valid) seen_index = j;
      end
      if (seen_index < 0) return 1;

      saved       = set_state(s, set);
      saved_count = count;
      saved_kind  = last_kind;
      saved_slice = last_slice;
      saved_slot  = last_slot;
      saved_shift = bin_shift;
      restore_set(s, set, state);
      trial     = 1;
      replaying = 1;
      set_operation(s, set, flush);
      consistent = 1;
      for (int j = k; j <= seen_index && consistent; j++) begin
        later      = since_operation[s][set][j];
        bin_shift  = later.shift;
        trial_made = 0;
        update(later.record);
        if (later.seen_valid) consistent = trial_made && agrees(trial_export, later.seen);
      end

      trial      = 0;
      replaying  = 0;
      restore_set(s, set, saved);
      count      = saved_count;
      last_kind  = saved_kind;
      last_slice = saved_slice;
      last_slot  = saved_slot;
      bin_shift  = saved_shift;
      return consistent;
    endfunction

    // The eviction of a kept record has been seen
    function void note_seen(int s, longint number, export_t got);
      int set;
      if (number > last_exported[s]) last_exported[s] = number;
      if (!place_operations[s]) return;
      set = got[178:172];
      for (int j = since_operation[s][set].size() - 1; j >= 0; j--) begin
        if (since_operation[s][set][j].number == number) begin
          since_operation[s][set][j].seen_valid = 1;
          since_operation[s][set][j].seen       = got;
          return;
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Export comparison
    // -------------------------------------------------------------------------

    // Empty string when the export is the next one expected from its slice
    function string check_export(export_t got);
      export_t want;
      longint  origin;
      bit      operation_due;
      int s;
      int reason;
      int set;
      int slack;
      int seen_age;
      int want_age;
      s = got[171:170];
      reason = got[169:168];
      count[CNT_EXPORTS]++;
      if (choice_open[s]) settle_choice(s, got);

      // No operation's export is owed, and on a slice whose operations are
      // placed, one may have gone ahead of the records whose exports are
      operation_due = expected[s].size() == 0 || (place_operations[s] && expected_origin[s][0] >= 0);
      if (operation_due && reason == REASON_AGEOUT) begin
        if (!quiet[s] && !place_operations[s]) return {"age-out from a slice that receives records ", describe(got)};
        if (!sweep_until_export(s, got)) begin
          return $sformatf("age-out beyond the %0d sweep operations that SWEEP_INTERVAL allows %s",
                           sweep_bound[s], describe(got));
        end
      end
      if (operation_due && reason == REASON_FLUSH) void'(flush_until_export(s, got));
      if (expected[s].size() == 0) return {"unexpected export ", describe(got)};
      want   = expected[s].pop_front();
      origin = expected_origin[s].pop_front();
      if (origin >= 0) note_seen(s, origin, got);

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
