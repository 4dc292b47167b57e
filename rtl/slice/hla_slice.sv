// -----------------------------------------------------------------------------
// hla_slice.sv: flow slice
// -----------------------------------------------------------------------------

module hla_slice
  import hla_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   wake,

  input  logic                   req_valid,
  input  logic                   req_last,
  input  logic [REQ_W-1:0]       req_data,

  output logic [1:0]             rsp_credit,
  output logic                   rsp_dec_valid,
  output logic [2:0]             rsp_dec_kind,
  output logic [SLOT_W-1:0]      rsp_dec_slot,
  output logic                   rsp_ret_valid,
  output logic                   rsp_ret_last,
  output logic [RET_BEAT_W-1:0]  rsp_ret_data,
  input  logic                   rsp_ret_ready,
  output logic                   rsp_idle,
  output logic                   rsp_init_done,

  input  logic [AGE_W-1:0]       cfg_age_limit,

  input  logic                   bist_start,
  output logic                   bist_done,
  output logic [5:0]             bist_fail,

  input  logic                   scan_en,
  // Chains are stitched in layout and test_mode has no use inside the
  // slice, so neither input has a load in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   test_mode,
  input  logic [7:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]             scan_out
);

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Ungated edge registers and root clock gate
  // ---------------------------------------------------------------------------

  logic reset_n;
  logic wake_held;
  logic start_held;

  always_ff @(posedge core_clk) begin
    reset_n    <= rst_n;
    wake_held  <= wake;
    start_held <= bist_start;
  end

  // Unit resets
  // Each large unit takes its own copy of the reset one cycle after the edge
  // register, so that no reset net spans the slice. The copies keep their
  // hierarchy in synthesis, which would otherwise merge them.
  logic request_reset_n;
  logic table_reset_n;
  logic buffer_reset_n;
  logic bist_reset_n;

  hla_reset_copy u_request_reset (.clk(core_clk), .rst_n_in(reset_n), .rst_n_out(request_reset_n));
  hla_reset_copy u_table_reset   (.clk(core_clk), .rst_n_in(reset_n), .rst_n_out(table_reset_n));
  hla_reset_copy u_buffer_reset  (.clk(core_clk), .rst_n_in(reset_n), .rst_n_out(buffer_reset_n));
  hla_reset_copy u_bist_reset    (.clk(core_clk), .rst_n_in(reset_n), .rst_n_out(bist_reset_n));

  logic clk;
  logic clock_enable;
  logic request_busy;
  logic table_busy;
  logic buffer_busy;
  logic bist_busy;
  logic clearing;

  assign clock_enable = wake_held | ~reset_n | start_held | bist_busy | clearing
                      | request_busy | table_busy | buffer_busy | ~rsp_idle;

  hla_icg u_root_gate (
    .clk        (core_clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gated_clk  (clk)
  );

  // idle flag
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_idle <= 1'b1;
    end else begin
      rsp_idle <= ~(request_busy | table_busy | buffer_busy);
    end
  end

  // ---------------------------------------------------------------------------
  // Request edge
  // ---------------------------------------------------------------------------

  logic                     lookup;
  logic [SET_W-1:0]         lookup_set;
  logic                     request_valid;
  logic [1:0]               request_op;
  logic [SET_W-1:0]         request_set;
  logic [TAG_W-1:0]         request_tag;
  logic [SEQ_W-1:0]         request_seq;
  logic [HOPS-1:0]          request_hops;
  logic [HOPS*BIN_W-1:0]    request_bins;
  logic [HOPS*DEPTH_W-1:0]  request_depths;
  logic [AGE_W-1:0]         age_limit;

  hla_slice_request u_request (
    .clk           (clk),
    .rst_n         (request_reset_n),
    .req_valid     (req_valid),
    .req_last      (req_last),
    .req_data      (req_data),
    .cfg_age_limit (cfg_age_limit),
    .lookup        (lookup),
    .lookup_set    (lookup_set),
    .request_valid (request_valid),
    .request_op    (request_op),
    .request_set   (request_set),
    .request_tag   (request_tag),
    .request_seq   (request_seq),
    .request_hops  (request_hops),
    .request_bins  (request_bins),
    .request_depths(request_depths),
    .age_limit     (age_limit),
    .busy          (request_busy)
  );

  // ---------------------------------------------------------------------------
  // Flow table
  // ---------------------------------------------------------------------------

  logic [1:0]               decision_credit;
  logic                     alloc_first;
  logic                     alloc_second;
  logic [ENTRY_W-1:0]       first_entry;
  logic [ENTRY_W-1:0]       second_entry;
  logic [HOPS-1:0]          bank_enable;
  logic                     bank_write;
  logic [SLOT_W-1:0]        bank_addr;
  logic                     bank_fresh;
  logic [HOPS-1:0]          bank_hops;
  logic [HOPS*BIN_W-1:0]    bank_bins;
  logic [HOPS*DEPTH_W-1:0]  bank_depths;
  logic                     rows_fill;
  logic [HOPS*ROW_W-1:0]    rows;
  logic                     clear_start;
  logic                     test_begin;
  logic                     test_active;
  logic                     test_table_enable;
  logic                     test_write;
  logic [SLOT_W-1:0]        test_addr;
  logic                     test_ones;
  logic                     test_check;
  logic                     test_table_check;
  logic                     test_expect;
  logic [1:0]               table_mismatch;
  logic [HOPS-1:0]          bank_mismatch;

  hla_flow_table u_flow_table (
    .clk            (clk),
    .rst_n          (table_reset_n),
    .lookup         (lookup),
    .lookup_set     (lookup_set),
    .request_valid  (request_valid),
    .request_op     (request_op),
    .request_set    (request_set),
    .request_tag    (request_tag),
    .request_seq    (request_seq),
    .request_hops   (request_hops),
    .request_bins   (request_bins),
    .request_depths (request_depths),
    .age_limit      (age_limit),
    .rsp_dec_valid  (rsp_dec_valid),
    .rsp_dec_kind   (rsp_dec_kind),
    .rsp_dec_slot   (rsp_dec_slot),
    .decision_credit(decision_credit),
    .alloc_first    (alloc_first),
    .alloc_second   (alloc_second),
    .first_entry    (first_entry),
    .second_entry   (second_entry),
    .bank_enable    (bank_enable),
    .bank_write     (bank_write),
    .bank_addr      (bank_addr),
    .bank_fresh     (bank_fresh),
    .bank_hops      (bank_hops),
    .bank_bins      (bank_bins),
    .bank_depths    (bank_depths),
    .rows_fill      (rows_fill),
    .clear_start    (clear_start),
    .test_begin     (test_begin),
    .clearing       (clearing),
    .init_done      (rsp_init_done),
    .test_active    (test_active),
    .test_enable    (test_table_enable),
    .test_write     (test_write),
    .test_addr      (test_addr[SET_W-1:0]),
    .test_ones      (test_ones),
    .test_check     (test_table_check),
    .test_expect    (test_expect),
    .test_mismatch  (table_mismatch),
    .busy           (table_busy)
  );

  // ---------------------------------------------------------------------------
  // Sketch banks, one per hop
  // ---------------------------------------------------------------------------

  for (genvar h = 0; h < HOPS; h++) begin : g_bank
    hla_sketch_bank u_bank (
      .clk          (clk),
      .enable       (bank_enable[h]),
      .write        (bank_write),
      .addr         (bank_addr),
      .fresh        (bank_fresh),
      .present      (bank_hops[h]),
      .bin          (bank_bins[h*BIN_W +: BIN_W]),
      .depth        (bank_depths[h*DEPTH_W +: DEPTH_W]),
      .test_active  (test_active),
      .test_enable  (test_active),
      .test_write   (test_write),
      .test_addr    (test_addr),
      .test_ones    (test_ones),
      .test_check   (test_check),
      .test_expect  (test_expect),
      .row          (rows[h*ROW_W +: ROW_W]),
      .test_mismatch(bank_mismatch[h])
    );
  end

  // ---------------------------------------------------------------------------
  // Return buffer
  // ---------------------------------------------------------------------------

  hla_return_buffer u_return_buffer (
    .clk            (clk),
    .rst_n          (buffer_reset_n),
    .alloc_first    (alloc_first),
    .alloc_second   (alloc_second),
    .first_entry    (first_entry),
    .second_entry   (second_entry),
    .rows_fill      (rows_fill),
    .rows           (rows),
    .decision_credit(decision_credit),
    .rsp_ret_ready  (rsp_ret_ready),
    .rsp_ret_valid  (rsp_ret_valid),
    .rsp_ret_last   (rsp_ret_last),
    .rsp_ret_data   (rsp_ret_data),
    .rsp_credit     (rsp_credit),
    .busy           (buffer_busy)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  hla_slice_bist u_bist (
    .clk              (clk),
    .rst_n            (bist_reset_n),
    .start            (start_held),
    .test_begin       (test_begin),
    .clear_start      (clear_start),
    .test_active      (test_active),
    .test_table_enable(test_table_enable),
    .test_write       (test_write),
    .test_addr        (test_addr),
    .test_ones        (test_ones),
    .test_check       (test_check),
    .test_table_check (test_table_check),
    .test_expect      (test_expect),
    .table_mismatch   (table_mismatch),
    .bank_mismatch    (bank_mismatch),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .busy             (bist_busy)
  );

endmodule
