// Register ring host

`timescale 1ns/1ps

module bti_ring_host (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  localparam int KIND_WRITE = 0;
  localparam int KIND_READ = 1;

  // Ring cycles after which a reset pin change has taken effect
  localparam int RESET_SETTLE = 7;

  // Settings, written by the bench
  int unsigned background_percent;
  int unsigned gap_percent;
  int unsigned timeout_cycles;

  // Statistics
  int unsigned errors;
  int unsigned passed_frames;
  int unsigned lost_frames;
  int unsigned answered_frames;

  logic [32:0] words[$];
  bit done [256];
  bit lost [256];
  logic [31:0] reply_header [256];
  logic [31:0] reply_data [256];
  realtime data_time [256];
  logic [7:0] next_sequence;

  logic sent_valid;
  logic [31:0] sent_data;
  bit in_data;
  bit frame_ours;
  bit frame_good;
  logic [31:0] frame_header;
  bit resync;
  bit answered;
  bit sent_after_gap;
  int unsigned sent_high;
  bit frame_clean;
  int unsigned frame_entered;
  bit frame_out_valid;
  int unsigned low_cycles;
  int unsigned high_cycles;
  int unsigned state;

  function automatic int unsigned random32();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  task automatic seed(input int unsigned value);
    state = value * 32'h0019_660d + 32'h3c6e_f35f;
    if (state == 0)
      state = 1;
  endtask

  // Queue one frame, then maybe an empty slot
  function automatic void push_frame(input logic [31:0] header, input logic [31:0] data);
    words.push_back({1'b1, header});
    words.push_back({1'b1, data});
    if ((random32() % 100) < gap_percent)
      words.push_back(33'd0);
  endfunction

  // Send a request addressed to this station and wait for its response
  task automatic transact(input int kind, input int address, input logic [31:0] data,
                          output logic [31:0] header, output logic [31:0] reply, output bit ok);
    logic [7:0] sequence_number;
    int unsigned waited;
    sequence_number = next_sequence;
    next_sequence = next_sequence + 8'd1;
    done[sequence_number] = 0;
    lost[sequence_number] = 0;
    push_frame({2'(kind), 6'd0, 8'(address), sequence_number, 8'd0}, data);
    waited = 0;
    while (!done[sequence_number] && !lost[sequence_number] && waited < timeout_cycles) begin
      @(posedge ring_clk);
      waited++;
    end
    header = reply_header[sequence_number];
    reply = reply_data[sequence_number];
    ok = done[sequence_number];
    if (!ok)
      lost_frames++;
  endtask

  initial begin
    background_percent = 0;
    gap_percent = 50;
    timeout_cycles = 40;
    errors = 0;
    passed_frames = 0;
    lost_frames = 0;
    answered_frames = 0;
    next_sequence = 0;
    sent_valid = 0;
    sent_data = '0;
    in_data = 0;
    frame_ours = 0;
    frame_good = 0;
    frame_header = '0;
    resync = 1;
    answered = 0;
    sent_after_gap = 1;
    sent_high = 0;
    frame_clean = 0;
    frame_entered = 0;
    frame_out_valid = 0;
    low_cycles = 0;
    high_cycles = 0;
    state = 1;
    ring_in_valid = 0;
    ring_in_data = '0;
    for (int i = 0; i < 256; i++) begin
      done[i] = 0;
      lost[i] = 0;
      reply_header[i] = '0;
      reply_data[i] = '0;
      data_time[i] = 0;
    end
  end

  always @(posedge ring_clk) begin
    logic [32:0] word;
    logic [31:0] expected;
    logic [5:0] hop;
    bit match;

    // Track the ring reset
    if (!ring_rst_n) begin
      low_cycles = low_cycles + 1;
      high_cycles = 0;
      resync = 1;
      answered = 0;
      if (low_cycles >= RESET_SETTLE && ring_out_valid !== 1'b0) begin
        errors++;
        $display("ERROR: ring_out_valid is not low during ring reset at %0t", $time);
      end
    end else begin
      low_cycles = 0;
      high_cycles = high_cycles + 1;
      if ($isunknown(ring_out_valid)) begin
        errors++;
        $display("ERROR: ring_out_valid is unknown at %0t", $time);
      end
    end

    // Compare the station's output with the word sent one cycle earlier
    if (!sent_valid) begin
      if (ring_out_valid && (!resync || (ring_rst_n && sent_high >= RESET_SETTLE))) begin
        errors++;
        $display("ERROR: ring station filled an empty slot at %0t", $time);
      end
      in_data = 0;
    end else if (!in_data) begin
      frame_header = sent_data;
      hop = sent_data[29:24];
      frame_ours = sent_data[31] == 1'b0 && hop == 0;
      if (frame_ours)
        match = ring_out_valid && ring_out_data[31:30] == sent_data[31:30] + 2'd2
                && ring_out_data[23:8] == sent_data[23:8];
      else begin
        expected = sent_data;
        if (sent_data[31] == 1'b0)
          expected[29:24] = hop - 6'd1;
        match = ring_out_valid && ring_out_data == expected;
      end
      if (frame_ours)
        reply_header[sent_data[15:8]] = ring_out_data;
      frame_good = match;

      // Judge the station after a reset only on a frame it must have framed: the header
      // entered once the reset can have ended and after an empty slot. A station that
      // leaves reset in mid-frame takes the data word for a header until the next gap.
      frame_clean = sent_after_gap && sent_high >= RESET_SETTLE;
      frame_entered = sent_high;
      frame_out_valid = ring_out_valid;
      in_data = 1;
    end else begin
      if (frame_ours) begin
        match = ring_out_valid;
        if (frame_header[31:30] == 2'(KIND_WRITE))
          match = match && ring_out_data == sent_data;
        reply_data[frame_header[15:8]] = ring_out_data;
      end else
        match = ring_out_valid && ring_out_data == sent_data;
      frame_good = frame_good && match;
      if (frame_good) begin
        if (frame_ours) begin
          done[frame_header[15:8]] = 1;
          answered_frames++;
        end else
          passed_frames++;
        if (resync && ring_rst_n && !answered) begin
          $display("  ring station answers again %0d ring cycles after its reset", high_cycles);
          answered = 1;
        end
        if (ring_rst_n && frame_clean)
          resync = 0;
      end else if (resync) begin
        // Before the first clean frame a frame may be lost, but one that entered once the
        // reset has ended must not come back changed or in part.
        if (ring_rst_n && frame_entered >= RESET_SETTLE && (frame_out_valid || ring_out_valid)) begin
          errors++;
          $display("ERROR: ring frame %h %h that entered %0d ring cycles after the ring reset came back changed at %0t",
                   frame_header, sent_data, frame_entered, $time);
        end
        if (ring_rst_n && frame_clean) begin
          errors++;
          $display("ERROR: ring station still silent on a frame that entered %0d ring cycles after its reset at %0t",
                   frame_entered, $time);
          resync = 0;
        end
        if (frame_ours)
          lost[frame_header[15:8]] = 1;
      end else begin
        errors++;
        $display("ERROR: ring frame %h %h came back as %0s at %0t", frame_header, sent_data,
                 frame_ours ? "a bad response" : "a changed word", $time);
        if (frame_ours)
          lost[frame_header[15:8]] = 1;
      end
      in_data = 0;
    end

    // Send the next word
    sent_after_gap = !sent_valid;
    sent_high = high_cycles;
    sent_valid = ring_in_valid;
    sent_data = ring_in_data;
    if (sent_valid && in_data && frame_ours)
      data_time[frame_header[15:8]] = $realtime;
    if (words.size() == 0 && background_percent > 0 && (random32() % 100) < background_percent) begin
      if (random32() % 2 == 0)
        push_frame({1'b0, 1'(random32()), 6'(1 + random32() % 63), 24'(random32())}, random32());
      else
        push_frame({1'b1, 1'(random32()), 30'(random32())}, random32());
    end
    if (words.size() > 0) begin
      word = words.pop_front();
      ring_in_valid <= word[32];
      ring_in_data <= word[31:0];
    end else begin
      ring_in_valid <= 0;
      ring_in_data <= random32();
    end
  end

endmodule
