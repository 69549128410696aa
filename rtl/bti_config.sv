// Core configuration and counters

module bti_config (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_rst_n,
  output logic        full_reset,
  input  logic        cfg_req,
  input  logic        cfg_select,
  // Bits above the STEP fields carry nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_ack,
  input  logic        snap_req,
  input  logic [3:0]  snap_index,
  output logic        snap_ack,
  output logic [31:0] snap_data,
  input  logic        idle,
  input  logic        sweep_done,
  input  logic [8:0]  events,
  output logic [8:0]  node_id,
  output logic        step_start,
  output logic [3:0]  step_stamp,
  output logic [9:0]  term_count
);

  localparam int COUNTERS = 9;

  logic        cfg_req_synced;
  logic        snap_req_synced;
  logic        ring_rst_n_synced;
  logic        request_seen_low;
  logic        snap_load;
  logic        snap_loaded;
  logic        request_new;
  logic        apply;
  logic        apply_node;
  logic        apply_step;
  logic        step_allowed;
  logic        stamp_valid;
  logic [7:0]  applied_count;
  logic [8:0]  events_registered;
  logic [31:0] counter [COUNTERS];
  logic [31:0] status;
  logic [31:0] selected;

  // Synchronize the requests and the ring reset
  bti_sync #(
    .STAGES (2)
  ) cfg_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_synced)
  );

  bti_sync #(
    .STAGES (2)
  ) snap_req_sync (
    .clk (clk),
    .d   (snap_req),
    .q   (snap_req_synced)
  );

  bti_sync #(
    .STAGES (2)
  ) ring_reset_sync (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_synced)
  );

  // Accept a raised request once per handshake
  assign request_new = cfg_req_synced & ~cfg_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
    end
    else if (request_new) begin
      cfg_ack <= 1'b1;
    end
    else if (!cfg_req_synced) begin
      cfg_ack <= 1'b0;
    end
  end

  // A request already raised when the core reset ends was posted before the reset and may
  // have been applied, so it is acknowledged without being applied again.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen_low <= 1'b0;
    end
    else if (!cfg_req_synced) begin
      request_seen_low <= 1'b1;
    end
  end

  // Apply the write
  assign apply = request_new & request_seen_low;
  assign apply_node = apply & ~cfg_select;
  assign apply_step = apply & cfg_select;
  assign step_allowed = idle & sweep_done & (~stamp_valid | (cfg_data[3:0] != step_stamp));

  always_ff @(posedge clk) begin
    if (rst) begin
      applied_count <= 8'd0;
    end
    else if (apply) begin
      applied_count <= applied_count + 8'd1;
    end
  end

  // Clear the node number only when both resets are asserted together
  assign full_reset = rst & ~ring_rst_n_synced;

  always_ff @(posedge clk) begin
    if (full_reset) begin
      node_id <= 9'd0;
    end
    else if (apply_node) begin
      node_id <= cfg_data[8:0];
    end
  end

  // Start a step
  always_ff @(posedge clk) begin
    if (rst) begin
      step_start <= 1'b0;
    end
    else begin
      step_start <= apply_step & step_allowed;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stamp_valid <= 1'b0;
      step_stamp <= 4'd0;
      term_count <= 10'd0;
    end
    else if (apply_step && step_allowed) begin
      stamp_valid <= 1'b1;
      step_stamp <= cfg_data[3:0];
      term_count <= cfg_data[13:4];
    end
  end

  // Count events
  always_ff @(posedge clk) begin
    if (rst) begin
      events_registered <= 9'd0;
    end
    else begin
      events_registered <= events;
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : event_counter
    always_ff @(posedge clk) begin
      if (rst) begin
        counter[index] <= 32'd0;
      end
      else if (events_registered[index]) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  // Select the snapshot register
  assign status = {16'd0, applied_count, 1'b0, sweep_done, idle, stamp_valid, step_stamp};

  always_comb begin
    case (snap_index)
      4'd0: selected = status;
      4'd1: selected = {23'd0, node_id};
      4'd2: selected = {22'd0, term_count};
      4'd3: selected = counter[0];
      4'd4: selected = counter[1];
      4'd5: selected = counter[2];
      4'd6: selected = counter[3];
      4'd7: selected = counter[4];
      4'd8: selected = counter[5];
      4'd9: selected = counter[6];
      4'd10: selected = counter[7];
      4'd11: selected = counter[8];
      default: selected = 32'd0;
    endcase
  end

  // Take the snapshot as the acknowledge first rises and hold it while the request stays
  // high. A core reset drops the acknowledge but not the record of the load, so the data is
  // not taken again for a request raised before the reset, which the ring station may be
  // sampling while the dropped acknowledge has not reached it.
  assign snap_load = snap_req_synced & ~snap_loaded & ~rst;

  always_ff @(posedge clk) begin
    if (!snap_req_synced) begin
      snap_loaded <= 1'b0;
    end
    else if (snap_load) begin
      snap_loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_load) begin
      snap_data <= selected;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_ack <= 1'b0;
    end
    else begin
      snap_ack <= snap_req_synced;
    end
  end

endmodule
