// -----------------------------------------------------------------------------
// hla_sram_monitor.sv: SRAM enable and slice request counters
// -----------------------------------------------------------------------------

// Bound into the SRAM models and the slices of an RTL bench build. Each
// instance prints its counts when the run ends, over the whole run or,
// with +window_from_ns and +window_to_ns, over that window alone.

module hla_sram_count #(
  parameter int WORDS = 0
) (
  input logic clk,
  input logic read,
  input logic write
);

  longint reads   = 0;
  longint writes  = 0;
  longint enabled = 0;
  real    from_ns = 0.0;
  real    to_ns   = 1.0e12;

  initial begin
    void'($value$plusargs("window_from_ns=%f", from_ns));
    void'($value$plusargs("window_to_ns=%f", to_ns));
  end

  always @(posedge clk) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      if (read | write) enabled++;
      if (read) reads++;
      if (write) writes++;
    end
  end

  final $display("SRAM %m words %0d reads %0d writes %0d enabled %0d", WORDS, reads, writes, enabled);

endmodule

module hla_slice_count (
  input logic        core_clk,
  input logic        rst_n,
  input logic        req_valid,
  input logic        req_last,
  input logic [87:0] req_data,
  input logic        rsp_dec_valid,
  input logic [2:0]  rsp_dec_kind,
  input logic [7:0]  rsp_dec_slot,
  input logic        bist_start
);

  longint   records     = 0;
  longint   sweeps      = 0;
  longint   flushes     = 0;
  longint   clearings   = 0;
  longint   decided [5] = '{default: 0};
  longint   way_written [2] = '{default: 0};
  longint   hop_hits [4] = '{default: 0};
  bit [3:0] masks [$];
  logic     reset_before = 1'b0;
  logic     bist_before  = 1'b0;
  bit [3:0] mask;
  bit       counting;
  real      from_ns = 0.0;
  real      to_ns   = 1.0e12;

  initial begin
    void'($value$plusargs("window_from_ns=%f", from_ns));
    void'($value$plusargs("window_to_ns=%f", to_ns));
  end

  // A clearing follows every reset and every BIST run. Record decisions
  // come in record order; sweep and flush ones carry no hop mask.
  always @(posedge core_clk) begin
    counting = $realtime >= from_ns && $realtime < to_ns;
    if (counting && rst_n && !reset_before) clearings++;
    if (counting && !bist_start && bist_before) clearings++;
    reset_before = rst_n;
    bist_before  = bist_start;
    if (!rst_n) masks.delete();

    if (rst_n && req_valid && !req_last) begin
      if (req_data[1:0] == 2'd0) masks.push_back(req_data[60:57]);
      if (counting) begin
        case (req_data[1:0])
          2'd0:    records++;
          2'd1:    sweeps++;
          2'd2:    flushes++;
          default: ;
        endcase
      end
    end

    if (rst_n && rsp_dec_valid && rsp_dec_kind <= 3'd4) begin
      mask = 4'b0;
      if (rsp_dec_kind <= 3'd2 && masks.size() > 0) mask = masks.pop_front();
      if (counting) begin
        decided[rsp_dec_kind]++;
        way_written[rsp_dec_slot[7]]++;
        if (rsp_dec_kind == 3'd0) begin
          for (int h = 0; h < 4; h++) hop_hits[h] += mask[h];
        end
      end
    end
  end

  final begin
    $display("SLICE %m records %0d sweeps %0d flushes %0d clearings %0d", records, sweeps, flushes, clearings);
    $display("SLICE %m hits %0d inserts %0d evictions %0d ageouts %0d flushed %0d", decided[0], decided[1],
             decided[2], decided[3], decided[4]);
    $display("SLICE %m way_writes %0d %0d hop_hits %0d %0d %0d %0d", way_written[0], way_written[1], hop_hits[0],
             hop_hits[1], hop_hits[2], hop_hits[3]);
  end

endmodule

// ==============================================================================
// Binds
// ==============================================================================

bind fakeram_256x128 hla_sram_count #(.WORDS(256)) u_count (
  .clk   (clk),
  .read  (ce_in & !we_in),
  .write (ce_in & we_in)
);

bind fakeram7_128x64 hla_sram_count #(.WORDS(128)) u_count (
  .clk   (clk),
  .read  (ce_in & !we_in),
  .write (ce_in & we_in)
);

bind fakeregfile_64x64 hla_sram_count #(.WORDS(64)) u_count (
  .clk   (wclk),
  .read  (ren_in),
  .write (wen_in)
);

bind hla_slice hla_slice_count u_requests (
  .core_clk      (core_clk),
  .rst_n         (rst_n),
  .req_valid     (req_valid),
  .req_last      (req_last),
  .req_data      (req_data),
  .rsp_dec_valid (rsp_dec_valid),
  .rsp_dec_kind  (rsp_dec_kind),
  .rsp_dec_slot  (rsp_dec_slot),
  .bist_start    (bist_start)
);
