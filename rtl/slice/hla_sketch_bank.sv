// -----------------------------------------------------------------------------
// hla_sketch_bank.sv: one hop's sketch SRAM and row update
// -----------------------------------------------------------------------------

module hla_sketch_bank
  import hla_pkg::*;
(
  input  logic               clk,

  input  logic               enable,
  input  logic               write,
  input  logic [SLOT_W-1:0]  addr,
  input  logic               fresh,
  input  logic               present,
  input  logic [BIN_W-1:0]   bin,
  input  logic [DEPTH_W-1:0] depth,

  input  logic               test_active,
  input  logic               test_enable,
  input  logic               test_write,
  input  logic [SLOT_W-1:0]  test_addr,
  input  logic               test_ones,
  input  logic               test_check,
  input  logic               test_expect,

  output logic [ROW_W-1:0]   row,
  output logic               test_mismatch
);

  localparam int PEAK_LO = BINS * COUNT_W;
  localparam int CHECK_W = 16;
  localparam int CHECKS  = ROW_W / CHECK_W;

  // ---------------------------------------------------------------------------
  // Counter increment and peak
  // ---------------------------------------------------------------------------

  logic [BINS-1:0][COUNT_W-1:0] counters;
  logic [BINS-1:0][COUNT_W-1:0] counters_next;
  logic [DEPTH_W-1:0]           peak;
  logic [DEPTH_W-1:0]           peak_next;

  assign counters  = row[PEAK_LO-1:0];
  assign peak      = row[PEAK_LO +: DEPTH_W];
  assign peak_next = (depth > peak) ? depth : peak;

  // Every bin has its own incrementer, so that the bin select follows the
  // carry chain instead of leading it.
  for (genvar b = 0; b < BINS; b++) begin : g_bin
    assign counters_next[b] = (&counters[b]) ? counters[b] : counters[b] + 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Row to write
  // ---------------------------------------------------------------------------

  logic [ROW_W-1:0] row_next;

  // A fresh row starts from zero and counts this record's hop, if any.
  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      if (fresh) begin
        row_next[b*COUNT_W +: COUNT_W] = COUNT_W'(present && bin == BIN_W'(b));
      end else if (bin == BIN_W'(b)) begin
        row_next[b*COUNT_W +: COUNT_W] = counters_next[b];
      end else begin
        row_next[b*COUNT_W +: COUNT_W] = counters[b];
      end
    end
    if (fresh) begin
      row_next[PEAK_LO +: DEPTH_W] = present ? depth : '0;
    end else begin
      row_next[PEAK_LO +: DEPTH_W] = peak_next;
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM with test port
  // ---------------------------------------------------------------------------

  logic               sram_enable;
  logic               sram_write;
  logic [SLOT_W-1:0]  sram_addr;
  logic [ROW_W-1:0]   sram_wdata;

  assign sram_enable = test_active ? test_enable : enable;
  assign sram_write  = test_active ? test_write : write;
  assign sram_addr   = test_active ? test_addr : addr;
  assign sram_wdata  = test_active ? {ROW_W{test_ones}} : row_next;

  hla_sram_256x128 u_sram (
    .clk   (clk),
    .enable(sram_enable),
    .write (sram_write),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (row)
  );

  // ---------------------------------------------------------------------------
  // BIST read compare
  // ---------------------------------------------------------------------------

  // The first OR level sits here, next to the SRAM pins, and only one flag
  // per bank goes to the BIST engine.
  logic [CHECKS-1:0] test_flags;

  always_ff @(posedge clk) begin
    if (test_check) begin
      for (int c = 0; c < CHECKS; c++) begin
        test_flags[c] <= |(row[c*CHECK_W +: CHECK_W] ^ {CHECK_W{test_expect}});
      end
    end
  end

  assign test_mismatch = |test_flags;

endmodule
