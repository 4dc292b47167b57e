// -----------------------------------------------------------------------------
// hla_slice_request.sv: slice edge registers and request assembly
// -----------------------------------------------------------------------------

module hla_slice_request
  import hla_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     req_valid,
  input  logic                     req_last,
  input  logic [REQ_W-1:0]         req_data,
  input  logic [AGE_W-1:0]         cfg_age_limit,

  output logic                     lookup,
  output logic [SET_W-1:0]         lookup_set,

  output logic                     request_valid,
  output logic [1:0]               request_op,
  output logic [SET_W-1:0]         request_set,
  output logic [TAG_W-1:0]         request_tag,
  output logic [SEQ_W-1:0]         request_seq,
  output logic [HOPS-1:0]          request_hops,
  output logic [HOPS*BIN_W-1:0]    request_bins,
  output logic [HOPS*DEPTH_W-1:0]  request_depths,
  output logic [AGE_W-1:0]         age_limit,

  output logic                     busy
);

  // ---------------------------------------------------------------------------
  // Beat fields
  // ---------------------------------------------------------------------------

  localparam int OP_LO     = 0;
  localparam int SET_LO    = 2;
  localparam int TAG_LO    = 9;
  localparam int SEQ_LO    = 25;
  localparam int HOPS_LO   = 57;
  localparam int BIN0_LO   = 61;
  localparam int DEPTH0_LO = 64;
  localparam int HOP_W     = BIN_W + DEPTH_W;

  // ---------------------------------------------------------------------------
  // Edge registers
  // ---------------------------------------------------------------------------

  logic             edge_valid;
  logic             edge_last;
  logic [REQ_W-1:0] edge_data;

  // Pins go straight into flops, so these carry no reset and no enable.
  always_ff @(posedge clk) begin
    edge_valid <= req_valid;
    edge_last  <= req_last;
    edge_data  <= req_data;
    age_limit  <= cfg_age_limit;
  end

  assign lookup     = edge_valid & ~edge_last;
  assign lookup_set = edge_data[SET_LO +: SET_W];

  // ---------------------------------------------------------------------------
  // First beat held while the second one lands
  // ---------------------------------------------------------------------------

  logic [BIN_W-1:0]   first_bin;
  logic [DEPTH_W-1:0] first_depth;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      request_op   <= edge_data[OP_LO +: 2];
      request_set  <= edge_data[SET_LO +: SET_W];
      request_tag  <= edge_data[TAG_LO +: TAG_W];
      request_seq  <= edge_data[SEQ_LO +: SEQ_W];
      request_hops <= edge_data[HOPS_LO +: HOPS];
      first_bin    <= edge_data[BIN0_LO +: BIN_W];
      first_depth  <= edge_data[DEPTH0_LO +: DEPTH_W];
    end
  end

  // ---------------------------------------------------------------------------
  // Hop fields of both beats
  // ---------------------------------------------------------------------------

  always_comb begin
    request_bins[0 +: BIN_W]     = first_bin;
    request_depths[0 +: DEPTH_W] = first_depth;
    for (int h = 1; h < HOPS; h++) begin
      request_bins[h*BIN_W +: BIN_W]       = edge_data[(h-1)*HOP_W +: BIN_W];
      request_depths[h*DEPTH_W +: DEPTH_W] = edge_data[(h-1)*HOP_W + BIN_W +: DEPTH_W];
    end
  end

  assign busy = edge_valid | request_valid;

endmodule
