// Position cache

module bti_cache #(
  parameter int TAG_WIDTH = 7
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [3:0]           stamp,

  input  logic                 lookup_valid,
  input  logic [7:0]           lookup_set,
  input  logic                 compare_valid,
  input  logic [7:0]           compare_set,
  output logic [33:0]          tag_word,
  output logic [95:0]          way0_data,
  output logic [95:0]          way1_data,

  input  logic                 lru_update,
  input  logic [7:0]           lru_set,
  input  logic                 lru_way,

  input  logic                 service_valid,
  input  logic [TAG_WIDTH-1:0] service_tag,
  input  logic [19:0]          service_id,
  input  logic                 service_free_only,
  output logic                 fill_busy,
  output logic                 fill_read,
  output logic [TAG_WIDTH-1:0] fill_tag,
  input  logic [95:0]          fill_data,
  input  logic [6:0]           fill_waiters,
  output logic                 entry_free,
  output logic                 entry_skip,
  input  logic                 fill_tentative,
  input  logic                 service_tentative,

  output logic [7:0]           query_set,
  input  logic                 query_conflict,
  input  logic [1:0]           query_pinned,

  input  logic                 pin_valid,
  input  logic [7:0]           pin_set,
  input  logic                 pin_way,
  input  logic                 pin_decrement,
  output logic                 pin_busy,

  output logic                 block_all,
  output logic                 block_set_valid,
  output logic [7:0]           block_set,

  input  logic                 scrub_start,
  output logic                 scrub_busy,
  output logic                 sweep_done,
  output logic                 fill_idle,
  output logic                 event_skipped
);

  typedef enum logic [2:0] {
    FILL_IDLE,
    FILL_ARM,
    FILL_READ,
    FILL_CHOOSE,
    FILL_WRITE,
    FILL_FREE
  } fill_state_t;

  // Fill engine
  fill_state_t          fill_state_q;
  logic [TAG_WIDTH-1:0] fill_tag_q;
  logic [7:0]           fill_set_q;
  logic [11:0]          fill_key_q;
  logic                 fill_free_only_q;
  logic                 arm_conflict;
  logic                 arm_go;
  logic                 chain_wanted;
  logic                 chain_go;
  logic [33:0]          write_word_q;
  logic                 write_way_q;
  logic                 write_skip_q;
  logic [95:0]          write_data_q;
  logic                 fill_writes;

  // Victim choice
  logic [1:0]           way_valid;
  logic [1:0]           way_stale;
  logic [1:0]           way_unpinned;
  logic [1:0]           way_held_q;
  logic [1:0]           way_open;
  logic                 lru_bit;
  logic                 victim_way;
  logic                 victim_skip;
  logic [33:0]          victim_word;
  logic [6:0]           pin_count0;
  logic [6:0]           pin_count1;

  // Pin port
  logic [7:0]           pin_port_set;
  logic                 pin_port_valid;
  logic                 pin_port_way;
  logic [7:0]           pin_port_delta;

  // Replacement order
  logic [255:0]         lru_q;

  // Scrub and sweep
  logic                 scrub_active_q;
  logic [5:0]           scrub_step_q;
  logic [2:0]           scrub_group_q;
  logic [7:0]           scrub_set;
  logic                 scrub_write;
  logic [33:0]          scrub_word_q;
  logic                 sweep_done_q;
  logic [7:0]           sweep_set_q;

  // Macro ports
  logic                 tag_enable;
  logic                 tag_write;
  logic [7:0]           tag_address;
  logic [33:0]          tag_write_data;
  logic [1:0]           data_enable;
  logic [1:0]           data_write;
  logic [7:0]           data_address;
  logic [63:0]          low_data [2];
  logic [31:0]          high_data [2];

  // Check the candidate against every lookup and hold in flight
  assign query_set = (fill_state_q == FILL_IDLE || fill_state_q == FILL_WRITE) ? service_id[7:0] : fill_set_q;
  assign arm_conflict = query_conflict
                      | (lookup_valid & (lookup_set == fill_set_q))
                      | (compare_valid & (compare_set == fill_set_q))
                      | (fill_free_only_q & (fill_waiters != 7'd0))
                      | fill_tentative;
  assign arm_go = (fill_state_q == FILL_ARM) & ~arm_conflict;

  // Chain the next fill onto a write, so that a burst of responses fills every third cycle
  assign chain_wanted = (fill_state_q == FILL_WRITE) & service_valid & ~service_free_only;
  assign chain_go = chain_wanted & ~query_conflict & ~service_tentative
                  & ~(lookup_valid & (lookup_set == service_id[7:0]))
                  & ~(compare_valid & (compare_set == service_id[7:0]));

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_state_q <= FILL_IDLE;
    end else begin
      case (fill_state_q)
        FILL_IDLE: begin
          if (service_valid && !query_conflict && sweep_done_q && !scrub_active_q) begin
            fill_state_q <= FILL_ARM;
          end
        end
        FILL_ARM: begin
          if (!arm_go) begin
            fill_state_q <= FILL_IDLE;
          end else if (fill_free_only_q) begin
            fill_state_q <= FILL_FREE;
          end else begin
            fill_state_q <= FILL_READ;
          end
        end
        FILL_READ: fill_state_q <= FILL_CHOOSE;
        FILL_CHOOSE: fill_state_q <= FILL_WRITE;
        FILL_FREE: fill_state_q <= FILL_IDLE;
        default: begin
          if (chain_go) begin
            fill_state_q <= FILL_READ;
          end else begin
            fill_state_q <= FILL_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fill_state_q == FILL_IDLE || fill_state_q == FILL_WRITE) begin
      fill_tag_q <= service_tag;
      fill_set_q <= service_id[7:0];
      fill_key_q <= service_id[19:8];
      fill_free_only_q <= service_free_only;
    end
  end

  assign fill_tag = fill_tag_q;
  assign fill_busy = (fill_state_q != FILL_IDLE);
  assign fill_read = (fill_state_q == FILL_CHOOSE);

  // Keep lookups off the port and the set while the fill owns them
  assign block_all = (fill_state_q == FILL_ARM) | (fill_state_q == FILL_CHOOSE) | chain_wanted;
  assign block_set_valid = (fill_state_q == FILL_READ);
  assign block_set = fill_set_q;
  assign pin_busy = (fill_state_q == FILL_CHOOSE) | (fill_state_q == FILL_WRITE);

  // Choose the victim: an invalid or stale way, then the LRU way, never a pinned way
  assign way_valid = {tag_word[29], tag_word[12]};
  assign way_stale = {tag_word[33:30] != stamp, tag_word[16:13] != stamp};
  assign way_unpinned = {pin_count1 == 7'd0, pin_count0 == 7'd0} & ~way_held_q;
  assign way_open = way_unpinned & (~way_valid | way_stale);
  assign lru_bit = lru_q[fill_set_q];

  always_comb begin
    victim_way = 1'b0;
    victim_skip = 1'b0;
    if (way_open[0]) begin
      victim_way = 1'b0;
    end else if (way_open[1]) begin
      victim_way = 1'b1;
    end else if (way_unpinned[lru_bit]) begin
      victim_way = lru_bit;
    end else if (way_unpinned[~lru_bit]) begin
      victim_way = ~lru_bit;
    end else begin
      victim_skip = 1'b1;
    end
  end

  // Hold back the ways with a pin increment still queued. Such a hold may be committed, and
  // reach the issue register, while the fill runs, so it is taken as a pin already. No
  // lookup of the set is in flight from the read on, so the ways are taken in that cycle.
  always_ff @(posedge clk) begin
    if (fill_state_q == FILL_READ) begin
      way_held_q <= query_pinned;
    end
  end

  always_comb begin
    victim_word = tag_word;
    if (victim_way) begin
      victim_word[33:17] = {stamp, 1'b1, fill_key_q};
    end else begin
      victim_word[16:0] = {stamp, 1'b1, fill_key_q};
    end
  end

  always_ff @(posedge clk) begin
    if (fill_state_q == FILL_CHOOSE) begin
      write_word_q <= victim_word;
      write_way_q <= victim_way;
      write_skip_q <= victim_skip;
      write_data_q <= fill_data;
    end
  end

  // Write the fill or skip it, and release the entry. An entry whose fill was skipped is
  // released in the cycle after its arm, which keeps the arm check off the entry updates.
  assign fill_writes = (fill_state_q == FILL_WRITE) & ~write_skip_q;
  assign entry_free = fill_writes | (fill_state_q == FILL_FREE);
  assign entry_skip = (fill_state_q == FILL_WRITE) & write_skip_q;
  assign fill_idle = (fill_state_q == FILL_IDLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      event_skipped <= 1'b0;
    end else begin
      event_skipped <= entry_skip;
    end
  end

  // Share the pin port between the fill and the hold queue
  assign pin_port_set = pin_busy ? fill_set_q : pin_set;
  assign pin_port_valid = fill_writes | pin_valid;
  assign pin_port_way = pin_busy ? write_way_q : pin_way;
  assign pin_port_delta = pin_busy ? {1'b0, fill_waiters} : (pin_decrement ? 8'hff : 8'h01);

  bti_pins pins (
    .clk          (clk),
    .rst          (rst),
    .set          (pin_port_set),
    .count0       (pin_count0),
    .count1       (pin_count1),
    .update_valid (pin_port_valid),
    .update_way   (pin_port_way),
    .update_delta (pin_port_delta)
  );

  // Track the least recently used way of each set
  always_ff @(posedge clk) begin
    if (rst) begin
      lru_q <= '0;
    end else begin
      if (lru_update) begin
        lru_q[lru_set] <= ~lru_way;
      end
      if (fill_writes) begin
        lru_q[fill_set_q] <= ~write_way_q;
      end
    end
  end

  // Scrub 32 sets at each step start, two reads then two writes
  assign scrub_set = {scrub_group_q, scrub_step_q[5:2], scrub_step_q[0]};
  assign scrub_write = scrub_active_q & scrub_step_q[1];
  assign scrub_busy = scrub_active_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_active_q <= 1'b0;
      scrub_step_q <= 6'd0;
      scrub_group_q <= 3'd0;
    end else if (scrub_start) begin
      scrub_active_q <= 1'b1;
      scrub_step_q <= 6'd0;
    end else if (scrub_active_q) begin
      scrub_step_q <= scrub_step_q + 6'd1;
      if (scrub_step_q == 6'd63) begin
        scrub_active_q <= 1'b0;
        scrub_group_q <= scrub_group_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    scrub_word_q <= tag_word;
    if (tag_word[16:13] != stamp) begin
      scrub_word_q[12] <= 1'b0;
    end
    if (tag_word[33:30] != stamp) begin
      scrub_word_q[29] <= 1'b0;
    end
  end

  // Invalidate every tag after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_done_q <= 1'b0;
      sweep_set_q <= 8'd0;
    end else if (!sweep_done_q) begin
      sweep_set_q <= sweep_set_q + 8'd1;
      if (sweep_set_q == 8'd255) begin
        sweep_done_q <= 1'b1;
      end
    end
  end

  assign sweep_done = sweep_done_q;

  // Drive the tag macro
  always_comb begin
    if (!sweep_done_q) begin
      tag_enable = 1'b1;
      tag_write = 1'b1;
      tag_address = sweep_set_q;
      tag_write_data = 34'd0;
    end else if (scrub_active_q) begin
      tag_enable = 1'b1;
      tag_write = scrub_write;
      tag_address = scrub_set;
      tag_write_data = scrub_word_q;
    end else if (fill_state_q == FILL_READ) begin
      tag_enable = 1'b1;
      tag_write = 1'b0;
      tag_address = fill_set_q;
      tag_write_data = write_word_q;
    end else if (fill_state_q == FILL_WRITE) begin
      tag_enable = ~write_skip_q;
      tag_write = ~write_skip_q;
      tag_address = fill_set_q;
      tag_write_data = write_word_q;
    end else begin
      tag_enable = lookup_valid;
      tag_write = 1'b0;
      tag_address = lookup_set;
      tag_write_data = write_word_q;
    end
  end

  bti_sram_256x34 tags (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_word)
  );

  // Drive the position macros
  assign data_address = (fill_state_q == FILL_WRITE) ? fill_set_q : lookup_set;

  for (genvar way = 0; way < 2; way++) begin : ways
    assign data_write[way] = fill_writes & (write_way_q == way[0]);
    assign data_enable[way] = data_write[way] | lookup_valid;

    bti_sram_256x64 low (
      .clk        (clk),
      .enable     (data_enable[way]),
      .write      (data_write[way]),
      .address    (data_address),
      .write_data (write_data_q[63:0]),
      .read_data  (low_data[way])
    );

    bti_sram_256x32 high (
      .clk        (clk),
      .enable     (data_enable[way]),
      .write      (data_write[way]),
      .address    (data_address),
      .write_data (write_data_q[95:64]),
      .read_data  (high_data[way])
    );
  end

  assign way0_data = {high_data[0], low_data[0]};
  assign way1_data = {high_data[1], low_data[1]};

  // Check port ownership
  always @(posedge clk) begin
    if (!rst && lookup_valid) begin
      lookup_during_sweep: assert (sweep_done_q);
      lookup_during_scrub: assert (!scrub_active_q);
      lookup_during_fill_port: assert (fill_state_q != FILL_READ && fill_state_q != FILL_WRITE);
      lookup_on_filling_set: assert (!(fill_state_q == FILL_CHOOSE && lookup_set == fill_set_q));
    end
    if (!rst && fill_busy && fill_state_q != FILL_ARM) begin
      fill_on_tentative_waiter: assert (!fill_tentative);
    end
    if (!rst && fill_state_q == FILL_CHOOSE) begin
      fill_atom_already_cached: assert (!(tag_word[12] && tag_word[11:0] == fill_key_q && tag_word[16:13] == stamp));
      fill_atom_already_cached_way1: assert (!(tag_word[29] && tag_word[28:17] == fill_key_q && tag_word[33:30] == stamp));
    end
  end

endmodule
