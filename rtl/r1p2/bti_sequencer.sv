// Walker and member sequencer, 1 GHz grade

module bti_sequencer (
  input  logic         clk,
  input  logic         rst,
  input  logic [8:0]   node_id,

  input  logic         walk_start,
  input  logic [9:0]   walk_count,
  output logic         walk_active,

  input  logic         replay_ready,
  input  logic [8:0]   replay_index,
  output logic         replay_pop,
  input  logic         tracker_credit_ok,
  input  logic [2:0]   tracker_credit_level,
  input  logic         park_credit_ok,
  input  logic [3:0]   buffer_free,
  output logic         walker_admit,
  output logic         credit_refund_valid,
  output logic [2:0]   credit_refund,
  output logic         buffer_reserve,
  output logic [1:0]   reserve_buffer,

  output logic         read_request,
  output logic [8:0]   read_index,
  input  logic         read_valid,
  input  logic [127:0] read_entry,

  output logic         meta_write,
  output logic [1:0]   meta_buffer,
  output logic [79:0]  meta_ids,
  output logic [11:0]  meta_type_param,
  output logic [8:0]   meta_index,
  output logic [3:0]   meta_expected,

  input  logic         local_space,
  input  logic         op_space,
  input  logic         replay_space,
  input  logic         block_all,
  input  logic         block_set_valid,
  input  logic [7:0]   block_set,

  output logic         token_valid,
  output logic         token_local,
  output logic [1:0]   token_member,
  output logic [19:0]  token_id,
  output logic [8:0]   token_home,
  output logic [1:0]   token_buffer,
  output logic [8:0]   token_index,
  output logic         token_replay,
  output logic         token_first,
  output logic         token_last,

  output logic         empty
);

  // Walker state
  logic        walk_running_q;
  logic [9:0]  walk_position_q;
  logic [9:0]  walk_count_q;

  // Reads in flight
  logic        flight1_q;
  logic        flight1_replay_q;
  logic [1:0]  flight1_buffer_q;
  logic [8:0]  flight1_index_q;
  logic        flight2_q;
  logic        flight2_replay_q;
  logic [1:0]  flight2_buffer_q;
  logic [8:0]  flight2_index_q;

  // Release slot
  logic        release_valid_q;
  logic        release_started_q;
  logic [1:0]  release_buffer_q;
  logic [8:0]  release_index_q;
  logic [19:0] release_id_q [4];
  logic [8:0]  release_home_q [4];
  logic [3:0]  release_local_q;
  logic [3:0]  release_remaining_q;

  // Walker slot and its waiting entry
  logic        walker_valid_q;
  logic        walker_started_q;
  logic [1:0]  walker_buffer_q;
  logic [8:0]  walker_index_q;
  logic [19:0] walker_id_q [4];
  logic [8:0]  walker_home_q [4];
  logic [3:0]  walker_local_q;
  logic [3:0]  walker_remaining_q;

  logic        wait_valid_q;
  logic [1:0]  wait_buffer_q;
  logic [8:0]  wait_index_q;
  logic [19:0] wait_id_q [4];
  logic [8:0]  wait_home_q [4];
  logic [3:0]  wait_local_q;
  logic [3:0]  wait_members_q;

  // Landing entry
  logic [3:0]  land_members;
  logic [3:0]  land_local;
  logic [19:0] land_id [4];
  logic [8:0]  land_home [4];
  logic        land_release;
  logic        land_walker;

  // Release issue
  logic [3:0]  release_local_left;
  logic        release_pick_local;
  logic [3:0]  release_pool;
  logic [1:0]  release_member;
  logic [3:0]  release_pick;
  logic [19:0] release_pick_id;
  logic        release_last;
  logic        release_ok;

  // Walker issue
  logic [3:0]  walker_local_left;
  logic [3:0]  walker_remote_left;
  logic        walker_pick_local;
  logic [3:0]  walker_pool;
  logic [1:0]  walker_member;
  logic [3:0]  walker_pick;
  logic [19:0] walker_pick_id;
  logic        walker_last;
  logic        walker_ok;
  logic [2:0]  walker_remote_count;

  // Issue choice
  logic        tracker_short;
  logic        walker_first;
  logic        walker_won_q;
  logic        issue_release;
  logic        issue_walker;
  logic        walker_free_next;

  // Admission
  logic        buffer_available;
  logic [1:0]  free_buffer;
  logic        release_in_flight;
  logic        walker_in_flight;
  logic        walker_credit_room;
  logic        walker_room;
  logic        replay_go;
  logic        walker_go;

  function automatic logic [1:0] first_member(input logic [3:0] pool);
    casez (pool)
      4'b???1: first_member = 2'd0;
      4'b??10: first_member = 2'd1;
      4'b?100: first_member = 2'd2;
      default: first_member = 2'd3;
    endcase
  endfunction

  // Decode the landing entry
  always_comb begin
    case (read_entry[117:116])
      2'd0: land_members = 4'b0011;
      2'd1: land_members = 4'b0111;
      default: land_members = 4'b1111;
    endcase
  end

  for (genvar member = 0; member < 4; member++) begin : landing
    assign land_id[member] = land_members[member] ? read_entry[29*member +: 20] : 20'd0;
    assign land_home[member] = read_entry[29*member+20 +: 9];
    assign land_local[member] = land_members[member] & (land_home[member] == node_id);
  end

  assign land_release = read_valid & flight2_replay_q;
  assign land_walker = read_valid & ~flight2_replay_q;

  // Tracker credits are taken per remote member at issue, so admission refunds none
  assign credit_refund_valid = 1'b0;
  assign credit_refund = 3'd0;

  assign meta_write = read_valid;
  assign meta_buffer = flight2_buffer_q;
  assign meta_ids = {land_id[3], land_id[2], land_id[1], land_id[0]};
  assign meta_type_param = read_entry[127:116];
  assign meta_index = flight2_index_q;
  assign meta_expected = land_members;

  // Pick the release slot's next member, local members first
  assign release_local_left = release_remaining_q & release_local_q;
  assign release_pick_local = |release_local_left;
  assign release_pool = release_pick_local ? release_local_left : release_remaining_q;
  assign release_member = first_member(release_pool);
  assign release_pick = 4'b0001 << release_member;
  assign release_pick_id = release_id_q[release_member];
  assign release_last = ((release_remaining_q & ~release_pick) == 4'b0000);

  // A replayed remote member waits for replay queue room and for a fill on its port or set
  assign release_ok = release_valid_q
                    & (release_pick_local ? local_space
                                          : replay_space & ~block_all
                                            & ~(block_set_valid & (release_pick_id[7:0] == block_set)));

  // Pick the walker slot's next member, local members first
  assign walker_local_left = walker_remaining_q & walker_local_q;
  assign walker_remote_left = walker_remaining_q & ~walker_local_q;
  assign walker_pick_local = |walker_local_left;
  assign walker_pool = walker_pick_local ? walker_local_left : walker_remaining_q;
  assign walker_member = first_member(walker_pool);
  assign walker_pick = 4'b0001 << walker_member;
  assign walker_pick_id = walker_id_q[walker_member];
  assign walker_last = ((walker_remaining_q & ~walker_pick) == 4'b0000);

  // A walker remote member also needs a tracker credit
  assign walker_ok = walker_valid_q
                   & (walker_pick_local ? local_space
                                        : op_space & tracker_credit_ok & ~block_all
                                          & ~(block_set_valid & (walker_pick_id[7:0] == block_set)));

  // Issue the release slot first. While the tracker is short of credits, a walker remote
  // member holding one goes ahead, because it turns a freed entry into a request while a
  // release only reads back positions. It yields in the next cycle, so a stream of walker
  // hits cannot hold a release off.
  //
  // Keep the release first once four credits are free. Alternating with the walker there
  // drains both slots together, and both stay empty through the next replay read, the
  // walker read that waits for its parked-slot credit, and the landing.
  assign tracker_short = ~tracker_credit_level[2];
  assign walker_first = walker_ok & ~walker_pick_local & ~walker_won_q & tracker_short;
  assign issue_release = release_ok & ~walker_first;
  assign issue_walker = walker_ok & ~issue_release;

  always_ff @(posedge clk) begin
    if (rst) begin
      walker_won_q <= 1'b0;
    end else begin
      walker_won_q <= walker_first & release_ok;
    end
  end

  assign walker_free_next = ~walker_valid_q | (issue_walker & walker_last);

  assign token_valid = issue_release | issue_walker;
  assign token_local = issue_release ? release_pick_local : walker_pick_local;
  assign token_member = issue_release ? release_member : walker_member;
  assign token_id = issue_release ? release_pick_id : walker_pick_id;
  assign token_home = issue_release ? release_home_q[release_member] : walker_home_q[walker_member];
  assign token_buffer = issue_release ? release_buffer_q : walker_buffer_q;
  assign token_index = issue_release ? release_index_q : walker_index_q;
  assign token_replay = issue_release;
  assign token_first = issue_release ? ~release_started_q : ~walker_started_q;
  assign token_last = issue_release ? release_last : walker_last;

  // Admit a replay or the next walker entry, one table read per cycle
  assign buffer_available = |buffer_free;

  always_comb begin
    free_buffer = 2'd0;
    if (buffer_free[0]) begin
      free_buffer = 2'd0;
    end else if (buffer_free[1]) begin
      free_buffer = 2'd1;
    end else if (buffer_free[2]) begin
      free_buffer = 2'd2;
    end else if (buffer_free[3]) begin
      free_buffer = 2'd3;
    end
  end

  assign release_in_flight = (flight1_q & flight1_replay_q) | (flight2_q & flight2_replay_q);
  assign walker_in_flight = (flight1_q & ~flight1_replay_q) | (flight2_q & ~flight2_replay_q);

  // Read the next walker entry only once the slot's remote members have their credits, so
  // that the entry does not wait behind a term that waits for entries to free
  assign walker_remote_count = {2'd0, walker_remote_left[0]} + {2'd0, walker_remote_left[1]}
                             + {2'd0, walker_remote_left[2]} + {2'd0, walker_remote_left[3]};
  assign walker_credit_room = ~walker_valid_q | (tracker_credit_level >= walker_remote_count);

  assign walker_room = ~wait_valid_q & ~walker_in_flight & walker_credit_room
                     & (~walker_valid_q | ~&walker_remaining_q);

  assign replay_go = ~release_valid_q & ~release_in_flight & replay_ready & buffer_available;
  assign walker_go = walker_room & ~replay_go & walk_active & park_credit_ok & buffer_available;

  assign replay_pop = replay_go;
  assign walker_admit = walker_go;
  assign buffer_reserve = replay_go | walker_go;
  assign reserve_buffer = free_buffer;
  assign read_request = replay_go | walker_go;
  assign read_index = replay_go ? replay_index : walk_position_q[8:0];

  // Walker position
  assign walk_active = walk_running_q & (walk_position_q != walk_count_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_running_q <= 1'b0;
      walk_position_q <= 10'd0;
      walk_count_q <= 10'd0;
    end else if (walk_start) begin
      walk_running_q <= 1'b1;
      walk_position_q <= 10'd0;
      walk_count_q <= walk_count;
    end else if (walker_go) begin
      walk_position_q <= walk_position_q + 10'd1;
    end else if (!walk_active) begin
      walk_running_q <= 1'b0;
    end
  end

  // Follow reads through the table
  always_ff @(posedge clk) begin
    if (rst) begin
      flight1_q <= 1'b0;
      flight2_q <= 1'b0;
    end else begin
      flight1_q <= read_request;
      flight2_q <= flight1_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      flight1_replay_q <= replay_go;
      flight1_buffer_q <= free_buffer;
      flight1_index_q <= read_index;
    end
    if (flight1_q) begin
      flight2_replay_q <= flight1_replay_q;
      flight2_buffer_q <= flight1_buffer_q;
      flight2_index_q <= flight1_index_q;
    end
  end

  // Release slot control
  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid_q <= 1'b0;
      release_started_q <= 1'b0;
      release_remaining_q <= 4'b0000;
    end else if (land_release) begin
      release_valid_q <= 1'b1;
      release_started_q <= 1'b0;
      release_remaining_q <= land_members;
    end else if (issue_release) begin
      release_valid_q <= ~release_last;
      release_started_q <= 1'b1;
      release_remaining_q <= release_remaining_q & ~release_pick;
    end
  end

  // Release slot data
  always_ff @(posedge clk) begin
    if (land_release) begin
      release_buffer_q <= flight2_buffer_q;
      release_index_q <= flight2_index_q;
      release_id_q <= land_id;
      release_home_q <= land_home;
      release_local_q <= land_local;
    end
  end

  // Walker slot control
  always_ff @(posedge clk) begin
    if (rst) begin
      walker_valid_q <= 1'b0;
      walker_started_q <= 1'b0;
      walker_remaining_q <= 4'b0000;
      wait_valid_q <= 1'b0;
    end else begin
      if (walker_free_next) begin
        if (wait_valid_q) begin
          walker_valid_q <= 1'b1;
          walker_started_q <= 1'b0;
          walker_remaining_q <= wait_members_q;
        end else if (land_walker) begin
          walker_valid_q <= 1'b1;
          walker_started_q <= 1'b0;
          walker_remaining_q <= land_members;
        end else begin
          walker_valid_q <= 1'b0;
          walker_started_q <= 1'b0;
          walker_remaining_q <= 4'b0000;
        end
      end else if (issue_walker) begin
        walker_started_q <= 1'b1;
        walker_remaining_q <= walker_remaining_q & ~walker_pick;
      end
      if (walker_free_next && wait_valid_q) begin
        wait_valid_q <= land_walker;
      end else if (land_walker && !walker_free_next) begin
        wait_valid_q <= 1'b1;
      end
    end
  end

  // Walker slot data
  always_ff @(posedge clk) begin
    if (walker_free_next && wait_valid_q) begin
      walker_buffer_q <= wait_buffer_q;
      walker_index_q <= wait_index_q;
      walker_id_q <= wait_id_q;
      walker_home_q <= wait_home_q;
      walker_local_q <= wait_local_q;
    end else if (walker_free_next && land_walker) begin
      walker_buffer_q <= flight2_buffer_q;
      walker_index_q <= flight2_index_q;
      walker_id_q <= land_id;
      walker_home_q <= land_home;
      walker_local_q <= land_local;
    end
    if (land_walker && !(walker_free_next && !wait_valid_q)) begin
      wait_buffer_q <= flight2_buffer_q;
      wait_index_q <= flight2_index_q;
      wait_id_q <= land_id;
      wait_home_q <= land_home;
      wait_local_q <= land_local;
      wait_members_q <= land_members;
    end
  end

  assign empty = ~release_valid_q & ~walker_valid_q & ~wait_valid_q & ~flight1_q & ~flight2_q;

  // Check the slots, the landing entries and the issue order
  always @(posedge clk) begin
    if (!rst) begin
      sequencer_wait_overrun: assert (!(land_walker && wait_valid_q && !walker_free_next));
      sequencer_release_overrun: assert (!(land_release && release_valid_q));
      sequencer_buffer_taken: assert (!(read_request && !buffer_available));
      sequencer_double_issue: assert (!(issue_release && issue_walker));
      sequencer_walker_without_credit: assert (!(issue_walker && !walker_pick_local && !tracker_credit_ok));
      sequencer_walker_ahead: assert (!(walker_go && (wait_valid_q || walker_in_flight)));
      sequencer_credit_level: assert (tracker_credit_level <= 3'd4);
      sequencer_release_first: assert (!(issue_walker && release_ok && !tracker_short));
    end
  end

endmodule
