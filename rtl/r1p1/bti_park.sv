// Parked-term queue

module bti_park #(
  parameter int ENTRIES = 64,
  parameter int RECORDS = 64
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               resolve_valid,
  input  logic               resolve_parked,
  input  logic [45:0]        resolve_record,

  input  logic               walker_admit,
  output logic               credit_ok,

  input  logic [ENTRIES-1:0] pending,
  input  logic [ENTRIES-1:0] generation,
  output logic               replay_ready,
  output logic [8:0]         replay_index,
  input  logic               replay_pop,

  output logic               empty,
  output logic               event_parked
);

  localparam int INDEX = $clog2(ENTRIES);

  // Queue pointers
  logic [6:0]   write_q;
  logic [6:0]   read_q;
  logic [6:0]   count;
  logic [6:0]   credit_q;

  // Register file ports
  logic         write_enable;
  logic [45:0]  read_data [2];
  logic         fetch_q;
  logic         fetch_bank_q;
  logic [4:0]   fetch_row_q;
  logic         arrive_q;
  logic         arrive_bank_q;

  // Head record
  logic         head_valid_q;
  logic [44:0]  head_q;
  logic         head_ready_q;
  logic [3:0]   member_clear;
  logic [3:0]   member_seen_q;
  logic [2**INDEX-1:0] pending_padded;
  logic [2**INDEX-1:0] generation_padded;
  logic         fetch;

  // Write parked records in order
  assign write_enable = resolve_valid & resolve_parked;

  for (genvar bank = 0; bank < 2; bank++) begin : banks
    bti_regfile_32x46 records (
      .clk           (clk),
      .read_enable   (fetch_q & (fetch_bank_q == bank[0])),
      .read_address  (fetch_row_q),
      .read_data     (read_data[bank]),
      .write_enable  (write_enable & (write_q[0] == bank[0])),
      .write_address (write_q[5:1]),
      .write_data    (resolve_record)
    );
  end

  assign count = write_q - read_q;

  // Fetch the next head once the current one leaves
  assign fetch = (count != 7'd0) & ~head_valid_q & ~fetch_q & ~arrive_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= 7'd0;
      read_q <= 7'd0;
      fetch_q <= 1'b0;
      arrive_q <= 1'b0;
      head_valid_q <= 1'b0;
    end else begin
      if (write_enable) begin
        write_q <= write_q + 7'd1;
      end
      fetch_q <= fetch;
      arrive_q <= fetch_q;
      if (arrive_q) begin
        head_valid_q <= 1'b1;
      end else if (replay_pop) begin
        head_valid_q <= 1'b0;
        read_q <= read_q + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      fetch_bank_q <= read_q[0];
      fetch_row_q <= read_q[5:1];
    end
    arrive_bank_q <= fetch_bank_q;
    if (arrive_q) begin
      head_q <= read_data[arrive_bank_q][44:0];
    end
  end

  // Release the head once every entry it waited on has been filled, which shows as an entry
  // that is no longer pending or has been allocated again since. The entry flags are padded to
  // every tag value, so that a read never passes the end when the tracker size is no power of 2.
  assign pending_padded = (2**INDEX)'(pending);
  assign generation_padded = (2**INDEX)'(generation);

  for (genvar member = 0; member < 4; member++) begin : members
    logic       waits;
    logic [6:0] tag;
    logic       generation_then;

    assign waits = head_q[9+9*member];
    assign tag = head_q[10+9*member +: 7];
    assign generation_then = head_q[17+9*member];
    assign member_clear[member] = ~waits | ({25'd0, tag} >= ENTRIES) | ~pending_padded[tag[INDEX-1:0]]
                                | (generation_padded[tag[INDEX-1:0]] != generation_then);
  end

  // Keep each member clear once seen clear while its record is the head. The entry's
  // position has then been delivered and is held for the replay, while the entry itself
  // may be freed and allocated again at once. Its one-bit generation then reads as
  // unchanged after every second allocation, so the members would seldom be clear together.
  always_ff @(posedge clk) begin
    if (rst) begin
      member_seen_q <= 4'b0000;
    end else if (arrive_q || replay_pop) begin
      member_seen_q <= 4'b0000;
    end else if (head_valid_q) begin
      member_seen_q <= member_seen_q | member_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_ready_q <= 1'b0;
    end else begin
      head_ready_q <= head_valid_q & ~arrive_q & ~replay_pop & (&(member_clear | member_seen_q));
    end
  end

  assign replay_ready = head_valid_q & head_ready_q;
  assign replay_index = head_q[8:0];

  // Count the queue's records not promised to admitted terms
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 7'(RECORDS);
    end else begin
      credit_q <= credit_q - {6'd0, walker_admit}
                + {6'd0, resolve_valid & ~resolve_parked}
                + {6'd0, replay_pop};
    end
  end

  assign credit_ok = (credit_q != 7'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      event_parked <= 1'b0;
    end else begin
      event_parked <= write_enable;
    end
  end

  assign empty = (count == 7'd0);

  // Check the queue bounds
  always @(posedge clk) begin
    if (!rst) begin
      park_queue_overflow: assert (count <= 7'(RECORDS));
      park_credit_overflow: assert (credit_q <= 7'(RECORDS));
      park_credit_short: assert (!(walker_admit && credit_q == 7'd0));
      replay_without_head: assert (!(replay_pop && !replay_ready));
    end
  end

endmodule
