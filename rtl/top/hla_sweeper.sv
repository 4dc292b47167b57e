// -----------------------------------------------------------------------------
// hla_sweeper.sv: paced sweep and flush operations
// -----------------------------------------------------------------------------

module hla_sweeper
  import hla_pkg::*;
(
  input  logic                         clk,
  input  logic                         steady_clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         hold,
  input  logic [15:0]                  cfg_sweep_interval,
  input  logic                         flush_toggle,

  input  logic [SLICES-1:0]            slot_busy,
  input  logic [SLICES-1:0]            sweep_credit,
  input  logic [SLICES-1:0]            credit_full,
  input  logic                         sweep_room,
  input  logic [SLICES-1:0]            export_owed,

  output logic                         sweep_valid,
  output logic                         sweep_armed,
  output logic [1:0]                   sweep_slice,
  output logic [1:0]                   sweep_op,
  output logic [SET_W-1:0]             sweep_set,
  input  logic                         sweep_taken,

  input  logic [SLICES-1:0]            dec_valid,
  input  logic [SLICES-1:0][2:0]       dec_kind,
  input  logic [SLICES-1:0][1:0]       undecided,
  input  logic                         flush_sent,

  output logic                         flush_busy,
  output logic                         flush_done,
  output logic                         idle,
  output logic                         wake,
  output logic                         wake_lead
);

  // Group gates of the registers without an enable
  logic group_clk;
  logic steady_group_clk;

  hla_icg u_group_gate (
    .clk        (clk),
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
  // Interval timer
  // ---------------------------------------------------------------------------

  // The first operations fall one interval after reset or after the
  // interval leaves 0, and an interval of 0 drops every pending one. The
  // timer counts on the steady clock, since it paces the sweeper while
  // everything else rests.
  logic [15:0]       timer;
  logic [SLICES-1:0] pending;
  logic [SLICES-1:0] swept;
  logic              stopped;
  logic              expired;

  assign stopped = cfg_sweep_interval == '0;

  // Expiry and lead are loaded from the timer's next count, so that the
  // middle block's wake register takes them straight from flops. Both can
  // differ from compares of the timer only in the cycle after the interval
  // changes, while the register write holds the middle block's lead up. A
  // stop outweighs the expiry in pending, which therefore stays exact.
  always_ff @(posedge steady_group_clk) begin
    if (!rst_n) begin
      timer     <= '0;
      expired   <= 1'b0;
      wake_lead <= cfg_sweep_interval == 16'd1;
    end else if (stopped) begin
      timer     <= '0;
      expired   <= 1'b0;
      wake_lead <= 1'b0;
    end else if (timer <= 16'd1) begin
      timer     <= cfg_sweep_interval;
      expired   <= cfg_sweep_interval == 16'd1;
      wake_lead <= cfg_sweep_interval <= 16'd2;
    end else begin
      timer     <= timer - 1'b1;
      expired   <= timer == 16'd2;
      wake_lead <= timer == 16'd3 | timer == 16'd2 & cfg_sweep_interval == 16'd1;
    end
  end

  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= stopped ? '0 : expired ? '1 : pending & ~swept;
    end
  end

  // ---------------------------------------------------------------------------
  // Flush walk
  // ---------------------------------------------------------------------------

  logic                          toggle_seen;
  logic                          toggle_last;
  logic                          flush_start;
  logic [SLICES-1:0][SET_W-1:0]  flush_set;
  logic [SLICES-1:0]             remaining;
  logic [SLICES-1:0]             flushed;
  logic [SLICES-1:0]             last_op;

  assign flush_start = toggle_seen ^ toggle_last;

  // The toggle comes from a reg_clk register. Both clocks are related, so a
  // plain register samples it.
  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      toggle_last <= 1'b0;
    end else begin
      toggle_seen <= flush_toggle;
      toggle_last <= toggle_seen;
    end
  end

  // Each slice walks its own sets, so a slice that records keep busy holds
  // back no other slice's flush.
  for (genvar s = 0; s < SLICES; s++) begin : g_flush
    assign last_op[s] = flushed[s] & flush_set[s] == SET_W'(SETS - 1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flush_set[s] <= '0;
      end else if (flush_start) begin
        flush_set[s] <= '0;
      end else if (flushed[s]) begin
        flush_set[s] <= flush_set[s] + 1'b1;
      end
    end

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        remaining[s] <= 1'b0;
      end else if (flush_start) begin
        remaining[s] <= 1'b1;
      end else if (flushed[s]) begin
        remaining[s] <= ~last_op[s];
      end
    end
  end

  // Single flops with an enable of their own get no gate of their own in
  // synthesis, so they take the group gate of the registers without one.
  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      flush_busy <= 1'b0;
    end else if (flush_start) begin
      flush_busy <= 1'b1;
    end else if ((remaining & ~last_op) == '0) begin
      flush_busy <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Target choice
  // ---------------------------------------------------------------------------

  // A target is armed, which raises its wake, and may only be sent two
  // cycles later, into a slot in which its slice takes no record beat.
  logic [SLICES-1:0]             wanted;
  logic [1:0]                    rotate;
  logic [1:0]                    chosen;
  logic                          arm;
  logic [1:0]                    lead;
  logic [1:0]                    waited;
  logic [SLICES-1:0][SET_W-1:0]  set_pointer;

  // A slice that still owes an export is passed over, since the
  // operation's exports would join that backlog, and the slice's next
  // evictions would wait behind them with their credits out.
  assign wanted = (flush_busy ? remaining : pending) & sweep_credit & ~export_owed;

  always_comb begin
    logic found;
    found  = 1'b0;
    chosen = rotate;
    for (int k = 0; k < SLICES; k++) begin
      if (!found && wanted[2'(rotate + 2'(k))]) begin
        chosen = 2'(rotate + 2'(k));
        found  = 1'b1;
      end
    end
  end

  // An operation whose slot stays taken for four cycles running is dropped
  // and the next slice in turn is armed. Its slice takes a record every two
  // or three cycles, or holds a record at the queue head for want of a
  // credit or of room in its key list.
  logic slot_taken;
  logic pass_over;
  logic drop;

  assign slot_taken = sweep_armed & lead == 2'd2 & slot_busy[sweep_slice];
  assign pass_over  = slot_taken & waited == 2'd3;

  assign arm  = ~sweep_armed & ~hold & ~flush_start & wanted != '0;
  assign drop = hold | flush_start | pass_over | (stopped & sweep_op == OP_SWEEP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead   <= '0;
      rotate <= '0;
    end else begin
      if (arm) begin
        lead   <= '0;
        rotate <= chosen + 1'b1;
      end else if (~(sweep_taken | drop) & lead != 2'd2) begin
        lead <= lead + 1'b1;
      end
    end
  end

  always_ff @(posedge group_clk) begin
    if (!rst_n | arm) begin
      waited <= '0;
    end else begin
      waited <= slot_taken ? waited + 1'b1 : '0;
    end
  end

  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      sweep_armed <= 1'b0;
    end else if (arm) begin
      sweep_armed <= 1'b1;
    end else if (sweep_taken | drop) begin
      sweep_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (arm) begin
      sweep_slice <= chosen;
      sweep_op    <= flush_busy ? OP_FLUSH : OP_SWEEP;
      sweep_set   <= flush_busy ? flush_set[chosen] : set_pointer[chosen];
    end
  end

  assign sweep_valid = sweep_armed & lead == 2'd2 & sweep_room & ~slot_busy[sweep_slice] & ~drop;

  for (genvar s = 0; s < SLICES; s++) begin : g_pointer
    assign swept[s]   = sweep_taken & sweep_op == OP_SWEEP & sweep_slice == 2'(s);
    assign flushed[s] = sweep_taken & sweep_op == OP_FLUSH & sweep_slice == 2'(s)
                      & ~flush_start;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        set_pointer[s] <= '0;
      end else if (swept[s]) begin
        set_pointer[s] <= set_pointer[s] + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Flush completion
  // ---------------------------------------------------------------------------

  // A slice has finished its last flush operation once a record sent after
  // it is decided, or once every credit is back. The flush is done when no
  // flush export is left in flight after that.
  localparam int FLUSH_COUNT_W = $clog2(SLICES * SETS * 2 + 1);

  logic [SLICES-1:0]        waiting;
  logic [SLICES-1:0][1:0]   ahead;
  logic [SLICES-1:0]        record_decided;
  logic [2:0]               flush_decisions;
  logic [FLUSH_COUNT_W-1:0] flush_owed;
  logic                     tracking;

  for (genvar s = 0; s < SLICES; s++) begin : g_wait
    assign record_decided[s] = dec_valid[s] & dec_kind[s] <= DEC_EVICT;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ahead[s] <= '0;
      end else if (last_op[s]) begin
        ahead[s] <= undecided[s] - 2'(record_decided[s]);
      end else if (waiting[s] & ~credit_full[s] & record_decided[s] & ahead[s] != '0) begin
        ahead[s] <= ahead[s] - 1'b1;
      end
    end

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        waiting[s] <= 1'b0;
      end else if (last_op[s]) begin
        waiting[s] <= 1'b1;
      end else if (waiting[s] & (credit_full[s] | (record_decided[s] & ahead[s] == '0))) begin
        waiting[s] <= 1'b0;
      end
    end
  end

  always_comb begin
    flush_decisions = '0;
    for (int s = 0; s < SLICES; s++) begin
      flush_decisions = flush_decisions + 3'(dec_valid[s] & dec_kind[s] == DEC_FLUSH);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_owed <= '0;
    end else if ((flush_decisions != '0) | flush_sent) begin
      flush_owed <= flush_owed + FLUSH_COUNT_W'(flush_decisions) - FLUSH_COUNT_W'(flush_sent);
    end
  end

  logic flush_end;

  assign flush_end = tracking & ~flush_busy & waiting == '0 & flush_owed == '0;

  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      tracking <= 1'b0;
    end else if (flush_start) begin
      tracking <= 1'b1;
    end else if (flush_end) begin
      tracking <= 1'b0;
    end
  end

  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      flush_done <= 1'b0;
    end else if (flush_start) begin
      flush_done <= 1'b0;
    end else if (flush_end) begin
      flush_done <= 1'b1;
    end
  end

  assign idle = ~sweep_armed;

  // Operations due, armed or flushing, and a flush still being followed
  assign wake = expired | pending != '0 | sweep_armed | flush_start | flush_busy | tracking
              | waiting != '0 | flush_owed != '0;

endmodule
