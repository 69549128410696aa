// Output log of the unit

`timescale 1ns/1ps

module port_log (
  input logic         clk,
  input logic         ring_clk,
  input logic         tload_valid,
  input logic         tload_ready,
  input logic         lrd_req_valid,
  input logic         lrd_req_ready,
  input logic [19:0]  lrd_req_data,
  input logic         lrd_resp_valid,
  input logic         lrd_resp_ready,
  input logic         preq_valid,
  input logic         preq_ready,
  input logic [39:0]  preq_data,
  input logic         presp_valid,
  input logic         presp_ready,
  input logic         dispatch_valid,
  input logic         dispatch_ready,
  input logic [511:0] dispatch_data,
  input logic         ring_out_valid,
  input logic [31:0]  ring_out_data,
  input logic [7:0]   scan_out,
  input logic         scan_ring_out
);

  int unsigned cycle = 0;
  int unsigned ring_cycle = 0;
  int unsigned transfers = 0;
  int unsigned changes = 0;

  logic         last_tload_ready = 1'b0;
  logic         last_lrd_req_valid = 1'b0;
  logic [19:0]  last_lrd_req_data = '0;
  logic         last_lrd_resp_ready = 1'b0;
  logic         last_preq_valid = 1'b0;
  logic [39:0]  last_preq_data = '0;
  logic         last_presp_ready = 1'b0;
  logic         last_dispatch_valid = 1'b0;
  logic [511:0] last_dispatch_data = '0;
  logic [7:0]   last_scan_out = '0;
  logic         last_ring_out_valid = 1'b0;
  logic [31:0]  last_ring_out_data = '0;
  logic         last_scan_ring_out = 1'b0;

  // Log transfers and output changes at each edge of clk
  always @(posedge clk) begin
    if (tload_valid && tload_ready) begin
      $display("OUT T tload %0d", cycle);
      transfers++;
    end
    if (lrd_req_valid && lrd_req_ready) begin
      $display("OUT T lrd_req %0d %h", cycle, lrd_req_data);
      transfers++;
    end
    if (lrd_resp_valid && lrd_resp_ready) begin
      $display("OUT T lrd_resp %0d", cycle);
      transfers++;
    end
    if (preq_valid && preq_ready) begin
      $display("OUT T preq %0d %h", cycle, preq_data);
      transfers++;
    end
    if (presp_valid && presp_ready) begin
      $display("OUT T presp %0d", cycle);
      transfers++;
    end
    if (dispatch_valid && dispatch_ready) begin
      $display("OUT T dispatch %0d %h", cycle, dispatch_data);
      transfers++;
    end

    if (tload_ready !== last_tload_ready) begin
      $display("OUT C tload_ready %0d %b", cycle, tload_ready);
      changes++;
    end
    if (lrd_req_valid !== last_lrd_req_valid) begin
      $display("OUT C lrd_req_valid %0d %b", cycle, lrd_req_valid);
      changes++;
    end
    if (lrd_req_data !== last_lrd_req_data) begin
      $display("OUT C lrd_req_data %0d %h", cycle, lrd_req_data);
      changes++;
    end
    if (lrd_resp_ready !== last_lrd_resp_ready) begin
      $display("OUT C lrd_resp_ready %0d %b", cycle, lrd_resp_ready);
      changes++;
    end
    if (preq_valid !== last_preq_valid) begin
      $display("OUT C preq_valid %0d %b", cycle, preq_valid);
      changes++;
    end
    if (preq_data !== last_preq_data) begin
      $display("OUT C preq_data %0d %h", cycle, preq_data);
      changes++;
    end
    if (presp_ready !== last_presp_ready) begin
      $display("OUT C presp_ready %0d %b", cycle, presp_ready);
      changes++;
    end
    if (dispatch_valid !== last_dispatch_valid) begin
      $display("OUT C dispatch_valid %0d %b", cycle, dispatch_valid);
      changes++;
    end
    if (dispatch_data !== last_dispatch_data) begin
      $display("OUT C dispatch_data %0d %h", cycle, dispatch_data);
      changes++;
    end
    if (scan_out !== last_scan_out) begin
      $display("OUT C scan_out %0d %h", cycle, scan_out);
      changes++;
    end

    last_tload_ready <= tload_ready;
    last_lrd_req_valid <= lrd_req_valid;
    last_lrd_req_data <= lrd_req_data;
    last_lrd_resp_ready <= lrd_resp_ready;
    last_preq_valid <= preq_valid;
    last_preq_data <= preq_data;
    last_presp_ready <= presp_ready;
    last_dispatch_valid <= dispatch_valid;
    last_dispatch_data <= dispatch_data;
    last_scan_out <= scan_out;
    cycle <= cycle + 1;
  end

  // Log ring words and ring output changes at each edge of ring_clk
  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      $display("OUT T ring_out %0d %h", ring_cycle, ring_out_data);
      transfers++;
    end
    if (ring_out_valid !== last_ring_out_valid) begin
      $display("OUT R ring_out_valid %0d %b", ring_cycle, ring_out_valid);
      changes++;
    end
    if (ring_out_data !== last_ring_out_data) begin
      $display("OUT R ring_out_data %0d %h", ring_cycle, ring_out_data);
      changes++;
    end
    if (scan_ring_out !== last_scan_ring_out) begin
      $display("OUT R scan_ring_out %0d %b", ring_cycle, scan_ring_out);
      changes++;
    end

    last_ring_out_valid <= ring_out_valid;
    last_ring_out_data <= ring_out_data;
    last_scan_ring_out <= scan_ring_out;
    ring_cycle <= ring_cycle + 1;
  end

  final begin
    $display("OUT E %0d clk cycles, %0d ring cycles, %0d transfers, %0d output changes",
             cycle, ring_cycle, transfers, changes);
  end

endmodule

bind bti port_log outputs (.*);
