// -----------------------------------------------------------------------------
// hla_exp_monitor.sv: export AXI4-Stream sink and checker
// -----------------------------------------------------------------------------

module hla_exp_monitor (
  input  logic         core_clk,
  input  logic [255:0] exp_tdata,
  input  logic         exp_tvalid,
  input  logic         exp_tlast,
  output logic         exp_tready
);

  import hla_model_pkg::*;

  int     errors;
  longint cycle;
  bit     enabled;
  int     ready_percent;
  int     hold_low;
  longint exports_seen;
  longint exports_by_reason [4];
  longint exports_by_slice  [4][4];
  longint last_export_cycle;
  real    last_beat_ns;

  bit [255:0] beats [3];
  int         beat_index;
  bit         waiting;
  bit [256:0] waiting_value;

  initial begin
    exp_tready        = 1'b0;
    errors            = 0;
    cycle             = 0;
    enabled           = 0;
    ready_percent     = 100;
    hold_low          = 0;
    exports_seen      = 0;
    last_export_cycle = 0;
    last_beat_ns      = 0.0;
    beat_index        = 0;
    waiting           = 0;
    waiting_value     = '0;
    for (int r = 0; r < 4; r++) exports_by_reason[r] = 0;
    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r < 4; r++) exports_by_slice[s][r] = 0;
    end
    for (int b = 0; b < 3; b++) beats[b] = '0;
  end

  task automatic fail(string text);
    errors++;
    $display("ERROR %t export: %s", $realtime, text);
  endtask

  // ===========================================================================
  // Sink
  // ===========================================================================

  // exp_tready changes on the falling edge, and the outputs, which come from
  // registers, are read there for the handshake at the next rising edge.
  always @(negedge core_clk) begin
    cycle++;
    if (hold_low > 0) begin
      exp_tready = 1'b0;
      hold_low--;
    end else begin
      exp_tready = $urandom_range(1, 100) <= ready_percent;
    end

    if (enabled) begin
      if (waiting && !exp_tvalid) fail("exp_tvalid fell before its beat moved");
      if (waiting && exp_tvalid && {exp_tlast, exp_tdata} != waiting_value) fail("export beat changed while it waited");
      waiting       = exp_tvalid && !exp_tready;
      waiting_value = {exp_tlast, exp_tdata};
      if (exp_tvalid && exp_tready) begin
        last_beat_ns = $realtime;
        take_beat(exp_tdata, exp_tlast);
      end
    end else begin
      waiting    = 0;
      beat_index = 0;
    end
  end

  task automatic take_beat(input bit [255:0] data, input bit last);
    string problem;
    export_t record;
    beats[beat_index] = data;
    if (last != (beat_index == 2)) begin
      fail($sformatf("exp_tlast %0d on beat %0d of an export record", last, beat_index));
      beat_index = 0;
      return;
    end
    if (beat_index < 2) begin
      beat_index++;
      return;
    end
    beat_index = 0;
    record = {beats[2], beats[1], beats[0]};
    exports_seen++;
    exports_by_reason[record[169:168]]++;
    exports_by_slice[record[171:170]][record[169:168]]++;
    last_export_cycle = cycle;
    problem = engine_model.check_export(record);
    if (problem != "") fail(problem);
  endtask

  // ===========================================================================
  // Control
  // ===========================================================================

  // Partial records are dropped when a reset empties the export queue
  function void restart();
    beat_index = 0;
    waiting    = 0;
  endfunction

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while (engine_model.pending_exports() > 0 && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (engine_model.pending_exports() > 0) begin
      fail($sformatf("%0d expected exports missing after %0d cycles", engine_model.pending_exports(), limit));
      for (int s = 0; s < 4; s++) begin
        if (engine_model.expected[s].size() > 0) begin
          $display("    first missing: %s", engine_model.describe(engine_model.expected[s][0]));
        end
      end
    end
  endtask

endmodule
