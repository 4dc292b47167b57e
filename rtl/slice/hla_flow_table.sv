// -----------------------------------------------------------------------------
// hla_flow_table.sv: two-way flow table, decision and sketch schedule
// -----------------------------------------------------------------------------

module hla_flow_table
  import hla_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     lookup,
  input  logic [SET_W-1:0]         lookup_set,

  input  logic                     request_valid,
  input  logic [1:0]               request_op,
  input  logic [SET_W-1:0]         request_set,
  input  logic [TAG_W-1:0]         request_tag,
  input  logic [SEQ_W-1:0]         request_seq,
  input  logic [HOPS-1:0]          request_hops,
  input  logic [HOPS*BIN_W-1:0]    request_bins,
  input  logic [HOPS*DEPTH_W-1:0]  request_depths,
  input  logic [AGE_W-1:0]         age_limit,

  output logic                     rsp_dec_valid,
  output logic [2:0]               rsp_dec_kind,
  output logic [SLOT_W-1:0]        rsp_dec_slot,
  output logic [1:0]               decision_credit,

  output logic                     alloc_first,
  output logic                     alloc_second,
  output logic [ENTRY_W-1:0]       first_entry,
  output logic [ENTRY_W-1:0]       second_entry,

  output logic [HOPS-1:0]          bank_enable,
  output logic                     bank_write,
  output logic [SLOT_W-1:0]        bank_addr,
  output logic                     bank_fresh,
  output logic [HOPS-1:0]          bank_hops,
  output logic [HOPS*BIN_W-1:0]    bank_bins,
  output logic [HOPS*DEPTH_W-1:0]  bank_depths,
  output logic                     rows_fill,

  input  logic                     clear_start,
  input  logic                     test_begin,
  output logic                     clearing,
  output logic                     init_done,

  input  logic                     test_active,
  input  logic                     test_enable,
  input  logic                     test_write,
  input  logic [SET_W-1:0]         test_addr,
  input  logic                     test_ones,
  input  logic                     test_check,
  input  logic                     test_expect,
  output logic [1:0]               test_mismatch,

  output logic                     busy
);

  logic [1:0][ENTRY_W-1:0] read_data;
  logic [1:0][ENTRY_W-1:0] write_data;
  logic [1:0]              write_way;

  // ---------------------------------------------------------------------------
  // Lookup of both ways
  // ---------------------------------------------------------------------------

  logic record;
  logic flush;

  assign record = request_op == OP_RECORD;
  assign flush  = request_op == OP_FLUSH;

  logic [1:0]            valid;
  logic [1:0]            recent;
  logic [1:0]            match;
  logic [1:0]            expire;
  logic [1:0][AGE_W-1:0] age;

  for (genvar w = 0; w < 2; w++) begin : g_lookup
    assign valid[w]  = read_data[w][E_VALID];
    assign recent[w] = read_data[w][E_RECENT];
    assign match[w]  = read_data[w][E_TAG_LO +: TAG_W] == request_tag;
    assign age[w]    = read_data[w][E_AGE_LO +: AGE_W];
    assign expire[w] = valid[w] & (flush | age[w] >= age_limit);
  end

  // ---------------------------------------------------------------------------
  // Hit, victim and export decision
  // ---------------------------------------------------------------------------

  logic       hit0;
  logic       hit1;
  logic       victim;
  logic       target;
  logic       update;
  logic       renew;
  logic       evict;
  logic       both;
  logic       first_way;
  logic       decision;
  logic [2:0] kind;

  assign hit0   = valid[0] & match[0];
  assign hit1   = valid[1] & match[1];
  assign victim = valid[0] & (~valid[1] | ~(recent[0] ^ recent[1]));
  assign target = ~hit0 & (hit1 | victim);

  assign update = record & (hit0 | hit1);
  assign renew  = record & ~(hit0 | hit1);
  assign evict  = renew & valid[0] & valid[1];
  assign both   = ~record & expire[0] & expire[1];

  assign first_way = record ? target : ~expire[0];
  assign decision  = request_valid & (record | expire[0] | expire[1]);

  always_comb begin
    if (update) begin
      kind = DEC_HIT;
    end else if (evict) begin
      kind = DEC_EVICT;
    end else if (record) begin
      kind = DEC_INSERT;
    end else if (flush) begin
      kind = DEC_FLUSH;
    end else begin
      kind = DEC_AGEOUT;
    end
  end

  // ---------------------------------------------------------------------------
  // New entries
  // ---------------------------------------------------------------------------

  // Both ways are computed in parallel so that the hit select is not in
  // front of the adders. The gap's decrement and the saturation test are
  // folded into three-input sums, so that no adder waits for another. Both
  // sums are used only when the sequence advanced, where the gap is below
  // 2^31 and the saturation sum cannot wrap.
  for (genvar w = 0; w < 2; w++) begin : g_entry
    logic [SEQ_W-1:0]   last;
    logic [LOSS_W-1:0]  loss;
    logic [SEQ_W-1:0]   difference;
    logic [SEQ_W-1:0]   excess;
    logic [LOSS_W-1:0]  loss_sum;
    logic               advance;
    logic               loss_full;
    logic [SEQ_W-1:0]   next_last;
    logic [LOSS_W-1:0]  next_loss;
    logic               next_recent;
    logic [ENTRY_W-1:0] next_entry;

    assign last        = read_data[w][E_SEQ_LO +: SEQ_W];
    assign loss        = read_data[w][E_LOSS_LO +: LOSS_W];
    assign difference  = request_seq - last;
    assign excess      = request_seq + ~last + {{(SEQ_W-LOSS_W){1'b1}}, loss};
    assign loss_sum    = request_seq[LOSS_W-1:0] + ~last[LOSS_W-1:0] + loss;
    assign advance     = ~difference[SEQ_W-1] & (request_seq != last);
    assign loss_full   = ~excess[SEQ_W-1];
    assign next_recent = recent[1-w] ^ (w == 1);

    always_comb begin
      if (!(valid[w] & match[w])) begin
        next_last = request_seq;
        next_loss = '0;
      end else if (advance) begin
        next_last = request_seq;
        next_loss = loss_full ? '1 : loss_sum;
      end else begin
        next_last = last;
        next_loss = loss;
      end
    end

    // An age below the limit is at most 2, so the sweep's increment never
    // wraps.
    always_comb begin
      if (record) begin
        next_entry = {1'b1, next_recent, {AGE_W{1'b0}}, next_loss, request_tag, next_last};
      end else if (expire[w]) begin
        next_entry = '0;
      end else begin
        next_entry = {read_data[w][E_VALID:E_RECENT], age[w] + 1'b1, read_data[w][E_AGE_LO-1:0]};
      end
    end

    assign write_data[w] = next_entry;
    assign write_way[w]  = request_valid & (record ? target == (w == 1) : valid[w]);
  end

  // ---------------------------------------------------------------------------
  // Credits and return allocation
  // ---------------------------------------------------------------------------

  always_comb begin
    if (!request_valid) begin
      decision_credit = 2'd0;
    end else if (record) begin
      decision_credit = {1'b0, ~evict};
    end else begin
      decision_credit = {1'b0, ~expire[0]} + {1'b0, ~expire[1]};
    end
  end

  assign alloc_first  = request_valid & (evict | ~record & (expire[0] | expire[1]));
  assign alloc_second = request_valid & both;
  assign first_entry  = (record ? victim : ~expire[0]) ? read_data[1] : read_data[0];
  assign second_entry = read_data[1];

  // ---------------------------------------------------------------------------
  // Registered decision
  // ---------------------------------------------------------------------------

  logic             sketch_read;
  logic             sketch_write;
  logic             sketch_tail;
  logic [SET_W-1:0] held_set;
  logic             held_way;
  logic             held_update;
  logic             held_renew;
  logic             held_evict;
  logic             held_sweep;
  logic             held_both;
  logic             held_flush;
  logic             second_decision;
  logic             second_read;

  assign second_decision = sketch_read & held_both;
  assign second_read     = sketch_write & held_both;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sketch_read   <= 1'b0;
      sketch_write  <= 1'b0;
      sketch_tail   <= 1'b0;
      rsp_dec_valid <= 1'b0;
    end else begin
      sketch_read   <= decision;
      sketch_write  <= sketch_read;
      sketch_tail   <= second_read;
      rsp_dec_valid <= decision | second_decision;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      held_set    <= request_set;
      held_way    <= first_way;
      held_update <= update;
      held_renew  <= renew;
      held_evict  <= evict;
      held_sweep  <= ~record;
      held_both   <= both;
      held_flush  <= flush;
      bank_hops   <= request_hops;
      bank_bins   <= request_bins;
      bank_depths <= request_depths;
    end
  end

  // decision port
  always_ff @(posedge clk) begin
    if (decision) begin
      rsp_dec_kind <= kind;
      rsp_dec_slot <= {first_way, request_set};
    end else if (second_decision) begin
      rsp_dec_kind <= held_flush ? DEC_FLUSH : DEC_AGEOUT;
      rsp_dec_slot <= {1'b1, held_set};
    end
  end

  // ---------------------------------------------------------------------------
  // Sketch schedule
  // ---------------------------------------------------------------------------

  // The read goes out at the end of the first cycle after the decision and
  // the write at the end of the second, so the next record's read of any
  // bank follows this record's write. A sweep uses the write cycle to read
  // the slot of way 1.
  always_comb begin
    for (int h = 0; h < HOPS; h++) begin
      bank_enable[h] = sketch_read & (held_update & bank_hops[h] | held_evict | held_sweep)
                     | sketch_write & (held_update & bank_hops[h] | held_renew | held_both);
    end
  end

  assign bank_write = sketch_write & ~held_sweep;
  assign bank_addr  = {held_way | sketch_write & held_sweep, held_set};
  assign bank_fresh = held_renew;
  assign rows_fill  = sketch_write & (held_evict | held_sweep) | sketch_tail;

  // ---------------------------------------------------------------------------
  // Clearing walk
  // ---------------------------------------------------------------------------

  logic [SET_W-1:0] clear_set;
  logic             clear_end;

  assign clear_end = clearing & (&clear_set);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing  <= 1'b1;
      clear_set <= '0;
      init_done <= 1'b0;
    end else begin
      if (clear_start) begin
        clearing <= 1'b1;
      end else if (clear_end) begin
        clearing <= 1'b0;
      end
      if (clearing) begin
        clear_set <= clear_set + 1'b1;
      end
      init_done <= init_done & ~test_begin | clear_end;
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM ports
  // ---------------------------------------------------------------------------

  logic             clear_write;
  logic [SET_W-1:0] sram_addr;

  assign clear_write = clearing & rst_n;

  always_comb begin
    if (test_active) begin
      sram_addr = test_addr;
    end else if (clearing) begin
      sram_addr = clear_set;
    end else if (lookup) begin
      sram_addr = lookup_set;
    end else begin
      sram_addr = request_set;
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_way
    logic               sram_enable;
    logic               sram_write;
    logic [ENTRY_W-1:0] sram_wdata;

    assign sram_enable = test_active ? test_enable : clear_write | lookup | write_way[w];
    assign sram_write  = test_active ? test_write : clear_write | write_way[w];
    assign sram_wdata  = (test_active | clearing) ? {ENTRY_W{test_active & test_ones}}
                                                  : write_data[w];

    hla_sram_128x64 u_sram (
      .clk   (clk),
      .enable(sram_enable),
      .write (sram_write),
      .addr  (sram_addr),
      .wdata (sram_wdata),
      .rdata (read_data[w])
    );
  end

  // ---------------------------------------------------------------------------
  // BIST read compare
  // ---------------------------------------------------------------------------

  localparam int CHECK_W = 16;
  localparam int CHECKS  = ENTRY_W / CHECK_W;

  logic [1:0][CHECKS-1:0] test_flags;

  always_ff @(posedge clk) begin
    if (test_check) begin
      for (int w = 0; w < 2; w++) begin
        for (int c = 0; c < CHECKS; c++) begin
          test_flags[w][c] <= |(read_data[w][c*CHECK_W +: CHECK_W] ^ {CHECK_W{test_expect}});
        end
      end
    end
  end

  assign test_mismatch[0] = |test_flags[0];
  assign test_mismatch[1] = |test_flags[1];

  assign busy = sketch_read | sketch_write | sketch_tail | rsp_dec_valid;

endmodule
