// -----------------------------------------------------------------------------
// hla_counters.sv: event counters and their snapshot
// -----------------------------------------------------------------------------

module hla_counters
  import hla_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    record,
  input  logic                    discard,
  input  logic                    export_sent,
  input  logic [SLICES-1:0]       dec_valid,
  input  logic [SLICES-1:0][2:0]  dec_kind,
  input  logic                    snapshot_toggle,

  output logic [31:0]             cnt_records,
  output logic [31:0]             cnt_hits,
  output logic [31:0]             cnt_inserts,
  output logic [31:0]             cnt_evictions,
  output logic [31:0]             cnt_ageouts,
  output logic [31:0]             cnt_flushed,
  output logic [31:0]             cnt_exports,
  output logic [31:0]             cnt_discards,
  output logic                    wake
);

  localparam int EVENTS = 8;

  // Group gate of the registers without an enable
  logic group_clk;

  hla_icg u_group_gate (
    .clk        (clk),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (group_clk)
  );

  // ---------------------------------------------------------------------------
  // Event amounts
  // ---------------------------------------------------------------------------

  logic [EVENTS-1:0][2:0] amount;

  always_comb begin
    amount    = '0;
    amount[0] = 3'(record);
    amount[6] = 3'(export_sent);
    amount[7] = 3'(discard);
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 5; k++) begin
        if (dec_valid[s] && dec_kind[s] == 3'(k)) begin
          amount[k + 1] = amount[k + 1] + 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counters and snapshot
  // ---------------------------------------------------------------------------

  // The toggle comes from a reg_clk register. A change is seen one cycle
  // after it, and the copy is taken in the next.
  logic                    toggle_seen;
  logic                    toggle_last;
  logic                    copy;
  logic [EVENTS-1:0][31:0] snapshot;

  assign copy = toggle_seen ^ toggle_last;

  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      toggle_last <= 1'b0;
    end else begin
      toggle_seen <= snapshot_toggle;
      toggle_last <= toggle_seen;
    end
  end

  // The amounts are registered before the adders, so that the decision
  // decode and the adders do not share a cycle.
  logic [EVENTS-1:0][2:0] amount_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      amount_held <= '0;
    end else begin
      if ((amount != '0) | (amount_held != '0)) begin
        amount_held <= amount;
      end
    end
  end

  // Each counter adds in three parts (bits 3:0, 15:4 and 31:16), and each
  // part's carry reaches the next part a cycle later. The snapshot takes
  // the low part at the copy and the others a cycle after it, the top part
  // with its carry still owed, so that all parts give the count of one
  // cycle. The low part is four bits wide, so that any run of a few
  // records exercises the carry and the late copy.
  logic                    copy_high;
  logic [EVENTS-1:0]       carrying;

  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      copy_high <= 1'b0;
    end else begin
      copy_high <= copy;
    end
  end

  for (genvar e = 0; e < EVENTS; e++) begin : g_event
    logic [3:0]   low;
    logic [15:4]  middle;
    logic [31:16] top;
    logic [4:0]   low_sum;
    logic         low_carry;
    logic         middle_carry;
    logic [3:0]   low_copy;
    logic [31:4]  high_copy;

    assign low_sum = 5'(low) + 5'(amount_held[e]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low    <= '0;
        middle <= '0;
        top    <= '0;
      end else begin
        if (amount_held[e] != '0) begin
          low <= low_sum[3:0];
        end
        if (low_carry) begin
          middle <= middle + 1'b1;
        end
        if (middle_carry) begin
          top <= top + 1'b1;
        end
      end
    end

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        low_carry    <= 1'b0;
        middle_carry <= 1'b0;
      end else begin
        low_carry    <= (amount_held[e] != '0) & low_sum[4];
        middle_carry <= low_carry & (&middle);
      end
    end

    assign carrying[e] = low_carry | middle_carry;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low_copy <= '0;
      end else if (copy) begin
        low_copy <= low;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        high_copy <= '0;
      end else if (copy_high) begin
        high_copy <= {top + 16'(middle_carry), middle};
      end
    end

    assign snapshot[e] = {high_copy, low_copy};
  end

  assign cnt_records   = snapshot[0];
  assign cnt_hits      = snapshot[1];
  assign cnt_inserts   = snapshot[2];
  assign cnt_evictions = snapshot[3];
  assign cnt_ageouts   = snapshot[4];
  assign cnt_flushed   = snapshot[5];
  assign cnt_exports   = snapshot[6];
  assign cnt_discards  = snapshot[7];

  // Amounts and carries still to add, and a snapshot under way. The events
  // themselves open the clock through the units that raise them.
  assign wake = amount_held != '0 | carrying != '0 | copy | copy_high;

endmodule
