// -----------------------------------------------------------------------------
// hla_slice_reset.sv: reset register toward one slice
// -----------------------------------------------------------------------------

// Kept as a module of its own in synthesis, so that the four copies, which
// share their input, are not merged into one flop. The register has no
// enable, so it takes its own gate, held open.
(* keep_hierarchy *)
module hla_slice_reset (
  input  logic clk,
  input  logic scan_en,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic register_clk;

  hla_icg u_gate (
    .clk        (clk),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (register_clk)
  );

  always_ff @(posedge register_clk) begin
    rst_n_out <= rst_n_in;
  end

endmodule
