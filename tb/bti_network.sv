// Network adapter model

`timescale 1ns/1ps

module bti_network (
  input  logic         clk,
  input  logic         preq_valid,
  output logic         preq_ready,
  input  logic [39:0]  preq_data,
  output logic         presp_valid,
  input  logic         presp_ready,
  output logic [127:0] presp_data
);

  import bti_ref::*;

  localparam logic [6:0] UNUSED_TAG = 7'd127;

  // Kinds of bad response
  localparam int BAD_WRONG_TAG = 0;
  localparam int BAD_UNUSED_TAG = 1;
  localparam int BAD_WRONG_ATOM = 2;
  localparam int BAD_WRONG_STAMP = 3;
  localparam int BAD_DUPLICATE = 4;

  // Settings, written by the bench
  int unsigned round_trip_min;
  int unsigned round_trip_max;
  int unsigned slow_round_trip;
  logic [19:0] slow_mask;
  logic [19:0] slow_match;
  bit reorder;
  int unsigned ready_percent;
  int unsigned withdraw_percent;
  bit hold_requests;
  bit hold_responses;
  int unsigned step_number;
  int unsigned epoch;

  // Statistics
  int unsigned accepted;
  int unsigned transfers;
  int unsigned bad_delivered;
  int unsigned stale_delivered;
  int unsigned in_flight;

  typedef struct packed {
    logic [19:0] atom;
    logic [6:0] tag;
    logic [3:0] stamp;
    logic [31:0] step;
    logic [31:0] due;
    logic [31:0] epoch;
    logic bad;
  } response_t;

  response_t flight[$];
  response_t last_good;
  bit have_last_good;
  int offered;
  int unsigned cycle;
  int unsigned state;

  function automatic int unsigned random32();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic bit chance(input int unsigned percent);
    return (random32() % 100) < percent;
  endfunction

  task automatic seed(input int unsigned value);
    state = value * 32'h9e37_79b1 + 32'h7f4a_7c15;
    if (state == 0)
      state = 1;
  endtask

  task automatic configure(input int unsigned low, input int unsigned high, input bit shuffle,
                           input int unsigned ready, input int unsigned withdraw);
    round_trip_min = low;
    round_trip_max = high;
    reorder = shuffle;
    ready_percent = ready;
    withdraw_percent = withdraw;
  endtask

  // Queue one bad response for delivery in the next cycle
  // Returns 0 when the kind needs a pending or delivered request and none exists.
  function automatic bit inject(input int kind);
    response_t bad;
    int pick;
    int other;
    bad = '0;
    bad.due = cycle + 1;
    bad.epoch = epoch;
    bad.bad = 1;
    bad.step = step_number;
    pick = -1;
    for (int i = 0; i < flight.size(); i++)
      if (!flight[i].bad && flight[i].epoch == epoch && i != offered) begin
        pick = i;
        break;
      end
    case (kind)
      BAD_UNUSED_TAG: begin
        if (pick >= 0)
          bad = flight[pick];
        else if (have_last_good)
          bad = last_good;
        else
          return 0;
        bad.tag = UNUSED_TAG;
      end
      BAD_WRONG_TAG: begin
        if (pick < 0)
          return 0;
        other = -1;
        for (int i = 0; i < flight.size(); i++)
          if (!flight[i].bad && flight[i].epoch == epoch && flight[i].atom != flight[pick].atom
              && flight[i].tag != flight[pick].tag)
            other = i;
        bad = flight[pick];
        bad.tag = other >= 0 ? flight[other].tag : UNUSED_TAG;
      end
      BAD_WRONG_ATOM: begin
        if (pick < 0)
          return 0;
        bad = flight[pick];
        bad.atom = bad.atom | 20'h2_0000;
      end
      BAD_WRONG_STAMP: begin
        if (pick < 0)
          return 0;
        bad = flight[pick];
        bad.stamp = bad.stamp + 4'd1;
      end
      default: begin
        if (!have_last_good)
          return 0;
        bad = last_good;
      end
    endcase
    bad.due = cycle + 1;
    bad.bad = 1;
    flight.push_front(bad);
    if (offered >= 0)
      offered = offered + 1;
    return 1;
  endfunction

  initial begin
    round_trip_min = 20;
    round_trip_max = 20;
    slow_round_trip = 0;
    slow_mask = 20'h1_0000;
    slow_match = 20'h1_0000;
    reorder = 0;
    ready_percent = 100;
    withdraw_percent = 0;
    hold_requests = 0;
    hold_responses = 0;
    step_number = 0;
    epoch = 0;
    accepted = 0;
    transfers = 0;
    bad_delivered = 0;
    stale_delivered = 0;
    in_flight = 0;
    last_good = '0;
    have_last_good = 0;
    offered = -1;
    cycle = 0;
    state = 1;
    preq_ready = 0;
    presp_valid = 0;
    presp_data = '0;
  end

  always @(posedge clk) begin
    response_t response;
    int unsigned trip;
    int choice;
    int due_count;
    logic [31:0] noise;
    bit withdrew;

    cycle <= cycle + 1;
    withdrew = 0;

    // Accept a request
    if (preq_valid && preq_ready) begin
      trip = round_trip_min;
      if (round_trip_max > round_trip_min)
        trip = round_trip_min + random32() % (round_trip_max - round_trip_min + 1);
      if (slow_round_trip != 0 && (preq_data[19:0] & slow_mask) == slow_match)
        trip = slow_round_trip;
      response = '0;
      response.atom = preq_data[19:0];
      response.tag = preq_data[35:29];
      response.stamp = preq_data[39:36];
      response.step = step_number;
      response.due = cycle + trip;
      response.epoch = epoch;
      response.bad = 0;
      flight.push_back(response);
      accepted <= accepted + 1;
    end

    // Retire the offered response
    if (presp_valid && presp_ready && offered >= 0) begin
      transfers <= transfers + 1;
      if (flight[offered].bad)
        bad_delivered <= bad_delivered + 1;
      else begin
        last_good = flight[offered];
        have_last_good = 1;
      end
      if (flight[offered].epoch != epoch)
        stale_delivered <= stale_delivered + 1;
      flight.delete(offered);
      offered = -1;
    end else if (presp_valid && offered >= 0 && withdraw_percent > 0 && chance(withdraw_percent)) begin
      offered = -1;
      withdrew = 1;
    end

    // Choose the next response among those due
    if (offered < 0 && !hold_responses && !withdrew) begin
      choice = -1;
      due_count = 0;
      for (int i = 0; i < flight.size(); i++)
        if (flight[i].due <= cycle + 1) begin
          due_count++;
          if (choice < 0 || (reorder && random32() % due_count == 0))
            choice = i;
        end
      offered = choice;
    end
    if (hold_responses && presp_valid && !presp_ready)
      offered = -1;

    // Drive the response
    presp_valid <= offered >= 0;
    if (offered >= 0) begin
      noise = random32();
      presp_data <= {noise[0], flight[offered].stamp, flight[offered].tag, flight[offered].atom,
                     position(flight[offered].atom, flight[offered].step)};
    end
    in_flight <= flight.size();

    preq_ready <= !hold_requests && chance(ready_percent);
  end

endmodule
