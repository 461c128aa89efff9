// -----------------------------------------------------------------------------
// iob_pcie_rx.sv
// Inbound stream input register and skid entry
// -----------------------------------------------------------------------------

module iob_pcie_rx
  import iob_pkg::*;
(
  input  logic         clk,
  input  logic         srst_n,
  input  logic         cg_test,

  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [127:0] rx_hdr,
  input  logic [511:0] rx_data,

  input  logic         traffic_en,

  output logic         head_valid,
  output logic         head_sop,
  output logic         head_eop,
  output logic [127:0] head_hdr,
  output logic [511:0] head_data,
  input  logic         head_take,

  output logic         np_arrive,
  output logic         quiet
);

  localparam int BEAT_W = 2 + 128 + 512;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  // The ports reach flops without logic. The input register loads on every
  // cycle that ready is shown, and the beat counts only if valid was high.

  logic              ready_q;
  logic              in_ready_q;
  logic              in_valid_q;
  logic              in_hold_q;
  logic [BEAT_W-1:0] in_beat;
  logic              in_gclk;

  iob_clock_gate u_in_cg (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (cg_test),
    .gclk        (in_gclk)
  );

  always_ff @(posedge in_gclk) begin
    in_beat <= {rx_sop, rx_eop, rx_hdr, rx_data};
  end

  always_ff @(posedge clk) begin
    in_valid_q <= rx_valid;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= ready_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Skid entry
  // ---------------------------------------------------------------------------

  logic              in_full;
  logic              skid_valid_q;
  logic [BEAT_W-1:0] skid_beat;
  logic              skid_gclk;
  logic              take_skid;
  logic              take_in;
  logic              move;
  logic              skid_valid_next;
  logic              in_hold_next;

  assign in_full = (in_valid_q && in_ready_q) || in_hold_q;

  assign take_skid = head_take && skid_valid_q;
  assign take_in   = head_take && !skid_valid_q;
  assign move      = in_full && !take_in && (!skid_valid_q || take_skid);

  assign skid_valid_next = move || (skid_valid_q && !take_skid);
  assign in_hold_next    = in_full && !take_in && !move;

  iob_clock_gate u_skid_cg (
    .clk         (clk),
    .enable      (move),
    .test_enable (cg_test),
    .gclk        (skid_gclk)
  );

  always_ff @(posedge skid_gclk) begin
    skid_beat <= in_beat;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      skid_valid_q <= 1'b0;
      in_hold_q    <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_next;
      in_hold_q    <= in_hold_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Registered ready
  // ---------------------------------------------------------------------------

  // Ready is shown only when the input register is sure to be free by the
  // end of the next cycle, which the empty skid entry guarantees.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= traffic_en && !skid_valid_next && !in_hold_next;
    end
  end

  assign rx_ready = ready_q;

  // ---------------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------------

  logic [BEAT_W-1:0] head_beat;

  assign head_beat  = skid_valid_q ? skid_beat : in_beat;
  assign head_valid = skid_valid_q || in_full;

  assign head_sop  = head_beat[BEAT_W-1];
  assign head_eop  = head_beat[BEAT_W-2];
  assign head_hdr  = head_beat[512 +: 128];
  assign head_data = head_beat[511:0];

  assign quiet = !ready_q && !in_full && !skid_valid_q;

  // ---------------------------------------------------------------------------
  // Non-posted arrivals
  // ---------------------------------------------------------------------------

  // Every TLP but MWr, messages and completions, as the decoder classes them
  tlp_dw0_t in_dw0;
  logic     in_sop;
  logic     in_mwr;
  logic     in_dropped;

  assign in_dw0 = tlp_dw0_t'(in_beat[512 +: 32]);
  assign in_sop = in_beat[BEAT_W-1];

  assign in_mwr     = !in_dw0.fmt[2] && in_dw0.fmt[1] && (in_dw0.typ == TYPE_MEM);
  assign in_dropped = !in_dw0.fmt[2]
                   && ((in_dw0.fmt[0] && (in_dw0.typ[4:3] == 2'b10))
                    || (!in_dw0.fmt[0] && (in_dw0.typ[4:1] == TYPE_CPL[4:1])));

  assign np_arrive = in_valid_q && in_ready_q && in_sop && !in_mwr && !in_dropped;

endmodule
