// -----------------------------------------------------------------------------
// hla_region_wake.sv: enable register of one region gate
// -----------------------------------------------------------------------------

// Kept as a module of its own in synthesis, so that the register is neither
// merged nor removed and the flow finds it by its instance, to place it
// beside its region gate. The reset acts asynchronously, so that the region's
// clock runs from the first moment of a reset without waiting for an edge.
// No scan flop of the kit has an asynchronous reset, so this register stays
// off the chains.
(* keep_hierarchy *)
module hla_region_wake (
  input  logic clk,
  input  logic scan_en,
  input  logic rst_n,
  input  logic active,
  input  logic lead,
  output logic wake
);

  logic register_clk;

  hla_icg u_gate (
    .clk        (clk),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (register_clk)
  );

  // The register holds the inverse of the enable, so that the kit's flop,
  // which has only a QN output, drives ENA with no inverter between.
  logic resting;

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      resting <= 1'b0;
    end else begin
      resting <= ~(active | lead);
    end
  end

  assign wake = ~resting;

endmodule
