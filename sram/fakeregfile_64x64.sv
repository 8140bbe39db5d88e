// Two-port register file model, 64 x 64

`ifdef SRAM_FAULTS
`include "sram/sram_fault.svh"
`endif

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

`ifdef SRAM_FAULTS
  string path;

  // Name the instance for the testbench's faults
  initial path = $sformatf("%m");
`endif

  // Write the bits whose mask bit is set
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read the word, unknown when the same word is written in this cycle
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= 'x;
      end else begin
`ifdef SRAM_FAULTS
        rdata_out <= sram_fault::read(path, 32'(raddr_in), memory[raddr_in]);
`else
        rdata_out <= memory[raddr_in];
`endif
      end
    end
  end

endmodule
