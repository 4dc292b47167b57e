// -----------------------------------------------------------------------------
// hla_keystore.sv: flow keys per slot and pending record keys
// -----------------------------------------------------------------------------

module hla_keystore
  import hla_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               key_push,
  input  logic [1:0]                         key_slice,
  input  logic [KEY_W-1:0]                   key,
  output logic [SLICES-1:0]                  key_full,
  output logic [SLICES-1:0][1:0]             undecided,

  input  logic [SLICES-1:0]                  busy,
  input  logic [SLICES-1:0]                  rsp_dec_valid,
  input  logic [SLICES-1:0][2:0]             rsp_dec_kind,
  input  logic [SLICES-1:0][SLOT_W-1:0]      rsp_dec_slot,
  output logic [SLICES-1:0]                  dec_valid,
  output logic [SLICES-1:0][2:0]             dec_kind,
  output logic [SLICES-1:0]                  dec_export,

  output logic [SLICES-1:0]                  old_valid,
  output logic [SLICES-1:0][KEY_W-1:0]       old_key,
  output logic [SLICES-1:0][1:0]             old_reason,
  output logic [SLICES-1:0][SLOT_W-1:0]      old_slot,

  input  logic                               bist_active,
  input  logic [SLICES-1:0]                  ks_enable,
  input  logic                               ks_write,
  input  logic [7:0]                         ks_addr,
  input  logic [ROW_W-1:0]                   ks_wdata,
  input  logic                               ks_check,
  input  logic                               bist_expect,
  output logic [SLICES-1:0]                  ks_mismatch,

  output logic                               idle,
  output logic                               wake
);

  localparam int DEPTH   = 3;
  localparam int CHECK_W = 16;
  localparam int CHECKS  = ROW_W / CHECK_W;

  logic [SLICES-1:0] slice_idle;

  // Group gate of the registers without an enable
  logic group_clk;

  hla_icg u_group_gate (
    .clk        (clk),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (group_clk)
  );

  for (genvar s = 0; s < SLICES; s++) begin : g_slice

    // -------------------------------------------------------------------------
    // Decision port registers
    // -------------------------------------------------------------------------

    logic [SLOT_W-1:0] dec_slot;

    always_ff @(posedge group_clk) begin
      dec_valid[s] <= rsp_dec_valid[s];
    end

    // A decision only comes while the slice holds a credit, so that enables
    // the registers and the pins still go straight into them.
    always_ff @(posedge clk) begin
      if (busy[s]) begin
        dec_kind[s] <= rsp_dec_kind[s];
        dec_slot    <= rsp_dec_slot[s];
      end
    end

    // -------------------------------------------------------------------------
    // Keys of records sent and not yet decided
    // -------------------------------------------------------------------------

    logic [DEPTH-1:0][KEY_W-1:0] pending;
    logic [1:0]                  write_index;
    logic [1:0]                  read_index;
    logic [1:0]                  write_next;
    logic [1:0]                  read_next;
    logic [1:0]                  key_count;
    logic                        push;
    logic                        pop;

    assign push = key_push & key_slice == 2'(s);

    always_ff @(posedge clk) begin
      if (push) begin
        pending[write_index] <= key;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_index <= '0;
        read_index  <= '0;
      end else begin
        if (push) begin
          write_index <= write_next;
        end
        if (pop) begin
          read_index <= read_next;
        end
      end
    end

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        key_count <= '0;
      end else begin
        key_count <= key_count + 2'(push) - 2'(pop);
      end
    end

    assign write_next = (write_index == 2'(DEPTH - 1)) ? '0 : write_index + 1'b1;
    assign read_next  = (read_index == 2'(DEPTH - 1)) ? '0 : read_index + 1'b1;

    // a key decided in this cycle frees its place for a record sent now
    assign key_full[s] = key_count - 2'(pop) == 2'(DEPTH);

    // -------------------------------------------------------------------------
    // Slot access
    // -------------------------------------------------------------------------

    // An eviction reads the old key in the decision cycle and writes the new
    // one in the next. No decision follows a record's decision directly, so
    // the single port is free for that write.
    logic              insert;
    logic              export_read;
    logic              write_pending;
    logic              read_pending;
    logic              enable;
    logic              write;
    logic [7:0]        addr;
    logic [ROW_W-1:0]  wdata;
    logic [ROW_W-1:0]  rdata;

    assign insert      = dec_valid[s] & dec_kind[s] == DEC_INSERT;
    assign export_read = dec_valid[s] & (dec_kind[s] == DEC_EVICT | dec_kind[s] == DEC_AGEOUT
                                       | dec_kind[s] == DEC_FLUSH);

    assign dec_export[s] = export_read;

    assign pop = (dec_valid[s] & dec_kind[s] == DEC_HIT) | insert | write_pending;

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        write_pending <= 1'b0;
        read_pending  <= 1'b0;
      end else begin
        write_pending <= dec_valid[s] & dec_kind[s] == DEC_EVICT;
        read_pending  <= export_read;
      end
    end

    always_ff @(posedge clk) begin
      if (export_read) begin
        old_slot[s]   <= dec_slot;
        old_reason[s] <= (dec_kind[s] == DEC_EVICT)  ? REASON_EVICT
                       : (dec_kind[s] == DEC_AGEOUT) ? REASON_AGEOUT : REASON_FLUSH;
      end
    end

    // BIST port mux
    assign enable = bist_active ? ks_enable[s] : insert | export_read | write_pending;
    assign write  = bist_active ? ks_write     : insert | write_pending;
    assign addr   = bist_active ? ks_addr      : write_pending ? old_slot[s] : dec_slot;
    assign wdata  = bist_active ? ks_wdata     : ROW_W'(pending[read_index]);

    // SRAM clock, opened by its accesses
    logic sram_clk;

    hla_icg u_sram_gate (
      .clk        (clk),
      .enable     (enable),
      .test_enable(scan_en),
      .gated_clk  (sram_clk)
    );

    hla_sram_256x128 u_sram (
      .clk   (sram_clk),
      .enable(enable),
      .write (write),
      .addr  (addr),
      .wdata (wdata),
      .rdata (rdata)
    );

    // an eviction's key waits one cycle after its decision
    assign undecided[s] = key_count - 2'(write_pending);

    // read data is only valid in the cycle after the read
    assign old_valid[s] = read_pending;
    assign old_key[s]   = rdata[KEY_W-1:0];

    // BIST compare, first OR level beside the SRAM
    logic [CHECKS-1:0] bist_flags;

    always_ff @(posedge clk) begin
      if (ks_check) begin
        for (int c = 0; c < CHECKS; c++) begin
          bist_flags[c] <= |(rdata[c*CHECK_W +: CHECK_W] ^ {CHECK_W{bist_expect}});
        end
      end
    end

    assign ks_mismatch[s] = |bist_flags;

    assign slice_idle[s] = key_count == '0 & ~dec_valid[s] & ~write_pending & ~read_pending;
  end

  assign idle = &slice_idle;
  assign wake = ~idle;

endmodule
