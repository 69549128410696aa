// Term assembler

module bti_assembler (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         test_enable,
  input  logic [3:0]   stamp,

  input  logic         reserve,
  input  logic [1:0]   reserve_buffer,
  output logic [3:0]   buffer_free,

  input  logic         meta_write,
  input  logic [1:0]   meta_buffer,
  input  logic [79:0]  meta_ids,
  input  logic [11:0]  meta_type_param,
  input  logic [8:0]   meta_index,
  input  logic [3:0]   meta_expected,

  input  logic         remote_write,
  input  logic [1:0]   remote_buffer,
  input  logic [1:0]   remote_member,
  input  logic [95:0]  remote_data,
  input  logic         remote_present,

  input  logic         local_write,
  input  logic [1:0]   local_buffer,
  input  logic [1:0]   local_member,
  input  logic [95:0]  local_data,

  input  logic         release_valid,
  input  logic [1:0]   release_buffer,

  output logic         dispatch_valid,
  input  logic         dispatch_ready,
  output logic [511:0] dispatch_data,

  output logic         empty,
  output logic         event_dispatched
);

  // Buffer state
  logic [3:0]   busy_q;
  logic [3:0]   loaded_q;
  logic [3:0]   present_q [4];
  logic [3:0]   expected_q [4];
  logic [3:0]   older_q [4];

  // Buffer contents
  logic [79:0]  ids_q [4];
  logic [11:0]  type_param_q [4];
  logic [8:0]   index_q [4];
  logic [95:0]  position_q [4][4];

  // Dispatch selection
  logic [3:0]   complete;
  logic [3:0]   eligible;
  logic [3:0]   pick;
  logic         load;
  logic [484:0] word [4];
  logic [484:0] selected;
  logic         dispatch_clk;
  logic         dispatch_valid_q;
  logic [488:0] dispatch_word_q;
  logic         event_dispatched_q;

  for (genvar buffer = 0; buffer < 4; buffer++) begin : buffers
    logic reserve_here;
    logic meta_here;
    logic release_here;
    logic dispatch_here;
    logic meta_clk;
    logic [79:0] ids_here;
    logic [11:0] type_param_here;
    logic [8:0]  index_here;

    assign reserve_here = reserve & (reserve_buffer == buffer[1:0]);
    assign meta_here = meta_write & (meta_buffer == buffer[1:0]);
    assign release_here = release_valid & (release_buffer == buffer[1:0]);
    assign dispatch_here = load & pick[buffer];

    // Track reservation, contents and completion
    always_ff @(posedge clk) begin
      if (rst) begin
        busy_q[buffer] <= 1'b0;
        loaded_q[buffer] <= 1'b0;
        present_q[buffer] <= 4'b0000;
        expected_q[buffer] <= 4'b0000;
      end else if (release_here || dispatch_here) begin
        busy_q[buffer] <= 1'b0;
        loaded_q[buffer] <= 1'b0;
        present_q[buffer] <= 4'b0000;
      end else if (reserve_here) begin
        busy_q[buffer] <= 1'b1;
        loaded_q[buffer] <= 1'b0;
        present_q[buffer] <= 4'b0000;
      end else begin
        if (meta_here) begin
          loaded_q[buffer] <= 1'b1;
          expected_q[buffer] <= meta_expected;
        end
        for (int member = 0; member < 4; member++) begin
          if (remote_write && remote_present && remote_buffer == buffer[1:0] && remote_member == member[1:0]) begin
            present_q[buffer][member] <= 1'b1;
          end
          if (local_write && local_buffer == buffer[1:0] && local_member == member[1:0]) begin
            present_q[buffer][member] <= 1'b1;
          end
        end
      end
    end

    // Order buffers by admission
    always_ff @(posedge clk) begin
      if (rst) begin
        older_q[buffer] <= 4'b0000;
      end else begin
        for (int other = 0; other < 4; other++) begin
          if (reserve_here) begin
            older_q[buffer][other] <= 1'b0;
          end else if (reserve && reserve_buffer == other[1:0]) begin
            older_q[buffer][other] <= busy_q[buffer];
          end
        end
      end
    end

    // Store the entry fields
    bti_clock_gate meta_gate (
      .clk         (clk),
      .enable      (meta_here),
      .test_enable (test_enable),
      .gated_clk   (meta_clk)
    );

    always_ff @(posedge meta_clk) begin
      ids_here <= meta_ids;
      type_param_here <= meta_type_param;
      index_here <= meta_index;
    end

    assign ids_q[buffer] = ids_here;
    assign type_param_q[buffer] = type_param_here;
    assign index_q[buffer] = index_here;

    // Store each member position
    for (genvar member = 0; member < 4; member++) begin : slots
      logic remote_here;
      logic local_here;
      logic slot_clk;
      logic [95:0] position_here;

      assign remote_here = remote_write & (remote_buffer == buffer[1:0]) & (remote_member == member[1:0]);
      assign local_here = local_write & (local_buffer == buffer[1:0]) & (local_member == member[1:0]);

      bti_clock_gate slot_gate (
        .clk         (clk),
        .enable      (remote_here | local_here),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        position_here <= local_here ? local_data : remote_data;
      end

      assign position_q[buffer][member] = position_here;

      always @(posedge clk) begin
        if (!rst) begin
          slot_written_twice: assert (!(remote_here && local_here));
        end
      end
    end

    assign complete[buffer] = busy_q[buffer] & loaded_q[buffer] & (present_q[buffer] == expected_q[buffer]);

    // Lay out the dispatch word, coordinate-major
    for (genvar coordinate = 0; coordinate < 3; coordinate++) begin : layout
      for (genvar member = 0; member < 4; member++) begin : members
        assign word[buffer][32*(4*coordinate+member) +: 32] =
          expected_q[buffer][member] ? position_q[buffer][member][32*coordinate +: 32] : 32'd0;
      end
    end

    assign word[buffer][463:384] = ids_q[buffer];
    assign word[buffer][475:464] = type_param_q[buffer];
    assign word[buffer][484:476] = index_q[buffer];
  end

  assign buffer_free = ~busy_q;

  // A complete buffer waits for every older complete one
  always_comb begin
    for (int buffer = 0; buffer < 4; buffer++) begin
      eligible[buffer] = complete[buffer];
      for (int other = 0; other < 4; other++) begin
        if (complete[other] && older_q[other][buffer]) begin
          eligible[buffer] = 1'b0;
        end
      end
    end
  end

  // Dispatch the oldest complete buffer
  always_comb begin
    pick = 4'b0000;
    if (eligible[0]) begin
      pick = 4'b0001;
    end else if (eligible[1]) begin
      pick = 4'b0010;
    end else if (eligible[2]) begin
      pick = 4'b0100;
    end else if (eligible[3]) begin
      pick = 4'b1000;
    end
  end

  assign load = ~dispatch_valid_q & |pick;

  always_comb begin
    selected = '0;
    for (int buffer = 0; buffer < 4; buffer++) begin
      selected = selected | ({485{pick[buffer]}} & word[buffer]);
    end
  end

  bti_clock_gate dispatch_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch_word_q <= {stamp, selected};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dispatch_valid_q <= 1'b0;
    end else if (load) begin
      dispatch_valid_q <= 1'b1;
    end else if (dispatch_ready) begin
      dispatch_valid_q <= 1'b0;
    end
  end

  // Offer nothing in a reset cycle, whose edge clears the register
  assign dispatch_valid = dispatch_valid_q & ~port_rst;
  assign dispatch_data = {23'd0, dispatch_word_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      event_dispatched_q <= 1'b0;
    end else begin
      event_dispatched_q <= dispatch_valid & dispatch_ready;
    end
  end

  assign event_dispatched = event_dispatched_q;
  assign empty = ~|busy_q & ~dispatch_valid_q;

  // Check buffer use
  always @(posedge clk) begin
    if (!rst) begin
      buffer_reserved_twice: assert (!(reserve && busy_q[reserve_buffer]));
      buffer_release_free: assert (!(release_valid && !busy_q[release_buffer]));
    end
  end

endmodule
