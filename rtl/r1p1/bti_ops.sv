// Hold and release queues

module bti_ops #(
  parameter int TAG_WIDTH = 7,
  parameter int DEPTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 push,
  input  logic                 push_tentative,
  input  logic                 push_pin,
  input  logic [TAG_WIDTH-1:0] push_tag,
  input  logic [7:0]           push_set,
  input  logic                 push_way,

  input  logic                 resolve_valid,
  input  logic                 resolve_parked,

  input  logic                 a_remote,
  input  logic                 a_replay,
  input  logic                 c_remote,
  input  logic                 c_replay,
  output logic                 space,
  output logic                 replay_space,

  input  logic [7:0]           query_set,
  output logic                 query_conflict,
  output logic [1:0]           query_pinned,

  output logic                 waiter_valid,
  output logic [TAG_WIDTH-1:0] waiter_tag,
  output logic                 waiter_decrement,

  input  logic                 pin_busy,
  output logic                 pin_valid,
  output logic [7:0]           pin_set,
  output logic                 pin_way,
  output logic                 pin_decrement,

  output logic                 empty
);

  localparam int POINTER = $clog2(DEPTH) + 1;

  // Walker holds, tentative until their term resolves
  logic                 pin_q [DEPTH];
  logic [TAG_WIDTH-1:0] tag_q [DEPTH];
  logic [7:0]           set_q [DEPTH];
  logic                 way_q [DEPTH];

  logic [POINTER-1:0]   write_q;
  logic [POINTER-1:0]   commit_q;
  logic [POINTER-1:0]   read_q;
  logic [POINTER-1:0]   base;
  logic [POINTER-1:0]   write_next;
  logic [POINTER-1:0]   commit_base;
  logic [POINTER-1:0]   count;
  logic [POINTER-1:0]   committed;
  logic [DEPTH-1:0]     occupied;
  logic [DEPTH-1:0]     set_match;
  logic [DEPTH-1:0]     pinned0;
  logic [DEPTH-1:0]     pinned1;
  logic                 walker_push;

  // Replay holds, committed when queued
  logic                 replay_pin_q [DEPTH];
  logic [TAG_WIDTH-1:0] replay_tag_q [DEPTH];
  logic [7:0]           replay_set_q [DEPTH];
  logic                 replay_way_q [DEPTH];

  logic [POINTER-1:0]   replay_write_q;
  logic [POINTER-1:0]   replay_read_q;
  logic [POINTER-1:0]   replay_count;
  logic [DEPTH-1:0]     replay_match;
  logic                 replay_push;

  // Issue register
  logic                 issue_valid_q;
  logic                 issue_pin_q;
  logic                 issue_decrement_q;
  logic [TAG_WIDTH-1:0] issue_tag_q;
  logic [7:0]           issue_set_q;
  logic                 issue_way_q;
  logic                 issue_done;
  logic                 issue_load;
  logic                 committed_waiting;
  logic                 replay_waiting;
  logic [POINTER-2:0]   head;
  logic [POINTER-2:0]   replay_head;

  assign walker_push = push & push_tentative;
  assign replay_push = push & ~push_tentative;

  // Rewind tentative holds of a term that did not park
  assign base = (resolve_valid & ~resolve_parked) ? commit_q : write_q;
  assign write_next = base + POINTER'(walker_push);
  assign commit_base = (resolve_valid & resolve_parked) ? write_q : commit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= '0;
      commit_q <= '0;
    end else begin
      write_q <= write_next;
      commit_q <= commit_base;
    end
  end

  always_ff @(posedge clk) begin
    if (walker_push) begin
      pin_q[base[POINTER-2:0]] <= push_pin;
      tag_q[base[POINTER-2:0]] <= push_tag;
      set_q[base[POINTER-2:0]] <= push_set;
      way_q[base[POINTER-2:0]] <= push_way;
    end
  end

  // Queue replay holds apart, so that no decrement waits behind a walker term that waits
  // for a tracker credit
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_write_q <= '0;
    end else if (replay_push) begin
      replay_write_q <= replay_write_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_push) begin
      replay_pin_q[replay_write_q[POINTER-2:0]] <= push_pin;
      replay_tag_q[replay_write_q[POINTER-2:0]] <= push_tag;
      replay_set_q[replay_write_q[POINTER-2:0]] <= push_set;
      replay_way_q[replay_write_q[POINTER-2:0]] <= push_way;
    end
  end

  // Move committed holds to the issue register, walker holds first. A replay decrement
  // then never passes the increment of its park, which was committed before the release.
  assign head = read_q[POINTER-2:0];
  assign replay_head = replay_read_q[POINTER-2:0];
  assign committed_waiting = (read_q != commit_q);
  assign replay_waiting = (replay_read_q != replay_write_q);
  assign issue_done = issue_valid_q & (~issue_pin_q | ~pin_busy);
  assign issue_load = (committed_waiting | replay_waiting) & (~issue_valid_q | issue_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= '0;
      replay_read_q <= '0;
      issue_valid_q <= 1'b0;
    end else begin
      if (issue_load && committed_waiting) begin
        read_q <= read_q + 1'b1;
      end else if (issue_load) begin
        replay_read_q <= replay_read_q + 1'b1;
      end
      if (issue_load) begin
        issue_valid_q <= 1'b1;
      end else if (issue_done) begin
        issue_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load && committed_waiting) begin
      issue_pin_q <= pin_q[head];
      issue_decrement_q <= 1'b0;
      issue_tag_q <= tag_q[head];
      issue_set_q <= set_q[head];
      issue_way_q <= way_q[head];
    end else if (issue_load) begin
      issue_pin_q <= replay_pin_q[replay_head];
      issue_decrement_q <= 1'b1;
      issue_tag_q <= replay_tag_q[replay_head];
      issue_set_q <= replay_set_q[replay_head];
      issue_way_q <= replay_way_q[replay_head];
    end
  end

  assign waiter_valid = issue_valid_q & ~issue_pin_q;
  assign waiter_tag = issue_tag_q;
  assign waiter_decrement = issue_decrement_q;
  assign pin_valid = issue_valid_q & issue_pin_q & ~pin_busy;
  assign pin_set = issue_set_q;
  assign pin_way = issue_way_q;
  assign pin_decrement = issue_decrement_q;

  // Leave room in each queue for its remote members still in the pipeline
  assign count = write_q - read_q;
  assign committed = commit_q - read_q;
  assign replay_count = replay_write_q - replay_read_q;
  assign space = ({1'b0, count} + {{POINTER{1'b0}}, a_remote & ~a_replay}
                + {{POINTER{1'b0}}, c_remote & ~c_replay}) < (POINTER + 1)'(DEPTH);
  assign replay_space = ({1'b0, replay_count} + {{POINTER{1'b0}}, a_remote & a_replay}
                       + {{POINTER{1'b0}}, c_remote & c_replay}) < (POINTER + 1)'(DEPTH);

  // Report a committed hold on the fill's set. A tentative hold is left out: its pin is
  // reported apart for the victim choice, and its waiter is marked in the tracker.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : slots
    logic [POINTER-2:0] distance;
    logic [POINTER-2:0] replay_distance;

    assign distance = (POINTER-1)'(slot) - read_q[POINTER-2:0];
    assign occupied[slot] = ({1'b0, distance} < count);
    assign set_match[slot] = ({1'b0, distance} < committed) & (set_q[slot] == query_set);
    assign pinned0[slot] = occupied[slot] & pin_q[slot] & ~way_q[slot] & (set_q[slot] == query_set);
    assign pinned1[slot] = occupied[slot] & pin_q[slot] & way_q[slot] & (set_q[slot] == query_set);

    assign replay_distance = (POINTER-1)'(slot) - replay_read_q[POINTER-2:0];
    assign replay_match[slot] = ({1'b0, replay_distance} < replay_count) & (replay_set_q[slot] == query_set);
  end

  assign query_conflict = |set_match | |replay_match | (issue_valid_q & (issue_set_q == query_set));

  // Report the ways of the set with a pin increment still to be applied, tentative or not
  assign query_pinned[0] = |pinned0 | (issue_valid_q & issue_pin_q & ~issue_decrement_q & ~issue_way_q
                                       & (issue_set_q == query_set));
  assign query_pinned[1] = |pinned1 | (issue_valid_q & issue_pin_q & ~issue_decrement_q & issue_way_q
                                       & (issue_set_q == query_set));

  assign empty = (count == '0) & (replay_count == '0) & ~issue_valid_q;

  // Check the queue bounds and the hold order
  always @(posedge clk) begin
    if (!rst) begin
      hold_queue_overflow: assert (count <= POINTER'(DEPTH));
      hold_replay_overflow: assert (replay_count <= POINTER'(DEPTH));
      hold_commit_order: assert (committed <= count);
      hold_replay_behind_tentative: assert (!(push && (push_tentative == c_replay)));
      hold_decrement_first: assert (!(issue_load && !committed_waiting && committed != '0));
    end
  end

endmodule
