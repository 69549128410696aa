// Local atom memory model

`timescale 1ns/1ps

module bti_local_memory (
  input  logic         clk,
  input  logic         lrd_req_valid,
  output logic         lrd_req_ready,
  input  logic [19:0]  lrd_req_data,
  output logic         lrd_resp_valid,
  input  logic         lrd_resp_ready,
  output logic [127:0] lrd_resp_data
);

  import bti_ref::*;

  // Settings, written by the bench
  int unsigned latency_min;
  int unsigned latency_max;
  int unsigned ready_percent;
  int unsigned stall_percent;
  bit hold_requests;
  bit hold_responses;
  int unsigned step_number;
  int unsigned epoch;

  // Statistics
  int unsigned accepted;
  int unsigned delivered;
  int unsigned stale_delivered;
  int unsigned unsolicited_delivered;

  typedef struct packed {
    logic [19:0] atom;
    logic [31:0] step;
    logic [31:0] due;
    logic [31:0] epoch;
    logic unsolicited;
  } read_t;

  read_t reads[$];
  int unsigned cycle;
  int unsigned state;
  bit inject_pending;
  logic [19:0] inject_atom;

  function automatic int unsigned random32();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic bit chance(input int unsigned percent);
    return (random32() % 100) < percent;
  endfunction

  task automatic configure(input int unsigned low, input int unsigned high, input int unsigned ready,
                           input int unsigned stall);
    latency_min = low;
    latency_max = high;
    ready_percent = ready;
    stall_percent = stall;
  endtask

  task automatic seed(input int unsigned value);
    state = value * 32'h2c1b_3c6d + 32'h1234_5679;
    if (state == 0)
      state = 1;
  endtask

  // Queue a response that answers no request
  // The request side is held off in that cycle so that no read is
  // accepted while the response is offered.
  task automatic inject_unsolicited(input logic [19:0] atom);
    inject_atom = atom;
    inject_pending = 1;
    while (inject_pending)
      @(posedge clk);
  endtask

  initial begin
    latency_min = 2;
    latency_max = 2;
    ready_percent = 100;
    stall_percent = 0;
    hold_requests = 0;
    hold_responses = 0;
    step_number = 0;
    epoch = 0;
    accepted = 0;
    delivered = 0;
    stale_delivered = 0;
    unsolicited_delivered = 0;
    cycle = 0;
    state = 1;
    inject_pending = 0;
    inject_atom = '0;
    lrd_req_ready = 0;
    lrd_resp_valid = 0;
    lrd_resp_data = '0;
  end

  always @(posedge clk) begin
    read_t read;
    bit offer;
    int unsigned latency;
    logic [31:0] reserved;

    cycle <= cycle + 1;

    // Accept a request
    if (lrd_req_valid && lrd_req_ready) begin
      latency = latency_min;
      if (latency_max > latency_min)
        latency = latency_min + random32() % (latency_max - latency_min + 1);
      read.atom = lrd_req_data;
      read.step = step_number;
      read.due = cycle + latency;
      read.epoch = epoch;
      read.unsolicited = 0;
      reads.push_back(read);
      accepted <= accepted + 1;
    end

    // Retire the offered response
    if (lrd_resp_valid && lrd_resp_ready) begin
      if (reads[0].unsolicited)
        unsolicited_delivered <= unsolicited_delivered + 1;
      else if (reads[0].epoch != epoch)
        stale_delivered <= stale_delivered + 1;
      delivered <= delivered + 1;
      void'(reads.pop_front());
    end

    // Insert an unsolicited response when nothing is owed
    if (inject_pending && reads.size() == 0 && !lrd_resp_valid && !(lrd_req_valid && lrd_req_ready)) begin
      read.atom = inject_atom;
      read.step = step_number;
      read.due = cycle + 1;
      read.epoch = epoch;
      read.unsolicited = 1;
      reads.push_back(read);
      inject_pending = 0;
    end

    // Offer the oldest response once it is due
    offer = reads.size() > 0 && !hold_responses && cycle + 1 >= reads[0].due;
    if (offer && !lrd_resp_valid && stall_percent > 0 && chance(stall_percent))
      offer = 0;
    lrd_resp_valid <= offer;
    if (offer) begin
      reserved = random32();
      lrd_resp_data <= {reserved[11:0], reads[0].atom, position(reads[0].atom, reads[0].step)};
    end

    // Drive request ready
    lrd_req_ready <= !hold_requests && !(inject_pending && reads.size() == 0) && chance(ready_percent);
  end

endmodule
