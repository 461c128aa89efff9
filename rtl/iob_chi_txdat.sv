// -----------------------------------------------------------------------------
// iob_chi_txdat.sv
// Write data pipeline and TXDAT flit builder
// -----------------------------------------------------------------------------

module iob_chi_txdat
  import iob_pkg::*;
(
  input  logic                  clk,
  input  logic                  srst_n,
  input  logic                  cg_test,
  input  logic [NODE_W-1:0]     node_id,

  // Allocation
  input  logic                  alloc_fire,
  input  logic [5:0]            alloc_index,
  input  line_req_t             req_line,

  // Pick from the tracker, routing one cycle later
  input  logic                  pick,
  input  logic [5:0]            pick_index,
  input  logic                  pick_cancel,
  input  logic [TXN_W-1:0]      pick_dbid,
  input  logic [NODE_W-1:0]     pick_home,

  // Send event back to the tracker
  output logic                  send,
  output logic [5:0]            send_index,

  // Write data buffer
  output logic                  wbuf_ren,
  output logic [WSLOT_W-1:0]    wbuf_raddr,
  input  logic [511:0]          wbuf_rdata,
  output logic                  wslot_free_valid,
  output logic [WSLOT_W-1:0]    wslot_free_idx,

  // TXDAT channel
  output logic                  flitv,
  output logic [DAT_FLIT_W-1:0] flit
);

  // Data payload word, 22 of 64 bits used
  typedef struct packed {
    logic [41:0]        spare;
    logic [WSLOT_W-1:0] wslot;
    logic [3:0]         last_be;
    logic [3:0]         first_be;
    logic [3:0]         last_dw;
    logic [3:0]         first_dw;
  } dat_fields_t;

  // ---------------------------------------------------------------------------
  // Payload store, read only by this pipeline
  // ---------------------------------------------------------------------------

  dat_fields_t new_fields;
  dat_fields_t stored_fields;
  logic [63:0] stored_word;

  assign new_fields = '{
    spare:    '0,
    wslot:    req_line.wslot,
    last_be:  req_line.last_be,
    first_be: req_line.first_be,
    last_dw:  req_line.last_dw,
    first_dw: req_line.first_dw
  };

  logic payload_ren;

  assign payload_ren = pick && !pick_cancel;

  iob_regfile_64x64 u_payload (
    .wclk     (clk),
    .wen      (alloc_fire && req_line.write),
    .waddr    (alloc_index),
    .wdata    (new_fields),
    .wbyte_en (8'hFF),
    .rclk     (clk),
    .ren      (payload_ren),
    .raddr    (pick_index),
    .rdata    (stored_word),
    .test_enable (cg_test)
  );

  assign stored_fields = stored_word;

  // ---------------------------------------------------------------------------
  // Stage 1: payload read, write buffer address
  // ---------------------------------------------------------------------------

  logic       s1_valid;
  logic       s1_cancel;
  logic [5:0] s1_index;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      s1_cancel <= pick_cancel;
      s1_index  <= pick_index;
    end
  end

  // The payload output drives the buffer address directly, both macros
  // being read on the same clock.
  assign wbuf_ren   = s1_valid && !s1_cancel;
  assign wbuf_raddr = stored_fields.wslot;

  // ---------------------------------------------------------------------------
  // Stage 2: write buffer read
  // ---------------------------------------------------------------------------

  logic               s2_valid;
  logic               s2_cancel;
  logic [5:0]         s2_index;
  logic [WSLOT_W-1:0] s2_wslot;
  logic [15:0]        s2_be_range;
  logic [TXN_W-1:0]   s2_dbid;
  logic [NODE_W-1:0]  s2_home;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_cancel   <= s1_cancel;
      s2_index    <= s1_index;
      s2_wslot    <= stored_fields.wslot;
      s2_be_range <= {stored_fields.last_be, stored_fields.first_be,
                      stored_fields.last_dw, stored_fields.first_dw};
      s2_dbid     <= pick_dbid;
      s2_home     <= pick_home;
    end
  end

  assign send       = s2_valid;
  assign send_index = s2_index;

  // ---------------------------------------------------------------------------
  // Flit
  // ---------------------------------------------------------------------------

  chi_dat_flit_t next_flit;
  logic [63:0]   line_be;
  logic          gclk_header;
  logic          gclk_data;

  assign line_be = expand_be(s2_be_range[3:0], s2_be_range[7:4],
                             s2_be_range[11:8], s2_be_range[15:12]);

  always_comb begin
    next_flit        = '0;
    next_flit.tgt_id = s2_home;
    next_flit.src_id = node_id;
    next_flit.txn_id = s2_dbid;
    next_flit.opcode = s2_cancel ? DAT_WRITEDATACANCEL : DAT_NONCOPYBACKWRDATA;
    next_flit.be     = s2_cancel ? 64'h0 : line_be;
    next_flit.data   = wbuf_rdata;
  end

  // A cancel keeps the old data bits, which its zero byte enables cover
  iob_clock_gate u_cg_header (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (cg_test),
    .gclk        (gclk_header)
  );

  iob_clock_gate u_cg_data (
    .clk         (clk),
    .enable      (s2_valid && !s2_cancel),
    .test_enable (cg_test),
    .gclk        (gclk_data)
  );

  logic [DAT_FLIT_W-513:0] flit_header;
  logic [511:0]            flit_data;

  always_ff @(posedge gclk_header) begin
    flit_header <= next_flit[DAT_FLIT_W-513:0];
  end

  always_ff @(posedge gclk_data) begin
    flit_data <= next_flit.data;
  end

  assign flit = {flit_data, flit_header};

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      flitv            <= 1'b0;
      wslot_free_valid <= 1'b0;
    end else begin
      flitv            <= s2_valid;
      wslot_free_valid <= s2_valid && !s2_cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      wslot_free_idx <= s2_wslot;
    end
  end


  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The register files' read clocks are gated by their read enables, so read data
  // is fresh only in the cycle after that enable. A consumer that read it in
  // any other cycle would see the line of an earlier read.
  logic reset_seen;

  always_ff @(posedge clk) begin
    reset_seen <= !srst_n || reset_seen;
  end

  // The payload word gives the write buffer address and the byte range of a
  // line that is sent; a cancelled line reads neither.
  a_payload_fresh : assert property (@(posedge clk) disable iff (!srst_n)
    reset_seen && s1_valid && !s1_cancel |-> $past(payload_ren));

  // The data flit register takes the write buffer's line only for a line
  // that is sent.
  a_wbuf_fresh : assert property (@(posedge clk) disable iff (!srst_n)
    reset_seen && s2_valid && !s2_cancel |-> $past(wbuf_ren));

endmodule
