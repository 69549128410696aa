// Room of the replay hold queue

// The hold queues of release 1.1 (bti_ops) in an environment that allows everything the
// sequencer, the lookup pipeline and the fill engine can do, and more. The proof shows that
// the replay queue and the replayed remote members in the address and compare stages never
// reach eight, so replay_space never refuses a member.
module replay_space #(
  parameter bit RELEASE_WAITS_FOR_FILL = 1'b1
) (
  input logic       clk,
  input logic       rst,

  input logic       want_release,
  input logic       want_walker,
  input logic       token_local,
  input logic       walker_last,
  input logic       parked,
  input logic       land,
  input logic [1:0] land_size,

  input logic       fill_start,
  input logic       fill_armed,
  input logic       fill_free_only,
  input logic       fill_more,

  input logic       push_pin,
  input logic       push_way,
  input logic [6:0] push_tag,
  input logic [7:0] push_set,
  input logic [7:0] query_set
);

  typedef enum logic [2:0] {
    FILL_IDLE,
    FILL_ARM,
    FILL_READ,
    FILL_CHOOSE,
    FILL_WRITE,
    FILL_FREE
  } fill_state_t;

  // Release slot
  logic [2:0]  release_left_q;
  logic [1:0]  release_gap_q;
  logic        release_valid;
  logic        release_landing;

  // Walker term
  logic [1:0]  walker_members_q;

  // Tokens and lookup stages
  logic        issue_release;
  logic        issue_walker;
  logic        token_valid;
  logic        token_last;
  logic        a_valid_q;
  logic        a_local_q;
  logic        a_replay_q;
  logic        a_last_q;
  logic        c_valid_q;
  logic        c_local_q;
  logic        c_replay_q;
  logic        c_last_q;
  logic        resolve_valid_q;
  logic        resolve_parked_q;

  // Fill engine
  fill_state_t fill_state_q;
  logic        chain_wanted;
  logic        block_all;
  logic        pin_busy;

  // Hold queues
  logic        space;
  logic        replay_space;
  logic        query_conflict;
  logic [1:0]  query_pinned;
  logic        waiter_valid;
  logic [6:0]  waiter_tag;
  logic        waiter_decrement;
  logic        pin_valid;
  logic [7:0]  pin_set;
  logic        pin_way;
  logic        pin_decrement;
  logic        empty;

  // Block the port as the fill engine does
  assign chain_wanted = (fill_state_q == FILL_WRITE) & fill_more;
  assign block_all = (fill_state_q == FILL_ARM) | (fill_state_q == FILL_CHOOSE) | chain_wanted;
  assign pin_busy = (fill_state_q == FILL_CHOOSE) | (fill_state_q == FILL_WRITE);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_state_q <= FILL_IDLE;
    end else begin
      case (fill_state_q)
        FILL_IDLE: if (fill_start) fill_state_q <= FILL_ARM;
        FILL_ARM: fill_state_q <= !fill_armed ? FILL_IDLE : fill_free_only ? FILL_FREE : FILL_READ;
        FILL_READ: fill_state_q <= FILL_CHOOSE;
        FILL_CHOOSE: fill_state_q <= FILL_WRITE;
        FILL_FREE: fill_state_q <= FILL_IDLE;
        default: fill_state_q <= (chain_wanted && fill_start) ? FILL_READ : FILL_IDLE;
      endcase
    end
  end

  // Issue one token per cycle. A remote member needs room in its queue and a free port, and
  // either slot may go first.
  assign release_valid = (release_left_q != 3'd0);
  assign issue_release = want_release & release_valid
                       & (token_local | (replay_space & (~block_all | ~RELEASE_WAITS_FOR_FILL)));
  assign issue_walker = want_walker & ~issue_release & (token_local | (space & ~block_all));
  assign token_valid = issue_release | issue_walker;
  assign token_last = issue_release ? (release_left_q == 3'd1) : (walker_last | (walker_members_q == 2'd3));

  // Land a replayed term of two to four members no sooner than three cycles after the last
  // member of the one before, as the table read takes
  assign release_landing = ~release_valid & (release_gap_q >= 2'd2) & land;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_left_q <= 3'd0;
      release_gap_q <= 2'd3;
      walker_members_q <= 2'd0;
    end else begin
      if (issue_release) begin
        release_left_q <= release_left_q - 3'd1;
        if (release_left_q == 3'd1)
          release_gap_q <= 2'd0;
      end else if (release_landing) begin
        release_left_q <= 3'd2 + 3'(land_size == 2'd3 ? 2'd2 : land_size);
      end else if (!release_valid && release_gap_q != 2'd3) begin
        release_gap_q <= release_gap_q + 2'd1;
      end
      if (issue_walker)
        walker_members_q <= token_last ? 2'd0 : walker_members_q + 2'd1;
    end
  end

  // Follow the tokens through the address and compare stages to the resolve
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid_q <= 1'b0;
      c_valid_q <= 1'b0;
      resolve_valid_q <= 1'b0;
    end else begin
      a_valid_q <= token_valid;
      c_valid_q <= a_valid_q;
      resolve_valid_q <= c_valid_q & ~c_replay_q & c_last_q;
    end
  end

  always_ff @(posedge clk) begin
    a_local_q <= token_local;
    a_replay_q <= issue_release;
    a_last_q <= token_last;
    c_local_q <= a_local_q;
    c_replay_q <= a_replay_q;
    c_last_q <= a_last_q;
    resolve_parked_q <= parked;
  end

  bti_ops holds (
    .clk              (clk),
    .rst              (rst),
    .push             (c_valid_q & ~c_local_q),
    .push_tentative   (~c_replay_q),
    .push_pin         (push_pin),
    .push_tag         (push_tag),
    .push_set         (push_set),
    .push_way         (push_way),
    .resolve_valid    (resolve_valid_q),
    .resolve_parked   (resolve_parked_q),
    .a_remote         (a_valid_q & ~a_local_q),
    .a_replay         (a_replay_q),
    .c_remote         (c_valid_q & ~c_local_q),
    .c_replay         (c_replay_q),
    .space            (space),
    .replay_space     (replay_space),
    .query_set        (query_set),
    .query_conflict   (query_conflict),
    .query_pinned     (query_pinned),
    .waiter_valid     (waiter_valid),
    .waiter_tag       (waiter_tag),
    .waiter_decrement (waiter_decrement),
    .pin_busy         (pin_busy),
    .pin_valid        (pin_valid),
    .pin_set          (pin_set),
    .pin_way          (pin_way),
    .pin_decrement    (pin_decrement),
    .empty            (empty)
  );

  // Start from a reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (rst);

  // The room check never refuses a replayed member
  always_ff @(posedge clk)
    if (started && !rst)
      replay_room: assert (replay_space);

endmodule
