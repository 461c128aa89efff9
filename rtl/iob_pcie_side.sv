// -----------------------------------------------------------------------------
// iob_pcie_side.sv
// PCIe clock domain of the bridge slice
// -----------------------------------------------------------------------------

module iob_pcie_side
  import iob_pkg::*;
#(
  parameter int DESCRIPTORS = 47
) (
  input  logic               clk,
  input  logic               srst_n,
  input  logic               cg_test,

  // Inbound TLP stream
  input  logic               rx_valid,
  output logic               rx_ready,
  output logic               rx_np_ready,
  input  logic               rx_sop,
  input  logic               rx_eop,
  input  logic [127:0]       rx_hdr,
  input  logic [511:0]       rx_data,

  // Completion stream
  output logic               cpl_valid,
  input  logic               cpl_ready,
  output logic               cpl_sop,
  output logic               cpl_eop,
  output logic [127:0]       cpl_hdr,
  output logic [511:0]       cpl_data,

  // Link state
  input  logic               traffic_en,
  input  logic               core_lost,
  output logic               abort_done,
  input  logic               xing_srst_n,

  // Request FIFO
  output logic               req_push,
  output line_req_t          req_line,
  input  logic               req_full,

  // Write buffer
  output logic               wbuf_wen,
  output logic [WSLOT_W-1:0] wbuf_waddr,
  output logic [511:0]       wbuf_wdata,
  output logic [63:0]        wbuf_wbe,
  input  logic [WSLOT_W:0]   wslot_free_ptr,

  // Completion buffer
  output logic               cbuf_ren,
  output logic [CSLOT_W-1:0] cbuf_raddr,
  input  logic [511:0]       cbuf_rdata,
  input  logic [CSLOT_W:0]   cpl_fill_ptr,
  input  logic [CSLOTS-1:0]  cpl_err,

  // Settings and counters
  output logic [NODE_W-1:0]  cfg_node_id,
  output logic               cfg_ro_enable,
  input  logic [15:0]        cnt_resp_err_gray,
  input  logic [15:0]        cnt_stray_gray
);

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------

  logic         head_valid;
  logic         head_sop;
  logic         head_eop;
  logic [127:0] head_hdr;
  logic [511:0] head_data;
  logic         head_take;
  logic         np_arrive;
  logic         rx_quiet;

  iob_pcie_rx u_rx (
    .clk        (clk),
    .srst_n     (srst_n),
    .cg_test    (cg_test),
    .rx_valid   (rx_valid),
    .rx_ready   (rx_ready),
    .rx_sop     (rx_sop),
    .rx_eop     (rx_eop),
    .rx_hdr     (rx_hdr),
    .rx_data    (rx_data),
    .traffic_en (traffic_en),
    .head_valid (head_valid),
    .head_sop   (head_sop),
    .head_eop   (head_eop),
    .head_hdr   (head_hdr),
    .head_data  (head_data),
    .head_take  (head_take),
    .np_arrive  (np_arrive),
    .quiet      (rx_quiet)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic                           reg_wr_en;
  logic [9:0]                     reg_index;
  logic [31:0]                    reg_wr_data;
  logic [3:0]                     reg_wr_be;
  logic [31:0]                    reg_rd_data;
  logic                           unmapped_drop;
  logic                           poisoned_drop;
  logic [2:0]                     mps;
  logic [15:0]                    completer_id;
  logic [WINDOWS-1:0]             win_enable;
  logic [WINDOWS-1:0][63:12]      win_base;
  logic [WINDOWS-1:0][63:12]      win_limit;
  logic [WINDOWS-1:0][47:12]      win_offset;
  logic [WINDOWS-1:0][NODE_W-1:0] win_target;

  iob_regs u_regs (
    .clk           (clk),
    .srst_n        (srst_n),
    .cg_test       (cg_test),
    .wr_en         (reg_wr_en),
    .index         (reg_index),
    .wr_data       (reg_wr_data),
    .wr_be         (reg_wr_be),
    .rd_data       (reg_rd_data),
    .unmapped_drop (unmapped_drop),
    .poisoned_drop (poisoned_drop),
    .resp_err_gray (cnt_resp_err_gray),
    .stray_gray    (cnt_stray_gray),
    .node_id       (cfg_node_id),
    .mps           (mps),
    .completer_id  (completer_id),
    .ro_enable     (cfg_ro_enable),
    .win_enable    (win_enable),
    .win_base      (win_base),
    .win_limit     (win_limit),
    .win_offset    (win_offset),
    .win_target    (win_target)
  );

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  logic               s2_pop;
  logic               s2_block;
  logic               s2_valid;
  logic               s2_sop;
  logic               s2_eop;
  logic [511:0]       s2_data;
  logic               s2_is_mrd;
  logic               s2_is_mwr;
  logic               s2_is_cfgrd;
  logic               s2_is_cfgwr;
  logic               s2_is_mrdlk;
  logic               s2_is_dropped;
  logic               s2_is_np;
  logic               s2_ep;
  logic               s2_mapped;
  logic [WINDOWS-1:0] s2_win_select;
  logic [47:12]       s2_page;
  logic [11:2]        s2_dw_addr;
  logic [3:0]         s2_shift;
  logic [3:0]         s2_first_be;
  logic [3:0]         s2_last_be;
  logic               s2_single_dw;
  logic               s2_extra_line;
  logic [5:0]         s2_last_line;
  logic [5:0]         s2_lines_m1;
  logic [3:0]         s2_last_dw;
  logic [11:0]        s2_first_byte;
  logic [11:0]        s2_last_byte;
  logic [15:0]        s2_requester_id;
  logic [7:0]         s2_tag;
  logic               s2_t8;
  logic               s2_t9;
  logic [2:0]         s2_tc;
  logic               s2_ro;
  logic               s2_ns;
  logic               s2_ido;
  logic               s2_th;
  logic [1:0]         s2_ph;

  iob_pcie_decode u_decode (
    .clk             (clk),
    .srst_n          (srst_n),
    .cg_test         (cg_test),
    .head_valid      (head_valid),
    .head_sop        (head_sop),
    .head_eop        (head_eop),
    .head_hdr        (head_hdr),
    .head_data       (head_data),
    .head_take       (head_take),
    .win_enable      (win_enable),
    .win_base        (win_base),
    .win_limit       (win_limit),
    .s2_pop          (s2_pop),
    .s2_block        (s2_block),
    .s2_valid        (s2_valid),
    .s2_sop          (s2_sop),
    .s2_eop          (s2_eop),
    .s2_data         (s2_data),
    .s2_is_mrd       (s2_is_mrd),
    .s2_is_mwr       (s2_is_mwr),
    .s2_is_cfgrd     (s2_is_cfgrd),
    .s2_is_cfgwr     (s2_is_cfgwr),
    .s2_is_mrdlk     (s2_is_mrdlk),
    .s2_is_dropped   (s2_is_dropped),
    .s2_is_np        (s2_is_np),
    .s2_ep           (s2_ep),
    .s2_mapped       (s2_mapped),
    .s2_win_select   (s2_win_select),
    .s2_page         (s2_page),
    .s2_dw_addr      (s2_dw_addr),
    .s2_shift        (s2_shift),
    .s2_first_be     (s2_first_be),
    .s2_last_be      (s2_last_be),
    .s2_single_dw    (s2_single_dw),
    .s2_extra_line   (s2_extra_line),
    .s2_last_line    (s2_last_line),
    .s2_lines_m1     (s2_lines_m1),
    .s2_last_dw      (s2_last_dw),
    .s2_first_byte   (s2_first_byte),
    .s2_last_byte    (s2_last_byte),
    .s2_requester_id (s2_requester_id),
    .s2_tag          (s2_tag),
    .s2_t8           (s2_t8),
    .s2_t9           (s2_t9),
    .s2_tc           (s2_tc),
    .s2_ro           (s2_ro),
    .s2_ns           (s2_ns),
    .s2_ido          (s2_ido),
    .s2_th           (s2_th),
    .s2_ph           (s2_ph)
  );

  // ---------------------------------------------------------------------------
  // Window translation
  // ---------------------------------------------------------------------------

  logic [47:12]      s2_chi_page;
  logic [NODE_W-1:0] s2_tgt_id;
  logic [3:0]        s2_mem_attr;
  logic              s2_snp_attr;

  iob_attr_translate u_attr_translate (
    .win_select (s2_win_select),
    .page       (s2_page),
    .ns         (s2_ns),
    .win_offset (win_offset),
    .win_target (win_target),
    .chi_page   (s2_chi_page),
    .tgt_id     (s2_tgt_id),
    .mem_attr   (s2_mem_attr),
    .snp_attr   (s2_snp_attr)
  );

  // ---------------------------------------------------------------------------
  // Non-posted queue
  // ---------------------------------------------------------------------------

  logic                s2_read;
  logic                s2_cfg_write;
  logic                s2_ur_bytes;
  logic                s2_np_valid;
  logic                s2_post_valid;
  logic                s2_np_pop;
  logic                s2_split_pop;
  logic                np_leave;
  logic                np_start;
  logic [CSLOT_W:0]    cslot_avail;
  logic                queue_valid;
  logic                queue_read;
  logic                queue_fits;
  logic [47:12]        queue_chi_page;
  logic [NODE_W-1:0]   queue_tgt_id;
  logic [3:0]          queue_mem_attr;
  logic                queue_snp_attr;
  logic [5:0]          queue_last_line;
  logic                queue_cfgrd;
  logic                queue_cfgwr;
  logic                queue_ur_bytes;
  logic [15:0]         queue_completer_id;
  logic [15:0]         queue_requester_id;
  logic [7:0]          queue_tag;
  logic                queue_t8;
  logic                queue_t9;
  logic [2:0]          queue_tc;
  logic                queue_ro;
  logic                queue_ns;
  logic                queue_ido;
  logic [11:0]         queue_first_byte;
  logic [11:0]         queue_last_byte;
  logic [31:0]         queue_data;
  logic                np_quiet;

  // A poisoned configuration write is answered with UR and not applied
  assign s2_read      = s2_is_mrd && s2_mapped;
  assign s2_cfg_write = s2_is_cfgwr && !s2_ep;
  assign s2_ur_bytes  = s2_is_mrd || s2_is_mrdlk;

  iob_np_queue #(
    .DEPTH (NP_DEPTH)
  ) u_np_queue (
    .clk               (clk),
    .srst_n            (srst_n),
    .cg_test           (cg_test),
    .traffic_en        (traffic_en),
    .np_arrive         (np_arrive),
    .np_ready          (rx_np_ready),
    .s2_valid          (s2_valid),
    .s2_sop            (s2_sop),
    .s2_eop            (s2_eop),
    .s2_is_np          (s2_is_np),
    .s2_np_valid       (s2_np_valid),
    .s2_post_valid     (s2_post_valid),
    .s2_np_pop         (s2_np_pop),
    .leave             (np_leave),
    .s2_read           (s2_read),
    .s2_lines_m1       (s2_lines_m1),
    .s2_chi_page       (s2_chi_page),
    .s2_tgt_id         (s2_tgt_id),
    .s2_mem_attr       (s2_mem_attr),
    .s2_snp_attr       (s2_snp_attr),
    .s2_last_line      (s2_last_line),
    .s2_cfgrd          (s2_is_cfgrd),
    .s2_cfgwr          (s2_cfg_write),
    .s2_ur_bytes       (s2_ur_bytes),
    .s2_completer_id   (completer_id),
    .s2_requester_id   (s2_requester_id),
    .s2_tag            (s2_tag),
    .s2_t8             (s2_t8),
    .s2_t9             (s2_t9),
    .s2_tc             (s2_tc),
    .s2_ro             (s2_ro),
    .s2_ns             (s2_ns),
    .s2_ido            (s2_ido),
    .s2_first_byte     (s2_first_byte),
    .s2_last_byte      (s2_last_byte),
    .s2_reg_data       (reg_rd_data),
    .cslot_avail       (cslot_avail),
    .start             (np_start),
    .head_valid        (queue_valid),
    .head_read         (queue_read),
    .head_fits         (queue_fits),
    .head_chi_page     (queue_chi_page),
    .head_tgt_id       (queue_tgt_id),
    .head_mem_attr     (queue_mem_attr),
    .head_snp_attr     (queue_snp_attr),
    .head_last_line    (queue_last_line),
    .head_cfgrd        (queue_cfgrd),
    .head_cfgwr        (queue_cfgwr),
    .head_ur_bytes     (queue_ur_bytes),
    .head_completer_id (queue_completer_id),
    .head_requester_id (queue_requester_id),
    .head_tag          (queue_tag),
    .head_t8           (queue_t8),
    .head_t9           (queue_t9),
    .head_tc           (queue_tc),
    .head_ro           (queue_ro),
    .head_ns           (queue_ns),
    .head_ido          (queue_ido),
    .head_first_byte   (queue_first_byte),
    .head_last_byte    (queue_last_byte),
    .head_data         (queue_data),
    .quiet             (np_quiet)
  );

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  // Configuration requests act on the registers as they leave the decoder,
  // in stream order. The next header is held back for a cycle after a
  // write, since its window match would see the old values.
  assign reg_wr_en   = np_leave && s2_cfg_write;
  assign reg_index   = s2_dw_addr;
  assign reg_wr_data = s2_data[31:0];
  assign reg_wr_be   = s2_first_be;

  assign s2_pop   = s2_split_pop || s2_np_pop;
  assign s2_block = reg_wr_en;

  // ---------------------------------------------------------------------------
  // Split engine
  // ---------------------------------------------------------------------------

  logic [CSLOT_W:0] cslot_free;
  logic             desc_push;
  logic             desc_full;
  logic             desc_read;
  logic             desc_cfgrd;
  logic             desc_cfgwr;
  logic             desc_ur_bytes;
  logic [15:0]      desc_completer_id;
  logic [15:0]      desc_requester_id;
  logic [7:0]       desc_tag;
  logic             desc_t8;
  logic             desc_t9;
  logic [2:0]       desc_tc;
  logic             desc_ro;
  logic             desc_ns;
  logic             desc_ido;
  logic [11:0]      desc_first_byte;
  logic [11:0]      desc_last_byte;
  logic [31:0]      desc_data;
  logic             split_quiet;

  iob_split u_split (
    .clk               (clk),
    .srst_n            (srst_n),
    .xing_srst_n       (xing_srst_n),
    .cg_test           (cg_test),
    .core_lost         (core_lost),
    .s2_valid          (s2_post_valid),
    .s2_eop            (s2_eop),
    .s2_data           (s2_data),
    .s2_is_mwr         (s2_is_mwr),
    .s2_is_dropped     (s2_is_dropped),
    .s2_ep             (s2_ep),
    .s2_mapped         (s2_mapped),
    .s2_dw_addr        (s2_dw_addr),
    .s2_shift          (s2_shift),
    .s2_first_be       (s2_first_be),
    .s2_last_be        (s2_last_be),
    .s2_single_dw      (s2_single_dw),
    .s2_extra_line     (s2_extra_line),
    .s2_last_line      (s2_last_line),
    .s2_last_dw        (s2_last_dw),
    .s2_ro             (s2_ro),
    .s2_chi_page       (s2_chi_page),
    .s2_tgt_id         (s2_tgt_id),
    .s2_mem_attr       (s2_mem_attr),
    .s2_snp_attr       (s2_snp_attr),
    .s2_pop            (s2_split_pop),
    .s2_np_valid       (s2_np_valid),
    .s2_read           (s2_read),
    .s2_lines_m1       (s2_lines_m1),
    .s2_cfgrd          (s2_is_cfgrd),
    .s2_cfgwr          (s2_cfg_write),
    .s2_ur_bytes       (s2_ur_bytes),
    .s2_completer_id   (completer_id),
    .s2_requester_id   (s2_requester_id),
    .s2_tag            (s2_tag),
    .s2_t8             (s2_t8),
    .s2_t9             (s2_t9),
    .s2_tc             (s2_tc),
    .s2_ns             (s2_ns),
    .s2_ido            (s2_ido),
    .s2_first_byte     (s2_first_byte),
    .s2_last_byte      (s2_last_byte),
    .s2_reg_data       (reg_rd_data),
    .head_valid        (queue_valid),
    .head_read         (queue_read),
    .head_fits         (queue_fits),
    .head_chi_page     (queue_chi_page),
    .head_tgt_id       (queue_tgt_id),
    .head_mem_attr     (queue_mem_attr),
    .head_snp_attr     (queue_snp_attr),
    .head_last_line    (queue_last_line),
    .head_cfgrd        (queue_cfgrd),
    .head_cfgwr        (queue_cfgwr),
    .head_ur_bytes     (queue_ur_bytes),
    .head_completer_id (queue_completer_id),
    .head_requester_id (queue_requester_id),
    .head_tag          (queue_tag),
    .head_t8           (queue_t8),
    .head_t9           (queue_t9),
    .head_tc           (queue_tc),
    .head_ro           (queue_ro),
    .head_ns           (queue_ns),
    .head_ido          (queue_ido),
    .head_first_byte   (queue_first_byte),
    .head_last_byte    (queue_last_byte),
    .head_data         (queue_data),
    .np_start          (np_start),
    .req_push          (req_push),
    .req_line          (req_line),
    .req_full          (req_full),
    .wbuf_wen          (wbuf_wen),
    .wbuf_waddr        (wbuf_waddr),
    .wbuf_wdata        (wbuf_wdata),
    .wbuf_wbe          (wbuf_wbe),
    .wslot_free_ptr    (wslot_free_ptr),
    .cslot_free_ptr    (cslot_free),
    .cslot_avail       (cslot_avail),
    .desc_push         (desc_push),
    .desc_full         (desc_full),
    .desc_read         (desc_read),
    .desc_cfgrd        (desc_cfgrd),
    .desc_cfgwr        (desc_cfgwr),
    .desc_ur_bytes     (desc_ur_bytes),
    .desc_completer_id (desc_completer_id),
    .desc_requester_id (desc_requester_id),
    .desc_tag          (desc_tag),
    .desc_t8           (desc_t8),
    .desc_t9           (desc_t9),
    .desc_tc           (desc_tc),
    .desc_ro           (desc_ro),
    .desc_ns           (desc_ns),
    .desc_ido          (desc_ido),
    .desc_first_byte   (desc_first_byte),
    .desc_last_byte    (desc_last_byte),
    .desc_data         (desc_data),
    .unmapped_drop     (unmapped_drop),
    .poisoned_drop     (poisoned_drop),
    .quiet             (split_quiet)
  );

  // ---------------------------------------------------------------------------
  // Completion scan
  // ---------------------------------------------------------------------------

  logic        record_push;
  logic        record_full;
  logic        record_data_lines;
  logic        record_cfgrd;
  logic [2:0]  record_status;
  logic [15:0] record_completer_id;
  logic [15:0] record_requester_id;
  logic [7:0]  record_tag;
  logic        record_t8;
  logic        record_t9;
  logic [2:0]  record_tc;
  logic        record_ro;
  logic        record_ns;
  logic        record_ido;
  logic [9:0]  record_length;
  logic [11:0] record_byte_count;
  logic [6:0]  record_lower_addr;
  logic [6:0]  record_lines;
  logic [31:0] record_data;
  logic        scan_quiet;

  iob_cpl_scan #(
    .DESCRIPTORS (DESCRIPTORS)
  ) u_cpl_scan (
    .clk                 (clk),
    .srst_n              (srst_n),
    .xing_srst_n         (xing_srst_n),
    .cg_test             (cg_test),
    .core_lost           (core_lost),
    .desc_push           (desc_push),
    .desc_full           (desc_full),
    .desc_read           (desc_read),
    .desc_cfgrd          (desc_cfgrd),
    .desc_cfgwr          (desc_cfgwr),
    .desc_ur_bytes       (desc_ur_bytes),
    .desc_completer_id   (desc_completer_id),
    .desc_requester_id   (desc_requester_id),
    .desc_tag            (desc_tag),
    .desc_t8             (desc_t8),
    .desc_t9             (desc_t9),
    .desc_tc             (desc_tc),
    .desc_ro             (desc_ro),
    .desc_ns             (desc_ns),
    .desc_ido            (desc_ido),
    .desc_first_byte     (desc_first_byte),
    .desc_last_byte      (desc_last_byte),
    .desc_data           (desc_data),
    .mps                 (mps),
    .cpl_fill_ptr        (cpl_fill_ptr),
    .cpl_err             (cpl_err),
    .record_push         (record_push),
    .record_full         (record_full),
    .record_data_lines   (record_data_lines),
    .record_cfgrd        (record_cfgrd),
    .record_status       (record_status),
    .record_completer_id (record_completer_id),
    .record_requester_id (record_requester_id),
    .record_tag          (record_tag),
    .record_t8           (record_t8),
    .record_t9           (record_t9),
    .record_tc           (record_tc),
    .record_ro           (record_ro),
    .record_ns           (record_ns),
    .record_ido          (record_ido),
    .record_length       (record_length),
    .record_byte_count   (record_byte_count),
    .record_lower_addr   (record_lower_addr),
    .record_lines        (record_lines),
    .record_data         (record_data),
    .quiet               (scan_quiet)
  );

  // ---------------------------------------------------------------------------
  // Completion build
  // ---------------------------------------------------------------------------

  logic        beat_room;
  logic        beat_valid;
  logic        beat_sop;
  logic        beat_eop;
  logic [95:0] beat_hdr;
  logic        beat_from_buffer;
  logic [31:0] beat_data;
  logic        build_quiet;

  iob_cpl_build u_cpl_build (
    .clk                 (clk),
    .srst_n              (srst_n),
    .xing_srst_n         (xing_srst_n),
    .cg_test             (cg_test),
    .record_push         (record_push),
    .record_full         (record_full),
    .record_data_lines   (record_data_lines),
    .record_cfgrd        (record_cfgrd),
    .record_status       (record_status),
    .record_completer_id (record_completer_id),
    .record_requester_id (record_requester_id),
    .record_tag          (record_tag),
    .record_t8           (record_t8),
    .record_t9           (record_t9),
    .record_tc           (record_tc),
    .record_ro           (record_ro),
    .record_ns           (record_ns),
    .record_ido          (record_ido),
    .record_length       (record_length),
    .record_byte_count   (record_byte_count),
    .record_lower_addr   (record_lower_addr),
    .record_lines        (record_lines),
    .record_data         (record_data),
    .cbuf_ren            (cbuf_ren),
    .cbuf_raddr          (cbuf_raddr),
    .cslot_free_ptr      (cslot_free),
    .beat_room           (beat_room),
    .beat_valid          (beat_valid),
    .beat_sop            (beat_sop),
    .beat_eop            (beat_eop),
    .beat_hdr            (beat_hdr),
    .beat_from_buffer    (beat_from_buffer),
    .beat_data           (beat_data),
    .quiet               (build_quiet)
  );

  iob_cpl_out u_cpl_out (
    .clk              (clk),
    .srst_n           (srst_n),
    .cg_test          (cg_test),
    .beat_valid       (beat_valid),
    .beat_sop         (beat_sop),
    .beat_eop         (beat_eop),
    .beat_hdr         (beat_hdr),
    .beat_from_buffer (beat_from_buffer),
    .beat_data        (beat_data),
    .cbuf_rdata       (cbuf_rdata),
    .beat_room        (beat_room),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_sop          (cpl_sop),
    .cpl_eop          (cpl_eop),
    .cpl_hdr          (cpl_hdr),
    .cpl_data         (cpl_data)
  );

  // The completion buffer's read clock is gated by its read enable, so a
  // line read from it is fresh only in the cycle after that enable, the
  // cycle in which the output stage pushes it as a beat.
  logic reset_seen;

  always_ff @(posedge clk) begin
    reset_seen <= !srst_n || reset_seen;
  end

  a_cbuf_fresh : assert property (@(posedge clk) disable iff (!srst_n)
    reset_seen && beat_valid && beat_from_buffer |-> $past(cbuf_ren));

  // ---------------------------------------------------------------------------
  // Core-side loss
  // ---------------------------------------------------------------------------

  // Done once nothing can move: no beat can arrive, no request waits, and
  // every descriptor has been answered.
  logic abort_done_q;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      abort_done_q <= 1'b0;
    end else begin
      abort_done_q <= core_lost
                   && (abort_done_q
                    || (rx_quiet && !s2_valid && np_quiet && split_quiet && scan_quiet && build_quiet));
    end
  end

  assign abort_done = abort_done_q;

endmodule
