// Output handshake checker

`timescale 1ns/1ps

module bti_handshake_check #(
  parameter int WIDTH = 8,
  parameter string NAME = "port"
) (
  input logic clk,
  input logic active,
  input logic valid,
  input logic ready,
  input logic [WIDTH-1:0] data
);

  logic waiting;
  logic [WIDTH-1:0] held;
  int unsigned errors;

  initial begin
    waiting = 0;
    held = '0;
    errors = 0;
  end

  // Hold valid and data until the transfer
  always @(posedge clk) begin
    if (!active) begin
      waiting <= 0;
    end else begin
      if ($isunknown(valid)) begin
        errors <= errors + 1;
        $display("ERROR: %s valid is unknown at %0t", NAME, $time);
      end
      if (waiting && !valid) begin
        errors <= errors + 1;
        $display("ERROR: %s valid fell before its transfer at %0t", NAME, $time);
      end
      if (waiting && valid && data !== held) begin
        errors <= errors + 1;
        $display("ERROR: %s data changed before its transfer at %0t", NAME, $time);
      end
      if (valid && $isunknown(data)) begin
        errors <= errors + 1;
        $display("ERROR: %s data is unknown while valid at %0t", NAME, $time);
      end
      waiting <= valid && !ready;
      held <= data;
    end
  end

endmodule
