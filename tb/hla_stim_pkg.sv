// -----------------------------------------------------------------------------
// hla_stim_pkg.sv: ingress record and flow key builders
// -----------------------------------------------------------------------------

package hla_stim_pkg;

  import hla_model_pkg::*;

  // ===========================================================================
  // Register map and identifiers
  // ===========================================================================

  localparam bit [11:0] ADDR_ID             = 12'h000;
  localparam bit [11:0] ADDR_CTRL           = 12'h004;
  localparam bit [11:0] ADDR_STATUS         = 12'h008;
  localparam bit [11:0] ADDR_BIN_SHIFT      = 12'h00C;
  localparam bit [11:0] ADDR_SWEEP_INTERVAL = 12'h010;
  localparam bit [11:0] ADDR_AGE_LIMIT      = 12'h014;
  localparam bit [11:0] ADDR_COUNTERS       = 12'h020;

  localparam bit [31:0] ENGINE_ID = 32'h484C_4101;
  localparam bit [31:0] TAP_ID    = 32'h1A70_0001;

  localparam bit [3:0] IR_IDCODE       = 4'b0001;
  localparam bit [3:0] IR_MBIST_CTRL   = 4'b0010;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam bit [3:0] IR_BYPASS       = 4'b1111;

  // ===========================================================================
  // Builders
  // ===========================================================================

  class hla_stimulus;

    static function bit [103:0] random_key();
      bit [103:0] key;
      for (int w = 0; w < 4; w++) key[32*w +: 32] = $urandom;
      key[103:96] = ($urandom_range(0, 3) == 0) ? 8'd17 : 8'd6;
      return key;
    endfunction

    // A key whose hash lands on this slice, set and tag
    static function bit [103:0] key_in(int slice, int set, bit [15:0] tag);
      bit [31:0] hash;
      hash = {7'($urandom), tag, 7'(set), 2'(slice)};
      return key_for_hash(random_key(), hash);
    endfunction

    // Spread over every bin at any BIN_SHIFT, with a few very long latencies
    static function bit [31:0] random_latency();
      int exponent;
      bit [31:0] base;
      if ($urandom_range(0, 31) == 0) return $urandom;
      if ($urandom_range(0, 31) == 0) return '0;
      exponent = $urandom_range(0, 17);
      base = 32'd1 << exponent;
      return base | ($urandom & (base - 1));
    endfunction

    static function bit [23:0] random_depth();
      int width;
      width = $urandom_range(1, 24);
      return 24'($urandom) & 24'((64'd1 << width) - 1);
    endfunction

    // Absent hops and reserved bits get random contents, since the engine
    // must ignore them.
    static function bit [511:0] make_record(bit [103:0] key, bit [31:0] sequence_number, int hop_count,
                                            bit [31:0] latency [4], bit [23:0] depth [4]);
      bit [511:0] record;
      bit [31:0]  ingress;
      for (int w = 0; w < 16; w++) record[32*w +: 32] = $urandom;
      record[103:0]   = key;
      record[135:104] = sequence_number;
      record[138:136] = 3'(hop_count);
      for (int h = 0; h < 4; h++) begin
        ingress = $urandom;
        record[144 + 88*h +: 32]      = ingress;
        record[144 + 88*h + 32 +: 32] = ingress + latency[h];
        record[144 + 88*h + 64 +: 24] = depth[h];
      end
      return record;
    endfunction

    static function bit [511:0] random_record(bit [103:0] key, bit [31:0] sequence_number, int hop_count);
      bit [31:0] latency [4];
      bit [23:0] depth [4];
      for (int h = 0; h < 4; h++) begin
        latency[h] = random_latency();
        depth[h]   = random_depth();
      end
      return make_record(key, sequence_number, hop_count, latency, depth);
    endfunction

  endclass

  // ===========================================================================
  // Shorthands
  // ===========================================================================

  function automatic bit [103:0] random_key();
    return hla_stimulus::random_key();
  endfunction

  function automatic bit [103:0] key_in(int slice, int set, bit [15:0] tag);
    return hla_stimulus::key_in(slice, set, tag);
  endfunction

  function automatic int slice_of(bit [103:0] key);
    bit [31:0] hash;
    hash = flow_hash(key);
    return hash[1:0];
  endfunction

  function automatic bit [23:0] random_depth();
    return hla_stimulus::random_depth();
  endfunction

  function automatic bit [511:0] make_record(bit [103:0] key, bit [31:0] sequence_number, int hop_count,
                                             bit [31:0] latency [4], bit [23:0] depth [4]);
    return hla_stimulus::make_record(key, sequence_number, hop_count, latency, depth);
  endfunction

  function automatic bit [511:0] random_record(bit [103:0] key, bit [31:0] sequence_number, int hop_count);
    return hla_stimulus::random_record(key, sequence_number, hop_count);
  endfunction

endpackage
