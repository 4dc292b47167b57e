// -----------------------------------------------------------------------------
// fakeram7_128x64.sv: simulation model of the flow-table SRAM
// -----------------------------------------------------------------------------

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [0:127];

  // stuck bit from the bench
  int number;

  initial number = hla_fault_pkg::register($sformatf("%m"));

  function automatic logic [63:0] stored(input logic [6:0] address);
    logic [63:0] word;
    word = mem[address];
    if (number >= 0 && hla_fault_pkg::stuck[number] && int'(address) == hla_fault_pkg::stuck_address[number]) begin
      word[hla_fault_pkg::stuck_bit[number]] = hla_fault_pkg::stuck_value[number];
    end
    return word;
  endfunction

  // Read data is valid only in the cycle after an access, as in the
  // kit's other fakeram models.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= stored(addr_in);
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
