// Bonded-term import unit

module bti #(
  parameter int TRACKER_ENTRIES = 48
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  input  logic         tload_valid,
  output logic         tload_ready,
  input  logic [127:0] tload_data,

  output logic         lrd_req_valid,
  input  logic         lrd_req_ready,
  output logic [19:0]  lrd_req_data,
  input  logic         lrd_resp_valid,
  output logic         lrd_resp_ready,
  input  logic [127:0] lrd_resp_data,

  output logic         preq_valid,
  input  logic         preq_ready,
  output logic [39:0]  preq_data,
  input  logic         presp_valid,
  output logic         presp_ready,
  input  logic [127:0] presp_data,

  output logic         dispatch_valid,
  input  logic         dispatch_ready,
  output logic [511:0] dispatch_data,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_ring_in,
  output logic         scan_ring_out
);

  logic [9:0]  core_rst;
  logic [0:0]  ring_rst;
  logic        full_reset;

  logic        cfg_req;
  logic        cfg_select;
  logic [31:0] cfg_data;
  logic        cfg_ack;
  logic        snap_req;
  logic [3:0]  snap_index;
  logic        snap_ack;
  logic [31:0] snap_data;

  logic        idle;
  logic        sweep_done;
  logic [8:0]  events;
  logic [8:0]  node_id;
  logic        step_start;
  logic [3:0]  step_stamp;
  logic [9:0]  term_count;

  // Synchronize each reset in its own domain. The last core copy only holds the handshake
  // outputs low in reset cycles, so that its net stays short.
  bti_reset_sync #(
    .COPIES (10)
  ) core_reset (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .rst         (core_rst)
  );

  bti_reset_sync #(
    .COPIES (1)
  ) ring_reset (
    .clk         (ring_clk),
    .reset_n_pin (ring_rst_n),
    .rst         (ring_rst)
  );

  bti_ring_station ring_station (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst[0]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_req        (cfg_req),
    .cfg_select     (cfg_select),
    .cfg_data       (cfg_data),
    .cfg_ack        (cfg_ack),
    .snap_req       (snap_req),
    .snap_index     (snap_index),
    .snap_ack       (snap_ack),
    .snap_data      (snap_data)
  );

  bti_config config_registers (
    .clk        (clk),
    .rst        (core_rst[8]),
    .ring_rst_n (ring_rst_n),
    .full_reset (full_reset),
    .cfg_req    (cfg_req),
    .cfg_select (cfg_select),
    .cfg_data   (cfg_data),
    .cfg_ack    (cfg_ack),
    .snap_req   (snap_req),
    .snap_index (snap_index),
    .snap_ack   (snap_ack),
    .snap_data  (snap_data),
    .idle       (idle),
    .sweep_done (sweep_done),
    .events     (events),
    .node_id    (node_id),
    .step_start (step_start),
    .step_stamp (step_stamp),
    .term_count (term_count)
  );

  bti_core #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) core (
    .clk            (clk),
    .rst            (core_rst[7:0]),
    .port_rst       (core_rst[9]),
    .full_reset     (full_reset),
    .test_enable    (scan_en),
    .tload_valid    (tload_valid),
    .tload_ready    (tload_ready),
    .tload_data     (tload_data),
    .lrd_req_valid  (lrd_req_valid),
    .lrd_req_ready  (lrd_req_ready),
    .lrd_req_data   (lrd_req_data),
    .lrd_resp_valid (lrd_resp_valid),
    .lrd_resp_ready (lrd_resp_ready),
    .lrd_resp_data  (lrd_resp_data),
    .preq_valid     (preq_valid),
    .preq_ready     (preq_ready),
    .preq_data      (preq_data),
    .presp_valid    (presp_valid),
    .presp_ready    (presp_ready),
    .presp_data     (presp_data),
    .dispatch_valid (dispatch_valid),
    .dispatch_ready (dispatch_ready),
    .dispatch_data  (dispatch_data),
    .node_id        (node_id),
    .step_start     (step_start),
    .step_stamp     (step_stamp),
    .term_count     (term_count),
    .idle           (idle),
    .sweep_done     (sweep_done),
    .events         (events)
  );

  // Scan chains are stitched after placement
  logic unused_scan_inputs;

  assign unused_scan_inputs = ^{scan_in, scan_ring_in};
  assign scan_out = 8'd0;
  assign scan_ring_out = 1'b0;

endmodule
