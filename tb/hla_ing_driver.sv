// -----------------------------------------------------------------------------
// hla_ing_driver.sv: ingress AXI4-Stream source
// -----------------------------------------------------------------------------

module hla_ing_driver (
  input  logic         core_clk,
  output logic [255:0] ing_tdata,
  output logic         ing_tvalid,
  output logic         ing_tlast,
  input  logic         ing_tready
);

  import hla_model_pkg::*;

  // Beats waiting, each with the idle cycles that go before it
  bit [255:0] beat_data [$];
  bit         beat_last [$];
  int         beat_gap  [$];

  int     errors;
  longint cycle;
  longint beats_accepted;
  longint records_accepted;
  longint ready_low_cycles;
  bit     enabled;
  bit     hold_ready;
  bit     presenting;
  bit     moving;
  bit     forget_pending;

  initial begin
    ing_tdata        = '0;
    ing_tvalid       = 1'b0;
    ing_tlast        = 1'b0;
    errors           = 0;
    cycle            = 0;
    beats_accepted   = 0;
    records_accepted = 0;
    ready_low_cycles = 0;
    enabled          = 0;
    hold_ready       = 0;
    presenting       = 0;
    moving           = 0;
    forget_pending   = 0;
  end

  task automatic fail(string text);
    errors++;
    $display("ERROR %t ingress: %s", $realtime, text);
  endtask

  // ===========================================================================
  // Drive
  // ===========================================================================

  // Inputs change on the falling edge. ing_tready comes from a register, so
  // the level seen here is the one that the next rising edge samples.
  always @(negedge core_clk) begin
    cycle++;
    if (moving) begin
      beat_data.pop_front();
      beat_last.pop_front();
      beat_gap.pop_front();
      presenting = 0;
      moving     = 0;
    end

    if (!presenting && beat_data.size() > 0) begin
      if (beat_gap[0] > 0) begin
        beat_gap[0]--;
      end else begin
        presenting = 1;
      end
    end

    ing_tvalid = presenting;
    if (presenting) begin
      ing_tdata = beat_data[0];
      ing_tlast = beat_last[0];
    end else begin
      ing_tdata = {8{$urandom}};
      ing_tlast = 1'($urandom);
    end

    if (!ing_tready) ready_low_cycles++;
    if (hold_ready && !ing_tready) fail("ing_tready dropped under a sustained record every two cycles");

    moving = presenting && ing_tready;
    // A BIST run forgets every flow before ingress opens again
    if (moving && forget_pending) begin
      engine_model.forget();
      forget_pending = 0;
    end
    if (moving) begin
      beats_accepted++;
      if (enabled && engine_model.ingress_beat(ing_tdata, ing_tlast)) records_accepted++;
    end
  end

  // ===========================================================================
  // Queue
  // ===========================================================================

  task automatic push_beat(input bit [255:0] data, input bit last, input int gap);
    beat_data.push_back(data);
    beat_last.push_back(last);
    beat_gap.push_back(gap);
  endtask

  task automatic push_record(input bit [511:0] record, input int gap);
    push_beat(record[255:0], 1'b0, gap);
    push_beat(record[511:256], 1'b1, 0);
  endtask

  function int pending();
    return beat_data.size();
  endfunction

  // Beats not yet on the bus are dropped; one that is stays until it moves
  function void drop_waiting();
    while (beat_data.size() > (presenting ? 1 : 0)) begin
      void'(beat_data.pop_back());
      void'(beat_last.pop_back());
      void'(beat_gap.pop_back());
    end
  endfunction

  task automatic wait_empty(input int limit);
    int waited;
    waited = 0;
    while (beat_data.size() > 0 && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (beat_data.size() > 0) fail($sformatf("%0d beats still waiting after %0d cycles", beat_data.size(), limit));
  endtask

  // Keeps the queue a few records ahead of the bus
  task automatic wait_room(input int beats);
    while (beat_data.size() >= beats) @(negedge core_clk);
  endtask

endmodule
