// -----------------------------------------------------------------------------
// orcasta_iob.sv
// PCIe-to-CHI inbound bridge slice, top level
// -----------------------------------------------------------------------------

module orcasta_iob
  import iob_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 35
) (
  // Clocks and resets
  input  logic                  clk_pcie,
  input  logic                  rst_pcie_n,
  input  logic                  clk_core,
  input  logic                  rst_core_n,

  // Test
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out,

  // Inbound TLP stream
  input  logic                  pcie_rx_valid,
  output logic                  pcie_rx_ready,
  output logic                  pcie_rx_np_ready,
  input  logic                  pcie_rx_sop,
  input  logic                  pcie_rx_eop,
  input  logic [127:0]          pcie_rx_hdr,
  input  logic [511:0]          pcie_rx_data,

  // Completion stream
  output logic                  pcie_cpl_valid,
  input  logic                  pcie_cpl_ready,
  output logic                  pcie_cpl_sop,
  output logic                  pcie_cpl_eop,
  output logic [127:0]          pcie_cpl_hdr,
  output logic [511:0]          pcie_cpl_data,

  // CHI request
  output logic                  chi_req_flitpend,
  output logic                  chi_req_flitv,
  output logic [REQ_FLIT_W-1:0] chi_req_flit,
  input  logic                  chi_req_lcrdv,

  // CHI write data
  output logic                  chi_txdat_flitpend,
  output logic                  chi_txdat_flitv,
  output logic [DAT_FLIT_W-1:0] chi_txdat_flit,
  input  logic                  chi_txdat_lcrdv,

  // CHI read data
  input  logic                  chi_rxdat_flitpend,
  input  logic                  chi_rxdat_flitv,
  input  logic [DAT_FLIT_W-1:0] chi_rxdat_flit,
  output logic                  chi_rxdat_lcrdv,

  // CHI response
  input  logic                  chi_rxrsp_flitpend,
  input  logic                  chi_rxrsp_flitv,
  input  logic [RSP_FLIT_W-1:0] chi_rxrsp_flit,
  output logic                  chi_rxrsp_lcrdv,

  // CHI link control
  output logic                  chi_link_txlinkactivereq,
  input  logic                  chi_link_txlinkactiveack,
  input  logic                  chi_link_rxlinkactivereq,
  output logic                  chi_link_rxlinkactiveack,
  output logic                  chi_link_txsactive,
  input  logic                  chi_link_rxsactive
);

  // ---------------------------------------------------------------------------
  // Resets and test controls
  // ---------------------------------------------------------------------------

  logic pcie_srst_n;
  logic core_srst_n;
  logic cg_test;

  iob_reset_sync u_pcie_reset_sync (
    .clk       (clk_pcie),
    .rst_in_n  (rst_pcie_n),
    .test_mode (test_mode),
    .rst_out_n (pcie_srst_n)
  );

  iob_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_srst_n)
  );

  assign cg_test = scan_en | test_mode;

  // Chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Link state between the domains
  // ---------------------------------------------------------------------------

  logic pcie_up;
  logic core_run;
  logic pcie_xing_srst_n;
  logic core_xing_srst_n;
  logic pcie_traffic_en;
  logic pcie_core_lost;
  logic pcie_abort_done;
  logic core_drain_req;
  logic core_drain_done;

  iob_link_ctrl_pcie u_link_ctrl_pcie (
    .clk          (clk_pcie),
    .srst_n       (pcie_srst_n),
    .core_run     (core_run),
    .abort_done   (pcie_abort_done),
    .up           (pcie_up),
    .core_lost    (pcie_core_lost),
    .xing_srst_n  (pcie_xing_srst_n),
    .traffic_en   (pcie_traffic_en)
  );

  iob_link_ctrl_core u_link_ctrl_core (
    .clk          (clk_core),
    .srst_n       (core_srst_n),
    .pcie_up      (pcie_up),
    .drain_done   (core_drain_done),
    .run          (core_run),
    .drain_req    (core_drain_req),
    .xing_srst_n  (core_xing_srst_n)
  );

  // ---------------------------------------------------------------------------
  // Request FIFO
  // ---------------------------------------------------------------------------

  logic      req_push;
  line_req_t req_push_line;
  logic      req_full;
  logic      req_valid;
  line_req_t req_line;
  logic      req_pop;

  iob_req_fifo u_req_fifo (
    .wclk    (clk_pcie),
    .wrst_n  (pcie_xing_srst_n),
    .push    (req_push),
    .wdata   (req_push_line),
    .full    (req_full),
    .rclk    (clk_core),
    .rrst_n  (core_xing_srst_n),
    .valid   (req_valid),
    .rdata   (req_line),
    .pop     (req_pop)
  );

  // ---------------------------------------------------------------------------
  // Write data buffer
  // ---------------------------------------------------------------------------

  logic               wbuf_wen;
  logic [WSLOT_W-1:0] wbuf_waddr;
  logic [511:0]       wbuf_wdata;
  logic [63:0]        wbuf_wbe;
  logic               wbuf_ren;
  logic [WSLOT_W-1:0] wbuf_raddr;
  logic [511:0]       wbuf_rdata;

  iob_write_buffer u_write_buffer (
    .wclk   (clk_pcie),
    .wen    (wbuf_wen),
    .waddr  (wbuf_waddr),
    .wdata  (wbuf_wdata),
    .wbe    (wbuf_wbe),
    .rclk   (clk_core),
    .ren    (wbuf_ren),
    .raddr  (wbuf_raddr),
    .rdata  (wbuf_rdata),
    .test_enable (cg_test)
  );

  // ---------------------------------------------------------------------------
  // Completion data buffer and error flags
  // ---------------------------------------------------------------------------

  logic               cbuf_wen;
  logic [CSLOT_W-1:0] cbuf_waddr;
  logic [511:0]       cbuf_wdata;
  logic               cbuf_werr;
  logic               cbuf_ren;
  logic [CSLOT_W-1:0] cbuf_raddr;
  logic [511:0]       cbuf_rdata;
  logic [CSLOTS-1:0]  cpl_err;

  iob_cpl_buffer u_cpl_buffer (
    .wclk   (clk_core),
    .wen    (cbuf_wen),
    .waddr  (cbuf_waddr),
    .wdata  (cbuf_wdata),
    .rclk   (clk_pcie),
    .ren    (cbuf_ren),
    .raddr  (cbuf_raddr),
    .rdata  (cbuf_rdata),
    .test_enable (cg_test)
  );

  // ---------------------------------------------------------------------------
  // Pointers published from the core side
  // ---------------------------------------------------------------------------

  logic [CSLOT_W:0]   cpl_fill_gray;
  logic [CSLOT_W:0]   cpl_fill_ptr;
  logic               wslot_free_valid;
  logic [WSLOT_W-1:0] wslot_free_idx;
  logic [WSLOT_W:0]   wslot_free_gray;
  logic [WSLOT_W:0]   wslot_free_ptr;

  iob_fill_ptr u_fill_ptr (
    .clk      (clk_core),
    .srst_n   (core_xing_srst_n),
    .fill     (cbuf_wen),
    .slot     (cbuf_waddr),
    .err      (cbuf_werr),
    .err_flag (cpl_err),
    .gray     (cpl_fill_gray)
  );

  iob_free_ptr u_free_ptr (
    .clk      (clk_core),
    .srst_n   (core_xing_srst_n),
    .free     (wslot_free_valid),
    .slot     (wslot_free_idx),
    .gray     (wslot_free_gray)
  );

  iob_gray_rx #(.WIDTH(CSLOT_W + 1)) u_fill_rx (
    .clk  (clk_pcie),
    .gray (cpl_fill_gray),
    .bin  (cpl_fill_ptr)
  );

  iob_gray_rx #(.WIDTH(WSLOT_W + 1)) u_free_rx (
    .clk  (clk_pcie),
    .gray (wslot_free_gray),
    .bin  (wslot_free_ptr)
  );

  // ---------------------------------------------------------------------------
  // Settings and counters between the domains
  // ---------------------------------------------------------------------------

  logic [NODE_W-1:0] pcie_cfg_node_id;
  logic              pcie_cfg_ro_enable;
  logic [NODE_W-1:0] core_cfg_node_id;
  logic              core_cfg_ro_enable;
  logic [15:0]       core_cnt_resp_err_gray;
  logic [15:0]       core_cnt_stray_gray;
  logic [15:0]       pcie_cnt_resp_err_gray;
  logic [15:0]       pcie_cnt_stray_gray;

  // Settings change only while no request is outstanding
  iob_sync #(.WIDTH(NODE_W + 1)) u_cfg_sync (
    .clk (clk_core),
    .d   ({pcie_cfg_ro_enable, pcie_cfg_node_id}),
    .q   ({core_cfg_ro_enable, core_cfg_node_id})
  );

  iob_sync #(.WIDTH(32)) u_cnt_sync (
    .clk (clk_pcie),
    .d   ({core_cnt_stray_gray, core_cnt_resp_err_gray}),
    .q   ({pcie_cnt_stray_gray, pcie_cnt_resp_err_gray})
  );

  // ---------------------------------------------------------------------------
  // PCIe side
  // ---------------------------------------------------------------------------

  // A one-line read takes a descriptor for L + 15 cycles, which is
  // TRACKER_ENTRIES + 11 at the tracker's latency bound. One more covers a
  // synchronizer that resolves a cycle late.
  iob_pcie_side #(
    .DESCRIPTORS (TRACKER_ENTRIES + 12)
  ) u_pcie_side (
    .clk               (clk_pcie),
    .srst_n            (pcie_srst_n),
    .cg_test           (cg_test),

    .rx_valid          (pcie_rx_valid),
    .rx_ready          (pcie_rx_ready),
    .rx_np_ready       (pcie_rx_np_ready),
    .rx_sop            (pcie_rx_sop),
    .rx_eop            (pcie_rx_eop),
    .rx_hdr            (pcie_rx_hdr),
    .rx_data           (pcie_rx_data),

    .cpl_valid         (pcie_cpl_valid),
    .cpl_ready         (pcie_cpl_ready),
    .cpl_sop           (pcie_cpl_sop),
    .cpl_eop           (pcie_cpl_eop),
    .cpl_hdr           (pcie_cpl_hdr),
    .cpl_data          (pcie_cpl_data),

    .traffic_en        (pcie_traffic_en),
    .core_lost         (pcie_core_lost),
    .abort_done        (pcie_abort_done),
    .xing_srst_n       (pcie_xing_srst_n),

    .req_push          (req_push),
    .req_line          (req_push_line),
    .req_full          (req_full),

    .wbuf_wen          (wbuf_wen),
    .wbuf_waddr        (wbuf_waddr),
    .wbuf_wdata        (wbuf_wdata),
    .wbuf_wbe          (wbuf_wbe),
    .wslot_free_ptr    (wslot_free_ptr),

    .cbuf_ren          (cbuf_ren),
    .cbuf_raddr        (cbuf_raddr),
    .cbuf_rdata        (cbuf_rdata),
    .cpl_fill_ptr      (cpl_fill_ptr),
    .cpl_err           (cpl_err),

    .cfg_node_id       (pcie_cfg_node_id),
    .cfg_ro_enable     (pcie_cfg_ro_enable),
    .cnt_resp_err_gray (pcie_cnt_resp_err_gray),
    .cnt_stray_gray    (pcie_cnt_stray_gray)
  );

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  iob_core_side #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_core_side (
    .clk                  (clk_core),
    .srst_n               (core_srst_n),
    .cg_test              (cg_test),

    .req_flitpend         (chi_req_flitpend),
    .req_flitv            (chi_req_flitv),
    .req_flit             (chi_req_flit),
    .req_lcrdv            (chi_req_lcrdv),
    .txdat_flitpend       (chi_txdat_flitpend),
    .txdat_flitv          (chi_txdat_flitv),
    .txdat_flit           (chi_txdat_flit),
    .txdat_lcrdv          (chi_txdat_lcrdv),
    .rxdat_flitpend       (chi_rxdat_flitpend),
    .rxdat_flitv          (chi_rxdat_flitv),
    .rxdat_flit           (chi_rxdat_flit),
    .rxdat_lcrdv          (chi_rxdat_lcrdv),
    .rxrsp_flitpend       (chi_rxrsp_flitpend),
    .rxrsp_flitv          (chi_rxrsp_flitv),
    .rxrsp_flit           (chi_rxrsp_flit),
    .rxrsp_lcrdv          (chi_rxrsp_lcrdv),
    .txlinkactivereq      (chi_link_txlinkactivereq),
    .txlinkactiveack      (chi_link_txlinkactiveack),
    .rxlinkactivereq      (chi_link_rxlinkactivereq),
    .rxlinkactiveack      (chi_link_rxlinkactiveack),
    .txsactive            (chi_link_txsactive),
    .rxsactive            (chi_link_rxsactive),

    .drain_req            (core_drain_req),
    .drain_done           (core_drain_done),
    .xing_srst_n          (core_xing_srst_n),

    .req_valid            (req_valid),
    .req_line             (req_line),
    .req_pop              (req_pop),

    .wbuf_ren             (wbuf_ren),
    .wbuf_raddr           (wbuf_raddr),
    .wbuf_rdata           (wbuf_rdata),
    .wslot_free_valid     (wslot_free_valid),
    .wslot_free_idx       (wslot_free_idx),

    .cbuf_wen             (cbuf_wen),
    .cbuf_waddr           (cbuf_waddr),
    .cbuf_wdata           (cbuf_wdata),
    .cbuf_werr            (cbuf_werr),

    .cfg_node_id          (core_cfg_node_id),
    .cfg_ro_enable        (core_cfg_ro_enable),
    .cnt_resp_err_gray    (core_cnt_resp_err_gray),
    .cnt_stray_gray       (core_cnt_stray_gray)
  );

endmodule
