// -----------------------------------------------------------------------------
// iob_reset_sync.sv
// Reset synchronizer, asynchronous assertion
// -----------------------------------------------------------------------------

module iob_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic held;
  logic stage;
  logic distributed;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // The assertion of held is asynchronous, so it passes through two more
  // clocked stages before it reaches any synchronously reset flip-flop. Both
  // edges of the distributed reset are then timed paths of this clock.
  always_ff @(posedge clk) begin
    stage       <= held;
    distributed <= stage;
  end

  // Test mode hands the reset port straight to the logic
  assign rst_out_n = test_mode ? rst_in_n : distributed;

endmodule
