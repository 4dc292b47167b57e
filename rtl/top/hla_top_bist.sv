// -----------------------------------------------------------------------------
// hla_top_bist.sv: March C- engine for the key store and export queue
// -----------------------------------------------------------------------------

module hla_top_bist (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  output logic         done,
  output logic [7:0]   fail,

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
  input  logic [3:0]   eq_mismatch
);

  // March C- elements 0 to 5: w0, up r0 w1, up r1 w0, down r0 w1,
  // down r1 w0, r0
  localparam logic [2:0] ELEMENT_W0         = 3'd0;
  localparam logic [2:0] ELEMENT_UP_R1_W0   = 3'd2;
  localparam logic [2:0] ELEMENT_DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] ELEMENT_DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] ELEMENT_R0         = 3'd5;

  // Group gate of the registers without an enable
  logic group_clk;

  hla_icg u_group_gate (
    .clk        (core_clk),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (group_clk)
  );

  logic       running;
  logic [2:0] element;
  logic [7:0] address;
  logic       write;
  logic       value;
  logic       eq_write_q;
  logic       eq_read_q;

  // Every cycle of a run is one access to every SRAM in range, so the
  // key store enable is the run flag itself.
  assign bist_active = running;
  assign ks_enable   = {4{running}};
  assign ks_write    = write;
  assign ks_addr     = address;
  assign ks_wdata    = {128{value}};
  assign eq_write    = {4{eq_write_q}};
  assign eq_read     = {4{eq_read_q}};
  assign eq_addr     = address[5:0];
  assign eq_wdata    = {64{value}};

  // element properties
  logic [2:0] element_next;
  logic       element_down;
  logic       element_pair;
  logic       element_reads_one;
  logic       next_down;
  logic       next_reads_one;

  always_comb begin
    element_next      = element + 3'd1;
    element_down      = element == ELEMENT_DOWN_R0_W1 || element == ELEMENT_DOWN_R1_W0;
    element_pair      = element != ELEMENT_W0 && element != ELEMENT_R0;
    element_reads_one = element == ELEMENT_UP_R1_W0 || element == ELEMENT_DOWN_R1_W0;
    next_down         = element_next == ELEMENT_DOWN_R0_W1 || element_next == ELEMENT_DOWN_R1_W0;
    next_reads_one    = element_next == ELEMENT_UP_R1_W0 || element_next == ELEMENT_DOWN_R1_W0;
  end

  // next access
  logic       launch;
  logic       address_last;
  logic       running_d;
  logic [2:0] element_d;
  logic [7:0] address_d;
  logic       write_d;
  logic       value_d;
  logic       ks_fold;

  assign launch       = start && !running && !ks_check && !ks_fold && !done;
  assign address_last = element_down ? address == 8'd0 : address == 8'hFF;

  always_comb begin
    running_d = running;
    element_d = element;
    address_d = address;
    write_d   = write;
    value_d   = value;

    if (launch) begin
      running_d = 1'b1;
      element_d = ELEMENT_W0;
      address_d = 8'd0;
      write_d   = 1'b1;
      value_d   = 1'b0;
    end else if (running) begin
      if (element_pair && !write) begin
        write_d = 1'b1;
        value_d = !value;
      end else if (!address_last) begin
        address_d = element_down ? address - 8'd1 : address + 8'd1;
        write_d   = element == ELEMENT_W0;
        value_d   = element_reads_one;
      end else if (element != ELEMENT_R0) begin
        element_d = element_next;
        address_d = next_down ? 8'hFF : 8'd0;
        write_d   = 1'b0;
        value_d   = next_reads_one;
      end else begin
        running_d = 1'b0;
      end
    end
  end

  // access registers
  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      eq_write_q <= 1'b0;
      eq_read_q  <= 1'b0;
    end else begin
      running    <= running_d;
      eq_write_q <= running_d && write_d && address_d[7:6] == 2'd0;
      eq_read_q  <= running_d && !write_d && address_d[7:6] == 2'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (running_d) begin
      element <= element_d;
      address <= address_d;
      write   <= write_d;
    end
  end

  // Single flops with an enable of their own get no gate of their own in
  // synthesis, so they take the group gate of the registers without one.
  always_ff @(posedge group_clk) begin
    if (running_d) begin
      value <= value_d;
    end
  end

  // Read data is valid only in the cycle after the SRAM samples the read,
  // which is the second cycle after the access registers load. In that
  // cycle the key store and the export queue register partial flags next to
  // their SRAMs, and the flags are folded into the fail bits one cycle later.
  // The export queue's accesses and compare controls pass through a register
  // stage beside its register files, so its flags come one cycle after the
  // key store's and are folded one cycle later.
  logic eq_late;
  logic eq_fold;

  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      ks_check <= 1'b0;
      eq_check <= 1'b0;
      ks_fold  <= 1'b0;
      eq_late  <= 1'b0;
      eq_fold  <= 1'b0;
    end else begin
      ks_check <= running && !write;
      eq_check <= eq_read_q;
      ks_fold  <= ks_check;
      eq_late  <= eq_check;
      eq_fold  <= eq_late;
    end
  end

  always_ff @(posedge group_clk) begin
    if (running && !write) begin
      bist_expect <= value;
    end
  end

  // fail bits and completion
  always_ff @(posedge group_clk) begin
    if (launch) begin
      fail <= 8'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (ks_fold && ks_mismatch[i]) begin
          fail[i] <= 1'b1;
        end
        if (eq_fold && eq_mismatch[i]) begin
          fail[4 + i] <= 1'b1;
        end
      end
    end
  end

  // The last read of the run is folded in the one cycle where a fold is
  // pending while no access and no compare runs. The export queue's last
  // read comes 192 accesses before the key store's, at the end of the final
  // element, so its late folds are over by then.
  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= start && (done || (ks_fold && !ks_check && !running));
    end
  end

endmodule
