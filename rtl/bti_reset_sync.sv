// Reset synchronizer and tree

module bti_reset_sync #(
  parameter int COPIES = 4
) (
  input  logic              clk,
  input  logic              reset_n_pin,
  output logic [COPIES-1:0] rst
);

  logic reset_n_synced;
  logic root;

  // Synchronize the pin
  bti_sync #(
    .STAGES (2)
  ) pin_sync (
    .clk (clk),
    .d   (reset_n_pin),
    .q   (reset_n_synced)
  );

  // Register the root
  always_ff @(posedge clk) begin
    root <= ~reset_n_synced;
  end

  // Register each copy
  for (genvar index = 0; index < COPIES; index++) begin : tree
    logic copy;

    // Keep stops synthesis from merging the copies back into one register.
    (* keep *) always_ff @(posedge clk) begin
      copy <= root;
    end

    assign rst[index] = copy;
  end

endmodule
