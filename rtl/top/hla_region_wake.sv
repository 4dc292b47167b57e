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
module hla_region_wake #(
  parameter bit REQUEST_EDGE = 1'b0
) (
  input  logic clk,
  input  logic scan_en,
  input  logic rst_n,
  input  logic active,
  input  logic lead,
  input  logic request_n,
  input  logic waiting_rise_next,
  input  logic waiting_fall_next,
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

  if (REQUEST_EDGE) begin : g_request_edge

    // A change of the synchronized request moves a waiting BIST state in
    // the cycle that it appears, and no register knows that a cycle ahead.
    // The gate is opened for that cycle by one AO221 gate from the
    // synchronizer's output and two flags of the waiting states. The flags
    // load the state register's next value, reset included, on every edge.
    // That matches the state register, which moves only while the gate is
    // open and holds while it is closed. Like the register above they hold
    // the inverse, and the request comes in inverted, so that only its
    // other polarity takes an inverter ahead of the AO221 gate.
    logic not_waiting_rise;
    logic not_waiting_fall;

    always_ff @(posedge register_clk) begin
      not_waiting_rise <= ~waiting_rise_next;
      not_waiting_fall <= ~waiting_fall_next;
    end

    assign wake = ~resting | ~not_waiting_rise & ~request_n | ~not_waiting_fall & request_n;

  end else begin : g_register

    assign wake = ~resting;

  end

endmodule
