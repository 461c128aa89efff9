// -----------------------------------------------------------------------------
// iob_tracker_pick.sv
// One-hot picker, lowest index first
// -----------------------------------------------------------------------------

module iob_tracker_pick #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,
  output logic [5:0]       index,
  output logic             any
);

  // ---------------------------------------------------------------------------
  // Parallel prefix OR
  // ---------------------------------------------------------------------------

  function automatic logic [WIDTH-1:0] prefix_or(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0] seen;
    seen = bits;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      seen = seen | (seen << span);
    end
    return seen;
  endfunction

  // ---------------------------------------------------------------------------
  // Grant
  // ---------------------------------------------------------------------------

  logic [WIDTH-1:0] all_seen;

  assign all_seen = prefix_or(request);
  assign any      = all_seen[WIDTH-1];
  assign grant    = request & ~(all_seen << 1);

  // Index by OR trees
  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (grant[i]) begin
        index = index | 6'(i);
      end
    end
  end

endmodule
