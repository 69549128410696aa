// Hold and release queue

module bti_ops #(
  parameter int TAG_WIDTH = 7,
  parameter int DEPTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 push,
  input  logic                 push_tentative,
  input  logic                 push_pin,
  input  logic                 push_decrement,
  input  logic [TAG_WIDTH-1:0] push_tag,
  input  logic [7:0]           push_set,
  input  logic                 push_way,

  input  logic                 resolve_valid,
  input  logic                 resolve_parked,

  input  logic                 a_remote,
  input  logic                 c_remote,
  output logic                 space,

  input  logic [7:0]           query_set,
  output logic                 query_conflict,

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

  logic                 pin_q [DEPTH];
  logic                 decrement_q [DEPTH];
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
  logic [DEPTH-1:0]     occupied;
  logic [DEPTH-1:0]     set_match;

  logic                 issue_valid_q;
  logic                 issue_pin_q;
  logic                 issue_decrement_q;
  logic [TAG_WIDTH-1:0] issue_tag_q;
  logic [7:0]           issue_set_q;
  logic                 issue_way_q;
  logic                 issue_done;
  logic                 issue_load;
  logic                 committed_waiting;
  logic [POINTER-2:0]   head;

  // Rewind tentative holds of a term that did not park
  assign base = (resolve_valid & ~resolve_parked) ? commit_q : write_q;
  assign write_next = base + POINTER'(push);
  assign commit_base = (resolve_valid & resolve_parked) ? write_q : commit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= '0;
      commit_q <= '0;
    end else begin
      write_q <= write_next;
      if (push && !push_tentative) begin
        commit_q <= write_next;
      end else begin
        commit_q <= commit_base;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      pin_q[base[POINTER-2:0]] <= push_pin;
      decrement_q[base[POINTER-2:0]] <= push_decrement;
      tag_q[base[POINTER-2:0]] <= push_tag;
      set_q[base[POINTER-2:0]] <= push_set;
      way_q[base[POINTER-2:0]] <= push_way;
    end
  end

  // Move committed holds to the issue register
  assign head = read_q[POINTER-2:0];
  assign committed_waiting = (read_q != commit_q);
  assign issue_done = issue_valid_q & (~issue_pin_q | ~pin_busy);
  assign issue_load = committed_waiting & (~issue_valid_q | issue_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= '0;
      issue_valid_q <= 1'b0;
    end else begin
      if (issue_load) begin
        read_q <= read_q + 1'b1;
        issue_valid_q <= 1'b1;
      end else if (issue_done) begin
        issue_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      issue_pin_q <= pin_q[head];
      issue_decrement_q <= decrement_q[head];
      issue_tag_q <= tag_q[head];
      issue_set_q <= set_q[head];
      issue_way_q <= way_q[head];
    end
  end

  assign waiter_valid = issue_valid_q & ~issue_pin_q;
  assign waiter_tag = issue_tag_q;
  assign waiter_decrement = issue_decrement_q;
  assign pin_valid = issue_valid_q & issue_pin_q & ~pin_busy;
  assign pin_set = issue_set_q;
  assign pin_way = issue_way_q;
  assign pin_decrement = issue_decrement_q;

  // Leave room for every remote member still in the pipeline
  assign count = write_q - read_q;
  assign space = ({1'b0, count} + {{POINTER{1'b0}}, a_remote} + {{POINTER{1'b0}}, c_remote}) < (POINTER + 1)'(DEPTH);

  // Report a queued hold on the fill's set
  for (genvar slot = 0; slot < DEPTH; slot++) begin : slots
    logic [POINTER-2:0] distance;

    assign distance = (POINTER-1)'(slot) - read_q[POINTER-2:0];
    assign occupied[slot] = ({1'b0, distance} < count);
    assign set_match[slot] = occupied[slot] & (set_q[slot] == query_set);
  end

  assign query_conflict = |set_match | (issue_valid_q & (issue_set_q == query_set));
  assign empty = (count == '0) & ~issue_valid_q;

  // Check the queue bounds
  always @(posedge clk) begin
    if (!rst) begin
      hold_queue_overflow: assert (count <= POINTER'(DEPTH));
      hold_commit_order: assert ((commit_q - read_q) <= count);
      hold_release_behind_tentative: assert (!(push && !push_tentative && !resolve_valid && commit_q != write_q));
    end
  end

endmodule
