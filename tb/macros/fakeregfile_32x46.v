// Register file 32 x 46 simulation model

module fakeregfile_32x46 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input      [4:0]  raddr_in,
  output reg [45:0] rdata_out,
  input             wen_in,
  input      [4:0]  waddr_in,
  input      [45:0] wdata_in,
  input      [45:0] wmask_in
);

  reg [45:0] memory [0:31];

  // Read port
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= {46{1'bx}};
  end

  // Write port, bit by bit under the mask
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
