// Simulation model of fakeregfile_128x64

module fakeregfile_128x64 (
  rdata_out,
  raddr_in,
  ren_in,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  rclk,
  wclk
);

  output reg [63:0] rdata_out;
  input [6:0] raddr_in;
  input ren_in;
  input [63:0] wdata_in;
  input [6:0] waddr_in;
  input wen_in;
  input [63:0] wmask_in;
  input rclk;
  input wclk;

  reg [63:0] mem [0:127];

  // Bit-masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Registered read, old word on a same-edge write
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
