// -----------------------------------------------------------------------------
// iob_tracker_grants.sv
// Protocol credits granted before their RetryAck
// -----------------------------------------------------------------------------

module iob_tracker_grants #(
  parameter int ENTRIES = 35
) (
  input  logic               clk,
  input  logic               srst_n,
  input  logic               cg_test,
  input  logic [ENTRIES-1:0] live,
  input  logic [ENTRIES-1:0] node_match,
  input  logic [3:0]         pcrd_type,
  input  logic               shown,
  input  logic               hold,
  input  logic               take,
  output logic               held,
  output logic               full,
  output logic [ENTRIES-1:0] holding
);

  // An early grant is kept by an entry whose TgtID is the grant's home, and
  // only its PCrdType is stored. The entry keeps the grant after it retires
  // and is not allocated again until a RetryAck takes it, so its TgtID still
  // names the home.
  logic [ENTRIES-1:0][3:0] holding_type;
  logic [ENTRIES-1:0]      type_match;
  logic [ENTRIES-1:0]      take_request;
  logic [ENTRIES-1:0]      request;
  logic [ENTRIES-1:0]      pick;
  logic                    pick_any;

  // ---------------------------------------------------------------------------
  // Lookup by home and type
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      type_match[j] = holding_type[j] == pcrd_type;
    end
  end

  // One flit a cycle, so one pick serves both. A PCrdGrant goes to the lowest
  // live entry of its home that holds none, and a RetryAck takes the grant of
  // the lowest entry that holds its home and type.
  assign take_request = node_match & holding & type_match;
  assign request      = shown ? (node_match & live & ~holding) : take_request;

  iob_tracker_pick #(
    .WIDTH (ENTRIES)
  ) u_pick (
    .request (request),
    .grant   (pick),
    .index   (),
    .any     (pick_any)
  );

  // The RetryAck's own test skips the select, because it sends the entry
  // straight to resend in the same cycle
  assign held = |take_request;
  assign full = !pick_any;

  // ---------------------------------------------------------------------------
  // Held grants
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      holding <= '0;
    end else begin
      holding <= (holding | (hold ? pick : '0)) & ~(take ? pick : '0);
    end
  end

  // Every entry without a grant loads the type of each grant shown, which
  // keeps the enable off the lookup
  for (genvar j = 0; j < ENTRIES; j++) begin : g_type
    logic gclk_type;

    iob_clock_gate u_cg_type (
      .clk         (clk),
      .enable      (shown && !holding[j]),
      .test_enable (cg_test),
      .gclk        (gclk_type)
    );

    always_ff @(posedge gclk_type) begin
      holding_type[j] <= pcrd_type;
    end
  end

endmodule
