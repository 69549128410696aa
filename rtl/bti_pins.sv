// Way pin counts

module bti_pins (
  input  logic       clk,
  input  logic       rst,

  input  logic [7:0] set,
  output logic [6:0] count0,
  output logic [6:0] count1,

  input  logic       update_valid,
  input  logic       update_way,
  input  logic [7:0] update_delta
);

  logic [6:0] count_q [256][2];
  logic [6:0] current;
  logic [7:0] result;

  // Read both ways of the set
  assign count0 = count_q[set][0];
  assign count1 = count_q[set][1];

  // Add the delta to one way
  assign current = update_way ? count1 : count0;
  assign result = {1'b0, current} + update_delta;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < 256; index++) begin
        count_q[index][0] <= 7'd0;
        count_q[index][1] <= 7'd0;
      end
    end else if (update_valid) begin
      count_q[set][update_way] <= result[6:0];
    end
  end

  // Check the count range
  always @(posedge clk) begin
    if (!rst && update_valid) begin
      pin_out_of_range: assert (!result[7]);
    end
  end

endmodule
