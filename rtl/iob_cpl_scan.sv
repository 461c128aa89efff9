// -----------------------------------------------------------------------------
// iob_cpl_scan.sv
// Completion descriptor queue and line scan
// -----------------------------------------------------------------------------

module iob_cpl_scan
  import iob_pkg::*;
#(
  parameter int DESCRIPTORS = 47,
  parameter int SIDE_DEPTH  = 2
) (
  input  logic                clk,
  input  logic                srst_n,
  input  logic                xing_srst_n,
  input  logic                cg_test,
  input  logic                core_lost,

  // Descriptor push
  input  logic                desc_push,
  output logic                desc_full,
  input  logic                desc_read,
  input  logic                desc_cfgrd,
  input  logic                desc_cfgwr,
  input  logic                desc_ur_bytes,
  input  logic [15:0]         desc_completer_id,
  input  logic [15:0]         desc_requester_id,
  input  logic [7:0]          desc_tag,
  input  logic                desc_t8,
  input  logic                desc_t9,
  input  logic [2:0]          desc_tc,
  input  logic                desc_ro,
  input  logic                desc_ns,
  input  logic                desc_ido,
  input  logic [11:0]         desc_first_byte,
  input  logic [11:0]         desc_last_byte,
  input  logic [31:0]         desc_data,

  // Completion buffer state
  input  logic [2:0]          mps,
  input  logic [CSLOT_W:0]    cpl_fill_ptr,
  input  logic [CSLOTS-1:0]   cpl_err,

  // Completion records
  output logic                record_push,
  input  logic                record_full,
  output logic                record_data_lines,
  output logic                record_cfgrd,
  output logic [2:0]          record_status,
  output logic [15:0]         record_completer_id,
  output logic [15:0]         record_requester_id,
  output logic [7:0]          record_tag,
  output logic                record_t8,
  output logic                record_t9,
  output logic [2:0]          record_tc,
  output logic                record_ro,
  output logic                record_ns,
  output logic                record_ido,
  output logic [9:0]          record_length,
  output logic [11:0]         record_byte_count,
  output logic [6:0]          record_lower_addr,
  output logic [6:0]          record_lines,
  output logic [31:0]         record_data,

  output logic                quiet
);

  logic xing_rst_n;

  assign xing_rst_n = srst_n && xing_srst_n;

  // ---------------------------------------------------------------------------
  // Descriptor queue
  // ---------------------------------------------------------------------------

  localparam logic [2:0] KIND_UR     = 3'b000;
  localparam logic [2:0] KIND_UR_MEM = 3'b001;
  localparam logic [2:0] KIND_CFGRD  = 3'b010;
  localparam logic [2:0] KIND_CFGWR  = 3'b011;
  localparam logic [2:0] KIND_READ   = 3'b100;

  // Configuration read data and a changed completer ID go to a side entry,
  // and side marks the descriptors that have one.
  typedef struct packed {
    logic        side;
    logic [2:0]  kind;
    logic [15:0] requester_id;
    logic [7:0]  tag;
    logic        t8;
    logic        t9;
    logic [2:0]  tc;
    logic        ro;
    logic        ns;
    logic        ido;
    logic [11:0] first_byte;
    logic [11:0] last_byte;
  } desc_t;

  typedef struct packed {
    logic [15:0] completer_id;
    logic [31:0] data;
  } side_t;

  logic [2:0]  desc_kind;
  logic [15:0] pushed_id_q;
  logic        id_change;
  logic        side_push;
  desc_t       desc_in;
  desc_t       head;
  logic        head_valid;
  logic        head_empty;
  logic        main_empty;
  logic        main_full;
  logic        desc_pop;

  always_comb begin
    if (desc_read) begin
      desc_kind = KIND_READ;
    end else if (desc_cfgrd) begin
      desc_kind = KIND_CFGRD;
    end else if (desc_cfgwr) begin
      desc_kind = KIND_CFGWR;
    end else if (desc_ur_bytes) begin
      desc_kind = KIND_UR_MEM;
    end else begin
      desc_kind = KIND_UR;
    end
  end

  // COMPLETER_ID changes only with a configuration write, so it is kept in
  // a side entry only where it differs from the descriptor before. The
  // register keeps its value over a core reset, and so must both copies of
  // it here. The queues are empty whenever the crossing reset is asserted,
  // so the two copies are then equal.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pushed_id_q <= '0;
    end else if (desc_push) begin
      pushed_id_q <= desc_completer_id;
    end
  end

  assign id_change = desc_completer_id != pushed_id_q;
  assign side_push = desc_push && (desc_cfgrd || id_change);

  assign desc_in = '{
    side:         desc_cfgrd || id_change,
    kind:         desc_kind,
    requester_id: desc_requester_id,
    tag:          desc_tag,
    t8:           desc_t8,
    t9:           desc_t9,
    tc:           desc_tc,
    ro:           desc_ro,
    ns:           desc_ns,
    ido:          desc_ido,
    first_byte:   desc_first_byte,
    last_byte:    desc_last_byte
  };

  iob_head_fifo #(
    .WIDTH ($bits(desc_t)),
    .ROWS  (DESCRIPTORS - 1)
  ) u_desc_fifo (
    .clk        (clk),
    .srst_n     (xing_rst_n),
    .cg_test    (cg_test),
    .push       (desc_push),
    .wdata      (desc_in),
    .pop        (desc_pop),
    .head       (head),
    .head_valid (head_valid),
    .empty      (main_empty),
    .full       (main_full)
  );

  assign head_empty = !head_valid;

  logic head_read;
  logic head_cfgrd;
  logic head_cfgwr;
  logic head_ur_mem;

  assign head_read   = head.kind[2];
  assign head_cfgrd  = (head.kind == KIND_CFGRD);
  assign head_cfgwr  = (head.kind == KIND_CFGWR);
  assign head_ur_mem = (head.kind == KIND_UR_MEM);

  // ---------------------------------------------------------------------------
  // Side entries
  // ---------------------------------------------------------------------------

  // Configuration read data and changed completer IDs, popped with their
  // descriptors in order
  localparam int SIDE_CNT_W = $clog2(SIDE_DEPTH + 1);

  side_t                 side_in;
  side_t                 side_head;
  logic                  side_empty;
  logic                  side_full;
  logic                  side_pop;
  logic [SIDE_CNT_W-1:0] side_count;
  logic [15:0]           completer_id_q;

  assign side_in = '{
    completer_id: desc_completer_id,
    data:         desc_data
  };

  iob_pcie_fifo #(
    .WIDTH ($bits(side_t)),
    .DEPTH (SIDE_DEPTH)
  ) u_side_fifo (
    .clk     (clk),
    .srst_n  (xing_rst_n),
    .cg_test (cg_test),
    .push    (side_push),
    .wdata   (side_in),
    .pop     (side_pop),
    .rdata   (side_head),
    .empty   (side_empty),
    .full    (side_full),
    .count   (side_count)
  );

  assign side_pop = desc_pop && head.side;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      completer_id_q <= '0;
    end else if (side_pop) begin
      completer_id_q <= side_head.completer_id;
    end
  end

  // Every start waits while either queue is full, which keeps the side
  // check off the start decision.
  assign desc_full = main_full || side_full;

  always_ff @(posedge clk) begin
    if (xing_rst_n && head_valid && head.side) begin
      assert (!side_empty);
    end
  end

  // ---------------------------------------------------------------------------
  // Line walk
  // ---------------------------------------------------------------------------

  logic             in_req_q;
  logic             segment_next_q;
  logic             failed_q;
  logic [5:0]       line_q;
  logic [CSLOT_W:0] scan_ptr_q;
  logic [CSLOT_W:0] fill_q;
  logic [12:0]      segment_bc_q;
  logic [6:0]       segment_la_q;
  logic [11:2]      segment_dw_q;
  logic [6:0]       count_q;
  logic [12:0]      abort_bc_q;
  logic [6:0]       abort_la_q;

  always_ff @(posedge clk) begin
    if (!xing_rst_n) begin
      fill_q <= '0;
    end else begin
      fill_q <= cpl_fill_ptr;
    end
  end

  // Lines per completion, less one. Completions stop at 1 KB whatever the
  // MPS, because each line's slot is held until its whole completion is
  // read out for pcie_cpl_* (at most 4 lines before they leave), and a
  // longer completion would hold them too long for full-rate reads.
  logic [5:0] mps_mask;

  always_comb begin
    case (mps)
      3'd0:    mps_mask = 6'b000001;
      3'd1:    mps_mask = 6'b000011;
      3'd2:    mps_mask = 6'b000111;
      default: mps_mask = 6'b001111;
    endcase
  end

  logic        start;
  logic [5:0]  line;
  logic        segment_first;
  logic [11:0] segment_start;
  logic [12:0] head_bc;
  logic [12:0] line_bc;
  logic [12:0] segment_bc_now;
  logic [12:0] segment_bc;
  logic [6:0]  segment_la;
  logic [11:2] segment_dw;
  logic [6:0]  count;
  logic        req_last;
  logic        segment_last;
  logic        avail;
  logic        line_err;
  logic        failed;
  logic        step;
  logic        other;
  logic        push_lines;
  logic        push_abort;
  logic [9:0]  segment_last_dw;
  logic [9:0]  length_dw;

  assign start          = !in_req_q;
  assign line           = start ? head.first_byte[11:6] : line_q;
  assign segment_first  = start || segment_next_q;
  assign segment_start  = start ? head.first_byte : {line, 6'd0};
  assign segment_bc_now = start ? head_bc : line_bc;
  assign segment_bc     = segment_first ? segment_bc_now : segment_bc_q;
  assign segment_la     = segment_first ? segment_start[6:0] : segment_la_q;
  assign segment_dw     = segment_first ? segment_start[11:2] : segment_dw_q;
  assign count          = (segment_first && !failed_q) ? 7'd1 : count_q + 7'd1;

  // Byte counts from both possible segment starts, so that the start select
  // follows the subtraction
  assign head_bc = {1'b0, head.last_byte} - {1'b0, head.first_byte} + 13'd1;
  assign line_bc = {1'b0, head.last_byte} - {1'b0, line_q, 6'd0} + 13'd1;

  assign req_last     = (line == head.last_byte[11:6]);
  assign segment_last = req_last || ((line & mps_mask) == mps_mask);

  // A lost core side fails every line at once, without waiting for data
  assign avail    = core_lost || (scan_ptr_q != fill_q);
  assign line_err = core_lost || cpl_err[scan_ptr_q[CSLOT_W-1:0]];
  assign failed   = failed_q || line_err;

  assign step  = !head_empty && head_read && avail && !record_full;
  assign other = !head_empty && !head_read && !record_full;

  assign push_lines = step && segment_last && !failed;
  assign push_abort = step && req_last && failed;

  assign desc_pop = (step && req_last) || other;

  assign segment_last_dw = req_last ? head.last_byte[11:2] : {line, 4'hF};
  assign length_dw       = segment_last_dw - segment_dw + 10'd1;

  always_ff @(posedge clk) begin
    if (!xing_rst_n) begin
      in_req_q   <= 1'b0;
      segment_next_q <= 1'b0;
      failed_q   <= 1'b0;
      scan_ptr_q <= '0;
    end else if (step) begin
      in_req_q   <= !req_last;
      segment_next_q <= segment_last;
      failed_q   <= failed && !req_last;
      scan_ptr_q <= scan_ptr_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      line_q   <= line + 6'd1;
      count_q  <= count;
      segment_bc_q <= segment_bc;
      segment_la_q <= segment_la;
      segment_dw_q <= segment_dw;
    end
  end

  always_ff @(posedge clk) begin
    if (step && line_err && !failed_q) begin
      abort_bc_q <= segment_bc;
      abort_la_q <= segment_la;
    end
  end

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------

  // A failed request answers once with Completer Abort, from the first byte
  // of the completion that held the failing line. Its lines from there on
  // are released with that record.
  assign record_push       = push_lines || push_abort || other;
  assign record_data_lines = push_lines;
  assign record_cfgrd      = other && head_cfgrd;

  always_comb begin
    record_status     = CPL_SC;
    record_length     = 10'd0;
    record_byte_count = 12'd4;
    record_lower_addr = 7'd0;
    record_lines      = 7'd0;
    if (head_read) begin
      record_lines = count;
      if (failed) begin
        record_status     = CPL_CA;
        record_byte_count = failed_q ? abort_bc_q[11:0] : segment_bc[11:0];
        record_lower_addr = failed_q ? abort_la_q : segment_la;
      end else begin
        record_length     = length_dw[9:0];
        record_byte_count = segment_bc[11:0];
        record_lower_addr = segment_la;
      end
    end else if (head_cfgrd) begin
      record_length = 10'd1;
    end else if (!head_cfgwr) begin
      record_status = CPL_UR;
      if (head_ur_mem) begin
        record_byte_count = segment_bc_now[11:0];
        record_lower_addr = head.first_byte[6:0];
      end
    end
  end

  assign record_completer_id = head.side ? side_head.completer_id : completer_id_q;
  assign record_requester_id = head.requester_id;
  assign record_tag          = head.tag;
  assign record_t8           = head.t8;
  assign record_t9           = head.t9;
  assign record_tc           = head.tc;
  assign record_ro           = head.ro;
  assign record_ns           = head.ns;
  assign record_ido          = head.ido;
  assign record_data         = side_head.data;

  assign quiet = main_empty && !in_req_q;

endmodule
