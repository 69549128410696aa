// Local read steering

module bti_local_read #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         full_reset,

  input  logic         push,
  input  logic [1:0]   push_buffer,
  input  logic [1:0]   push_member,
  input  logic [19:0]  push_id,
  output logic         space,

  input  logic         discard_valid,
  input  logic [1:0]   discard_buffer,

  output logic         lrd_req_valid,
  input  logic         lrd_req_ready,
  output logic [19:0]  lrd_req_data,

  input  logic         lrd_resp_valid,
  output logic         lrd_resp_ready,
  input  logic [115:0] lrd_resp_data,

  output logic         write_valid,
  output logic [1:0]   write_buffer,
  output logic [1:0]   write_member,
  output logic [95:0]  write_data,

  output logic         empty,
  output logic         event_dropped
);

  localparam int POINTER = $clog2(DEPTH) + 1;

  // Reads in request order
  logic [1:0]         buffer_q [DEPTH];
  logic [1:0]         member_q [DEPTH];
  logic [19:0]        id_q [DEPTH];
  logic [DEPTH-1:0]   discard_q;

  logic [POINTER-1:0] write_q;
  logic [POINTER-1:0] send_q;
  logic [POINTER-1:0] accept_q;
  logic [POINTER-1:0] read_q;
  logic [POINTER-1:0] count;

  // Request output
  logic               request_valid_q;
  logic [19:0]        request_data_q;
  logic               request_free;
  logic               unsent;
  logic               request_load;
  logic               request_accept;
  logic               request_valid;

  // Answers still due to reads taken before a core reset
  logic [POINTER-1:0] owed_q;
  logic               owed_any;
  logic               response_owed;

  // Response input
  logic               response_ready_q;
  logic               response_valid_q;
  logic               response_ready_seen_q;
  logic [115:0]       response_q;
  logic               response_take;
  logic               outstanding;
  logic [POINTER-2:0] head;
  logic               id_matches;
  logic               response_pop;
  logic               response_drop;
  logic               event_dropped_q;

  // Queue every local read at issue
  assign count = write_q - read_q;
  assign space = (count < POINTER'(DEPTH));

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_q[write_q[POINTER-2:0]] <= push_buffer;
      member_q[write_q[POINTER-2:0]] <= push_member;
      id_q[write_q[POINTER-2:0]] <= push_id;
    end
  end

  // Send reads in order; an empty queue passes the new read straight to the port
  // No read is sent while an answer from before a core reset is due, because its
  // answer could not be told from theirs
  assign request_free = ~request_valid_q | lrd_req_ready;
  assign unsent = (send_q != write_q);
  assign request_load = request_free & (unsent | push) & ~owed_any;
  assign request_accept = request_valid & lrd_req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid_q <= 1'b0;
    end else if (request_free) begin
      request_valid_q <= (unsent | push) & ~owed_any;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      request_data_q <= unsent ? id_q[send_q[POINTER-2:0]] : push_id;
    end
  end

  // Offer and take nothing in a reset cycle, whose edge clears the port registers
  assign request_valid = request_valid_q & ~port_rst;
  assign lrd_req_valid = request_valid;
  assign lrd_req_data = request_data_q;

  // Register the response port
  always_ff @(posedge clk) begin
    if (rst) begin
      response_ready_q <= 1'b0;
      response_valid_q <= 1'b0;
      response_ready_seen_q <= 1'b0;
    end else begin
      response_ready_q <= 1'b1;
      response_valid_q <= lrd_resp_valid;
      response_ready_seen_q <= lrd_resp_ready;
    end
  end

  assign lrd_resp_ready = response_ready_q & ~port_rst;

  always_ff @(posedge clk) begin
    response_q <= lrd_resp_data[115:0];
  end

  // Steer the response to the oldest outstanding read
  assign response_take = response_valid_q & response_ready_seen_q;
  assign outstanding = (accept_q != read_q);
  assign head = read_q[POINTER-2:0];
  assign id_matches = (id_q[head] == response_q[115:96]);
  assign response_owed = response_take & owed_any;
  assign response_pop = response_take & ~owed_any & outstanding & id_matches;
  assign response_drop = response_take & (owed_any | ~(outstanding & id_matches & ~discard_q[head]));

  assign write_valid = response_pop & ~discard_q[head];
  assign write_buffer = buffer_q[head];
  assign write_member = member_q[head];
  assign write_data = response_q[95:0];

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= '0;
      send_q <= '0;
      accept_q <= '0;
      read_q <= '0;
    end else begin
      if (push) begin
        write_q <= write_q + 1'b1;
      end
      if (request_load) begin
        send_q <= send_q + 1'b1;
      end
      if (request_accept) begin
        accept_q <= accept_q + 1'b1;
      end
      if (response_pop) begin
        read_q <= read_q + 1'b1;
      end
    end
  end

  // Count the answers due at a core reset. The memory answers in order, so the first that
  // many responses after the reset are theirs. Reads taken before the reset are counted in
  // its first cycle, before the pointers clear; when both resets overlap nothing is due.
  assign owed_any = (owed_q != '0);

  always_ff @(posedge clk) begin
    if (full_reset) begin
      owed_q <= '0;
    end else if (rst) begin
      owed_q <= owed_q - POINTER'(response_owed) + (accept_q - read_q) - POINTER'(response_pop);
    end else if (response_owed) begin
      owed_q <= owed_q - 1'b1;
    end
  end

  // Mark the reads of a parked term
  for (genvar slot = 0; slot < DEPTH; slot++) begin : marks
    logic [POINTER-2:0] distance;
    logic               live;
    logic               pushed_here;

    assign distance = (POINTER-1)'(slot) - read_q[POINTER-2:0];
    assign live = ({1'b0, distance} < count);
    assign pushed_here = push & (write_q[POINTER-2:0] == (POINTER-1)'(slot));

    always_ff @(posedge clk) begin
      if (rst) begin
        discard_q[slot] <= 1'b0;
      end else if (pushed_here) begin
        discard_q[slot] <= 1'b0;
      end else if (discard_valid && live && buffer_q[slot] == discard_buffer) begin
        discard_q[slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_dropped_q <= 1'b0;
    end else begin
      event_dropped_q <= response_drop;
    end
  end

  assign event_dropped = event_dropped_q;
  assign empty = (count == '0) & ~request_valid_q;

  // Check the order pointers
  always @(posedge clk) begin
    if (!rst) begin
      local_queue_overflow: assert (!(push && count == POINTER'(DEPTH)));
      local_send_ahead: assert ((send_q - read_q) <= count);
      local_accept_ahead: assert ((accept_q - read_q) <= (send_q - read_q));
      local_read_while_owed: assert (!(request_valid && owed_any));
    end
  end

endmodule
