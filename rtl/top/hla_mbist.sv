// -----------------------------------------------------------------------------
// hla_mbist.sv: memory BIST controller
// -----------------------------------------------------------------------------

module hla_mbist (
  input  logic         core_clk,
  input  logic         steady_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         mbist_req_async,
  output logic         mbist_done,
  output logic         mbist_pass,
  output logic         mbist_aborted,
  output logic         mbist_busy,
  output logic [31:0]  mbist_fail,

  output logic         mbist_hold,
  input  logic         engine_idle,

  output logic [3:0]   slice_bist_start,
  input  logic [3:0]   slice_bist_done,
  input  logic [23:0]  slice_bist_fail,
  input  logic [3:0]   slice_init_done,

  output logic         bist_active,
  output logic [3:0]   ks_enable,
  output logic         ks_write,
  output logic [7:0]   ks_addr,
  output logic [127:0] ks_wdata,
  output logic [3:0]   eq_write,
  output logic [3:0]   eq_read,
  output logic [5:0]   eq_addr,
  output logic [63:0]  eq_wdata,

  output logic         ks_check,
  output logic         eq_check,
  output logic         bist_expect,
  input  logic [3:0]   ks_mismatch,
  input  logic [3:0]   eq_mismatch,

  output logic         request,
  output logic         waiting_rise_next,
  output logic         waiting_fall_next,
  output logic         wake
);

  typedef enum logic [2:0] {
    WAIT_LOW = 3'd0,
    IDLE     = 3'd1,
    DRAIN    = 3'd2,
    TEST     = 3'd3,
    CLEAR    = 3'd4,
    DONE     = 3'd5
  } mbist_state_t;

  // Group gates of the registers without an enable
  logic group_clk;
  logic steady_group_clk;

  hla_icg u_group_gate (
    .clk        (core_clk),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (group_clk)
  );

  hla_icg u_steady_group_gate (
    .clk        (steady_clk),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (steady_group_clk)
  );

  // The request synchronizer has no reset, so that it still shows a request
  // held through rst_n when the controller leaves reset. It samples on the
  // steady clock, and a change of the request opens the controller's clock
  // through the state that it moves.
  hla_sync u_request_sync (
    .clk   (steady_group_clk),
    .rst_n (1'b1),
    .d     (mbist_req_async),
    .q     (request)
  );

  // slice status
  logic [3:0] slice_done;
  logic [3:0] slice_cleared;

  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      slice_done    <= 4'd0;
      slice_cleared <= 4'd0;
    end else begin
      slice_done    <= slice_bist_done;
      slice_cleared <= slice_init_done;
    end
  end

  // top SRAM engine
  logic       start;
  logic       top_done;
  logic [7:0] top_fail;

  hla_top_bist u_top_bist (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (start),
    .done        (top_done),
    .fail        (top_fail),
    .bist_active (bist_active),
    .ks_enable   (ks_enable),
    .ks_write    (ks_write),
    .ks_addr     (ks_addr),
    .ks_wdata    (ks_wdata),
    .eq_write    (eq_write),
    .eq_read     (eq_read),
    .eq_addr     (eq_addr),
    .eq_wdata    (eq_wdata),
    .ks_check    (ks_check),
    .eq_check    (eq_check),
    .bist_expect (bist_expect),
    .ks_mismatch (ks_mismatch),
    .eq_mismatch (eq_mismatch)
  );

  // sequence
  mbist_state_t state;
  mbist_state_t state_d;

  always_comb begin
    state_d = state;
    case (state)
      WAIT_LOW: if (!request)                state_d = IDLE;
      IDLE:     if (request)                 state_d = DRAIN;
      DRAIN:    if (engine_idle)             state_d = TEST;
      TEST:     if (&slice_done && top_done) state_d = CLEAR;
      CLEAR:    if (&slice_cleared)          state_d = DONE;
      DONE:     if (!request)                state_d = IDLE;
      default:                               state_d = state;
    endcase
  end

  // A request still high when rst_n ends is reported as aborted until it
  // has been seen low, and is never taken as a new run.
  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      state         <= WAIT_LOW;
      mbist_aborted <= 1'b0;
      mbist_busy    <= 1'b0;
      mbist_done    <= 1'b0;
      start         <= 1'b0;
    end else begin
      state         <= state_d;
      mbist_aborted <= state_d == WAIT_LOW;
      mbist_busy    <= state_d == DRAIN || state_d == TEST || state_d == CLEAR;
      mbist_done    <= state_d == DONE;
      start         <= state_d == TEST;
    end
  end

  assign mbist_hold       = mbist_busy;
  assign slice_bist_start = {4{start}};

  // A run from the drain to the clearing, and every change of state
  assign wake = mbist_busy | start | state_d != state;

  // Waiting states as the state register loads them, for the flags beside
  // the middle block's gate
  assign waiting_rise_next = rst_n && state_d == IDLE;
  assign waiting_fall_next = !rst_n || state_d == WAIT_LOW || state_d == DONE;

  // result
  always_ff @(posedge core_clk) begin
    if (state == TEST && state_d == CLEAR) begin
      mbist_fail <= {top_fail, slice_bist_fail};
    end
  end

  // Single flops with an enable of their own get no gate of their own in
  // synthesis, so they take the group gate of the registers without one.
  always_ff @(posedge group_clk) begin
    if (state == CLEAR && state_d == DONE) begin
      mbist_pass <= mbist_fail == 32'd0;
    end
  end

endmodule
