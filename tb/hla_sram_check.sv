// -----------------------------------------------------------------------------
// hla_sram_check.sv: SRAM write and root-gate checks bound into the engine
// -----------------------------------------------------------------------------

// The SRAM wrappers are flattened in mutant and netlist builds, so the write
// check is bound to the macro inside each wrapper, which every build keeps.
// The macro's number (as the FAIL bits of MBIST_STATUS) comes from its
// instance path and gives its group, slice and way, bank or file.

module hla_write_check #(
  parameter int WORDS = 256
) (
  input logic         clk,
  input logic         write,
  input logic         read,
  input logic [7:0]   addr,
  input logic [127:0] wdata
);

  import hla_check_pkg::*;

  localparam int FLOW_TABLE = 0;
  localparam int SKETCH     = 1;
  localparam int KEY_STORE  = 2;
  localparam int QUEUE      = 3;

  int    number;
  int    group;
  int    slice;
  int    index;
  string name;

  initial begin
    number = hla_fault_pkg::sram_number($sformatf("%m"));
    slice  = number / 6;
    index  = number % 6;
    if (number < 0) begin
      group = -1;
      name  = $sformatf("%m");
    end else if (number < 24 && index < 2) begin
      group = FLOW_TABLE;
      name  = $sformatf("slice %0d way %0d", slice, index);
    end else if (number < 24) begin
      group = SKETCH;
      index = index - 2;
      name  = $sformatf("slice %0d bank %0d", slice, index);
    end else if (number < 28) begin
      group = KEY_STORE;
      slice = number - 24;
      name  = $sformatf("key store %0d", slice);
    end else begin
      group = QUEUE;
      index = number - 28;
      name  = $sformatf("export queue %0d", index);
    end
  end

  // ===========================================================================
  // State of this SRAM
  // ===========================================================================

  // Flow table: the words last written, and the clearing's next set (WORDS
  // once no clearing is under way). Export queue: the next row's address
  // (-1 when any row may come next) and the rows written and not yet read.
  // A clearing always starts at set 0, and a queue always restarts at row
  // 0, so either is taken as a new start there. That covers the engine's
  // own short reset when test_mode falls, which no port shows.
  logic [63:0] shadow [WORDS];
  bit          known  [WORDS];
  int          clear_next;
  int          releases_seen;
  int          next_row;
  int          rows_held;

  initial begin
    for (int a = 0; a < WORDS; a++) known[a] = 0;
    clear_next    = WORDS;
    releases_seen = 0;
    next_row      = 0;
    rows_held     = 0;
  end

  function automatic logic [63:0] aged(logic [63:0] entry);
    logic [63:0] result;
    result = entry;
    if (result[61:60] != 2'd3) result[61:60] = result[61:60] + 2'd1;
    return result;
  endfunction

  // ===========================================================================
  // Rules
  // ===========================================================================

  // Empty when the write is one that the rules call for, else what is wrong
  function automatic string judge();
    key_write_t   key_owed;
    entry_write_t entry_owed;
    row_write_t   row_owed;
    case (group)
      KEY_STORE: begin
        if (key_writes[slice].size() == 0) return "written with no insert or eviction owed";
        key_owed = key_writes[slice][0];
        if (int'(addr) != key_owed.slot || wdata != {24'd0, key_owed.key}) begin
          return $sformatf("written at slot %0d, the next insert or eviction owes slot %0d with key %h", addr,
                           key_owed.slot, key_owed.key);
        end
        void'(key_writes[slice].pop_front());
      end
      SKETCH: begin
        if (row_writes[slice][index].size() == 0) return "written with no record owing a row";
        row_owed = row_writes[slice][index][0];
        if (int'(addr) != row_owed.slot || wdata != row_owed.row) begin
          return $sformatf("written at slot %0d with %h, the next record owes slot %0d with %h", addr, wdata,
                           row_owed.slot, row_owed.row);
        end
        void'(row_writes[slice][index].pop_front());
      end
      FLOW_TABLE: begin
        // the clearing, a sweep's age or invalidation, or a record's entry
        if (addr == '0 && wdata[63:0] == '0 && !(known[0] && shadow[0][63])) begin
          clear_next = 1;
        end else if (clear_next < WORDS && int'(addr) == clear_next && wdata[63:0] == '0) begin
          clear_next++;
        end else if (known[addr] && shadow[addr][63] && (wdata[63:0] == '0 || wdata[63:0] == aged(shadow[addr]))) begin
        end else begin
          if (!wdata[63]) return $sformatf("set %0d written invalid outside the clearing, over an invalid entry", addr);
          if (entry_writes[slice].size() == 0) return $sformatf("set %0d written with no record owing an entry", addr);
          entry_owed = entry_writes[slice][0];
          if (entry_owed.slot != index * 128 + int'(addr) || wdata[47:32] != entry_owed.tag) begin
            return $sformatf("set %0d written with tag %h, the next record owes slot %0d with tag %h", addr,
                             wdata[47:32], entry_owed.slot, entry_owed.tag);
          end
          void'(entry_writes[slice].pop_front());
        end
      end
      QUEUE: begin
        if (addr == '0 && rows_held == 0) next_row = 0;
        if (next_row >= 0 && int'(addr) != next_row) begin
          return $sformatf("row %0d written, the queue's next row is %0d", addr, next_row);
        end
        if (rows_held >= WORDS) return $sformatf("row %0d written over a row not yet read", addr);
        next_row = (int'(addr) + 1) % WORDS;
        rows_held++;
      end
      default: return "an SRAM of no known group";
    endcase
    return "";
  endfunction

  // A reset empties the export queue and starts the flow-table clearing,
  // which BIST's release finds done. Both are followed on the bench's clock,
  // since the SRAM's own clock runs only with its accesses. Writes in reset
  // and under BIST are not judged, and the records that they served are
  // forgotten with them.
  always @(posedge hla_tb.core_clk) begin
    if (releases_seen != bist_releases) begin
      releases_seen = bist_releases;
      clear_next    = WORDS;
      next_row      = -1;
      rows_held     = 0;
    end
    if (!hla_tb.rst_n) begin
      clear_next = 0;
      next_row   = 0;
      rows_held  = 0;
    end
  end

  always @(posedge clk) begin
    string wrong;
    if (hla_tb.rst_n && !bist_owned) begin
      if (write) begin
        if (group >= 0 && group < 4) judged[group]++;
        wrong = judge();
        assert (wrong == "") else hla_tb.fail($sformatf("SRAM %s: %s", name, wrong));
      end
      if (group == QUEUE && read) rows_held--;
    end
    if (write && group == FLOW_TABLE) begin
      shadow[addr] = wdata[63:0];
      known[addr]  = 1;
    end
  end

endmodule

// Rising edges of each slice's root gate and of the top's middle block and
// west strip gates, counted while the bench's window is open
module hla_gate_watch (
  input logic GCLK
);

  int slice;
  int region;

  initial begin
    string path;
    path   = $sformatf("%m");
    slice  = hla_fault_pkg::digit_after(path, "u_slice");
    region = -1;
    if (slice < 0 && hla_fault_pkg::find(path, "u_middle_gate") >= 0) region = 0;
    if (slice < 0 && hla_fault_pkg::find(path, "u_west_gate") >= 0) region = 1;
    if (hla_fault_pkg::find(path, "u_root_gate") < 0 || slice < 0 || slice > 3) slice = -1;
    if (slice >= 0) hla_check_pkg::root_found[slice] = 1'b1;
    if (region >= 0) hla_check_pkg::region_found[region] = 1'b1;
  end

  always @(posedge GCLK) begin
    if (hla_check_pkg::gate_window) begin
      if (slice >= 0) hla_check_pkg::root_edges[slice]++;
      if (region >= 0) hla_check_pkg::region_edges[region]++;
    end
  end

endmodule

// Each region gate's enable register against the formula that it replaced:
// open while the region is active or was active in the cycle before, and in
// the west strip also in the cycle after the middle block's lead. The
// register exists only where its module stays whole (the bench on the RTL),
// so the count of cycles judged is printed at the end.
module hla_wake_check (
  input logic rst_n,
  input logic active,
  input logic lead,
  input logic wake
);

  string region;
  bit    lead_opens;
  bit    rst_before;
  bit    active_before;
  bit    lead_before;
  bit    expected;

  longint judged_cycles;
  int     mismatches;

  initial begin
    string path;
    path       = $sformatf("%m");
    region     = hla_fault_pkg::find(path, "u_west_wake_reg") >= 0 ? "west strip" : "middle block";
    lead_opens = hla_fault_pkg::find(path, "u_west_wake_reg") >= 0;
    rst_before    = 0;
    active_before = 0;
    lead_before   = 0;
    judged_cycles = 0;
    mismatches    = 0;
  end

  // Sampled at the edge that ends each cycle, so the values are that cycle's
  always @(posedge hla_tb.core_clk) begin
    if (rst_n && rst_before) begin
      expected = active | active_before | (lead_opens && lead_before);
      judged_cycles++;
      if (wake !== expected) begin
        mismatches++;
        hla_tb.fail($sformatf("%s gate enable %b in cycle %0d, the old formula gives %b (active %b, active before %b, lead before %b)",
                              region, wake, hla_tb.cycle, expected, active, active_before, lead_before));
      end
    end
    rst_before    = rst_n;
    active_before = active;
    lead_before   = lead;
  end

  final begin
    $display("%s gate enable: %0d cycles judged, %0d mismatches", region, judged_cycles, mismatches);
  end

endmodule

// The sweeper's registered expiry and lead against the compares of its
// timer that they replaced. A cycle in which the interval differs from the
// cycle before is skipped and counted, since the registers saw the old
// interval, and the middle block's enable check judges that cycle instead.
module hla_lead_check (
  input logic        rst_n,
  input logic [15:0] timer,
  input logic [15:0] interval,
  input logic        expired,
  input logic        lead
);

  logic [15:0] interval_before;
  bit          rst_before;
  bit          expired_expected;
  bit          lead_expected;

  longint judged_cycles;
  int     skipped_cycles;
  int     mismatches;

  initial begin
    interval_before = '0;
    rst_before      = 0;
    judged_cycles   = 0;
    skipped_cycles  = 0;
    mismatches      = 0;
  end

  always @(posedge hla_tb.core_clk) begin
    if (rst_n && rst_before) begin
      if (interval != interval_before) begin
        skipped_cycles++;
      end else begin
        expired_expected = interval != '0 && timer == 16'd1;
        lead_expected    = interval != '0 && (timer <= 16'd1 ? interval == 16'd1 : timer == 16'd2);
        judged_cycles++;
        if (expired !== expired_expected || lead !== lead_expected) begin
          mismatches++;
          hla_tb.fail($sformatf("sweep expiry %b and lead %b in cycle %0d, the timer at %0d of %0d gives %b and %b",
                                expired, lead, hla_tb.cycle, timer, interval, expired_expected, lead_expected));
        end
      end
    end
    rst_before      = rst_n;
    interval_before = interval;
  end

  final begin
    $display("sweep lead: %0d cycles judged, %0d skipped, %0d mismatches", judged_cycles, skipped_cycles, mismatches);
  end

endmodule

// ==============================================================================
// Binds
// ==============================================================================

bind fakeram_256x128 hla_write_check #(.WORDS(256)) u_write_check (
  .clk   (clk),
  .write (ce_in & we_in),
  .read  (ce_in & ~we_in),
  .addr  (addr_in),
  .wdata (wd_in)
);

bind fakeram7_128x64 hla_write_check #(.WORDS(128)) u_write_check (
  .clk   (clk),
  .write (ce_in & we_in),
  .read  (ce_in & ~we_in),
  .addr  ({1'b0, addr_in}),
  .wdata ({64'd0, wd_in})
);

// Both ports of the register file take the same clock in the engine.
bind fakeregfile_64x64 hla_write_check #(.WORDS(64)) u_write_check (
  .clk   (wclk),
  .write (wen_in),
  .read  (ren_in),
  .addr  ({2'b0, waddr_in}),
  .wdata ({64'd0, wdata_in})
);

bind ICGx1_ASAP7_75t_R  hla_gate_watch u_gate_watch (.GCLK(GCLK));
bind ICGx1_ASAP7_75t_L  hla_gate_watch u_gate_watch (.GCLK(GCLK));
bind ICGx1_ASAP7_75t_SL hla_gate_watch u_gate_watch (.GCLK(GCLK));

bind hla_region_wake hla_wake_check u_wake_check (
  .rst_n (rst_n),
  .active(active),
  .lead  (lead),
  .wake  (wake)
);

bind hla_sweeper hla_lead_check u_lead_check (
  .rst_n   (rst_n),
  .timer   (timer),
  .interval(cfg_sweep_interval),
  .expired (expired),
  .lead    (wake_lead)
);
