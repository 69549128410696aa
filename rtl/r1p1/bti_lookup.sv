// Lookup pipeline

module bti_lookup #(
  parameter int ENTRIES = 64,
  parameter int TAG_WIDTH = 7
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [3:0]           stamp,

  input  logic                 token_valid,
  input  logic                 token_local,
  input  logic [1:0]           token_member,
  input  logic [19:0]          token_id,
  input  logic [8:0]           token_home,
  input  logic [1:0]           token_buffer,
  input  logic [8:0]           token_index,
  input  logic                 token_replay,
  input  logic                 token_first,
  input  logic                 token_last,

  output logic                 a_remote,
  output logic [19:0]          a_id,
  output logic                 a_replay,
  output logic                 c_remote,
  output logic                 c_replay,
  output logic [7:0]           c_set,

  input  logic [33:0]          tag_word,
  input  logic [95:0]          way0_data,
  input  logic [95:0]          way1_data,

  input  logic                 match_any,
  input  logic                 match_pending,
  input  logic                 match_filled,
  input  logic [TAG_WIDTH-1:0] match_tag,
  input  logic [95:0]          tracker_data,
  input  logic [ENTRIES-1:0]   generation,
  input  logic                 alloc_slot_valid,
  input  logic [TAG_WIDTH-1:0] alloc_slot,

  output logic                 alloc_valid,
  output logic [19:0]          alloc_id,
  output logic [8:0]           alloc_home,

  output logic                 op_push,
  output logic                 op_tentative,
  output logic                 op_pin,
  output logic [TAG_WIDTH-1:0] op_tag,
  output logic [7:0]           op_set,
  output logic                 op_way,

  output logic                 remote_write,
  output logic [1:0]           remote_buffer,
  output logic [1:0]           remote_member,
  output logic [95:0]          remote_data,
  output logic                 remote_present,

  output logic                 lru_update,
  output logic [7:0]           lru_set,
  output logic                 lru_way,

  output logic                 resolve_valid,
  output logic                 resolve_parked,
  output logic [1:0]           resolve_buffer,
  output logic [45:0]          resolve_record,

  output logic                 credit_debit,
  output logic                 credit_held,
  output logic                 credit_return_valid,
  output logic [2:0]           credit_return,
  output logic                 credit_refund_valid,
  output logic [2:0]           credit_refund,

  output logic                 waiter_hold_valid,
  output logic [TAG_WIDTH-1:0] waiter_hold_tag,

  output logic                 event_remote,
  output logic                 event_hit,
  output logic                 event_merge,

  output logic                 empty
);


  localparam int INDEX = $clog2(ENTRIES);

  // Address stage
  logic                 a_valid_q;
  logic                 a_local_q;
  logic [1:0]           a_member_q;
  logic [19:0]          a_id_q;
  logic [8:0]           a_home_q;
  logic [1:0]           a_buffer_q;
  logic [8:0]           a_index_q;
  logic                 a_replay_q;
  logic                 a_first_q;
  logic                 a_last_q;

  // Compare stage
  logic                 c_valid_q;
  logic                 c_local_q;
  logic [1:0]           c_member_q;
  logic [19:0]          c_id_q;
  logic [8:0]           c_home_q;
  logic [1:0]           c_buffer_q;
  logic [8:0]           c_index_q;
  logic                 c_replay_q;
  logic                 c_first_q;
  logic                 c_last_q;
  logic                 c_same_q;
  logic                 a_same;

  // Allocation of the previous compare
  logic                 prev_alloc_q;
  logic [TAG_WIDTH-1:0] prev_alloc_tag_q;

  // Compare results
  logic                 remote;
  logic                 bypass;
  logic                 tracker_hit;
  logic                 hit_pending;
  logic                 hit_filled;
  logic [TAG_WIDTH-1:0] hit_tag;
  logic                 way0_hit;
  logic                 way1_hit;
  logic                 cache_hit;
  logic                 miss;
  logic                 allocate;
  logic                 waits;
  logic                 present;
  logic                 member_waits;
  logic                 member_generation;
  logic [2**INDEX-1:0]  generation_padded;

  // Term accumulator
  logic                 walker_compare;
  logic                 term_parked_q;
  logic [35:0]          term_members_q;
  logic                 acc_parked;
  logic [35:0]          acc_members;
  logic [35:0]          member_field;

  // Credits of walker remote members
  logic                 walker_remote;
  logic                 hit_refund_q;

  // Register the address stage
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid_q <= 1'b0;
    end else begin
      a_valid_q <= token_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid) begin
      a_local_q <= token_local;
      a_member_q <= token_member;
      a_id_q <= token_id;
      a_home_q <= token_home;
      a_buffer_q <= token_buffer;
      a_index_q <= token_index;
      a_replay_q <= token_replay;
      a_first_q <= token_first;
      a_last_q <= token_last;
    end
  end

  assign a_remote = a_valid_q & ~a_local_q;
  assign a_replay = a_replay_q;
  assign a_id = a_id_q;

  // Flag a lookup of the atom that the compare stage may allocate
  assign a_same = a_remote & c_remote & (a_id_q == c_id_q);

  // Register the compare stage
  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid_q <= 1'b0;
    end else begin
      c_valid_q <= a_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid_q) begin
      c_local_q <= a_local_q;
      c_member_q <= a_member_q;
      c_id_q <= a_id_q;
      c_home_q <= a_home_q;
      c_buffer_q <= a_buffer_q;
      c_index_q <= a_index_q;
      c_replay_q <= a_replay_q;
      c_first_q <= a_first_q;
      c_last_q <= a_last_q;
      c_same_q <= a_same;
    end
  end

  assign c_remote = c_valid_q & ~c_local_q;
  assign c_replay = c_replay_q;
  assign c_set = c_id_q[7:0];

  // Compare tags and choose the source
  assign remote = c_remote;
  assign bypass = c_same_q & prev_alloc_q;
  assign tracker_hit = bypass | match_any;
  assign hit_pending = bypass | match_pending;
  assign hit_filled = ~bypass & match_filled;
  assign hit_tag = bypass ? prev_alloc_tag_q : match_tag;

  assign way0_hit = tag_word[12] & (tag_word[11:0] == c_id_q[19:8]) & (tag_word[16:13] == stamp);
  assign way1_hit = tag_word[29] & (tag_word[28:17] == c_id_q[19:8]) & (tag_word[33:30] == stamp);
  assign cache_hit = ~tracker_hit & (way0_hit | way1_hit);
  assign miss = ~tracker_hit & ~way0_hit & ~way1_hit;

  assign allocate = remote & ~c_replay_q & miss;
  assign waits = remote & ~c_replay_q & (hit_pending | miss);
  assign present = hit_filled | cache_hit;

  // Allocate on a walker miss
  assign alloc_valid = allocate;
  assign alloc_id = c_id_q;
  assign alloc_home = c_home_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      prev_alloc_q <= 1'b0;
    end else begin
      prev_alloc_q <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    prev_alloc_tag_q <= alloc_slot;
  end

  // Queue the hold or its release
  assign op_push = remote;
  assign op_tentative = ~c_replay_q;
  assign op_pin = cache_hit;
  assign op_tag = allocate ? alloc_slot : hit_tag;
  assign op_set = c_id_q[7:0];
  assign op_way = way1_hit;

  // Write the position
  assign remote_write = remote;
  assign remote_buffer = c_buffer_q;
  assign remote_member = c_member_q;
  assign remote_data = hit_filled ? tracker_data : (way1_hit ? way1_data : way0_data);
  assign remote_present = present;

  assign lru_update = remote & cache_hit;
  assign lru_set = c_id_q[7:0];
  assign lru_way = way1_hit;

  // Build the parked record
  // Record the entry each waiting member waits on, with the entry's generation so that a
  // release is not held up by a later allocation of the same entry
  assign member_waits = waits;

  // Pad the generations to every tag value, so that a read never passes the end when the
  // tracker size is no power of 2
  assign generation_padded = (2**INDEX)'(generation);
  assign member_generation = allocate ? ~generation_padded[alloc_slot[INDEX-1:0]]
                                      : generation_padded[hit_tag[INDEX-1:0]];

  // Place the field in its member slot with constant slices. A part-select at a variable offset
  // becomes a window on the 7-bit tag that starts below bit 0, and the simulator reads that window
  // of the synthesized design as wholly undefined, which corrupts the parked tags.
  always_comb begin
    member_field = 36'd0;
    for (int member = 0; member < 4; member++) begin
      if (c_member_q == member[1:0]) begin
        member_field[9*member +: 9] = {member_generation, 7'(op_tag), member_waits};
      end
    end
  end

  // Accumulate walker members only. Replay tokens come between them and leave the
  // accumulator alone, since one walker term issues at a time.
  assign walker_compare = c_valid_q & ~c_replay_q;
  assign acc_parked = (c_first_q ? 1'b0 : term_parked_q) | waits;
  assign acc_members = (c_first_q ? 36'd0 : term_members_q) | member_field;

  always_ff @(posedge clk) begin
    if (rst) begin
      term_parked_q <= 1'b0;
      term_members_q <= 36'd0;
    end else if (walker_compare) begin
      term_parked_q <= acc_parked;
      term_members_q <= acc_members;
    end
  end

  // Resolve a walker term after its last compare
  always_ff @(posedge clk) begin
    if (rst) begin
      resolve_valid <= 1'b0;
    end else begin
      resolve_valid <= walker_compare & c_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (walker_compare && c_last_q) begin
      resolve_parked <= acc_parked;
      resolve_buffer <= c_buffer_q;
      resolve_record <= {1'b0, acc_members, c_index_q};
    end
  end

  // Debit a walker remote member's credit in the address stage. A tracker match returns it
  // at once, since the match flags are registered, and a cache hit one cycle later, off
  // the tag compare.
  assign walker_remote = remote & ~c_replay_q;
  assign credit_debit = a_remote & ~a_replay_q;
  assign credit_held = walker_remote;
  assign credit_return_valid = walker_remote & tracker_hit;
  assign credit_return = 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_refund_q <= 1'b0;
    end else begin
      hit_refund_q <= walker_remote & cache_hit;
    end
  end

  assign credit_refund_valid = hit_refund_q;
  assign credit_refund = 3'd1;

  // Report each walker waiter hold to the tracker a cycle after it is queued
  always_ff @(posedge clk) begin
    if (rst) begin
      waiter_hold_valid <= 1'b0;
    end else begin
      waiter_hold_valid <= walker_remote & ~cache_hit;
    end
  end

  always_ff @(posedge clk) begin
    waiter_hold_tag <= op_tag;
  end

  // Report walker lookups
  assign event_remote = remote & ~c_replay_q;
  assign event_hit = remote & ~c_replay_q & cache_hit;
  assign event_merge = remote & ~c_replay_q & tracker_hit;

  assign empty = ~a_valid_q & ~c_valid_q & ~resolve_valid & ~hit_refund_q & ~waiter_hold_valid;

  // Check the compare invariants
  always @(posedge clk) begin
    if (!rst && remote) begin
      replay_missed: assert (!(c_replay_q && !present));
      allocate_without_entry: assert (!(allocate && !alloc_slot_valid));
      atom_tracked_twice: assert (!(bypass && match_any));
      atom_cached_twice: assert (!(way0_hit && way1_hit));
    end
  end

endmodule
