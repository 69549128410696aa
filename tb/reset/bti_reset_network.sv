// Network adapter model for reset tests

`timescale 1ns/1ps

module bti_reset_network (
  input  logic         clk,
  input  logic         preq_valid,
  output logic         preq_ready,
  input  logic [39:0]  preq_data,
  output logic         presp_valid,
  input  logic         presp_ready,
  output logic [127:0] presp_data,
  output logic         presp_old
);

  import bti_ref::*;

  // Settings, written by the bench
  int unsigned latency_min;
  int unsigned latency_max;
  int unsigned step_number;
  int unsigned epoch;
  bit hold_new;
  bit release_on_match;
  bit ready_after_old;
  logic [127:0] strays[$];

  // Statistics
  int unsigned accepted;
  int unsigned delivered;
  int unsigned old_delivered;
  int unsigned matched;
  int unsigned first_old_cycle;

  typedef struct packed {
    logic [19:0] atom;
    logic [6:0] tag;
    logic [3:0] stamp;
    logic [31:0] step;
    logic [31:0] due;
    logic [31:0] epoch;
    logic held;
  } answer_t;

  answer_t flight[$];
  int offered;
  bit strays_due;
  bit stray_offered;
  int unsigned cycle;
  int unsigned state;

  function automatic int unsigned random32();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  task automatic seed(input int unsigned value);
    state = value * 32'h9e37_79b1 + 32'h7f4a_7c15;
    if (state == 0)
      state = 1;
  endtask

  // Count answers still owed
  function automatic int unsigned owed(input bit old);
    int unsigned count;
    count = 0;
    foreach (flight[i])
      if ((flight[i].epoch != epoch) == old)
        count++;
    return count;
  endfunction

  // Let every held answer go out in due order
  function automatic void release_held();
    foreach (flight[i])
      flight[i].held = 0;
  endfunction

  initial begin
    latency_min = 20;
    latency_max = 20;
    step_number = 0;
    epoch = 0;
    hold_new = 0;
    release_on_match = 0;
    ready_after_old = 0;
    accepted = 0;
    delivered = 0;
    old_delivered = 0;
    matched = 0;
    first_old_cycle = 0;
    offered = -1;
    strays_due = 0;
    stray_offered = 0;
    cycle = 0;
    state = 1;
    preq_ready = 0;
    presp_valid = 0;
    presp_data = '0;
    presp_old = 0;
  end

  always @(posedge clk) begin
    answer_t answer;
    int urgent;
    int unsigned latency;
    logic [31:0] noise;
    bit old;

    cycle = cycle + 1;
    urgent = -1;

    // Retire the offered answer or stray
    if (presp_valid && presp_ready && stray_offered) begin
      stray_offered = 0;
      void'(strays.pop_front());
      if (strays.size() == 0)
        strays_due = 0;
    end else if (presp_valid && presp_ready && offered >= 0) begin
      delivered++;
      old = flight[offered].epoch != epoch;
      if (old) begin
        old_delivered++;
        if (first_old_cycle == 0)
          first_old_cycle = cycle;
      end
      flight.delete(offered);
      offered = -1;
      if (old && owed(1) == 0 && strays.size() > 0)
        strays_due = 1;
    end

    // Take a request, and free a held old answer that it matches
    if (preq_valid && preq_ready) begin
      latency = latency_min;
      if (latency_max > latency_min)
        latency = latency_min + random32() % (latency_max - latency_min + 1);
      answer.atom = preq_data[19:0];
      answer.tag = preq_data[35:29];
      answer.stamp = preq_data[39:36];
      answer.step = step_number;
      answer.due = cycle + latency;
      answer.epoch = epoch;
      answer.held = hold_new;
      if (release_on_match)
        foreach (flight[i])
          if (urgent < 0 && flight[i].held && flight[i].epoch != epoch && flight[i].tag == answer.tag
              && flight[i].atom == answer.atom && flight[i].stamp == answer.stamp) begin
            flight[i].held = 0;
            urgent = i;
            matched++;
          end
      flight.push_back(answer);
      accepted++;
    end

    // Offer the strays back to back from the cycle after the last old answer is taken
    if (strays_due)
      stray_offered = 1;

    // Offer a freed old answer at once, otherwise the earliest due
    if (urgent >= 0)
      offered = urgent;
    else if (offered < 0 && !stray_offered)
      foreach (flight[i])
        if (!flight[i].held && flight[i].due <= cycle + 1 && (offered < 0 || flight[i].due < flight[offered].due))
          offered = i;

    presp_valid <= stray_offered || offered >= 0;
    presp_old <= !stray_offered && offered >= 0 && flight[offered].epoch != epoch;
    if (stray_offered)
      presp_data <= strays[0];
    else if (offered >= 0) begin
      noise = random32();
      presp_data <= {noise[0], flight[offered].stamp, flight[offered].tag, flight[offered].atom,
                     position(flight[offered].atom, flight[offered].step)};
    end
    preq_ready <= !(ready_after_old && owed(1) != 0);
  end

endmodule
