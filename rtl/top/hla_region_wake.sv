// -----------------------------------------------------------------------------
// hla_region_wake.sv: enable register of one region gate
// -----------------------------------------------------------------------------

// Kept as a module of its own in synthesis, so that the flow finds the
// register by its instance and places it beside its region gate. The
// register is set asynchronously, so that the region's clock runs from the
// first moment of a reset without waiting for an edge. No scan flop of the
// kit has an asynchronous set, so this register stays off the chains.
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

  (* keep *) logic wake_q;

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      wake_q <= 1'b1;
    end else begin
      wake_q <= active | lead;
    end
  end

  assign wake = wake_q;

endmodule
