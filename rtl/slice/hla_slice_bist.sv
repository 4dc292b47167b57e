// -----------------------------------------------------------------------------
// hla_slice_bist.sv: March C- engine for the six slice SRAMs
// -----------------------------------------------------------------------------

module hla_slice_bist
  import hla_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    start,
  output logic                    test_begin,
  output logic                    clear_start,

  output logic                    test_active,
  output logic                    test_table_enable,
  output logic                    test_write,
  output logic [SLOT_W-1:0]       test_addr,
  output logic                    test_ones,
  output logic                    test_check,
  output logic                    test_table_check,
  output logic                    test_expect,

  input  logic [1:0]              table_mismatch,
  input  logic [HOPS-1:0]         bank_mismatch,

  output logic                    bist_done,
  output logic [5:0]              bist_fail,

  output logic                    busy
);

  // ---------------------------------------------------------------------------
  // March elements
  // ---------------------------------------------------------------------------

  // 0: any w0   1: up r0,w1   2: up r1,w0   3: down r0,w1   4: down r1,w0
  // 5: any r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic [2:0]        element;
  logic              phase;
  logic [1:0]        ending;
  logic              has_read;
  logic              has_write;
  logic              descending;
  logic              reading;
  logic              step;
  logic              last_address;
  logic              next_descending;

  assign has_read        = element != 3'd0;
  assign has_write       = element != LAST_ELEMENT;
  assign descending      = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign reading         = has_read & ~phase;
  assign step            = ~(has_read & has_write) | phase;
  assign last_address    = descending ? test_addr == '0 : &test_addr;

  assign test_begin        = start & ~test_active & ~|ending & ~bist_done;
  assign clear_start       = bist_done & ~start;
  assign test_table_enable = test_active & ~test_addr[SLOT_W-1];
  assign test_write        = ~reading;
  assign test_ones         = element == 3'd1 || element == 3'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_active <= 1'b0;
      ending      <= '0;
      bist_done   <= 1'b0;
    end else begin
      if (test_begin) begin
        test_active <= 1'b1;
      end else if (step & last_address & element == LAST_ELEMENT) begin
        test_active <= 1'b0;
      end
      ending    <= {ending[0], test_active & step & last_address & element == LAST_ELEMENT};
      bist_done <= ending[1] | bist_done & start;
    end
  end

  always_ff @(posedge clk) begin
    if (test_begin) begin
      element   <= '0;
      phase     <= 1'b0;
      test_addr <= '0;
    end else if (test_active) begin
      phase <= has_read & has_write & ~phase;
      if (step) begin
        if (!last_address) begin
          test_addr <= descending ? test_addr - 1'b1 : test_addr + 1'b1;
        end else begin
          element   <= element + 1'b1;
          test_addr <= next_descending ? '1 : '0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read check
  // ---------------------------------------------------------------------------

  // The cycle after a read, each SRAM's own logic compares the word with the
  // background and registers a few partial flags. Those are folded into the
  // fail bits one cycle later, so that no SRAM output crosses the slice.
  logic folding;
  logic table_folding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_check       <= 1'b0;
      test_table_check <= 1'b0;
      folding          <= 1'b0;
      table_folding    <= 1'b0;
    end else begin
      test_check       <= test_active & reading;
      test_table_check <= test_table_enable & reading;
      folding          <= test_check;
      table_folding    <= test_table_check;
    end
  end

  always_ff @(posedge clk) begin
    if (test_active & reading) begin
      test_expect <= element == 3'd2 || element == 3'd4;
    end
  end

  logic [HOPS+1:0] fail;

  always_ff @(posedge clk) begin
    if (!rst_n || test_begin) begin
      fail <= '0;
    end else if (folding) begin
      fail <= fail | {bank_mismatch, table_mismatch & {2{table_folding}}};
    end
  end

  assign bist_fail = 6'(fail);
  assign busy      = test_active | (|ending) | bist_done;

endmodule
