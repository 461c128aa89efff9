// -----------------------------------------------------------------------------
// iob_tracker_oldest.sv
// One-hot picker, oldest request first
// -----------------------------------------------------------------------------

module iob_tracker_oldest #(
  parameter int WIDTH = 35
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0][WIDTH-1:0] age,
  output logic [WIDTH-1:0] grant,
  output logic [5:0]       index,
  output logic             any
);

  // ---------------------------------------------------------------------------
  // Grant
  // ---------------------------------------------------------------------------

  // age[i][j] is set where entry j is older than entry i, and the matrix
  // orders every pair of live entries, so at most one request has no older one
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      grant[i] = request[i] && !(|(age[i] & request));
    end
  end

  assign any = |request;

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
