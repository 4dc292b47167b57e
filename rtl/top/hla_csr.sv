// -----------------------------------------------------------------------------
// hla_csr.sv: AXI4-Lite register file on reg_clk
// -----------------------------------------------------------------------------

module hla_csr (
  input  logic        reg_clk,
  input  logic        rst_n,

  input  logic [11:0] csr_awaddr,
  input  logic        csr_awvalid,
  output logic        csr_awready,
  // bits 31:16 hold no register field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        csr_wvalid,
  output logic        csr_wready,
  output logic [1:0]  csr_bresp,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  input  logic [11:0] csr_araddr,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,
  output logic        csr_rvalid,
  input  logic        csr_rready,

  output logic [4:0]  cfg_bin_shift,
  output logic [15:0] cfg_sweep_interval,
  output logic [1:0]  cfg_age_limit,
  output logic        flush_toggle,
  output logic        snapshot_toggle,

  input  logic        flush_busy,
  input  logic        flush_done,
  input  logic        init_done,
  input  logic        mbist_active,
  input  logic [31:0] cnt_records,
  input  logic [31:0] cnt_hits,
  input  logic [31:0] cnt_inserts,
  input  logic [31:0] cnt_evictions,
  input  logic [31:0] cnt_ageouts,
  input  logic [31:0] cnt_flushed,
  input  logic [31:0] cnt_exports,
  input  logic [31:0] cnt_discards
);

  // register map
  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CTRL           = 12'h004;
  localparam logic [11:0] ADDR_STATUS         = 12'h008;
  localparam logic [11:0] ADDR_BIN_SHIFT      = 12'h00C;
  localparam logic [11:0] ADDR_SWEEP_INTERVAL = 12'h010;
  localparam logic [11:0] ADDR_AGE_LIMIT      = 12'h014;
  localparam logic [11:0] ADDR_CNT_RECORDS    = 12'h020;
  localparam logic [11:0] ADDR_CNT_HITS       = 12'h024;
  localparam logic [11:0] ADDR_CNT_INSERTS    = 12'h028;
  localparam logic [11:0] ADDR_CNT_EVICTIONS  = 12'h02C;
  localparam logic [11:0] ADDR_CNT_AGEOUTS    = 12'h030;
  localparam logic [11:0] ADDR_CNT_FLUSHED    = 12'h034;
  localparam logic [11:0] ADDR_CNT_EXPORTS    = 12'h038;
  localparam logic [11:0] ADDR_CNT_DISCARDS   = 12'h03C;

  localparam logic [31:0] ENGINE_ID           = 32'h484C_4101;
  localparam logic [4:0]  BIN_SHIFT_MAX       = 5'd24;
  localparam logic [1:0]  RESP_OKAY           = 2'b00;
  localparam logic [1:0]  RESP_SLVERR         = 2'b10;

  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [11:0] write_addr;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;
  logic [11:0] read_addr;
  logic [1:0]  response_wait;
  logic [4:0]  bin_shift;

  // channel handshakes
  logic aw_take;
  logic w_take;
  logic ar_take;

  assign aw_take = csr_awvalid && csr_awready;
  assign w_take  = csr_wvalid && csr_wready;
  assign ar_take = csr_arvalid && csr_arready;

  // A write runs once both halves are held. A read held together with any
  // part of a write waits until the write response has been taken, so that
  // it returns the new value.
  logic write_run;
  logic write_open;
  logic read_run;

  assign write_run  = aw_held && w_held;
  assign write_open = aw_held || w_held || response_wait != 2'd0 || csr_bvalid;
  assign read_run   = ar_held && !write_open;

  // Each write response waits three cycles after the write takes effect.
  // Within that time the core sees a toggle, copies the counters, raises
  // flush_busy and clears flush_done, so no later read can find them stale.
  logic aw_held_d;
  logic w_held_d;
  logic ar_held_d;
  logic [1:0] response_wait_d;
  logic bvalid_d;
  logic rvalid_d;
  logic busy_d;

  always_comb begin
    aw_held_d       = (aw_held || aw_take) && !write_run;
    w_held_d        = (w_held || w_take) && !write_run;
    ar_held_d       = (ar_held || ar_take) && !read_run;
    response_wait_d = write_run ? 2'd3 : response_wait - {1'b0, response_wait != 2'd0};
    bvalid_d        = (csr_bvalid && !csr_bready) || response_wait == 2'd1;
    rvalid_d        = (csr_rvalid && !csr_rready) || read_run;
    busy_d          = aw_held_d || w_held_d || ar_held_d || response_wait_d != 2'd0
                      || bvalid_d || rvalid_d;
  end

  // transaction control
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      aw_held       <= 1'b0;
      w_held        <= 1'b0;
      ar_held       <= 1'b0;
      response_wait <= 2'd0;
      csr_bvalid    <= 1'b0;
      csr_rvalid    <= 1'b0;
      csr_awready   <= 1'b0;
      csr_wready    <= 1'b0;
      csr_arready   <= 1'b0;
    end else begin
      aw_held       <= aw_held_d;
      w_held        <= w_held_d;
      ar_held       <= ar_held_d;
      response_wait <= response_wait_d;
      csr_bvalid    <= bvalid_d;
      csr_rvalid    <= rvalid_d;
      csr_awready   <= !busy_d || (w_held_d && !aw_held_d);
      csr_wready    <= !busy_d || (aw_held_d && !w_held_d);
      csr_arready   <= !busy_d;
    end
  end

  // request capture
  always_ff @(posedge reg_clk) begin
    if (aw_take) begin
      write_addr <= csr_awaddr;
    end
    if (w_take) begin
      write_data   <= csr_wdata[15:0];
      write_strobe <= csr_wstrb[1:0];
    end
    if (ar_take) begin
      read_addr <= csr_araddr;
    end
  end

  // write decode
  logic write_ctrl;
  logic write_bin_shift;
  logic write_sweep_interval;
  logic write_age_limit;

  assign write_ctrl           = write_run && write_addr == ADDR_CTRL;
  assign write_bin_shift      = write_run && write_addr == ADDR_BIN_SHIFT;
  assign write_sweep_interval = write_run && write_addr == ADDR_SWEEP_INTERVAL;
  assign write_age_limit      = write_run && write_addr == ADDR_AGE_LIMIT;

  // write response
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      csr_bresp <= RESP_OKAY;
    end else if (write_run) begin
      csr_bresp <= (write_ctrl || write_bin_shift || write_sweep_interval || write_age_limit)
                   ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // read-write registers
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      flush_toggle       <= 1'b0;
      snapshot_toggle    <= 1'b0;
      bin_shift          <= 5'd6;
      cfg_bin_shift      <= 5'd6;
      cfg_sweep_interval <= 16'd1024;
      cfg_age_limit      <= 2'd2;
    end else begin
      if (write_ctrl && write_strobe[0]) begin
        flush_toggle    <= flush_toggle ^ write_data[0];
        snapshot_toggle <= snapshot_toggle ^ write_data[1];
      end
      if (write_bin_shift && write_strobe[0]) begin
        bin_shift     <= write_data[4:0];
        cfg_bin_shift <= (write_data[4:0] > BIN_SHIFT_MAX) ? BIN_SHIFT_MAX : write_data[4:0];
      end
      if (write_sweep_interval && write_strobe[0]) begin
        cfg_sweep_interval[7:0] <= write_data[7:0];
      end
      if (write_sweep_interval && write_strobe[1]) begin
        cfg_sweep_interval[15:8] <= write_data[15:8];
      end
      if (write_age_limit && write_strobe[0]) begin
        cfg_age_limit <= write_data[1:0];
      end
    end
  end

  // read mux
  logic [31:0] read_value;
  logic        read_mapped;

  always_comb begin
    read_mapped = 1'b1;
    case (read_addr)
      ADDR_ID:             read_value = ENGINE_ID;
      ADDR_CTRL:           read_value = {31'd0, flush_busy};
      ADDR_STATUS:         read_value = {29'd0, mbist_active, flush_done, init_done};
      ADDR_BIN_SHIFT:      read_value = {27'd0, bin_shift};
      ADDR_SWEEP_INTERVAL: read_value = {16'd0, cfg_sweep_interval};
      ADDR_AGE_LIMIT:      read_value = {30'd0, cfg_age_limit};
      ADDR_CNT_RECORDS:    read_value = cnt_records;
      ADDR_CNT_HITS:       read_value = cnt_hits;
      ADDR_CNT_INSERTS:    read_value = cnt_inserts;
      ADDR_CNT_EVICTIONS:  read_value = cnt_evictions;
      ADDR_CNT_AGEOUTS:    read_value = cnt_ageouts;
      ADDR_CNT_FLUSHED:    read_value = cnt_flushed;
      ADDR_CNT_EXPORTS:    read_value = cnt_exports;
      ADDR_CNT_DISCARDS:   read_value = cnt_discards;
      default: begin
        read_value  = 32'd0;
        read_mapped = 1'b0;
      end
    endcase
  end

  // read response
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      csr_rresp <= RESP_OKAY;
    end else if (read_run) begin
      csr_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (read_run) begin
      csr_rdata <= read_value;
    end
  end

endmodule
