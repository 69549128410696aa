// Register ring station

module bti_ring_station (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        cfg_req,
  output logic        cfg_select,
  output logic [31:0] cfg_data,
  input  logic        cfg_ack,
  output logic        snap_req,
  output logic [3:0]  snap_index,
  input  logic        snap_ack,
  input  logic [31:0] snap_data
);

  localparam logic [1:0] KIND_WRITE_REQUEST = 2'd0;

  localparam logic [7:0] ADDRESS_IDENT = 8'h00;
  localparam logic [7:0] ADDRESS_NODE = 8'h01;
  localparam logic [7:0] ADDRESS_STEP = 8'h02;
  localparam logic [7:0] ADDRESS_WRITE_STATE = 8'h03;
  localparam logic [7:0] ADDRESS_SNAP_SELECT = 8'h04;
  localparam logic [7:0] ADDRESS_SNAP_DATA = 8'h05;

  localparam logic [31:0] IDENT_VALUE = 32'h4254_0001;

  logic        cfg_ack_synced;
  logic        snap_ack_synced;
  logic        cfg_busy;
  logic        snap_busy;
  logic        snap_capture;
  logic        snap_complete;
  logic [31:0] snap_value;
  logic [31:0] snap_data_seen;
  logic [7:0]  posted_count;

  logic        framed;
  logic        expect_data;
  logic        frame_local;
  logic        frame_write;
  logic        frame_accepted;
  logic [7:0]  frame_address;

  logic [1:0]  header_kind;
  logic [5:0]  header_hops;
  logic [7:0]  header_address;
  logic        header_seen;
  logic        header_local;
  logic        header_write;
  logic        header_readable;
  logic        header_accepted;
  logic        header_data_valid;
  logic [31:0] response_header;
  logic [31:0] forward_header;

  logic        data_seen;
  logic        write_posted;
  logic        snapshot_posted;
  logic [31:0] read_value;

  // Synchronize the acknowledges
  bti_sync #(
    .STAGES (2)
  ) cfg_ack_sync (
    .clk (ring_clk),
    .d   (cfg_ack),
    .q   (cfg_ack_synced)
  );

  bti_sync #(
    .STAGES (2)
  ) snap_ack_sync (
    .clk (ring_clk),
    .d   (snap_ack),
    .q   (snap_ack_synced)
  );

  // A handshake stays busy until its acknowledge is seen low again, which also holds off a
  // new request after a ring reset until the core has dropped the old acknowledge. This
  // relies on the core answering a request dropped by a ring reset within the reset pulse,
  // which takes a few core cycles against at least four ring cycles.
  assign cfg_busy = cfg_req | cfg_ack_synced;
  assign snap_busy = snap_req | snap_ack_synced;

  // Decode the header
  assign header_kind = ring_in_data[31:30];
  assign header_hops = ring_in_data[29:24];
  assign header_address = ring_in_data[23:16];
  assign header_seen = ring_in_valid & framed & ~expect_data;
  assign header_local = ~header_kind[1] & (header_hops == 6'd0);
  assign header_write = header_kind == KIND_WRITE_REQUEST;

  // Decide acceptance
  always_comb begin
    header_readable = 1'b0;
    header_accepted = 1'b0;
    header_data_valid = 1'b0;
    if (header_write) begin
      if (header_address == ADDRESS_NODE || header_address == ADDRESS_STEP) begin
        header_accepted = ~cfg_busy;
      end
      else if (header_address == ADDRESS_SNAP_SELECT) begin
        header_accepted = ~snap_busy;
      end
    end
    else begin
      if (header_address == ADDRESS_IDENT
          || header_address == ADDRESS_WRITE_STATE
          || header_address == ADDRESS_SNAP_SELECT) begin
        header_readable = 1'b1;
        header_data_valid = 1'b1;
      end
      else if (header_address == ADDRESS_SNAP_DATA) begin
        header_readable = 1'b1;
        header_data_valid = snap_complete;
      end
      header_accepted = header_readable;
    end
  end

  // Build the outgoing headers
  assign response_header = {1'b1, header_kind[0], ring_in_data[29:8], 6'd0, header_data_valid, header_accepted};
  assign forward_header = {ring_in_data[31:30], header_hops - 6'd1, ring_in_data[23:0]};

  // Find the frame after a ring reset. The reset can end in mid-frame, and only the word
  // after an empty slot is sure to be a header, so after a valid word in the last reset
  // cycle no word is decoded or passed on until the next empty slot.
  always_ff @(posedge ring_clk) begin
    if (!ring_in_valid) begin
      framed <= 1'b1;
    end
    else if (ring_rst) begin
      framed <= 1'b0;
    end
  end

  // Track the frame
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      expect_data <= 1'b0;
    end
    else begin
      expect_data <= header_seen;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header_seen) begin
      frame_local <= header_local;
      frame_write <= header_write;
      frame_accepted <= header_accepted;
      frame_address <= header_address;
    end
  end

  // Select the read value
  always_comb begin
    case (frame_address)
      ADDRESS_IDENT: read_value = IDENT_VALUE;
      ADDRESS_WRITE_STATE: read_value = {16'd0, posted_count, 7'd0, cfg_busy};
      ADDRESS_SNAP_SELECT: read_value = {28'd0, snap_index};
      ADDRESS_SNAP_DATA: read_value = snap_value;
      default: read_value = 32'd0;
    endcase
  end

  // Post accepted writes on their data word
  assign data_seen = ring_in_valid & framed & expect_data;
  assign write_posted = data_seen & frame_local & frame_write & frame_accepted & (frame_address != ADDRESS_SNAP_SELECT);
  assign snapshot_posted = data_seen & frame_local & frame_write & frame_accepted & (frame_address == ADDRESS_SNAP_SELECT);

  // Drive the ring output
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end
    else begin
      ring_out_valid <= ring_in_valid & framed;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header_seen && header_local) begin
      ring_out_data <= response_header;
    end
    else if (header_seen && !header_kind[1]) begin
      ring_out_data <= forward_header;
    end
    else if (data_seen && frame_local && !frame_write) begin
      ring_out_data <= read_value;
    end
    else begin
      ring_out_data <= ring_in_data;
    end
  end

  // Raise the write request and drop it on the acknowledge
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      cfg_req <= 1'b0;
    end
    else if (write_posted) begin
      cfg_req <= 1'b1;
    end
    else if (cfg_ack_synced) begin
      cfg_req <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (write_posted) begin
      cfg_select <= frame_address == ADDRESS_STEP;
      cfg_data <= ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      posted_count <= 8'd0;
    end
    else if (write_posted) begin
      posted_count <= posted_count + 8'd1;
    end
  end

  // Raise the snapshot request and drop it on the acknowledge
  assign snap_capture = snap_req & snap_ack_synced;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snap_req <= 1'b0;
    end
    else if (snapshot_posted) begin
      snap_req <= 1'b1;
    end
    else if (snap_ack_synced) begin
      snap_req <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snap_index <= 4'd0;
    end
    else if (snapshot_posted) begin
      snap_index <= ring_in_data[3:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snap_complete <= 1'b0;
    end
    else if (snapshot_posted) begin
      snap_complete <= 1'b0;
    end
    else if (snap_capture) begin
      snap_complete <= 1'b1;
    end
  end

  // Sample the snapshot only while the synchronized acknowledge is high
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snap_value <= 32'd0;
    end
    else if (snap_capture) begin
      snap_value <= snap_data;
    end
  end

  // Check that the snapshot holds while it may be sampled
  always @(posedge ring_clk) begin
    if (!ring_rst && snap_ack_synced) begin
      snap_data_held: assert (snap_data == snap_data_seen);
    end
    snap_data_seen <= snap_data;
  end

endmodule
