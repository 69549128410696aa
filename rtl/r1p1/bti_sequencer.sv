// Walker and member sequencer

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

  // Working entry and waiting entry
  logic        entry_valid_q;
  logic        entry_started_q;
  logic        entry_replay_q;
  logic [1:0]  entry_buffer_q;
  logic [8:0]  entry_index_q;
  logic [19:0] entry_id_q [4];
  logic [8:0]  entry_home_q [4];
  logic [3:0]  entry_local_q;
  logic [3:0]  entry_remaining_q;

  logic        wait_valid_q;
  logic        wait_replay_q;
  logic [1:0]  wait_buffer_q;
  logic [8:0]  wait_index_q;
  logic [19:0] wait_id_q [4];
  logic [8:0]  wait_home_q [4];
  logic [3:0]  wait_local_q;
  logic [3:0]  wait_members_q;

  // Landing entry
  logic [3:0]  land_remote;
  logic [2:0]  land_remote_count;
  logic        refund_valid_q;
  logic [2:0]  refund_q;
  logic [3:0]  land_members;
  logic [3:0]  land_local;
  logic [19:0] land_id [4];
  logic [8:0]  land_home [4];

  // Issue
  logic [3:0]  local_left;
  logic [3:0]  remote_left;
  logic        pick_local;
  logic [3:0]  pick_pool;
  logic [3:0]  pick;
  logic [1:0]  pick_member;
  logic [19:0] pick_id;
  logic        remote_ok;
  logic        issue;
  logic        issue_last;
  logic        entry_free_next;

  // Admission
  logic        read_slot;
  logic        buffer_available;
  logic [1:0]  free_buffer;
  logic        replay_go;
  logic        walker_go;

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

  // Give back the tracker credits of the members that turned out local
  assign land_remote = land_members & ~land_local;
  assign land_remote_count = {2'd0, land_remote[0]} + {2'd0, land_remote[1]} + {2'd0, land_remote[2]} + {2'd0, land_remote[3]};

  always_ff @(posedge clk) begin
    if (rst) begin
      refund_valid_q <= 1'b0;
    end else begin
      refund_valid_q <= read_valid & ~flight2_replay_q;
    end
  end

  always_ff @(posedge clk) begin
    refund_q <= 3'd4 - land_remote_count;
  end

  assign credit_refund_valid = refund_valid_q;
  assign credit_refund = refund_q;

  assign meta_write = read_valid;
  assign meta_buffer = flight2_buffer_q;
  assign meta_ids = {land_id[3], land_id[2], land_id[1], land_id[0]};
  assign meta_type_param = read_entry[127:116];
  assign meta_index = flight2_index_q;
  assign meta_expected = land_members;

  // Pick the next member, local members first
  assign local_left = entry_remaining_q & entry_local_q;
  assign remote_left = entry_remaining_q & ~entry_local_q;
  assign pick_local = |local_left;
  assign pick_pool = pick_local ? local_left : remote_left;

  always_comb begin
    pick = 4'b0000;
    pick_member = 2'd0;
    if (pick_pool[0]) begin
      pick = 4'b0001;
      pick_member = 2'd0;
    end else if (pick_pool[1]) begin
      pick = 4'b0010;
      pick_member = 2'd1;
    end else if (pick_pool[2]) begin
      pick = 4'b0100;
      pick_member = 2'd2;
    end else if (pick_pool[3]) begin
      pick = 4'b1000;
      pick_member = 2'd3;
    end
  end

  assign pick_id = entry_id_q[pick_member];

  // A remote member waits for room in its hold queue, and while a fill owns the cache port or its set
  assign remote_ok = (entry_replay_q ? replay_space : op_space) & ~block_all
                   & ~(block_set_valid & (pick_id[7:0] == block_set));
  assign issue = entry_valid_q & (pick_local ? local_space : remote_ok);
  assign issue_last = ((entry_remaining_q & ~pick) == 4'b0000);
  assign entry_free_next = ~entry_valid_q | (issue & issue_last);

  assign token_valid = issue;
  assign token_local = pick_local;
  assign token_member = pick_member;
  assign token_id = pick_id;
  assign token_home = entry_home_q[pick_member];
  assign token_buffer = entry_buffer_q;
  assign token_index = entry_index_q;
  assign token_replay = entry_replay_q;
  assign token_first = ~entry_started_q;
  assign token_last = issue_last;

  // Admit a replay or the next walker entry
  assign read_slot = ~flight1_q & ~flight2_q & ~wait_valid_q & (~entry_valid_q | ~&entry_remaining_q);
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

  assign replay_go = read_slot & replay_ready & buffer_available;
  assign walker_go = read_slot & ~replay_ready & walk_active & tracker_credit_ok & park_credit_ok & buffer_available;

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

  // Working entry control
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid_q <= 1'b0;
      entry_started_q <= 1'b0;
      entry_remaining_q <= 4'b0000;
      wait_valid_q <= 1'b0;
    end else begin
      if (entry_free_next) begin
        if (wait_valid_q) begin
          entry_valid_q <= 1'b1;
          entry_started_q <= 1'b0;
          entry_remaining_q <= wait_members_q;
        end else if (read_valid) begin
          entry_valid_q <= 1'b1;
          entry_started_q <= 1'b0;
          entry_remaining_q <= land_members;
        end else begin
          entry_valid_q <= 1'b0;
          entry_started_q <= 1'b0;
          entry_remaining_q <= 4'b0000;
        end
      end else if (issue) begin
        entry_started_q <= 1'b1;
        entry_remaining_q <= entry_remaining_q & ~pick;
      end
      if (entry_free_next && wait_valid_q) begin
        wait_valid_q <= read_valid;
      end else if (read_valid && !entry_free_next) begin
        wait_valid_q <= 1'b1;
      end
    end
  end

  // Working entry data
  always_ff @(posedge clk) begin
    if (entry_free_next && wait_valid_q) begin
      entry_replay_q <= wait_replay_q;
      entry_buffer_q <= wait_buffer_q;
      entry_index_q <= wait_index_q;
      entry_id_q <= wait_id_q;
      entry_home_q <= wait_home_q;
      entry_local_q <= wait_local_q;
    end else if (entry_free_next && read_valid) begin
      entry_replay_q <= flight2_replay_q;
      entry_buffer_q <= flight2_buffer_q;
      entry_index_q <= flight2_index_q;
      entry_id_q <= land_id;
      entry_home_q <= land_home;
      entry_local_q <= land_local;
    end
    if (read_valid && !(entry_free_next && !wait_valid_q)) begin
      wait_replay_q <= flight2_replay_q;
      wait_buffer_q <= flight2_buffer_q;
      wait_index_q <= flight2_index_q;
      wait_id_q <= land_id;
      wait_home_q <= land_home;
      wait_local_q <= land_local;
      wait_members_q <= land_members;
    end
  end

  assign empty = ~entry_valid_q & ~wait_valid_q & ~flight1_q & ~flight2_q;

  // Check the landing slots
  always @(posedge clk) begin
    if (!rst) begin
      sequencer_wait_overrun: assert (!(read_valid && wait_valid_q && !entry_free_next));
      sequencer_buffer_taken: assert (!(read_request && !buffer_available));
    end
  end

endmodule
