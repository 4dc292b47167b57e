// -----------------------------------------------------------------------------
// hla_distributor.sv: record queue, slice credits and requests
// -----------------------------------------------------------------------------

module hla_distributor
  import hla_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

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

  output logic [SLICES-1:0]                  credit_pair,
  output logic [SLICES-1:0]                  credit_full,
  output logic [4:0]                         credit_used,
  output logic                               idle
);

  localparam int FIRST_W   = REQ_W - 2;
  localparam int SECOND_W  = 81;
  localparam int HOP_W     = BIN_W + DEPTH_W;
  localparam int CREDITS   = RETURN_SLOTS;

  typedef struct packed {
    logic [1:0]          slice;
    logic [FIRST_W-1:0]  first;
    logic [SECOND_W-1:0] second;
    logic [KEY_W-1:0]    key;
  } entry_t;

  // ---------------------------------------------------------------------------
  // Request fields of the staged record
  // ---------------------------------------------------------------------------

  logic [2:0]      hop_count;
  logic [HOPS-1:0] present;
  entry_t          staged;

  assign hop_count = first_head[138:136];

  for (genvar h = 0; h < HOPS; h++) begin : g_present
    assign present[h] = hop_count > 3'(h);
  end

  always_comb begin
    staged.slice  = hash[1:0];
    staged.first  = {hop_depths[0 +: DEPTH_W], hop_bins[0 +: BIN_W], 4'(present),
                     first_head[135:104], hash[24:9], hash[8:2]};
    staged.second = '0;
    for (int h = 1; h < HOPS; h++) begin
      staged.second[(h-1)*HOP_W +: HOP_W] = {hop_depths[h*DEPTH_W +: DEPTH_W],
                                             hop_bins[h*BIN_W +: BIN_W]};
    end
    staged.key = first_head[KEY_W-1:0];
  end

  // ---------------------------------------------------------------------------
  // Two-entry record queue
  // ---------------------------------------------------------------------------

  entry_t     entries [2];
  logic [1:0] count;
  logic       head;
  logic       tail;
  logic       pop;

  always_ff @(posedge clk) begin
    if (staged_valid) begin
      entries[tail] <= staged;
    end
  end

  always_ff @(posedge clk) begin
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= '0;
    end else begin
      credit_in <= rsp_credit;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    assign available[s]   = 4'(credits[s]) + 4'(credit_in[s]);
    assign credit_pair[s] = available[s] >= 4'd2;
    assign credit_full[s] = credits[s] == 3'(CREDITS) & credit_in[s] == '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[s] <= 3'(CREDITS);
      end else begin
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

  // A request takes two cycles, beat 0 now and beat 1 in the next cycle. The
  // queue entry is released with beat 0 but can only be rewritten one cycle
  // later, so beat 1 still reads it in place.
  logic       busy;
  logic [1:0] busy_slice;
  logic       busy_sweep;
  logic       busy_entry;
  logic [1:0] head_slice;
  logic       send_record;
  logic       send_sweep;
  logic [1:0] target;

  assign head_slice = entries[head].slice;

  assign send_record = ~busy & count != '0 & available[head_slice] != '0
                     & ~key_full[head_slice];

  // sweeps only use a slot that no record can take
  assign send_sweep  = ~busy & ~send_record & ~staged_valid & sweep_valid
                     & credit_pair[sweep_slice];

  assign pop         = send_record;
  assign sweep_taken = send_sweep;
  assign target      = send_record ? head_slice : sweep_slice;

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= send_record | send_sweep;
    end
  end

  always_ff @(posedge clk) begin
    if (send_record | send_sweep) begin
      busy_slice <= target;
      busy_sweep <= send_sweep;
      busy_entry <= head;
    end
  end

  // ---------------------------------------------------------------------------
  // Request registers
  // ---------------------------------------------------------------------------

  logic [REQ_W-1:0]  beat_next;
  logic [SLICES-1:0] valid_next;
  logic [SECOND_W-1:0] second_beat;

  assign second_beat = entries[busy_entry].second;

  always_comb begin
    if (busy) begin
      beat_next = busy_sweep ? '0 : REQ_W'(second_beat);
    end else if (send_record) begin
      beat_next = {entries[head].first, OP_RECORD};
    end else begin
      beat_next = REQ_W'({sweep_set, sweep_op});
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_port
    assign valid_next[s] = busy ? busy_slice == 2'(s)
                                : (send_record | send_sweep) & target == 2'(s);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_valid[s] <= 1'b0;
        req_last[s]  <= 1'b0;
      end else begin
        req_valid[s] <= valid_next[s];
        req_last[s]  <= busy & busy_slice == 2'(s);
      end
    end

    always_ff @(posedge clk) begin
      if (valid_next[s]) begin
        req_data[s] <= beat_next;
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

  for (genvar s = 0; s < SLICES; s++) begin : g_wake
    logic queued;
    logic staging;

    assign staging = (record_valid | staged_valid) & hash[1:0] == 2'(s);
    assign queued  = (count != '0 & head_slice == 2'(s))
                   | (count == 2'd2 & entries[~head].slice == 2'(s));

    assign wake_next[s] = staging | queued | (busy & busy_slice == 2'(s))
                        | (sweep_armed & sweep_slice == 2'(s)) | trail[s] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        trail[s] <= '0;
        wake[s]  <= 1'b0;
      end else begin
        if (busy & busy_slice == 2'(s)) begin
          trail[s] <= 3'(TRAIL);
        end else if (trail[s] != '0) begin
          trail[s] <= trail[s] - 1'b1;
        end
        wake[s] <= wake_next[s];
      end
    end
  end

  assign idle = count == '0 & ~busy & ~staged_valid;

endmodule
