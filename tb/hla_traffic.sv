// -----------------------------------------------------------------------------
// hla_traffic.sv: flow pools and record streams
// -----------------------------------------------------------------------------

module hla_traffic;

  import hla_model_pkg::*;
  import hla_stim_pkg::*;

  // ===========================================================================
  // Flow pool
  // ===========================================================================

  bit [103:0] pool_key      [$];
  bit [31:0]  pool_sequence [$];
  int         pool_hot;
  bit         running;
  longint     records_sent;

  initial begin
    pool_hot     = 1;
    running      = 0;
    records_sent = 0;
  end

  // A quarter of the flows carry three quarters of the records, so the
  // table sees mostly hits, with inserts and evictions from the cold rest.
  function void make_pool(input int size, input bit [3:0] slices);
    bit [103:0] key;
    pool_key.delete();
    pool_sequence.delete();
    while (pool_key.size() < size) begin
      key = random_key();
      if (slices[slice_of(key)]) begin
        pool_key.push_back(key);
        pool_sequence.push_back($urandom);
      end
    end
    pool_hot = (size + 3) / 4;
  endfunction

  function int pick();
    if ($urandom_range(0, 3) != 0) return $urandom_range(0, pool_hot - 1);
    return $urandom_range(0, pool_key.size() - 1);
  endfunction

  // Mostly in order, with some loss, late records and duplicates
  function bit [31:0] next_sequence(inout bit [31:0] last);
    int choice;
    choice = $urandom_range(0, 99);
    if (choice < 85) last = last + 1;
    else if (choice < 93) last = last + $urandom_range(2, 40);
    else if (choice < 97) return last - $urandom_range(1, 5);
    else return last;
    return last;
  endfunction

  function bit [511:0] pool_record(input int index, input int hop_count);
    bit [31:0] sequence_number;
    sequence_number = next_sequence(pool_sequence[index]);
    return random_record(pool_key[index], sequence_number, hop_count);
  endfunction

  // Every hop in bin 0 or bin 7 at each BIN_SHIFT from low to high (24 at
  // most), so that the record does not tell the two values apart
  function bit [511:0] pool_record_edge_bins(input int index, input int hop_count, input int low, input int high);
    bit [31:0] latencies [4];
    bit [23:0] depths [4];
    bit [31:0] sequence_number;
    for (int h = 0; h < 4; h++) begin
      if ($urandom_range(0, 1) == 0) latencies[h] = $urandom & ((32'd1 << low) - 1);
      else latencies[h] = (32'd1 << (high + 6)) | ($urandom & ((32'd1 << (high + 6)) - 1));
      depths[h] = random_depth();
    end
    sequence_number = next_sequence(pool_sequence[index]);
    return make_record(pool_key[index], sequence_number, hop_count, latencies, depths);
  endfunction

  // ===========================================================================
  // Streams
  // ===========================================================================

  task automatic send(input bit [511:0] record, input int gap);
    hla_tb.u_ingress.wait_room(6);
    hla_tb.u_ingress.push_record(record, gap);
    records_sent++;
  endtask

  // gap is the idle cycles before each record; 0 gives one every two cycles
  task automatic spread(input int count, input int gap, input int hop_count);
    for (int i = 0; i < count; i++) send(pool_record(pick(), hop_count), gap);
  endtask

  // Until running is cleared; hop_count below 0 picks 0 to 7 at random
  task automatic background(input int gap, input int hop_count);
    running = 1;
    while (running) begin
      send(pool_record(pick(), hop_count < 0 ? $urandom_range(0, 7) : hop_count), gap);
    end
  endtask

  // ===========================================================================
  // One hot slice
  // ===========================================================================

  // Every set holds two flows after the fill. Then each even record brings a
  // new flow, which evicts the older way of its set, and each odd record hits
  // one of the last 100 new flows, none of which can have left yet.
  bit [103:0] hot_key      [$];
  bit [31:0]  hot_sequence [$];
  int         hot_slice_number;
  int         hot_count;

  function void hot_begin(input int slice);
    hot_slice_number = slice;
    hot_count = 0;
    hot_key.delete();
    hot_sequence.delete();
  endfunction

  function bit [511:0] hot_new_record();
    bit [103:0] key;
    int set;
    set = hot_count % 128;
    key = key_in(hot_slice_number, set, 16'(hot_count + 1));
    hot_count++;
    hot_key.push_back(key);
    hot_sequence.push_back($urandom);
    if (hot_key.size() > 100) begin
      void'(hot_key.pop_front());
      void'(hot_sequence.pop_front());
    end
    return random_record(key, hot_sequence[hot_sequence.size() - 1], 4);
  endfunction

  function bit [511:0] hot_hit_record();
    int index;
    bit [31:0] sequence_number;
    if ($urandom_range(0, 3) == 0) index = hot_key.size() - 1;
    else index = $urandom_range(0, hot_key.size() - 1);
    sequence_number = next_sequence(hot_sequence[index]);
    return random_record(hot_key[index], sequence_number, 4);
  endfunction

  // Two flows in every set of the hot slice
  task automatic hot_fill();
    for (int i = 0; i < 256; i++) send(hot_new_record(), 0);
  endtask

  task automatic hot_stream(input int records);
    for (int i = 0; i < records; i++) begin
      if (i % 2 == 0) send(hot_new_record(), 0);
      else send(hot_hit_record(), 0);
    end
  endtask

  task automatic hot_background();
    int i;
    i = 0;
    running = 1;
    while (running) begin
      if (i % 2 == 0) send(hot_new_record(), 0);
      else send(hot_hit_record(), 0);
      i++;
    end
  endtask

endmodule
