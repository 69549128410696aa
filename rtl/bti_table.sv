// Term table

module bti_table (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,

  input  logic         tload_valid,
  output logic         tload_ready,
  input  logic [127:0] tload_data,

  input  logic         load_allowed,
  input  logic         pointer_clear,

  input  logic         read_request,
  input  logic [8:0]   read_index,
  output logic         read_valid,
  output logic [127:0] read_entry
);

  logic         load_valid_q;
  logic         load_ready_seen_q;
  logic         load_accept;
  logic [127:0] load_data_q;
  logic [9:0]   pointer_q;
  logic [9:0]   pointer_reach;
  logic         ready_next;
  logic         ready_q;

  logic         request_q;
  logic [8:0]   request_index_q;
  logic         output_valid_q;
  logic         output_bank_q;

  logic [1:0]   bank_enable;
  logic [1:0]   bank_write;
  logic [7:0]   bank_address [2];
  logic [127:0] bank_data [2];

  // Register the load port
  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid_q <= 1'b0;
      load_ready_seen_q <= 1'b0;
    end else begin
      load_valid_q <= tload_valid;
      load_ready_seen_q <= tload_ready;
    end
  end

  // Port data is captured on the free-running clock, because a gated capture
  // races a source that changes its data on the same edge in simulation.
  always_ff @(posedge clk) begin
    load_data_q <= tload_data;
  end

  assign load_accept = load_valid_q & load_ready_seen_q;

  // Advance the load pointer
  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_q <= 10'd0;
    end else if (pointer_clear) begin
      pointer_q <= 10'd0;
    end else if (load_accept) begin
      pointer_q <= pointer_q + 10'd1;
    end
  end

  // Ready is computed a cycle ahead, so it also counts the transfer that may
  // happen at the coming edge. With one slot left it can fall for a cycle.
  assign pointer_reach = pointer_q + {9'd0, load_accept} + {9'd0, ready_q};
  assign ready_next = load_allowed & ~pointer_clear & (pointer_reach < 10'd512);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // A load taken at the edge that starts the reset would be lost with the
  // capture registers, so ready is low in every reset cycle
  assign tload_ready = ready_q & ~port_rst;

  // Register the read request
  always_ff @(posedge clk) begin
    if (rst) begin
      request_q <= 1'b0;
      output_valid_q <= 1'b0;
    end else begin
      request_q <= read_request;
      output_valid_q <= request_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      request_index_q <= read_index;
    end
    output_bank_q <= request_index_q[0];
  end

  // Drive the two banks
  for (genvar bank = 0; bank < 2; bank++) begin : banks
    logic load_here;
    logic read_here;

    assign load_here = load_accept & (pointer_q[0] == bank[0]);
    assign read_here = request_q & (request_index_q[0] == bank[0]);
    assign bank_enable[bank] = load_here | read_here;
    assign bank_write[bank] = load_here;
    assign bank_address[bank] = load_here ? pointer_q[8:1] : request_index_q[8:1];

    bti_sram_256x128 memory (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (load_data_q),
      .read_data  (bank_data[bank])
    );
  end

  assign read_valid = output_valid_q;
  assign read_entry = output_bank_q ? bank_data[1] : bank_data[0];

  // Check the load and read exclusion
  always @(posedge clk) begin
    if (!rst) begin
      table_port_shared: assert (!(load_accept && request_q));
      table_overfilled: assert (!(load_accept && pointer_q[9]));
      table_clear_during_load: assert (!(load_accept && pointer_clear));
    end
  end

endmodule
