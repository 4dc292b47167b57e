// -----------------------------------------------------------------------------
// fakeregfile_64x64.sv: simulation model of the export-queue register file
// -----------------------------------------------------------------------------

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [0:63];

  // stuck bit from the bench
  int number;

  initial number = hla_fault_pkg::register($sformatf("%m"));

  function automatic logic [63:0] stored(input logic [5:0] address);
    logic [63:0] word;
    word = mem[address];
    if (number >= 0 && hla_fault_pkg::stuck[number] && int'(address) == hla_fault_pkg::stuck_address[number]) begin
      word[hla_fault_pkg::stuck_bit[number]] = hla_fault_pkg::stuck_value[number];
    end
    return word;
  endfunction

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // a read of the word being written returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= stored(raddr_in);
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
