// -----------------------------------------------------------------------------
// hla_ingress.sv: ingress stream port and record framing
// -----------------------------------------------------------------------------

module hla_ingress (
  input  logic         clk,
  input  logic         steady_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [255:0] ing_tdata,
  input  logic         ing_tvalid,
  input  logic         ing_tlast,
  output logic         ing_tready,

  input  logic         init_done,
  input  logic         mbist_hold,
  input  logic [1:0]   queue_next,

  output logic         first_load,
  output logic [239:0] beat_data,
  output logic [138:0] first_head,
  output logic [255:144] first_hops,
  output logic         record_valid,
  output logic         discard,
  output logic         idle,
  output logic         wake
);

  // Group gate of the registers without an enable
  logic group_clk;

  hla_icg u_group_gate (
    .clk        (clk),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (group_clk)
  );

  logic steady_group_clk;

  hla_icg u_steady_group_gate (
    .clk        (steady_clk),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (steady_group_clk)
  );

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic         beat_valid;
  logic         beat_last;
  logic         ready_seen;
  logic [255:0] beat;

  // Pins go straight into flops. ready_seen is low through reset because
  // ing_tready is. The port registers run on the steady clock, so that a
  // beat is taken while the block's own clock rests, and a valid beat opens
  // that clock for the cycle in which it is framed.
  always_ff @(posedge steady_group_clk) begin
    beat_valid <= ing_tvalid;
    beat_last  <= ing_tlast;
    ready_seen <= ing_tready;
  end

  always_ff @(posedge steady_clk) begin
    if (ing_tvalid) begin
      beat <= ing_tdata;
    end
  end

  // bits 255:240 of beat 1 are reserved
  assign beat_data = beat[239:0];

  // ---------------------------------------------------------------------------
  // Framing by tlast
  // ---------------------------------------------------------------------------

  logic accepted;
  logic have_first;
  logic have_first_next;

  assign accepted     = beat_valid & ready_seen;
  assign first_load   = accepted & ~beat_last;
  assign record_valid = accepted & beat_last & have_first;
  assign discard      = accepted & (beat_last ? ~have_first : have_first);

  assign have_first_next = accepted ? ~beat_last : have_first;

  // A single flop with an enable of its own gets no gate of its own in
  // synthesis, so it takes the group gate of the registers without one.
  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      have_first <= 1'b0;
    end else if (accepted) begin
      have_first <= ~beat_last;
    end
  end

  // The held first beat stays unchanged for the cycle after the record
  // completes, so the next stage reads beat 0 fields from here. Bits
  // 143:139 are reserved.
  always_ff @(posedge clk) begin
    if (first_load) begin
      first_head <= beat[138:0];
      first_hops <= beat[255:144];
    end
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  // The distributor queue holds two records. A beat taken now can complete
  // at most one record that the queue count does not show yet, so ready
  // stays high while at most one record is held or forming.
  logic room;
  logic hold_open;
  logic ready_next;

  assign room = (2'(record_valid) + queue_next) <= 2'd1;

  // Under the BIST hold, a half record is finished one beat at a time, so
  // that the port never takes the first beat of a new record.
  assign hold_open = ~mbist_hold | (have_first_next & ~ing_tready);

  assign ready_next = init_done & room & hold_open;

  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      ing_tready <= 1'b0;
    end else begin
      ing_tready <= ready_next;
    end
  end

  assign idle = ~have_first & ~accepted & ~ing_tready;
  assign wake = beat_valid;

endmodule
