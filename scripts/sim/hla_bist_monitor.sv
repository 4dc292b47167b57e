// -----------------------------------------------------------------------------
// hla_bist_monitor.sv: SRAM accesses under BIST and planted stuck bits
// -----------------------------------------------------------------------------

// The power check traces the same gate-level build for its SAIF, and these
// counters are no cells of the design, so they are kept out of the trace.
/*verilator tracing_off*/

package hla_bist_monitor_pkg;

  // High while the slices' bist_start is, as seen at the last falling edge
  bit testing = 1'b0;

endpackage

module hla_bist_window (
  input logic core_clk,
  input logic bist_start
);

  // Every slice takes the same start from the top's controller, and the
  // top's own engine runs in the same state, so one flag serves all SRAMs.
  always @(negedge core_clk) hla_bist_monitor_pkg::testing = bist_start;

endmodule

module hla_bist_sram #(
  parameter int WORDS = 0
) (
  input logic       read_clk,
  input logic       write_clk,
  input logic       read,
  input logic       write,
  input logic [7:0] read_address,
  input logic [7:0] write_address,
  input int         number
);

  bit     words_read    [WORDS];
  bit     words_written [WORDS];
  longint reads  = 0;
  longint writes = 0;
  string  model;

  // Names as the netlists and the RTL both give them, with '.', '[', ']'
  // and '/' as '_', so that one name finds the model in either
  function automatic string flat(input string text);
    string result;
    result = text;
    for (int i = 0; i < result.len(); i++) begin
      if (result[i] inside {".", "[", "]", "/"}) result[i] = "_";
    end
    return result;
  endfunction

  function automatic int count(input bit words [WORDS]);
    int total;
    total = 0;
    foreach (words[i]) total += words[i];
    return total;
  endfunction

  // model path, without this instance's own name
  string path = $sformatf("%m");

  initial model = path.substr(0, path.len() - 8);

  // stuck bit from the command line
  initial begin
    string wanted;
    int    word;
    int    bit_index;
    int    value;
    #1;
    if ($value$plusargs("stuck_sram=%s", wanted) && flat(model) == flat({"hla_tb.dut.", wanted})) begin
      if (!$value$plusargs("stuck_word=%d", word)) word = 0;
      if (!$value$plusargs("stuck_bit=%d", bit_index)) bit_index = 0;
      if (!$value$plusargs("stuck_value=%d", value)) value = 1;
      if (number < 0) begin
        $display("STUCK %s has no SRAM number, so no bit was planted", model);
      end else begin
        hla_fault_pkg::plant(number, word, bit_index, 1'(value));
        $display("STUCK %s number %0d word %0d bit %0d value %0d", model, number, word, bit_index, value);
      end
    end
  end

  // accesses
  always @(posedge read_clk) begin
    if (hla_bist_monitor_pkg::testing && read) begin
      reads++;
      words_read[read_address] = 1'b1;
    end
  end

  always @(posedge write_clk) begin
    if (hla_bist_monitor_pkg::testing && write) begin
      writes++;
      words_written[write_address] = 1'b1;
    end
  end

  final $display("BIST %s words %0d read %0d written %0d reads %0d writes %0d", model, WORDS, count(words_read),
                 count(words_written), reads, writes);

endmodule

// ==============================================================================
// Binds
// ==============================================================================

bind hla_slice hla_bist_window u_bist_window (
  .core_clk   (core_clk),
  .bist_start (bist_start)
);

bind fakeram7_128x64 hla_bist_sram #(.WORDS(128)) u_bist (
  .read_clk      (clk),
  .write_clk     (clk),
  .read          (ce_in & !we_in),
  .write         (ce_in & we_in),
  .read_address  (8'(addr_in)),
  .write_address (8'(addr_in)),
  .number        (number)
);

bind fakeram_256x128 hla_bist_sram #(.WORDS(256)) u_bist (
  .read_clk      (clk),
  .write_clk     (clk),
  .read          (ce_in & !we_in),
  .write         (ce_in & we_in),
  .read_address  (addr_in),
  .write_address (addr_in),
  .number        (number)
);

bind fakeregfile_64x64 hla_bist_sram #(.WORDS(64)) u_bist (
  .read_clk      (rclk),
  .write_clk     (wclk),
  .read          (ren_in),
  .write         (wen_in),
  .read_address  (8'(raddr_in)),
  .write_address (8'(waddr_in)),
  .number        (number)
);
