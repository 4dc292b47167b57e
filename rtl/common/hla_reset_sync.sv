// -----------------------------------------------------------------------------
// hla_reset_sync.sv: reset synchronizer with test bypass
// -----------------------------------------------------------------------------

module hla_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // No scan flop has an asynchronous reset, so assertion also waits for
  // two edges; the reset's minimum length covers that.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // test mode hands the reset to the scan pattern
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
