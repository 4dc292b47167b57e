// -----------------------------------------------------------------------------
// hla_counters.sv: event counters and their snapshot
// -----------------------------------------------------------------------------

module hla_counters
  import hla_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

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
  output logic [31:0]             cnt_discards
);

  localparam int EVENTS = 8;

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
  logic [EVENTS-1:0][31:0] count;
  logic [EVENTS-1:0][31:0] snapshot;

  assign copy = toggle_seen ^ toggle_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      toggle_last <= 1'b0;
    end else begin
      toggle_seen <= snapshot_toggle;
      toggle_last <= toggle_seen;
    end
  end

  // The amounts are registered before the adders, so that the decision
  // decode and the 32-bit carry do not share a cycle.
  logic [EVENTS-1:0][2:0] amount_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      amount_held <= '0;
    end else begin
      amount_held <= amount;
    end
  end

  for (genvar e = 0; e < EVENTS; e++) begin : g_event
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[e] <= '0;
      end else if (amount_held[e] != '0) begin
        count[e] <= count[e] + 32'(amount_held[e]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        snapshot[e] <= '0;
      end else if (copy) begin
        snapshot[e] <= count[e];
      end
    end
  end

  assign cnt_records   = snapshot[0];
  assign cnt_hits      = snapshot[1];
  assign cnt_inserts   = snapshot[2];
  assign cnt_evictions = snapshot[3];
  assign cnt_ageouts   = snapshot[4];
  assign cnt_flushed   = snapshot[5];
  assign cnt_exports   = snapshot[6];
  assign cnt_discards  = snapshot[7];

endmodule
