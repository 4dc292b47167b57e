// -----------------------------------------------------------------------------
// hla_tap_driver.sv: IEEE 1149.1 TAP controller driver
// -----------------------------------------------------------------------------

module hla_tap_driver (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  import hla_stim_pkg::*;

  localparam int OPERATION_IR    = 0;
  localparam int OPERATION_DR    = 1;
  localparam int OPERATION_SHIFT = 2;
  localparam int OPERATION_IDLE  = 3;

  int errors = 0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  task automatic fail(string text);
    errors++;
    $display("ERROR %t tap: %s", $realtime, text);
  endtask

  // Pins set directly, for trst_n release and a stopped tck
  function void set_pins(input bit tms_value, input bit tdi_value);
    tms = tms_value;
    tdi = tdi_value;
  endfunction

  // One tck cycle. tms and tdi change 1 ns after the falling edge, and tdo
  // is read there, so it is the bit that the next rising edge shifts out.
  task automatic clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    #1;
    tdo_value = tdo;
    tms = tms_value;
    tdi = tdi_value;
  endtask

  // ===========================================================================
  // Operations
  // ===========================================================================

  // One process runs every scan, so that the sequences exist once
  bit        request_pending = 0;
  int        request_operation;
  int        request_length;
  bit [63:0] request_data;
  bit [63:0] answer_data;

  // Rising tck edges of the last scan: the one that leaves Capture-DR, and
  // the one that enters Update-IR or Update-DR
  real capture_ns = 0.0;
  real update_ns  = 0.0;

  task automatic operate(input int operation, input int length, input bit [63:0] data_in, output bit [63:0] data_out);
    wait (!request_pending);
    request_operation = operation;
    request_length    = length;
    request_data      = data_in;
    request_pending   = 1;
    wait (!request_pending);
    data_out = answer_data;
  endtask

  initial begin
    forever begin
      wait (request_pending);
      serve();
      request_pending = 0;
    end
  end

  // IR and DR scans start and end in Run-Test/Idle. The shift leaves on its
  // last bit, then updates.
  task automatic serve();
    bit unused;
    answer_data = '0;
    case (request_operation)
      OPERATION_IR: begin
        clock(1'b1, 1'b0, unused);
        clock(1'b1, 1'b0, unused);
        clock(1'b0, 1'b0, unused);
        clock(1'b0, 1'b0, unused);
      end
      OPERATION_DR: begin
        clock(1'b1, 1'b0, unused);
        clock(1'b0, 1'b0, unused);
        clock(1'b0, 1'b0, unused);
        @(posedge tck);
        capture_ns = $realtime;
      end
      OPERATION_IDLE: begin
        for (int i = 0; i < request_length; i++) clock(1'b0, 1'b0, unused);
        return;
      end
      default: ;
    endcase
    for (int i = 0; i < request_length; i++) begin
      clock(i == request_length - 1, request_data[i], answer_data[i]);
    end
    clock(1'b1, 1'b0, unused);
    @(posedge tck);
    update_ns = $realtime;
    clock(1'b0, 1'b0, unused);
  endtask

  task automatic idle(input int cycles);
    bit [63:0] unused;
    operate(OPERATION_IDLE, cycles, '0, unused);
  endtask

  // From Shift-IR or Shift-DR
  task automatic shift(input int length, input bit [63:0] data_in, output bit [63:0] data_out);
    operate(OPERATION_SHIFT, length, data_in, data_out);
  endtask

  task automatic ir_scan_bits(input int length, input bit [63:0] data_in, output bit [63:0] data_out);
    operate(OPERATION_IR, length, data_in, data_out);
  endtask

  task automatic dr_scan(input int length, input bit [63:0] data_in, output bit [63:0] data_out);
    operate(OPERATION_DR, length, data_in, data_out);
  endtask

  // ===========================================================================
  // Instructions
  // ===========================================================================

  task automatic select(input bit [3:0] instruction);
    bit [63:0] captured;
    ir_scan_bits(4, {60'd0, instruction}, captured);
    if (captured[3:0] != 4'b0001) fail($sformatf("Capture-IR gave %b, not 0001", captured[3:0]));
  endtask

  task automatic read_idcode(output bit [31:0] idcode);
    bit [63:0] out;
    select(IR_IDCODE);
    dr_scan(32, 64'($urandom), out);
    idcode = out[31:0];
  endtask

  task automatic mbist_request(input bit request, output bit previous);
    bit [63:0] out;
    select(IR_MBIST_CTRL);
    dr_scan(1, {63'd0, request}, out);
    previous = out[0];
  endtask

  task automatic mbist_status(output bit [35:0] status);
    bit [63:0] out;
    select(IR_MBIST_STATUS);
    dr_scan(36, 64'($urandom), out);
    status = out[35:0];
  endtask

  // Status again without a new instruction scan
  task automatic mbist_status_again(output bit [35:0] status);
    bit [63:0] out;
    dr_scan(36, 64'($urandom), out);
    status = out[35:0];
  endtask

  // DONE, PASS, ABORTED and BUSY alone, in a scan a quarter as long
  task automatic mbist_flags(output bit [3:0] flags);
    bit [63:0] out;
    dr_scan(4, 64'($urandom), out);
    flags = out[3:0];
  endtask

endmodule
