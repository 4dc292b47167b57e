// -----------------------------------------------------------------------------
// hla_latency.sv: hop latency and log-spaced bin
// -----------------------------------------------------------------------------

module hla_latency
  import hla_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     record_valid,
  input  logic [239:0]             beat_data,
  input  logic [255:144]           first_hops,
  input  logic [4:0]               cfg_bin_shift,

  output logic                     valid,
  output logic [HOPS*BIN_W-1:0]    hop_bins,
  output logic [HOPS*DEPTH_W-1:0]  hop_depths
);

  localparam int HOP_STRIDE = 88;

  // Group gate of the registers without an enable
  logic group_clk;

  hla_icg u_group_gate (
    .clk        (clk),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (group_clk)
  );

  // ---------------------------------------------------------------------------
  // Stage 1: egress minus ingress
  // ---------------------------------------------------------------------------

  // hop fields of the record, from bit 144 of beat 0 on
  logic [4*HOP_STRIDE-1:0] hops;

  assign hops = {beat_data, first_hops};

  logic [HOPS-1:0][31:0] latency;

  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= record_valid;
    end
  end

  for (genvar h = 0; h < HOPS; h++) begin : g_hop
    localparam int INGRESS = HOP_STRIDE * h;
    localparam int EGRESS  = INGRESS + 32;
    localparam int DEPTH   = INGRESS + 64;

    always_ff @(posedge clk) begin
      if (record_valid) begin
        latency[h] <= hops[EGRESS +: 32] - hops[INGRESS +: 32];
      end
    end

    // Hop 0 lies in the first beat, which holds still for this stage.
    if (h == 0) begin : g_held
      assign hop_depths[0 +: DEPTH_W] = hops[DEPTH +: DEPTH_W];
    end else begin : g_staged
      always_ff @(posedge clk) begin
        if (record_valid) begin
          hop_depths[h*DEPTH_W +: DEPTH_W] <= hops[DEPTH +: DEPTH_W];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: bin index
  // ---------------------------------------------------------------------------

  // The register file limits the shift to 24.
  for (genvar h = 0; h < HOPS; h++) begin : g_bin
    logic [4:0][31:0] spread;
    logic [31:0]      above;
    logic [6:0]       edges;

    // above[i] is set when the latency is at least 2^i
    assign spread[0] = latency[h] | (latency[h] >> 1);
    for (genvar k = 1; k < 5; k++) begin : g_step
      assign spread[k] = spread[k-1] | (spread[k-1] >> (1 << k));
    end
    assign above = spread[4];

    assign edges = 7'(above >> cfg_bin_shift);

    assign hop_bins[h*BIN_W + 2] = edges[3];
    assign hop_bins[h*BIN_W + 1] = (edges[1] & ~edges[3]) | edges[5];
    assign hop_bins[h*BIN_W + 0] = (edges[0] & ~edges[1]) | (edges[2] & ~edges[3])
                             | (edges[4] & ~edges[5]) | edges[6];
  end

endmodule
