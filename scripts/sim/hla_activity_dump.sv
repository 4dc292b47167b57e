// -----------------------------------------------------------------------------
// hla_activity_dump.sv: SAIF activity over one window of a bench run
// -----------------------------------------------------------------------------

// Bound into hla_tb. With +saif=FILE, +saif_from_ns and +saif_to_ns the run
// dumps from the first time and ends at the second. Verilator's SAIF keeps
// counting after $dumpoff, so the run is ended instead.
module hla_activity_dump;

  string file;
  real   from_ns;
  real   to_ns;

  initial begin
    if ($value$plusargs("saif=%s", file)) begin
      if (!$value$plusargs("saif_from_ns=%f", from_ns) || !$value$plusargs("saif_to_ns=%f", to_ns)) begin
        $display("ERROR activity: +saif needs +saif_from_ns and +saif_to_ns");
        $finish;
      end
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, hla_tb.dut);
      #(to_ns - from_ns);
      $display("ACTIVITY %s from %0.1f to %0.1f ns", file, from_ns, to_ns);
      $dumpflush;
      $finish;
    end
  end

endmodule

bind hla_tb hla_activity_dump u_activity ();
