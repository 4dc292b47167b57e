// -----------------------------------------------------------------------------
// hla_slice_reset.sv: reset register toward one slice
// -----------------------------------------------------------------------------

// Kept as a module of its own in synthesis, so that the four copies, which
// share their input, are not merged into one flop.
(* keep_hierarchy *)
module hla_slice_reset (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  always_ff @(posedge clk) begin
    rst_n_out <= rst_n_in;
  end

endmodule
