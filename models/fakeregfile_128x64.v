// ----------------------------------------------------------------------------
// fakeregfile_128x64.v   Behavioural model of the kit register file
// ----------------------------------------------------------------------------

module fakeregfile_128x64 (
  rclk,
  wclk,
  ren_in,
  wen_in,
  raddr_in,
  waddr_in,
  wdata_in,
  wmask_in,
  rdata_out
);

  input         rclk;
  input         wclk;
  input         ren_in;
  input         wen_in;
  input  [6:0]  raddr_in;
  input  [6:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;
  output [63:0] rdata_out;

  reg    [63:0] mem [0:127];
  reg    [63:0] rdata_q;

  // write port
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read port, output held between reads
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_q <= mem[raddr_in];
    end
  end

  assign rdata_out = rdata_q;

endmodule
