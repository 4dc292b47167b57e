// -----------------------------------------------------------------------------
// hla_tap.sv: IEEE 1149.1 TAP with MBIST registers
// -----------------------------------------------------------------------------

module hla_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        mbist_req,
  input  logic        mbist_done,
  input  logic        mbist_pass,
  input  logic        mbist_aborted,
  input  logic        mbist_busy,
  input  logic [31:0] mbist_fail
);

  // controller states, in the encoding of the standard's example
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR        = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR        = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  // instructions
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b0010;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b0011;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE    = 32'h1A70_0001;

  logic [3:0]  state;
  logic [3:0]  state_d;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [35:0] dr_shift;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_d = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_d = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_d = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_d = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_d = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_d = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_d = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_d = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_d = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_d = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_d = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_d = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_d = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_d = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_d = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_d = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // trst_n acts directly at assertion and release. tms is high while it is
  // released, so either outcome of a release near a tck edge is Test-Logic-Reset.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_d;
    end
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // The instruction and the BIST request change on the falling edge in
  // their update states, so that they take effect with tck stopped low.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  logic select_idcode;
  logic select_ctrl;
  logic select_status;

  assign select_idcode = instruction == IR_IDCODE;
  assign select_ctrl   = instruction == IR_MBIST_CTRL;
  assign select_status = instruction == IR_MBIST_STATUS;

  // status from the core domain
  logic done_sync;
  logic aborted_sync;
  logic busy_sync;

  hla_sync u_done_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (mbist_done),
    .q     (done_sync)
  );

  hla_sync u_aborted_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (mbist_aborted),
    .q     (aborted_sync)
  );

  hla_sync u_busy_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (mbist_busy),
    .q     (busy_sync)
  );

  // PASS and FAIL are stable while the core holds DONE, so they are
  // sampled directly, qualified by the synchronized DONE.
  logic [35:0] status_capture;

  assign status_capture = {mbist_fail & {32{done_sync}},
                           busy_sync,
                           aborted_sync,
                           mbist_pass & done_sync,
                           done_sync};

  // data registers share one shift register, cut to the selected length
  logic [35:0] dr_capture;
  logic [35:0] dr_next;

  always_comb begin
    if (select_idcode) begin
      dr_capture = {4'd0, IDCODE_VALUE};
    end else if (select_ctrl) begin
      dr_capture = {35'd0, mbist_req};
    end else if (select_status) begin
      dr_capture = status_capture;
    end else begin
      dr_capture = 36'd0;
    end
  end

  logic select_one_bit;

  assign select_one_bit = !select_idcode && !select_status;
  assign dr_next        = {tdi,
                           dr_shift[35:33],
                           select_idcode ? tdi : dr_shift[32],
                           dr_shift[31:2],
                           select_one_bit ? tdi : dr_shift[1]};

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_next;
    end
  end

  // BIST request
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_req <= 1'b0;
    end else if (state == UPDATE_DR && select_ctrl) begin
      mbist_req <= dr_shift[0];
    end
  end

  // test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
