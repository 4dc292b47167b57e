// -----------------------------------------------------------------------------
// hla_distributor.sv: record queue, slice credits and requests
// -----------------------------------------------------------------------------

module hla_distributor
  import hla_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               record_valid,
  input  logic                               staged_valid,
  input  logic [138:0]                       first_head,
  input  logic [24:0]                        hash,
  input  logic [HOPS*BIN_W-1:0]              hop_bins,
  input  logic [HOPS*DEPTH_W-1:0]            hop_depths,
  output logic [1:0]                         queue_next,

  input  logic                               sweep_valid,
  input  logic                               sweep_armed,
  input  logic [1:0]                         sweep_slice,
  input  logic [1:0]                         sweep_op,
  input  logic [SET_W-1:0]                   sweep_set,
  output logic                               sweep_taken,

  output logic                               key_push,
  output logic [1:0]                         key_slice,
  output logic [KEY_W-1:0]                   key,
  input  logic [SLICES-1:0]                  key_full,

  output logic [SLICES-1:0]                  wake,
  output logic [SLICES-1:0]                  req_valid,
  output logic [SLICES-1:0]                  req_last,
  output logic [SLICES-1:0][REQ_W-1:0]       req_data,
  input  logic [SLICES-1:0][1:0]             rsp_credit,

  output logic [SLICES-1:0]                  slot_busy,
  output logic [SLICES-1:0]                  sweep_credit,
  output logic [SLICES-1:0]                  credit_full,
  output logic [4:0]                         credit_used,
  output logic                               idle,
  output logic                               wake_any
);

  localparam int HOP_W     = BIN_W + DEPTH_W;
  localparam int FIRST_W   = REQ_W - 2;
  localparam int SECOND_W  = 3 * HOP_W;
  localparam int CREDITS   = RETURN_SLOTS;
  // An operation costs two credits and goes only to a slice that keeps two
  // more for its records. Its credits come back only once its ways are
  // decided or their exports have left the return buffer, and a record at
  // the queue head whose slice has no credit holds the records of every
  // slice behind it.
  localparam int SWEEP_CREDITS = 4;

  // Group gate of the registers without an enable
  logic group_clk;

  hla_icg u_group_gate (
    .clk        (clk),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (group_clk)
  );

  typedef struct packed {
    logic [1:0]          slice;
    logic [FIRST_W-1:0]  first;
    logic [SECOND_W-1:0] second;
    logic [KEY_W-1:0]    key;
  } entry_t;

  // ---------------------------------------------------------------------------
  // Request fields of the staged record
  // ---------------------------------------------------------------------------

  logic [2:0]          hop_count;
  logic [HOPS-1:0]     present;
  logic [SECOND_W-1:0] second;
  entry_t              staged;

  assign hop_count = first_head[138:136];

  for (genvar h = 0; h < HOPS; h++) begin : g_present
    assign present[h] = hop_count > 3'(h);
  end

  // hops 1 to 3 travel in beat 1, and an absent bank's fields stay zero
  for (genvar h = 1; h < 4; h++) begin : g_second
    if (h < HOPS) begin : g_hop
      assign second[(h-1)*HOP_W +: HOP_W] = {hop_depths[h*DEPTH_W +: DEPTH_W],
                                             hop_bins[h*BIN_W +: BIN_W]};
    end else begin : g_none
      assign second[(h-1)*HOP_W +: HOP_W] = '0;
    end
  end

  assign staged.slice  = hash[1:0];
  assign staged.first  = {hop_depths[0 +: DEPTH_W], hop_bins[0 +: BIN_W], 4'(present),
                          first_head[135:104], hash[24:9], hash[8:2]};
  assign staged.second = second;
  assign staged.key    = first_head[KEY_W-1:0];

  // ---------------------------------------------------------------------------
  // Two-entry record queue
  // ---------------------------------------------------------------------------

  entry_t [1:0] entries;
  logic [1:0]   count;
  logic         head;
  logic         tail;
  logic         pop;

  always_ff @(posedge clk) begin
    if (staged_valid) begin
      entries[tail] <= staged;
    end
  end

  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      count <= '0;
      head  <= 1'b0;
      tail  <= 1'b0;
    end else begin
      count <= queue_next;
      head  <= head ^ pop;
      tail  <= tail ^ staged_valid;
    end
  end

  assign queue_next = count - 2'(pop) + 2'(staged_valid);

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  logic [SLICES-1:0][1:0] credit_in;
  logic [SLICES-1:0][2:0] credits;
  logic [SLICES-1:0][3:0] available;
  logic [SLICES-1:0][1:0] cost;

  // port registers
  always_ff @(posedge group_clk) begin
    credit_in <= rsp_credit;
  end

  logic credit_change;

  assign credit_change = (credit_in != '0) | (cost != '0);

  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    assign available[s]   = 4'(credits[s]) + 4'(credit_in[s]);
    assign sweep_credit[s] = available[s] >= 4'(SWEEP_CREDITS);
    assign credit_full[s] = credits[s] == 3'(CREDITS) & credit_in[s] == '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[s] <= 3'(CREDITS);
      end else if (credit_change) begin
        credits[s] <= 3'(available[s] - 4'(cost[s]));
      end
    end
  end

  always_comb begin
    credit_used = '0;
    for (int s = 0; s < SLICES; s++) begin
      credit_used = credit_used + 5'(3'(CREDITS) - credits[s]);
    end
  end

  // ---------------------------------------------------------------------------
  // Send decision
  // ---------------------------------------------------------------------------

  // A request takes two cycles, beat 0 now and beat 1 in the next cycle.
  // Records go one at a time over all slices. The queue entry is released
  // with beat 0 but can only be rewritten one cycle later, so beat 1 still
  // reads it in place.
  logic              record_busy;
  logic [1:0]        record_slice;
  logic              record_entry;
  logic              sweep_busy;
  logic [1:0]        sweep_busy_slice;
  logic [1:0]        head_slice;
  logic [1:0]        next_slice;
  logic              send_record;
  logic              send_sweep;
  logic [SLICES-1:0] staging;
  logic [SLICES-1:0] queued;
  logic [SLICES-1:0] record_pending;

  assign head_slice = entries[head].slice;
  assign next_slice = entries[~head].slice;

  for (genvar s = 0; s < SLICES; s++) begin : g_pending
    assign staging[s] = (record_valid | staged_valid) & hash[1:0] == 2'(s);
    assign queued[s]  = (count != '0 & head_slice == 2'(s))
                      | (count == 2'd2 & next_slice == 2'(s));

    assign record_pending[s] = staging[s] | queued[s] | (record_busy & record_slice == 2'(s));

    // An operation sent now puts its beats in the next two cycles. A record
    // beat of the slice falls there if the record's beat 1 is next, if the
    // queue head is the slice's (sent now or in the next cycle), or if the
    // queue is empty and the slice's record is staged now. A record behind
    // another slice's head cannot be sent before the cycle after next.
    assign slot_busy[s] = (record_busy & record_slice == 2'(s))
                        | (count != '0 ? head_slice == 2'(s) : staged_valid & hash[1:0] == 2'(s));
  end

  assign send_record = ~record_busy & count != '0 & available[head_slice] != '0
                     & ~key_full[head_slice];

  // The sweeper offers an operation only into a slot of its slice that no
  // record beat takes, so a sweep never takes a record's request slot, and
  // records to other slices go beside it.
  assign send_sweep  = ~sweep_busy & sweep_valid & sweep_credit[sweep_slice];

  assign pop         = send_record;
  assign sweep_taken = send_sweep;

  assign key_push  = send_record;
  assign key_slice = head_slice;
  assign key       = entries[head].key;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      cost[s] = '0;
      if (send_record && head_slice == 2'(s)) begin
        cost[s] = 2'd1;
      end
      if (send_sweep && sweep_slice == 2'(s)) begin
        cost[s] = 2'd2;
      end
    end
  end

  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      record_busy <= 1'b0;
      sweep_busy  <= 1'b0;
    end else begin
      record_busy <= send_record;
      sweep_busy  <= send_sweep;
    end
  end

  always_ff @(posedge clk) begin
    if (send_record) begin
      record_slice <= head_slice;
      record_entry <= head;
    end
    if (send_sweep) begin
      sweep_busy_slice <= sweep_slice;
    end
  end

  // ---------------------------------------------------------------------------
  // Request registers
  // ---------------------------------------------------------------------------

  logic [REQ_W-1:0]    record_beat;
  logic [SECOND_W-1:0] second_beat;
  logic [SLICES-1:0]   record_next;
  logic [SLICES-1:0]   sweep_first;
  logic [SLICES-1:0]   sweep_second;
  logic [SLICES-1:0]   last_next;

  assign second_beat = entries[record_entry].second;
  assign record_beat = record_busy ? REQ_W'(second_beat) : {entries[head].first, OP_RECORD};

  for (genvar s = 0; s < SLICES; s++) begin : g_port
    assign record_next[s]  = record_busy ? record_slice == 2'(s)
                                         : send_record & head_slice == 2'(s);
    assign sweep_first[s]  = send_sweep & sweep_slice == 2'(s);
    assign sweep_second[s] = sweep_busy & sweep_busy_slice == 2'(s);
    assign last_next[s]    = (record_busy & record_slice == 2'(s)) | sweep_second[s];

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        req_valid[s] <= 1'b0;
        req_last[s]  <= 1'b0;
      end else begin
        req_valid[s] <= record_next[s] | sweep_first[s] | sweep_second[s];
        req_last[s]  <= last_next[s];
      end
    end

    // sweep and flush operations carry only the operation and the set
    always_ff @(posedge clk) begin
      if (record_next[s] | sweep_first[s] | sweep_second[s]) begin
        req_data[s] <= sweep_first[s]  ? REQ_W'({sweep_set, sweep_op})
                     : sweep_second[s] ? '0 : record_beat;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Wake
  // ---------------------------------------------------------------------------

  // Wake covers a record from the cycle its hash is known, which is at least
  // two cycles ahead of its beat 0, and stays high four cycles past beat 1.
  localparam int TRAIL = 4;

  logic [SLICES-1:0][2:0] trail;
  logic [SLICES-1:0]      wake_next;
  logic                   trail_change;

  assign trail_change = (last_next != '0) | (trail != '0);

  for (genvar s = 0; s < SLICES; s++) begin : g_wake
    assign wake_next[s] = record_pending[s] | sweep_second[s]
                        | (sweep_armed & sweep_slice == 2'(s)) | trail[s] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        trail[s] <= '0;
      end else if (trail_change) begin
        if (last_next[s]) begin
          trail[s] <= 3'(TRAIL);
        end else if (trail[s] != '0) begin
          trail[s] <= trail[s] - 1'b1;
        end
      end
    end

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        wake[s] <= 1'b0;
      end else begin
        wake[s] <= wake_next[s];
      end
    end
  end

  assign idle = count == '0 & ~record_busy & ~sweep_busy & ~staged_valid;

  // Records queued or in flight, credits out or on their way back, and a
  // wake still up or trailing
  assign wake_any = ~idle | credit_full != '1 | credit_in != '0 | wake != '0 | trail != '0
                  | req_valid != '0;

endmodule
