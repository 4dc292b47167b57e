// -----------------------------------------------------------------------------
// hla_hash.sv: CRC-32 flow hash of the key
// -----------------------------------------------------------------------------

module hla_hash
  import hla_pkg::*;
(
  input  logic             clk,
  input  logic             load,
  input  logic [KEY_W-1:0] key,
  output logic [24:0]      hash
);

  // ---------------------------------------------------------------------------
  // Linear map of the reflected CRC
  // ---------------------------------------------------------------------------

  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;

  // bit-serial CRC, key bit 0 first (byte 0, least significant bit first)
  function automatic logic [31:0] crc_serial(input logic [31:0] start,
                                             input logic [KEY_W-1:0] data);
    logic [31:0] crc;
    crc = start;
    for (int i = 0; i < KEY_W; i++) begin
      crc = (crc >> 1) ^ ((crc[0] ^ data[i]) ? POLYNOMIAL : 32'h0);
    end
    return crc;
  endfunction

  // key bits that feed hash bit j
  function automatic logic [KEY_W-1:0] key_mask(input logic [4:0] j);
    logic [KEY_W-1:0] mask;
    logic [31:0]      column;
    for (int i = 0; i < KEY_W; i++) begin
      column  = crc_serial(32'h0, KEY_W'(1) << i);
      mask[i] = column[j];
    end
    return mask;
  endfunction

  // contribution of the initial value and the final inversion
  localparam logic [31:0] OFFSET = ~crc_serial(32'hFFFF_FFFF, '0);

  // ---------------------------------------------------------------------------
  // One XOR tree per hash bit
  // ---------------------------------------------------------------------------

  logic [24:0] hash_next;

  for (genvar j = 0; j < 25; j++) begin : g_bit
    localparam logic [KEY_W-1:0] MASK = key_mask(5'(j));

    assign hash_next[j] = OFFSET[j] ^ (^(key & MASK));
  end

  always_ff @(posedge clk) begin
    if (load) begin
      hash <= hash_next;
    end
  end

endmodule
