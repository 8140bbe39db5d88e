// Single-port SRAM model, 128 x 64

`ifdef SRAM_FAULTS
`include "sram/sram_fault.svh"
`endif

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [128];

`ifdef SRAM_FAULTS
  string path;

  // Name the instance for the testbench's faults
  initial path = $sformatf("%m");
`endif

  // Write the word on a write, register the word on a read
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end

    if (ce_in && !we_in) begin
`ifdef SRAM_FAULTS
      rd_out <= sram_fault::read(path, 32'(addr_in), memory[addr_in]);
`else
      rd_out <= memory[addr_in];
`endif
    end
  end

endmodule
