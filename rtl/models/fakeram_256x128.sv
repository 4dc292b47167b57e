// -----------------------------------------------------------------------------
// fakeram_256x128.sv: simulation model of the sketch and key SRAM
// -----------------------------------------------------------------------------

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];

  // stuck bit from the bench
  int number;

  initial number = hla_fault_pkg::register($sformatf("%m"));

  function automatic logic [127:0] stored(input logic [7:0] address);
    logic [127:0] word;
    word = mem[address];
    if (number >= 0 && hla_fault_pkg::stuck[number] && int'(address) == hla_fault_pkg::stuck_address[number]) begin
      word[hla_fault_pkg::stuck_bit[number]] = hla_fault_pkg::stuck_value[number];
    end
    return word;
  endfunction

  // A write replaces the word; the kit's own model ORs it into the old one.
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
