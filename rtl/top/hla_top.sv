// -----------------------------------------------------------------------------
// hla_top.sv: shared top of the aggregation engine
// -----------------------------------------------------------------------------

module hla_top
  import hla_pkg::*;
(
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         rst_n,

  input  logic [255:0] ing_tdata,
  input  logic         ing_tvalid,
  input  logic         ing_tlast,
  output logic         ing_tready,

  output logic [255:0] exp_tdata,
  output logic         exp_tvalid,
  output logic         exp_tlast,
  input  logic         exp_tready,

  input  logic [11:0]  csr_awaddr,
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  output logic [1:0]   csr_bresp,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  input  logic [11:0]  csr_araddr,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_rvalid,
  input  logic         csr_rready,

  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  input  logic         scan_en,
  input  logic         test_mode,
  // Chains are stitched in layout, so the scan inputs have no load in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  // One gate for each region of the top ahead of its group gates. The middle
  // block's and the west strip's clocks rest while nothing is in flight
  // there. A steady gate in each, held open, clocks the few registers that
  // must see every edge, so that every register has one region gate and one
  // group gate ahead of it. The slices' clock pins take core_clk itself.
  logic middle_clk;
  logic west_clk;
  logic steady_clk;
  logic west_steady_clk;
  logic middle_wake;
  logic west_wake;

  hla_icg u_middle_gate (
    .clk        (core_clk),
    .enable     (middle_wake),
    .test_enable(scan_en),
    .gated_clk  (middle_clk)
  );

  hla_icg u_west_gate (
    .clk        (core_clk),
    .enable     (west_wake),
    .test_enable(scan_en),
    .gated_clk  (west_clk)
  );

  hla_icg u_steady_gate (
    .clk        (core_clk),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (steady_clk)
  );

  hla_icg u_west_steady_gate (
    .clk        (core_clk),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (west_steady_clk)
  );

  // Group gates of the top's own registers without an enable
  logic group_clk;
  logic steady_group_clk;

  hla_icg u_group_gate (
    .clk        (middle_clk),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (group_clk)
  );

  hla_icg u_steady_group_gate (
    .clk        (steady_clk),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (steady_group_clk)
  );

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic              core_rst_n;
  logic              reg_rst_n;
  logic [SLICES-1:0] slice_reset;

  hla_reset_sync u_core_reset (
    .clk      (steady_group_clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  hla_reset_sync u_reg_reset (
    .clk      (reg_clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(reg_rst_n)
  );

  // one register per slice, placed toward its slice
  for (genvar s = 0; s < SLICES; s++) begin : g_slice_reset
    hla_slice_reset u_register (
      .clk      (middle_clk),
      .scan_en  (scan_en),
      .rst_n_in (core_rst_n),
      .rst_n_out(slice_reset[s])
    );
  end

  // ---------------------------------------------------------------------------
  // Slice signals
  // ---------------------------------------------------------------------------

  logic [SLICES-1:0]                 wake;
  logic [SLICES-1:0]                 req_valid;
  logic [SLICES-1:0]                 req_last;
  logic [SLICES-1:0][REQ_W-1:0]      req_data;
  logic [SLICES-1:0][1:0]            rsp_credit;
  logic [SLICES-1:0]                 rsp_dec_valid;
  logic [SLICES-1:0][2:0]            rsp_dec_kind;
  logic [SLICES-1:0][SLOT_W-1:0]     rsp_dec_slot;
  logic [SLICES-1:0]                 rsp_ret_valid;
  logic [SLICES-1:0]                 rsp_ret_last;
  logic [SLICES-1:0][RET_BEAT_W-1:0] rsp_ret_data;
  logic [SLICES-1:0]                 rsp_ret_ready;
  logic [SLICES-1:0]                 rsp_idle;
  logic [SLICES-1:0]                 rsp_init_done;
  logic [SLICES-1:0]                 slice_bist_start;
  logic [SLICES-1:0]                 slice_bist_done;
  logic [SLICES*6-1:0]               slice_bist_fail;
  logic [AGE_W-1:0]                  cfg_age_limit;

  // Slice chains are stitched in layout.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES-1:0][7:0]            slice_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Slice pins go straight into flops with no reset. A reset lasts far
  // longer than the slices take to reset their outputs, and every user of
  // these flops is reset itself.
  logic [SLICES-1:0] slice_idle;
  logic [SLICES-1:0] slice_ready;
  logic              init_done;

  always_ff @(posedge group_clk) begin
    slice_idle  <= rsp_idle;
    slice_ready <= rsp_init_done;
  end

  assign init_done = &slice_ready;

  // ---------------------------------------------------------------------------
  // Front end
  // ---------------------------------------------------------------------------

  logic                    mbist_hold;
  logic [1:0]              queue_next;
  logic                    first_load;
  logic [239:0]            beat_data;
  logic [138:0]            first_head;
  logic [255:144]          first_hops;
  logic                    record_valid;
  logic                    discard;
  logic                    ingress_idle;
  logic [24:0]             hash;
  logic [4:0]              cfg_bin_shift;
  logic                    staged_valid;
  logic [HOPS*BIN_W-1:0]   hop_bins;
  logic [HOPS*DEPTH_W-1:0] hop_depths;
  logic                    ingress_wake;

  hla_ingress u_ingress (
    .clk         (middle_clk),
    .steady_clk  (steady_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .ing_tdata   (ing_tdata),
    .ing_tvalid  (ing_tvalid),
    .ing_tlast   (ing_tlast),
    .ing_tready  (ing_tready),
    .init_done   (init_done),
    .mbist_hold  (mbist_hold),
    .queue_next  (queue_next),
    .first_load  (first_load),
    .beat_data   (beat_data),
    .first_head  (first_head),
    .first_hops  (first_hops),
    .record_valid(record_valid),
    .discard     (discard),
    .idle        (ingress_idle),
    .wake        (ingress_wake)
  );

  // the key lies in beat 0, so the hash is ready with the held first beat
  hla_hash u_hash (
    .clk (middle_clk),
    .load(first_load),
    .key (beat_data[KEY_W-1:0]),
    .hash(hash)
  );

  hla_latency u_latency (
    .clk          (middle_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .beat_data    (beat_data),
    .first_hops   (first_hops),
    .cfg_bin_shift(cfg_bin_shift),
    .valid        (staged_valid),
    .hop_bins         (hop_bins),
    .hop_depths       (hop_depths)
  );

  // ---------------------------------------------------------------------------
  // Distributor and sweeper
  // ---------------------------------------------------------------------------

  logic                    sweep_valid;
  logic                    sweep_armed;
  logic [1:0]              sweep_slice;
  logic [1:0]              sweep_op;
  logic [SET_W-1:0]        sweep_set;
  logic                    sweep_taken;
  logic                    sweep_room;
  logic [SLICES-1:0]       export_owed;
  logic                    key_push;
  logic [1:0]              key_slice;
  logic [KEY_W-1:0]        key;
  logic [SLICES-1:0]       key_full;
  logic [SLICES-1:0]       slot_busy;
  logic [SLICES-1:0]       sweep_credit;
  logic [SLICES-1:0]       credit_full;
  logic [4:0]              credit_used;
  logic                    distributor_idle;
  logic [15:0]             cfg_sweep_interval;
  logic                    flush_toggle;
  logic                    flush_busy;
  logic                    flush_done;
  logic                    flush_sent;
  logic                    sweeper_idle;
  logic [SLICES-1:0]       dec_valid;
  logic [SLICES-1:0][2:0]  dec_kind;
  logic [SLICES-1:0]       dec_export;
  logic [SLICES-1:0][1:0]  undecided;
  logic                    distributor_wake;
  logic                    sweeper_wake;
  logic                    sweeper_lead;

  hla_distributor u_distributor (
    .clk           (middle_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .record_valid  (record_valid),
    .staged_valid  (staged_valid),
    .first_head    (first_head),
    .hash          (hash),
    .hop_bins      (hop_bins),
    .hop_depths    (hop_depths),
    .queue_next    (queue_next),
    .sweep_valid   (sweep_valid),
    .sweep_armed   (sweep_armed),
    .sweep_slice   (sweep_slice),
    .sweep_op      (sweep_op),
    .sweep_set     (sweep_set),
    .sweep_taken   (sweep_taken),
    .key_push      (key_push),
    .key_slice     (key_slice),
    .key           (key),
    .key_full      (key_full),
    .wake          (wake),
    .req_valid     (req_valid),
    .req_last      (req_last),
    .req_data      (req_data),
    .rsp_credit    (rsp_credit),
    .slot_busy     (slot_busy),
    .sweep_credit  (sweep_credit),
    .credit_full   (credit_full),
    .credit_used   (credit_used),
    .idle          (distributor_idle),
    .wake_any      (distributor_wake)
  );

  hla_sweeper u_sweeper (
    .clk               (middle_clk),
    .steady_clk        (steady_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .hold              (~init_done | mbist_hold),
    .cfg_sweep_interval(cfg_sweep_interval),
    .flush_toggle      (flush_toggle),
    .slot_busy         (slot_busy),
    .sweep_credit      (sweep_credit),
    .credit_full       (credit_full),
    .sweep_room        (sweep_room),
    .export_owed       (export_owed),
    .sweep_valid       (sweep_valid),
    .sweep_armed       (sweep_armed),
    .sweep_slice       (sweep_slice),
    .sweep_op          (sweep_op),
    .sweep_set         (sweep_set),
    .sweep_taken       (sweep_taken),
    .dec_valid         (dec_valid),
    .dec_kind          (dec_kind),
    .undecided         (undecided),
    .flush_sent        (flush_sent),
    .flush_busy        (flush_busy),
    .flush_done        (flush_done),
    .idle              (sweeper_idle),
    .wake              (sweeper_wake),
    .wake_lead         (sweeper_lead)
  );

  // ---------------------------------------------------------------------------
  // Key store and export
  // ---------------------------------------------------------------------------

  logic                          bist_active;
  logic [SLICES-1:0]             ks_enable;
  logic                          ks_write;
  logic [7:0]                    ks_addr;
  logic [ROW_W-1:0]              ks_wdata;
  logic [3:0]                    eq_write;
  logic [3:0]                    eq_read;
  logic [5:0]                    eq_addr;
  logic [63:0]                   eq_wdata;
  logic                          ks_check;
  logic                          eq_check;
  logic                          bist_expect;
  logic [SLICES-1:0]             ks_mismatch;
  logic [3:0]                    eq_mismatch;
  logic [SLICES-1:0]             old_valid;
  logic [SLICES-1:0][KEY_W-1:0]  old_key;
  logic [SLICES-1:0][1:0]        old_reason;
  logic [SLICES-1:0][SLOT_W-1:0] old_slot;
  logic                          keystore_idle;
  logic                          export_sent;
  logic                          export_idle;
  logic                          keystore_wake;
  logic                          export_wake;
  logic                          west_lead;
  logic                          west_active;
  logic                          west_busy;
  logic                          mbist_busy;

  hla_keystore u_keystore (
    .clk          (middle_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .key_push     (key_push),
    .key_slice    (key_slice),
    .key          (key),
    .key_full     (key_full),
    .undecided    (undecided),
    .busy         (~credit_full),
    .rsp_dec_valid(rsp_dec_valid),
    .rsp_dec_kind (rsp_dec_kind),
    .rsp_dec_slot (rsp_dec_slot),
    .dec_valid    (dec_valid),
    .dec_kind     (dec_kind),
    .dec_export   (dec_export),
    .old_valid    (old_valid),
    .old_key      (old_key),
    .old_reason   (old_reason),
    .old_slot     (old_slot),
    .bist_active  (bist_active),
    .ks_enable    (ks_enable),
    .ks_write     (ks_write),
    .ks_addr      (ks_addr),
    .ks_wdata     (ks_wdata),
    .ks_check     (ks_check),
    .bist_expect  (bist_expect),
    .ks_mismatch  (ks_mismatch),
    .idle         (keystore_idle),
    .wake         (keystore_wake)
  );

  hla_export u_export (
    .clk            (middle_clk),
    .west_clk       (west_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .dec_export   (dec_export),
    .old_valid    (old_valid),
    .old_key      (old_key),
    .old_reason   (old_reason),
    .old_slot     (old_slot),
    .rsp_ret_valid(rsp_ret_valid),
    .rsp_ret_last (rsp_ret_last),
    .rsp_ret_data (rsp_ret_data),
    .rsp_ret_ready(rsp_ret_ready),
    .exp_tdata    (exp_tdata),
    .exp_tvalid   (exp_tvalid),
    .exp_tlast    (exp_tlast),
    .exp_tready   (exp_tready),
    .credit_used  (credit_used),
    .sweep_room   (sweep_room),
    .export_owed  (export_owed),
    .bist_active  (bist_active),
    .eq_write     (eq_write),
    .eq_read      (eq_read),
    .eq_addr      (eq_addr),
    .eq_wdata     (eq_wdata),
    .eq_check     (eq_check),
    .bist_expect  (bist_expect),
    .eq_mismatch  (eq_mismatch),
    .export_sent  (export_sent),
    .flush_sent   (flush_sent),
    .idle         (export_idle),
    .bist_busy    (mbist_busy),
    .wake         (export_wake),
    .west_lead    (west_lead),
    .west_active  (west_active),
    .west_busy    (west_busy)
  );

  // ---------------------------------------------------------------------------
  // Counters and registers
  // ---------------------------------------------------------------------------

  logic        snapshot_toggle;
  logic [31:0] cnt_records;
  logic [31:0] cnt_hits;
  logic [31:0] cnt_inserts;
  logic [31:0] cnt_evictions;
  logic [31:0] cnt_ageouts;
  logic [31:0] cnt_flushed;
  logic [31:0] cnt_exports;
  logic [31:0] cnt_discards;
  logic        counters_wake;

  hla_counters u_counters (
    .clk            (middle_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .record         (record_valid),
    .discard        (discard),
    .export_sent    (export_sent),
    .dec_valid      (dec_valid),
    .dec_kind       (dec_kind),
    .snapshot_toggle(snapshot_toggle),
    .cnt_records    (cnt_records),
    .cnt_hits       (cnt_hits),
    .cnt_inserts    (cnt_inserts),
    .cnt_evictions  (cnt_evictions),
    .cnt_ageouts    (cnt_ageouts),
    .cnt_flushed    (cnt_flushed),
    .cnt_exports    (cnt_exports),
    .cnt_discards   (cnt_discards),
    .wake           (counters_wake)
  );

  hla_csr u_csr (
    .reg_clk           (reg_clk),
    .rst_n             (reg_rst_n),
    .csr_awaddr        (csr_awaddr),
    .csr_awvalid       (csr_awvalid),
    .csr_awready       (csr_awready),
    .csr_wdata         (csr_wdata),
    .csr_wstrb         (csr_wstrb),
    .csr_wvalid        (csr_wvalid),
    .csr_wready        (csr_wready),
    .csr_bresp         (csr_bresp),
    .csr_bvalid        (csr_bvalid),
    .csr_bready        (csr_bready),
    .csr_araddr        (csr_araddr),
    .csr_arvalid       (csr_arvalid),
    .csr_arready       (csr_arready),
    .csr_rdata         (csr_rdata),
    .csr_rresp         (csr_rresp),
    .csr_rvalid        (csr_rvalid),
    .csr_rready        (csr_rready),
    .cfg_bin_shift     (cfg_bin_shift),
    .cfg_sweep_interval(cfg_sweep_interval),
    .cfg_age_limit     (cfg_age_limit),
    .flush_toggle      (flush_toggle),
    .snapshot_toggle   (snapshot_toggle),
    .flush_busy        (flush_busy),
    .flush_done        (flush_done),
    .init_done         (init_done),
    .mbist_active      (mbist_busy),
    .cnt_records       (cnt_records),
    .cnt_hits          (cnt_hits),
    .cnt_inserts       (cnt_inserts),
    .cnt_evictions     (cnt_evictions),
    .cnt_ageouts       (cnt_ageouts),
    .cnt_flushed       (cnt_flushed),
    .cnt_exports       (cnt_exports),
    .cnt_discards      (cnt_discards)
  );

  // ---------------------------------------------------------------------------
  // Test access and memory BIST
  // ---------------------------------------------------------------------------

  logic        mbist_req;
  logic        mbist_done;
  logic        mbist_pass;
  logic        mbist_aborted;
  logic [31:0] mbist_fail;
  logic        engine_idle;
  logic        mbist_wake;
  logic        mbist_request;
  logic        mbist_waiting_rise;
  logic        mbist_waiting_fall;

  hla_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .mbist_req    (mbist_req),
    .mbist_done   (mbist_done),
    .mbist_pass   (mbist_pass),
    .mbist_aborted(mbist_aborted),
    .mbist_busy   (mbist_busy),
    .mbist_fail   (mbist_fail)
  );

  // BIST may start only with the ingress and sweeper held and every
  // pipeline, buffer, credit and queue back at rest.
  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      engine_idle <= 1'b0;
    end else begin
      engine_idle <= mbist_hold & ingress_idle & distributor_idle & sweeper_idle
                   & keystore_idle & export_idle & (&slice_idle) & (&credit_full);
    end
  end

  hla_mbist u_mbist (
    .core_clk          (middle_clk),
    .steady_clk        (steady_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .mbist_req_async   (mbist_req),
    .mbist_done        (mbist_done),
    .mbist_pass        (mbist_pass),
    .mbist_aborted     (mbist_aborted),
    .mbist_busy        (mbist_busy),
    .mbist_fail        (mbist_fail),
    .mbist_hold        (mbist_hold),
    .engine_idle       (engine_idle),
    .slice_bist_start  (slice_bist_start),
    .slice_bist_done   (slice_bist_done),
    .slice_bist_fail   (slice_bist_fail),
    .slice_init_done   (rsp_init_done),
    .bist_active       (bist_active),
    .ks_enable         (ks_enable),
    .ks_write          (ks_write),
    .ks_addr           (ks_addr),
    .ks_wdata          (ks_wdata),
    .eq_write          (eq_write),
    .eq_read           (eq_read),
    .eq_addr           (eq_addr),
    .eq_wdata          (eq_wdata),
    .ks_check          (ks_check),
    .eq_check          (eq_check),
    .bist_expect       (bist_expect),
    .ks_mismatch       (ks_mismatch),
    .eq_mismatch       (eq_mismatch),
    .request           (mbist_request),
    .waiting_rise_next (mbist_waiting_rise),
    .waiting_fall_next (mbist_waiting_fall),
    .wake              (mbist_wake)
  );

  // ---------------------------------------------------------------------------
  // Region gate enables
  // ---------------------------------------------------------------------------

  // Outside events reach the middle block through registers on the steady
  // clock: a beat at the ingress port (its port registers), a register
  // access (the register file's busy flag, taken from its read-address
  // ready), a record still leaving the export port (the west strip's busy
  // flag, which leads its last count by two cycles) and a BIST request (its
  // synchronizer). The slices answer only requests that the top has sent,
  // while their credits are out, and their busy, idle and clearing flags
  // are followed until they settle.
  logic csr_access;
  logic west_seen;
  logic middle_active;
  logic middle_lead;

  always_ff @(posedge steady_group_clk) begin
    csr_access <= ~csr_arready;
    west_seen  <= west_busy;
  end

  assign middle_active = ~core_rst_n | ~init_done | csr_access | west_seen | ~&slice_idle
                       | ingress_wake | staged_valid | distributor_wake | sweeper_wake
                       | keystore_wake | export_wake | counters_wake | mbist_wake;

  // The outside events one cycle before they reach the block
  assign middle_lead = ~csr_arready | west_busy | ing_tvalid | sweeper_lead;

  // The middle block's gate takes its enable from one register beside it,
  // loaded with the block's activity and the lead of its outside events, so
  // the gate stays open for one edge after the last activity. A change of
  // the BIST request has no lead, since only the synchronizer's first stage
  // sees it a cycle early, and the register opens the gate for it from the
  // synchronizer's output and two flags of the BIST state.
  hla_region_wake #(
    .REQUEST_EDGE(1'b1)
  ) u_middle_wake_reg (
    .clk              (steady_clk),
    .scan_en          (scan_en),
    .rst_n            (core_rst_n),
    .active           (middle_active),
    .lead             (middle_lead),
    .request_n        (~mbist_request),
    .waiting_rise_next(mbist_waiting_rise),
    .waiting_fall_next(mbist_waiting_fall),
    .wake             (middle_wake)
  );

  // The west strip's gate takes its enable from one register beside it. Its
  // input is the strip's own work and the middle block's lead, which opens
  // the strip one cycle ahead of its first row, so the register holds the
  // strip's work of the cycle before and its lead, and nothing but wire lies
  // between it and the gate.
  hla_region_wake u_west_wake_reg (
    .clk              (west_steady_clk),
    .scan_en          (scan_en),
    .rst_n            (core_rst_n),
    .active           (west_active),
    .lead             (west_lead),
    .request_n        (1'b1),
    .waiting_rise_next(1'b0),
    .waiting_fall_next(1'b0),
    .wake             (west_wake)
  );

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------

  hla_slice u_slice0 (
    .core_clk      (core_clk),
    .rst_n         (slice_reset[0]),
    .wake          (wake[0]),
    .req_valid     (req_valid[0]),
    .req_last      (req_last[0]),
    .req_data      (req_data[0]),
    .rsp_credit    (rsp_credit[0]),
    .rsp_dec_valid (rsp_dec_valid[0]),
    .rsp_dec_kind  (rsp_dec_kind[0]),
    .rsp_dec_slot  (rsp_dec_slot[0]),
    .rsp_ret_valid (rsp_ret_valid[0]),
    .rsp_ret_last  (rsp_ret_last[0]),
    .rsp_ret_data  (rsp_ret_data[0]),
    .rsp_ret_ready (rsp_ret_ready[0]),
    .rsp_idle      (rsp_idle[0]),
    .rsp_init_done (rsp_init_done[0]),
    .cfg_age_limit (cfg_age_limit),
    .bist_start    (slice_bist_start[0]),
    .bist_done     (slice_bist_done[0]),
    .bist_fail     (slice_bist_fail[0*6 +: 6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (8'b0),
    .scan_out      (slice_scan_out[0])
  );

  hla_slice u_slice1 (
    .core_clk      (core_clk),
    .rst_n         (slice_reset[1]),
    .wake          (wake[1]),
    .req_valid     (req_valid[1]),
    .req_last      (req_last[1]),
    .req_data      (req_data[1]),
    .rsp_credit    (rsp_credit[1]),
    .rsp_dec_valid (rsp_dec_valid[1]),
    .rsp_dec_kind  (rsp_dec_kind[1]),
    .rsp_dec_slot  (rsp_dec_slot[1]),
    .rsp_ret_valid (rsp_ret_valid[1]),
    .rsp_ret_last  (rsp_ret_last[1]),
    .rsp_ret_data  (rsp_ret_data[1]),
    .rsp_ret_ready (rsp_ret_ready[1]),
    .rsp_idle      (rsp_idle[1]),
    .rsp_init_done (rsp_init_done[1]),
    .cfg_age_limit (cfg_age_limit),
    .bist_start    (slice_bist_start[1]),
    .bist_done     (slice_bist_done[1]),
    .bist_fail     (slice_bist_fail[1*6 +: 6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (8'b0),
    .scan_out      (slice_scan_out[1])
  );

  hla_slice u_slice2 (
    .core_clk      (core_clk),
    .rst_n         (slice_reset[2]),
    .wake          (wake[2]),
    .req_valid     (req_valid[2]),
    .req_last      (req_last[2]),
    .req_data      (req_data[2]),
    .rsp_credit    (rsp_credit[2]),
    .rsp_dec_valid (rsp_dec_valid[2]),
    .rsp_dec_kind  (rsp_dec_kind[2]),
    .rsp_dec_slot  (rsp_dec_slot[2]),
    .rsp_ret_valid (rsp_ret_valid[2]),
    .rsp_ret_last  (rsp_ret_last[2]),
    .rsp_ret_data  (rsp_ret_data[2]),
    .rsp_ret_ready (rsp_ret_ready[2]),
    .rsp_idle      (rsp_idle[2]),
    .rsp_init_done (rsp_init_done[2]),
    .cfg_age_limit (cfg_age_limit),
    .bist_start    (slice_bist_start[2]),
    .bist_done     (slice_bist_done[2]),
    .bist_fail     (slice_bist_fail[2*6 +: 6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (8'b0),
    .scan_out      (slice_scan_out[2])
  );

  hla_slice u_slice3 (
    .core_clk      (core_clk),
    .rst_n         (slice_reset[3]),
    .wake          (wake[3]),
    .req_valid     (req_valid[3]),
    .req_last      (req_last[3]),
    .req_data      (req_data[3]),
    .rsp_credit    (rsp_credit[3]),
    .rsp_dec_valid (rsp_dec_valid[3]),
    .rsp_dec_kind  (rsp_dec_kind[3]),
    .rsp_dec_slot  (rsp_dec_slot[3]),
    .rsp_ret_valid (rsp_ret_valid[3]),
    .rsp_ret_last  (rsp_ret_last[3]),
    .rsp_ret_data  (rsp_ret_data[3]),
    .rsp_ret_ready (rsp_ret_ready[3]),
    .rsp_idle      (rsp_idle[3]),
    .rsp_init_done (rsp_init_done[3]),
    .cfg_age_limit (cfg_age_limit),
    .bist_start    (slice_bist_start[3]),
    .bist_done     (slice_bist_done[3]),
    .bist_fail     (slice_bist_fail[3*6 +: 6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (8'b0),
    .scan_out      (slice_scan_out[3])
  );

endmodule
