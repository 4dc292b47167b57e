// -----------------------------------------------------------------------------
// hla_axil_master.sv: AXI4-Lite master for the register file
// -----------------------------------------------------------------------------

module hla_axil_master (
  input  logic        reg_clk,
  input  logic        core_clk,
  output logic [11:0] csr_awaddr,
  output logic        csr_awvalid,
  input  logic        csr_awready,
  output logic [31:0] csr_wdata,
  output logic [3:0]  csr_wstrb,
  output logic        csr_wvalid,
  input  logic        csr_wready,
  input  logic [1:0]  csr_bresp,
  input  logic        csr_bvalid,
  output logic        csr_bready,
  output logic [11:0] csr_araddr,
  output logic        csr_arvalid,
  input  logic        csr_arready,
  input  logic [31:0] csr_rdata,
  input  logic [1:0]  csr_rresp,
  input  logic        csr_rvalid,
  output logic        csr_rready
);

  int     errors         = 0;
  int     timeout        = 300;
  int     response_delay = 0;
  longint edges          = 0;
  longint aw_edge        = 0;
  longint w_edge         = 0;
  longint ar_edge        = 0;
  longint b_edge         = 0;
  longint r_edge         = 0;

  initial begin
    csr_awaddr  = '0;
    csr_awvalid = 1'b0;
    csr_wdata   = '0;
    csr_wstrb   = '0;
    csr_wvalid  = 1'b0;
    csr_bready  = 1'b0;
    csr_araddr  = '0;
    csr_arvalid = 1'b0;
    csr_rready  = 1'b0;
  end

  always @(posedge reg_clk) edges <= edges + 1;

  // Inputs change half a core_clk cycle after the reg_clk edge, and every
  // handshake is decided there from the ready and valid levels that the next
  // reg_clk edge will sample.
  task automatic step();
    @(posedge reg_clk);
    @(negedge core_clk);
  endtask

  task automatic fail(string text);
    errors++;
    $display("ERROR %t axi4-lite: %s", $realtime, text);
  endtask

  // ===========================================================================
  // Transfers
  // ===========================================================================

  // ===========================================================================
  // Requests
  // ===========================================================================

  // One process serves every transfer, so that the sequence below exists
  // once however many places start a transfer.
  bit        request_pending = 0;
  bit        request_abort   = 0;
  bit [11:0] request_waddr;
  bit [31:0] request_wdata;
  bit [3:0]  request_wstrb;
  int        request_aw_delay;
  int        request_w_delay;
  bit [11:0] request_raddr;
  int        request_ar_delay;
  bit [1:0]  answer_bresp;
  bit [31:0] answer_rdata;
  bit [1:0]  answer_rresp;

  // One write and an optional read, each channel started after its own delay
  // in reg_clk cycles. A negative delay leaves the channel out.
  task automatic transfer(input bit [11:0] waddr, input bit [31:0] wdata, input bit [3:0] wstrb,
                          input int aw_delay, input int w_delay, input bit [11:0] raddr, input int ar_delay,
                          output bit [1:0] bresp, output bit [31:0] rdata, output bit [1:0] rresp);
    wait (!request_pending);
    request_waddr    = waddr;
    request_wdata    = wdata;
    request_wstrb    = wstrb;
    request_aw_delay = aw_delay;
    request_w_delay  = w_delay;
    request_raddr    = raddr;
    request_ar_delay = ar_delay;
    request_pending  = 1;
    wait (!request_pending);
    bresp = answer_bresp;
    rdata = answer_rdata;
    rresp = answer_rresp;
  endtask

  initial begin
    forever begin
      wait (request_pending);
      serve();
      request_abort   = 0;
      request_pending = 0;
    end
  end

  task automatic serve();
    bit   aw_done, w_done, b_done, ar_done, r_done;
    bit   aw_move, w_move, b_move, ar_move, r_move;
    bit   b_seen, r_seen;
    bit [1:0] b_held;
    bit [33:0] r_held;
    int   cycle;
    int   b_wait;
    int   r_wait;

    aw_done = request_aw_delay < 0;
    w_done  = request_w_delay < 0;
    b_done  = request_aw_delay < 0 && request_w_delay < 0;
    ar_done = request_ar_delay < 0;
    r_done  = request_ar_delay < 0;
    b_seen  = 0;
    r_seen  = 0;
    b_wait  = 0;
    r_wait  = 0;
    answer_bresp = 2'b11;
    answer_rresp = 2'b11;
    answer_rdata = '0;
    cycle   = 0;
    step();

    while (!(b_done && r_done)) begin
      if (request_abort) begin
        cancel();
        return;
      end

      // Drive
      if (!aw_done && cycle >= request_aw_delay && !csr_awvalid) begin
        csr_awaddr  = request_waddr;
        csr_awvalid = 1'b1;
      end
      if (!w_done && cycle >= request_w_delay && !csr_wvalid) begin
        csr_wdata  = request_wdata;
        csr_wstrb  = request_wstrb;
        csr_wvalid = 1'b1;
      end
      if (!ar_done && cycle >= request_ar_delay && !csr_arvalid) begin
        csr_araddr  = request_raddr;
        csr_arvalid = 1'b1;
      end
      csr_bready = !b_done && csr_bvalid && b_wait >= response_delay;
      csr_rready = !r_done && csr_rvalid && r_wait >= response_delay;

      // Responses hold until taken
      if (b_seen && !csr_bvalid) fail("bvalid fell before bready");
      if (b_seen && csr_bvalid && csr_bresp != b_held) fail("bresp changed while bvalid waited");
      if (r_seen && !csr_rvalid) fail("rvalid fell before rready");
      if (r_seen && csr_rvalid && {csr_rresp, csr_rdata} != r_held) fail("read data changed while rvalid waited");
      if (csr_bvalid && !b_done && !(aw_done && w_done)) fail("write response before the address and data were taken");

      // Handshakes at the next reg_clk edge
      aw_move = csr_awvalid && csr_awready;
      w_move  = csr_wvalid && csr_wready;
      ar_move = csr_arvalid && csr_arready;
      b_move  = csr_bvalid && csr_bready;
      r_move  = csr_rvalid && csr_rready;
      if (b_move) answer_bresp = csr_bresp;
      if (r_move) begin
        answer_rdata = csr_rdata;
        answer_rresp = csr_rresp;
      end
      b_seen = csr_bvalid && !csr_bready && !b_done;
      r_seen = csr_rvalid && !csr_rready && !r_done;
      b_held = csr_bresp;
      r_held = {csr_rresp, csr_rdata};
      if (csr_bvalid && !b_done) b_wait++;
      if (csr_rvalid && !r_done) r_wait++;

      step();
      cycle++;
      if (aw_move) begin
        aw_done     = 1;
        aw_edge     = edges;
        csr_awvalid = 1'b0;
        csr_awaddr  = 12'($urandom);
      end
      if (w_move) begin
        w_done     = 1;
        w_edge     = edges;
        csr_wvalid = 1'b0;
        csr_wdata  = $urandom;
        csr_wstrb  = 4'($urandom);
      end
      if (ar_move) begin
        ar_done     = 1;
        ar_edge     = edges;
        csr_arvalid = 1'b0;
        csr_araddr  = 12'($urandom);
      end
      if (b_move) begin
        b_done = 1;
        b_edge = edges;
      end
      if (r_move) begin
        r_done = 1;
        r_edge = edges;
      end
      if (cycle > timeout) begin
        fail($sformatf("no response after %0d reg_clk cycles (write %h read %h)", timeout, request_waddr,
                       request_raddr));
        cancel();
        return;
      end
    end
    csr_bready = 1'b0;
    csr_rready = 1'b0;
  endtask

  task automatic write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb, output bit [1:0] resp);
    bit [31:0] unused_data;
    bit [1:0]  unused_resp;
    transfer(addr, data, strb, 0, 0, '0, -1, resp, unused_data, unused_resp);
  endtask

  task automatic read(input bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp);
    bit [1:0] unused_resp;
    transfer('0, '0, '0, -1, -1, addr, 0, unused_resp, data, resp);
  endtask

  // ===========================================================================
  // Checked accesses
  // ===========================================================================

  task automatic expect_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb,
                              input bit [1:0] want_resp);
    bit [1:0] resp;
    write(addr, data, strb, resp);
    if (resp != want_resp) fail($sformatf("write %h: bresp %0d, expected %0d", addr, resp, want_resp));
  endtask

  task automatic expect_read(input bit [11:0] addr, input bit [31:0] mask, input bit [31:0] want,
                             input bit [1:0] want_resp);
    bit [31:0] data;
    bit [1:0]  resp;
    read(addr, data, resp);
    if (resp != want_resp) fail($sformatf("read %h: rresp %0d, expected %0d", addr, resp, want_resp));
    if ((data & mask) != (want & mask)) begin
      fail($sformatf("read %h: %h, expected %h under mask %h", addr, data, want, mask));
    end
  endtask

  // Drops every valid after a transfer was cut short by a reset
  function void cancel();
    csr_awvalid = 1'b0;
    csr_wvalid  = 1'b0;
    csr_arvalid = 1'b0;
    csr_bready  = 1'b0;
    csr_rready  = 1'b0;
  endfunction

  // Ends a transfer whose caller was stopped
  task automatic abort();
    if (request_pending) begin
      request_abort = 1;
      wait (!request_pending);
    end
  endtask

endmodule
