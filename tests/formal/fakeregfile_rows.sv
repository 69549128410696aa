// Register file macro with few rows

// Formal model of fakeregfile_32x46 that keeps only the rows named by the low address
// bits. The queue holds at most RECORDS records in consecutive positions, so every record
// in the queue keeps a row of its own and is read before its row is written again.
module fakeregfile_32x46 #(
  parameter int ROWS = 2
) (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in
);

  localparam int ROW = $clog2(ROWS);

  logic [45:0] memory [ROWS];

  // Read the row, and anything while not enabled
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in[ROW-1:0]];
    else
      rdata_out <= 'x;
  end

  // Write under the mask
  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in[ROW-1:0]] <= (memory[waddr_in[ROW-1:0]] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
