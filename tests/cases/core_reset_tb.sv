// -----------------------------------------------------------------------------
// core_reset_tb.sv
// Core reset cases with a TLP held in transfer
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module core_reset_tb
  import iob_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 35
);

  // ---------------------------------------------------------------------------
  // Address plan
  // ---------------------------------------------------------------------------

  localparam logic [63:0] WIN_A_BASE     = 64'h0000_0000_8000_0000;
  localparam logic [47:0] WIN_A_CHI      = 48'h0010_0000_0000;
  localparam logic [63:0] WIN_B_BASE     = 64'h0000_0000_9000_0000;
  localparam logic [47:0] WIN_B_CHI      = 48'h0020_0000_0000;
  localparam logic [63:0] WIN_C_BASE     = 64'h0000_0000_A000_0000;
  localparam logic [47:0] WIN_C_CHI      = 48'h0030_0000_0000;
  localparam logic [63:0] WIN_SIZE       = 64'h0000_0000_0100_0000;
  localparam logic [63:0] UNMAPPED_BASE  = 64'h0000_0000_C000_0000;
  localparam logic [10:0] NODE_ID        = 11'h005;
  localparam logic [10:0] HOME_A         = 11'h2AA;
  localparam logic [10:0] HOME_B         = 11'h555;
  localparam logic [10:0] HOME_C         = 11'h333;
  localparam logic [15:0] SETUP_CPL_ID   = 16'h0200;
  localparam logic [15:0] CHANGED_CPL_ID = 16'h1000;

  // Register offsets
  localparam int REG_ID           = 'h000;
  localparam int REG_CONTROL      = 'h004;
  localparam int REG_COMPLETER_ID = 'h008;
  localparam int REG_SPARE_WINDOW = 'h1E0;

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------

  localparam int READY_FALL_LIMIT = 8;
  localparam int READY_RISE_LIMIT = 32;
  localparam int READ_LATENCY_MAX = 11;

  // The write to home B gets its DBIDResp and keeps its Comp beyond any run
  localparam int COMP_HOLD        = 1000000;
  localparam int SLOW_READ        = 300;
  localparam int QUICK_READ       = 1;

  int wait_limit = 20000;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk_core = 1'b0;
  logic clk_pcie = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_pcie_n = 1'b0;
  real  pcie_phase_ns = 0.37;

  initial begin
    void'($value$plusargs("pcie_phase_ns=%f", pcie_phase_ns));
    fork
      forever #0.5 clk_core = ~clk_core;
      begin
        #(pcie_phase_ns);
        forever #0.5 clk_pcie = ~clk_pcie;
      end
    join_none
  end

  // ---------------------------------------------------------------------------
  // Slice, controller and home nodes
  // ---------------------------------------------------------------------------

  logic [15:0]           scan_out;
  logic                  pcie_rx_valid;
  logic                  pcie_rx_ready;
  logic                  pcie_rx_np_ready;
  logic                  pcie_rx_sop;
  logic                  pcie_rx_eop;
  logic [127:0]          pcie_rx_hdr;
  logic [511:0]          pcie_rx_data;
  logic                  pcie_cpl_valid;
  logic                  pcie_cpl_ready;
  logic                  pcie_cpl_sop;
  logic                  pcie_cpl_eop;
  logic [127:0]          pcie_cpl_hdr;
  logic [511:0]          pcie_cpl_data;
  logic                  chi_req_flitpend;
  logic                  chi_req_flitv;
  logic [REQ_FLIT_W-1:0] chi_req_flit;
  logic                  chi_req_lcrdv;
  logic                  chi_txdat_flitpend;
  logic                  chi_txdat_flitv;
  logic [DAT_FLIT_W-1:0] chi_txdat_flit;
  logic                  chi_txdat_lcrdv;
  logic                  chi_rxdat_flitpend;
  logic                  chi_rxdat_flitv;
  logic [DAT_FLIT_W-1:0] chi_rxdat_flit;
  logic                  chi_rxdat_lcrdv;
  logic                  chi_rxrsp_flitpend;
  logic                  chi_rxrsp_flitv;
  logic [RSP_FLIT_W-1:0] chi_rxrsp_flit;
  logic                  chi_rxrsp_lcrdv;
  logic                  chi_link_txlinkactivereq;
  logic                  chi_link_txlinkactiveack;
  logic                  chi_link_rxlinkactivereq;
  logic                  chi_link_rxlinkactiveack;
  logic                  chi_link_txsactive;
  logic                  chi_link_rxsactive;

  orcasta_iob #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) dut (
    .clk_pcie                 (clk_pcie),
    .rst_pcie_n               (rst_pcie_n),
    .clk_core                 (clk_core),
    .rst_core_n               (rst_core_n),
    .scan_en                  (1'b0),
    .test_mode                (1'b0),
    .scan_in                  (16'h0000),
    .scan_out                 (scan_out),
    .pcie_rx_valid            (pcie_rx_valid),
    .pcie_rx_ready            (pcie_rx_ready),
    .pcie_rx_np_ready         (pcie_rx_np_ready),
    .pcie_rx_sop              (pcie_rx_sop),
    .pcie_rx_eop              (pcie_rx_eop),
    .pcie_rx_hdr              (pcie_rx_hdr),
    .pcie_rx_data             (pcie_rx_data),
    .pcie_cpl_valid           (pcie_cpl_valid),
    .pcie_cpl_ready           (pcie_cpl_ready),
    .pcie_cpl_sop             (pcie_cpl_sop),
    .pcie_cpl_eop             (pcie_cpl_eop),
    .pcie_cpl_hdr             (pcie_cpl_hdr),
    .pcie_cpl_data            (pcie_cpl_data),
    .chi_req_flitpend         (chi_req_flitpend),
    .chi_req_flitv            (chi_req_flitv),
    .chi_req_flit             (chi_req_flit),
    .chi_req_lcrdv            (chi_req_lcrdv),
    .chi_txdat_flitpend       (chi_txdat_flitpend),
    .chi_txdat_flitv          (chi_txdat_flitv),
    .chi_txdat_flit           (chi_txdat_flit),
    .chi_txdat_lcrdv          (chi_txdat_lcrdv),
    .chi_rxdat_flitpend       (chi_rxdat_flitpend),
    .chi_rxdat_flitv          (chi_rxdat_flitv),
    .chi_rxdat_flit           (chi_rxdat_flit),
    .chi_rxdat_lcrdv          (chi_rxdat_lcrdv),
    .chi_rxrsp_flitpend       (chi_rxrsp_flitpend),
    .chi_rxrsp_flitv          (chi_rxrsp_flitv),
    .chi_rxrsp_flit           (chi_rxrsp_flit),
    .chi_rxrsp_lcrdv          (chi_rxrsp_lcrdv),
    .chi_link_txlinkactivereq (chi_link_txlinkactivereq),
    .chi_link_txlinkactiveack (chi_link_txlinkactiveack),
    .chi_link_rxlinkactivereq (chi_link_rxlinkactivereq),
    .chi_link_rxlinkactiveack (chi_link_rxlinkactiveack),
    .chi_link_txsactive       (chi_link_txsactive),
    .chi_link_rxsactive       (chi_link_rxsactive)
  );

  iob_pcie_host u_host (
    .clk         (clk_pcie),
    .rst_n       (rst_pcie_n),
    .rx_valid    (pcie_rx_valid),
    .rx_ready    (pcie_rx_ready),
    .rx_sop      (pcie_rx_sop),
    .rx_eop      (pcie_rx_eop),
    .rx_hdr      (pcie_rx_hdr),
    .rx_data     (pcie_rx_data),
    .rx_np_ready (pcie_rx_np_ready),
    .cpl_valid   (pcie_cpl_valid),
    .cpl_ready   (pcie_cpl_ready),
    .cpl_sop     (pcie_cpl_sop),
    .cpl_eop     (pcie_cpl_eop),
    .cpl_hdr     (pcie_cpl_hdr),
    .cpl_data    (pcie_cpl_data)
  );

  // The homes are reset with the core domain
  iob_home_model u_home (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .req_flitpend    (chi_req_flitpend),
    .req_flitv       (chi_req_flitv),
    .req_flit        (chi_req_flit),
    .req_lcrdv       (chi_req_lcrdv),
    .txdat_flitpend  (chi_txdat_flitpend),
    .txdat_flitv     (chi_txdat_flitv),
    .txdat_flit      (chi_txdat_flit),
    .txdat_lcrdv     (chi_txdat_lcrdv),
    .rxdat_flitpend  (chi_rxdat_flitpend),
    .rxdat_flitv     (chi_rxdat_flitv),
    .rxdat_flit      (chi_rxdat_flit),
    .rxdat_lcrdv     (chi_rxdat_lcrdv),
    .rxrsp_flitpend  (chi_rxrsp_flitpend),
    .rxrsp_flitv     (chi_rxrsp_flitv),
    .rxrsp_flit      (chi_rxrsp_flit),
    .rxrsp_lcrdv     (chi_rxrsp_lcrdv),
    .txlinkactivereq (chi_link_txlinkactivereq),
    .txlinkactiveack (chi_link_txlinkactiveack),
    .rxlinkactivereq (chi_link_rxlinkactivereq),
    .rxlinkactiveack (chi_link_rxlinkactiveack),
    .txsactive       (chi_link_txsactive),
    .rxsactive       (chi_link_rxsactive)
  );

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------

  string       case_name    = "";
  int unsigned bench_errors = 0;
  int unsigned model_errors = 0;
  int unsigned parts        = 0;
  int unsigned parts_failed = 0;
  int unsigned part_start_errors;

  function automatic void record_error(string text);
    bench_errors++;
    $display("[%0.3f ns] ERROR %s: %s", $realtime, case_name, text);
  endfunction

  function automatic int unsigned total_errors();
    return bench_errors + model_errors + iob_ref_model::error_count;
  endfunction

  // ---------------------------------------------------------------------------
  // Requests owed a completion
  // ---------------------------------------------------------------------------

  // Ways a request may end, as a mask
  localparam int END_DATA = 1;
  localparam int END_CA   = 2;
  localparam int END_UR   = 4;
  localparam int END_SC   = 8;

  typedef struct {
    string       name;
    int          allowed;
    logic [15:0] completer;
    bit          accepted;
    realtime     accept_time;
    bit          closed;
    int          ended;
  } request_t;

  request_t    requests [int];
  logic [15:0] completer_id;

  // Line requests of the reference model put back after a core reset
  iob_ref_model::entry_t restored [int unsigned];

  function automatic string end_name(int ended);
    case (ended)
      END_DATA: return "data";
      END_CA:   return "CA";
      END_UR:   return "UR";
      END_SC:   return "SC";
      default:  return "nothing";
    endcase
  endfunction

  function automatic string allowed_names(int allowed);
    string text;
    text = "";
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (allowed[bit_index]) begin
        text = {text, (text == "") ? "" : " or ", end_name(1 << bit_index)};
      end
    end
    return text;
  endfunction

  // The source has just given the request its tag
  function automatic int expect_completion(string name, int allowed);
    int tag;
    tag = int'(u_host.source.next_tag);
    if (requests.exists(tag) && !requests[tag].closed) begin
      record_error($sformatf("tag %0d given to %s while %s still waits", tag, name,
                             requests[tag].name));
    end
    requests[tag] = '{name: name, allowed: allowed, completer: completer_id, accepted: 0,
                      accept_time: 0, closed: 0, ended: 0};
    return tag;
  endfunction

  function automatic bit all_closed();
    foreach (requests[tag]) begin
      if (!requests[tag].closed) return 0;
    end
    return 1;
  endfunction

  function automatic void report_open(string when);
    foreach (requests[tag]) begin
      if (!requests[tag].closed) begin
        record_error($sformatf("%s (tag %0d%s) got no completion %s", requests[tag].name, tag,
                               requests[tag].accepted ? "" : ", never accepted", when));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------

  function automatic logic [41:0] chi_line(logic [63:0] addr, logic [63:0] base,
                                           logic [47:0] chi_base);
    return {chi_base[47:12] + addr[47:12] - base[47:12], addr[11:6]};
  endfunction

  function automatic int send_cfg_write(int offset, logic [31:0] value);
    int tag;
    u_host.source.cfg_write(offset, value, 4'hF);
    tag = expect_completion($sformatf("CfgWr0 %03h", offset), END_SC);
    if (offset == REG_COMPLETER_ID) begin
      completer_id = value[15:0];
    end
    return tag;
  endfunction

  function automatic int send_cfg_read(int offset);
    u_host.source.cfg_read(offset);
    return expect_completion($sformatf("CfgRd0 %03h", offset), END_DATA);
  endfunction

  function automatic int send_read(logic [63:0] addr, int length, string name, int allowed);
    u_host.source.mem_read(addr, length, 4'hF, (length == 1) ? 4'h0 : 4'hF, '0);
    return expect_completion($sformatf("%s at %h", name, addr), allowed);
  endfunction

  function automatic void send_write(logic [63:0] addr, int length);
    u_host.source.mem_write(addr, length, 4'hF, 4'hF, '0);
  endfunction

  // A request of the last row of the outcome table, Fmt 010 and Type 11111,
  // with Length 0, so 1,024 DW of payload follow the header
  function automatic int send_payload_request(logic [63:0] addr);
    logic [511:0] payload [$];
    logic [127:0] header;
    u_host.source.random_payload(1024, payload);
    header = u_host.source.request_header(3'b010, 5'b11111, addr, 0, 4'hF, 4'hF, '0,
                                          u_host.source.take_tag());
    u_host.source.send(header, payload);
    return expect_completion("request Fmt 010 Type 11111 Length 0", END_UR);
  endfunction

  // ---------------------------------------------------------------------------
  // Stream monitors
  // ---------------------------------------------------------------------------

  int unsigned pcie_edge     = 0;
  int unsigned last_cpl_edge = 0;
  int          rise_edge     = -1;

  // Posted TLPs of section 2.3: MWr, messages and inbound completions
  function automatic bit answered(logic [127:0] hdr);
    logic [2:0] fmt;
    logic [4:0] kind;
    fmt  = hdr[31:29];
    kind = hdr[28:24];
    if (fmt[2:1] == 2'b01 && kind == 5'b00000) return 0;
    if (fmt[2] == 1'b0 && fmt[0] == 1'b1 && kind[4:3] == 2'b10) return 0;
    if (fmt[2] == 1'b0 && fmt[0] == 1'b0 && kind[4:1] == 4'b0101) return 0;
    return 1;
  endfunction

  // A completion ends its request when it is not a successful CplD, or when
  // its payload reaches the byte count
  function automatic void take_completion(logic [127:0] hdr);
    logic [2:0]  fmt;
    logic [2:0]  status;
    int          length;
    int          byte_count;
    int          tag;
    int          ended;
    fmt        = hdr[31:29];
    status     = hdr[47:45];
    length     = (hdr[9:0] == 10'd0) ? 1024 : int'(hdr[9:0]);
    byte_count = (hdr[43:32] == 12'd0) ? 4096 : int'(hdr[43:32]);
    tag        = int'(hdr[79:72]);
    if (!requests.exists(tag) || requests[tag].closed) begin
      record_error($sformatf("completion %h for tag %0d, which no open request carries",
                             hdr[95:0], tag));
      return;
    end
    if (hdr[63:48] != requests[tag].completer) begin
      record_error($sformatf("completion of %s carries Completer ID %h, expected %h",
                             requests[tag].name, hdr[63:48], requests[tag].completer));
    end
    case (status)
      3'b100:  ended = END_CA;
      3'b001:  ended = END_UR;
      3'b000:  ended = (fmt == 3'b000) ? END_SC :
                       (length * 4 - int'(hdr[65:64]) >= byte_count) ? END_DATA : 0;
      default: begin
        record_error($sformatf("completion of %s with status %b", requests[tag].name, status));
        ended = END_CA;
      end
    endcase
    if (ended == 0) return;
    if ((requests[tag].allowed & ended) == 0) begin
      record_error($sformatf("%s ended with %s, expected %s", requests[tag].name,
                             end_name(ended), allowed_names(requests[tag].allowed)));
    end
    requests[tag].closed = 1;
    requests[tag].ended  = ended;
  endfunction

  always @(posedge clk_pcie) begin
    int tag;
    pcie_edge++;
    if (rst_pcie_n && pcie_rx_valid && pcie_rx_ready && pcie_rx_sop) begin
      tag = int'(pcie_rx_hdr[47:40]);
      if (answered(pcie_rx_hdr) && requests.exists(tag) && !requests[tag].accepted) begin
        requests[tag].accepted    = 1;
        requests[tag].accept_time = $realtime;
      end
    end
    if (rst_pcie_n && pcie_cpl_valid && pcie_cpl_ready) begin
      if (rise_edge < 0) begin
        last_cpl_edge = pcie_edge;
      end
      if (pcie_cpl_sop) begin
        take_completion(pcie_cpl_hdr);
      end
    end
  end

  // Edge that loaded each line's first REQ flit since the table was cleared
  realtime core_edge_time = 0;
  realtime req_loaded [logic [41:0]];

  always @(posedge clk_core) begin
    if (rst_core_n && chi_req_flitv && !req_loaded.exists(chi_req_flit[119:78])) begin
      req_loaded[chi_req_flit[119:78]] = core_edge_time;
    end
    core_edge_time = $realtime;
  end

  // ---------------------------------------------------------------------------
  // pcie_rx_ready around a core reset
  // ---------------------------------------------------------------------------

  bit          reset_watch     = 0;
  bit          fall_seen       = 0;
  bit          high_in_reset   = 0;
  int unsigned core_fall_edge  = 0;
  int unsigned core_rise_edge  = 0;
  int unsigned ready_fall_edge = 0;

  // Values are read on the falling edge, so the edge counted is the rising
  // edge that set them
  always @(negedge clk_pcie) begin
    if (reset_watch) begin
      if (!fall_seen) begin
        if (!pcie_rx_ready) begin
          fall_seen       = 1;
          ready_fall_edge = pcie_edge;
        end else if (pcie_edge >= core_fall_edge + READY_FALL_LIMIT) begin
          record_error($sformatf("pcie_rx_ready still high %0d clk_pcie cycles after rst_core_n fell",
                                 pcie_edge - core_fall_edge));
          fall_seen       = 1;
          ready_fall_edge = pcie_edge;
        end
      end else if (!rst_core_n) begin
        if (pcie_rx_ready && !high_in_reset) begin
          record_error("pcie_rx_ready high again while rst_core_n is low");
          high_in_reset = 1;
        end
      end else if (pcie_rx_ready && rise_edge < 0) begin
        rise_edge = int'(pcie_edge);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Waiting
  // ---------------------------------------------------------------------------

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic pcie_cycles(int count);
    repeat (count) @(negedge clk_pcie);
  endtask

  function automatic bit quiet();
    return all_closed() && u_host.source.idle() && !u_host.in_tlp && !u_host.in_cpl &&
           iob_ref_model::exp_cpl.size() == 0 && u_home.idle();
  endfunction

  task automatic settle(string when, output bit done);
    int waited;
    waited = 0;
    done   = 1;
    while (!quiet()) begin
      @(negedge clk_core);
      if (++waited > wait_limit) begin
        report_open($sformatf("within %0d clk_core cycles %s", wait_limit, when));
        if (!u_host.source.idle()) begin
          record_error($sformatf("%0d beats of queued TLPs not taken %s, pcie_rx_ready %b",
                                 u_host.source.pending_beats(), when, pcie_rx_ready));
        end
        if (!u_home.idle()) begin
          record_error($sformatf("home still busy %s: %s", when, u_home.describe()));
        end
        done = 0;
        return;
      end
    end
  endtask

  task automatic wait_accepted(int tag, output bit done);
    int waited;
    waited = 0;
    done   = 1;
    while (!requests[tag].accepted) begin
      @(negedge clk_pcie);
      if (++waited > wait_limit) begin
        record_error($sformatf("%s never accepted", requests[tag].name));
        done = 0;
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset of both domains and setup
  // ---------------------------------------------------------------------------

  function automatic void end_part();
    if (parts > 0 && total_errors() > part_start_errors) begin
      parts_failed++;
    end
  endfunction

  // Each part starts from the reset state, so that a hang in one part leaves
  // the next one a working slice. The reference model is cleared with it and
  // keeps its error count in model_errors.
  task automatic restart();
    int waited;
    end_part();
    parts++;
    part_start_errors = total_errors();
    rst_pcie_n = 1'b0;
    rst_core_n = 1'b0;
    reset_watch = 0;
    model_errors += iob_ref_model::error_count;
    iob_ref_model::core_reset();
    iob_ref_model::pcie_reset();
    iob_ref_model::order_info.delete();
    iob_ref_model::init();
    iob_ref_model::verbose = $test$plusargs("verbose");
    requests.delete();
    req_loaded.delete();
    restored.delete();
    completer_id = 16'h0000;
    u_home.read_latency  = 20;
    u_home.write_latency = 8;
    u_home.late_comp.delete();
    u_home.more_nodes.delete();
    u_home.more_nodes.push_back(HOME_C);
    pcie_cycles(20);
    rst_pcie_n = 1'b1;
    core_cycles(3);
    rst_core_n = 1'b1;
    waited = 0;
    while (!pcie_rx_ready && waited < 200) begin
      @(negedge clk_pcie);
      waited++;
    end
    if (!pcie_rx_ready) begin
      record_error("pcie_rx_ready low 200 cycles after the release of both resets");
    end
  endtask

  function automatic void set_window(int n, logic [63:0] base, logic [47:0] chi_base,
                                     logic [10:0] target);
    logic [63:0] last_page;
    logic [47:0] offset;
    int          at;
    last_page = base + WIN_SIZE - 64'h1000;
    offset    = chi_base - base[47:0];
    at        = 'h100 + 'h20 * n;
    void'(send_cfg_write(at + 'h00, base[31:0]));
    void'(send_cfg_write(at + 'h04, base[63:32]));
    void'(send_cfg_write(at + 'h08, last_page[31:0]));
    void'(send_cfg_write(at + 'h0C, last_page[63:32]));
    void'(send_cfg_write(at + 'h10, {offset[31:12], 12'h000}));
    void'(send_cfg_write(at + 'h14, {16'h0000, offset[47:32]}));
    void'(send_cfg_write(at + 'h18, {5'd0, target, 15'd0, 1'b1}));
  endfunction

  // COMPLETER_ID is written first, so that the window writes behind it use
  // up the side entry of its change
  task automatic setup(output bit done);
    void'(send_cfg_write(REG_COMPLETER_ID, 32'(SETUP_CPL_ID)));
    void'(send_cfg_write(REG_CONTROL, {17'd0, 3'd1, 1'b0, NODE_ID}));
    set_window(0, WIN_A_BASE, WIN_A_CHI, HOME_A);
    set_window(1, WIN_B_BASE, WIN_B_CHI, HOME_B);
    set_window(2, WIN_C_BASE, WIN_C_CHI, HOME_C);
    void'(send_cfg_read(REG_ID));
    settle("after the setup", done);
    requests.delete();
  endtask

  // ---------------------------------------------------------------------------
  // Reads that had not started at the core reset
  // ---------------------------------------------------------------------------

  // The reference model ends every read still open at a core reset in a
  // Completer Abort. A read that has issued no line yet may also complete as
  // usual after the reset, so its line requests are put back and its abort
  // is made optional. Those still unissued at the end are dropped.
  task automatic reset_model_core();
    bit          untouched [int unsigned];
    int unsigned request;
    foreach (iob_ref_model::entries[age]) begin
      request = iob_ref_model::entries[age].request;
      if (!untouched.exists(request)) begin
        untouched[request] = 1;
      end
      if (iob_ref_model::entries[age].write || iob_ref_model::entries[age].issued) begin
        untouched[request] = 0;
      end
    end
    restored.delete();
    foreach (iob_ref_model::entries[age]) begin
      if (untouched[iob_ref_model::entries[age].request]) begin
        restored[age] = iob_ref_model::entries[age];
      end
    end
    iob_ref_model::core_reset();
    foreach (restored[age]) begin
      iob_ref_model::entries[age] = restored[age];
      iob_ref_model::order_touch(age);
      iob_ref_model::order_info[age].unsure = 1;
    end
    foreach (iob_ref_model::exp_cpl[i]) begin
      if (untouched.exists(iob_ref_model::exp_cpl[i].request) &&
          untouched[iob_ref_model::exp_cpl[i].request]) begin
        iob_ref_model::exp_cpl[i].must_abort = 1'b0;
      end
    end
  endtask

  function automatic void drop_restored();
    foreach (restored[age]) begin
      if (iob_ref_model::entries.exists(age) && !iob_ref_model::entries[age].issued) begin
        iob_ref_model::entries.delete(age);
      end
    end
    restored.delete();
    if (iob_ref_model::live_entries() != 0) begin
      record_error($sformatf("%0d line requests of the reference model never finished",
                             iob_ref_model::live_entries()));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Core reset and its end
  // ---------------------------------------------------------------------------

  task automatic core_reset_pulse(int hold);
    fall_seen      = 0;
    high_in_reset  = 0;
    rise_edge      = -1;
    core_fall_edge = pcie_edge;
    reset_watch    = 1;
    rst_core_n     = 1'b0;
    reset_model_core();
    repeat (hold) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n     = 1'b1;
    core_rise_edge = pcie_edge;
  endtask

  // Every owed completion, the rise of pcie_rx_ready and the rest of the
  // cut TLP, within the bounded wait
  task automatic finish_reset(output bit done);
    int waited;
    int due;
    int remaining;
    waited = 0;
    while (!(all_closed() && rise_edge >= 0 && u_host.source.idle() && !u_host.in_tlp)) begin
      @(negedge clk_core);
      if (++waited > wait_limit) break;
    end
    done = (waited <= wait_limit);
    if (!done) begin
      report_open($sformatf("within %0d clk_core cycles of the core reset", wait_limit));
      if (rise_edge < 0) begin
        record_error($sformatf("pcie_rx_ready still low %0d clk_core cycles after the core reset, low since clk_pcie edge %0d after rst_core_n fell",
                               wait_limit, ready_fall_edge - core_fall_edge));
      end
      if (!u_host.source.idle()) begin
        remaining = (u_host.current == null) ? 0 :
                    u_host.current.beats.size() - u_host.beat_index;
        record_error($sformatf("%0d beats of the TLP cut by the reset not taken", remaining));
      end
    end
    reset_watch = 0;
    if (done) begin
      foreach (requests[tag]) begin
        $display("%s: %s ended with %s", case_name, requests[tag].name,
                 end_name(requests[tag].ended));
      end
    end
    if (rise_edge < 0) return;

    due = (last_cpl_edge > core_rise_edge) ? int'(last_cpl_edge) : int'(core_rise_edge);
    $display("%s: pcie_rx_ready fell %0d and rose %0d clk_pcie cycles after rst_core_n fell, %0d after the %s",
             case_name, ready_fall_edge - core_fall_edge, rise_edge - int'(core_fall_edge),
             rise_edge - due,
             (last_cpl_edge > core_rise_edge) ? "last owed completion" : "release");
    if (rise_edge - due > READY_RISE_LIMIT) begin
      record_error($sformatf("pcie_rx_ready rose %0d clk_pcie cycles after the later of the release and the last owed completion, limit %0d",
                             rise_edge - due, READY_RISE_LIMIT));
    end
  endtask

  // A read and a configuration read right after the reset
  task automatic access_after(logic [63:0] addr, output bit done);
    void'(send_read(addr, 16, "MRd 16 DW after the reset", END_DATA));
    void'(send_cfg_read(REG_CONTROL));
    settle("after the core reset", done);
    drop_restored();
  endtask

  // ---------------------------------------------------------------------------
  // Case cut_posted
  // ---------------------------------------------------------------------------

  // The non-posted TLP that waits in the queue when the reset comes. With
  // none, the cut write is the only thing the abort waits for.
  typedef enum int {WAIT_NONE, WAIT_MRD6, WAIT_CFGRD, WAIT_CFGWR, WAIT_UNMAPPED} waiting_t;

  function automatic string waiting_name(waiting_t kind);
    case (kind)
      WAIT_NONE:  return "none";
      WAIT_MRD6:  return "mrd6";
      WAIT_CFGRD: return "cfgrd";
      WAIT_CFGWR: return "cfgwr";
      default:    return "unmapped";
    endcase
  endfunction

  task automatic cut_posted(waiting_t kind, int delay, int hold, int part);
    logic [63:0] region_a;
    logic [63:0] region_b;
    logic [63:0] region_c;
    int          tag;
    int          read_tag;
    int          wait_tag;
    int          waited;
    bit          done;
    case_name = $sformatf("cut_posted %s delay %0d hold %0d", waiting_name(kind), delay, hold);
    region_a  = WIN_A_BASE + 64'(part) * 64'h1_0000;
    region_b  = WIN_B_BASE + 64'(part) * 64'h1_0000;
    region_c  = WIN_C_BASE + 64'(part) * 64'h1_0000;

    restart();
    setup(done);
    if (!done) return;

    // Write to home B with its Comp held, and the reads behind it
    u_home.late_comp[chi_line(region_b, WIN_B_BASE, WIN_B_CHI)] = COMP_HOLD;
    send_write(region_b, 16);
    read_tag = send_read(region_a, 16, "MRd 16 DW", END_DATA | END_CA);
    void'(send_cfg_read(REG_ID));
    tag = send_cfg_read(REG_CONTROL);
    case (kind)
      WAIT_NONE:  wait_tag = tag;
      WAIT_MRD6:  wait_tag = send_read(region_a + 64'h1000, 6, "MRd 6 DW", END_DATA | END_CA);
      WAIT_CFGRD: wait_tag = send_cfg_read(REG_ID);
      WAIT_CFGWR: wait_tag = send_cfg_write(REG_SPARE_WINDOW, 32'h0000_0000);
      default:    wait_tag = send_read(UNMAPPED_BASE + 64'(part) * 64'h1000, 6,
                                       "MRd 6 DW unmapped", END_UR);
    endcase
    wait_accepted(wait_tag, done);
    if (!done) return;
    core_cycles(40);
    if (requests[read_tag].closed || requests[wait_tag].closed) begin
      record_error("a read completed before the Comp it waits for");
    end

    // 4 KB write to home C, cut by the reset while it streams in
    send_write(region_c, 1024);
    waited = 0;
    while (!u_host.in_tlp) begin
      @(negedge clk_pcie);
      if (++waited > wait_limit) begin
        record_error("the 4 KB write never started");
        return;
      end
    end
    repeat (delay) @(posedge clk_pcie);
    @(negedge clk_pcie);
    core_reset_pulse(hold);
    finish_reset(done);
    if (!done) return;
    access_after(region_a + 64'h2000, done);
    if (done) begin
      $display("%s: every request completed", case_name);
    end
  endtask

  task automatic run_cut_posted();
    int delays [4] = '{0, 7, 20, 40};
    int holds [2]  = '{4, 16};
    int part;
    part = 0;
    cut_posted(WAIT_NONE, 7, 4, part++);
    cut_posted(WAIT_NONE, 40, 16, part++);
    foreach (delays[d]) begin
      foreach (holds[h]) begin
        cut_posted(WAIT_MRD6, delays[d], holds[h], part++);
      end
    end
    for (int kind = WAIT_CFGRD; kind <= WAIT_UNMAPPED; kind++) begin
      cut_posted(waiting_t'(kind), 7, 4, part++);
      cut_posted(waiting_t'(kind), 40, 16, part++);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Case np_payload
  // ---------------------------------------------------------------------------

  task automatic np_payload(int delay, int hold, int part);
    int tag;
    bit done;
    case_name = $sformatf("np_payload delay %0d hold %0d", delay, hold);
    restart();
    setup(done);
    if (!done) return;

    tag = send_payload_request(64'h0000_0000_0000_1000);
    wait_accepted(tag, done);
    if (!done) return;
    repeat (delay) @(posedge clk_pcie);
    @(negedge clk_pcie);
    core_reset_pulse(hold);
    finish_reset(done);
    if (!done) return;
    access_after(WIN_A_BASE + 64'(part) * 64'h1_0000, done);
    if (done) begin
      $display("%s: every request completed", case_name);
    end
  endtask

  // The last delay puts the reset after the payload's last beat
  task automatic run_np_payload();
    int delays [5] = '{0, 7, 20, 40, 80};
    int holds [2]  = '{4, 16};
    int part;
    part = 0;
    foreach (delays[d]) begin
      foreach (holds[h]) begin
        np_payload(delays[d], holds[h], part++);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Case completer_id
  // ---------------------------------------------------------------------------

  // A slow read to home A, a configuration read, then a read to home B whose
  // REQ latency is measured. Home B answers at once.
  task automatic measured_reads(logic [63:0] addr_a, logic [63:0] addr_b, string when,
                                output bit done);
    int          last_tag;
    int unsigned reads;
    int          waited;
    int          cycles;
    logic [41:0] line_b;
    line_b = chi_line(addr_b, WIN_B_BASE, WIN_B_CHI);
    reads  = u_home.read_req_count;
    u_home.read_latency = SLOW_READ;
    void'(send_read(addr_a, 16, "MRd 16 DW to home A", END_DATA));
    void'(send_cfg_read(REG_ID));
    last_tag = send_read(addr_b, 16, "MRd 16 DW to home B", END_DATA);

    waited = 0;
    while (u_home.read_req_count == reads && waited < wait_limit) begin
      @(negedge clk_core);
      waited++;
    end
    u_home.read_latency = QUICK_READ;
    while (!req_loaded.exists(line_b) && waited < wait_limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (!req_loaded.exists(line_b) || !requests[last_tag].accepted) begin
      record_error($sformatf("no REQ flit for the read to home B %s within %0d clk_core cycles",
                             when, wait_limit));
      done = 0;
      return;
    end
    cycles = int'($ceil(req_loaded[line_b] - requests[last_tag].accept_time - 0.001));
    $display("%s: REQ flit of the last read loaded %0d clk_core cycles after its header %s",
             case_name, cycles, when);
    if (cycles > READ_LATENCY_MAX) begin
      record_error($sformatf("REQ flit of the last read %s loaded %0d clk_core cycles after its header, limit %0d",
                             when, cycles, READ_LATENCY_MAX));
    end
    settle(when, done);
    u_home.read_latency = 20;
  endtask

  task automatic run_completer_id();
    logic [63:0] region_a;
    logic [63:0] region_b;
    int          waited;
    bit          done;
    case_name = "completer_id";
    region_a  = WIN_A_BASE + 64'h40_0000;
    region_b  = WIN_B_BASE + 64'h40_0000;

    restart();
    setup(done);
    if (!done) return;
    measured_reads(region_a, region_b, "before any core reset", done);
    if (!done) return;

    // COMPLETER_ID changed, then a slow read and two configuration reads
    void'(send_cfg_write(REG_COMPLETER_ID, 32'(CHANGED_CPL_ID)));
    u_home.read_latency = SLOW_READ;
    void'(send_read(region_a + 64'h1000, 16, "MRd 16 DW held at home A", END_DATA | END_CA));
    void'(send_cfg_read(REG_COMPLETER_ID));
    void'(send_cfg_read(REG_CONTROL));
    waited = 0;
    while (u_home.open_reads() == 0 && waited < wait_limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (u_home.open_reads() == 0) begin
      record_error("the held read never reached home A");
      return;
    end
    core_cycles(60);
    core_reset_pulse(8);
    u_home.read_latency = 20;
    finish_reset(done);
    if (!done) return;
    settle("after the core reset", done);
    drop_restored();
    if (!done) return;

    measured_reads(region_a + 64'h2000, region_b + 64'h2000, "after the core reset", done);
  endtask

  // ---------------------------------------------------------------------------
  // Case stopped_read
  // ---------------------------------------------------------------------------

  // Older reads hold 104 of the 128 completion slots while pcie_cpl_ready is
  // held low, so a 4 KB read behind them starts with 16 lines and stops at
  // the head of the non-posted queue. Four one-line reads and eight 4 KB
  // writes follow, and the writes must pass whatever non-posted TLP waits.
  localparam int HELD_SLOTS   = 104;
  localparam int SHORT_READS  = 4;
  localparam int HELD_WRITES  = 8;
  localparam int POSTED_LIMIT = 2000;
  localparam int LONG_LINES   = 64;
  localparam int STARTED_MIN  = 16;

  // Inbound transfers seen at the pins
  bit          np_watch     = 0;
  bit          in_posted    = 0;
  int unsigned posted_ends  = 0;
  int unsigned cpl_beats    = 0;
  int unsigned np_low_edges = 0;

  always @(posedge clk_pcie) begin
    if (rst_pcie_n && pcie_rx_valid && pcie_rx_ready) begin
      if (pcie_rx_sop) begin
        in_posted = !answered(pcie_rx_hdr);
        if (np_watch && !in_posted && !pcie_rx_np_ready) begin
          record_error($sformatf("non-posted sop %h taken while pcie_rx_np_ready was low",
                                 pcie_rx_hdr[63:0]));
        end
      end
      if (pcie_rx_eop && in_posted) begin
        posted_ends++;
      end
    end
    if (rst_pcie_n && pcie_cpl_valid && pcie_cpl_ready) begin
      cpl_beats++;
    end
    if (np_watch && !pcie_rx_np_ready) begin
      np_low_edges++;
    end
  end

  function automatic int lines_issued(logic [35:0] page);
    int count;
    count = 0;
    foreach (req_loaded[line]) begin
      if (line[41:6] == page) count++;
    end
    return count;
  endfunction

  // With after_stop set, the one-line reads and the writes are queued once
  // the 4 KB read has issued its first 16 lines. Otherwise they are queued
  // with it.
  task automatic stopped_read(bit after_stop, int part);
    logic [63:0] region_a;
    logic [63:0] region_b;
    logic [63:0] region_c;
    logic [63:0] long_addr;
    logic [41:0] long_line;
    int          short_tags [SHORT_READS];
    int unsigned reads;
    int unsigned posted_start;
    int unsigned beats_start;
    int unsigned passes;
    int          issued;
    int          taken;
    int          waited;
    bit          done;
    case_name = after_stop ? "stopped_read after the stop" : "stopped_read behind the read";
    region_a  = WIN_A_BASE + 64'(part) * 64'h10_0000;
    region_b  = WIN_B_BASE + 64'(part) * 64'h10_0000;
    region_c  = WIN_C_BASE + 64'(part) * 64'h10_0000;
    long_addr = region_a + 64'h8000;
    long_line = chi_line(long_addr, WIN_A_BASE, WIN_A_CHI);

    u_host.cpl_hold = 0;
    restart();
    np_watch = 1;
    setup(done);
    if (!done) return;

    // Older reads that take their slots at once
    u_host.cpl_hold     = 1;
    u_home.read_latency = QUICK_READ;
    reads = u_home.read_req_count;
    for (int i = 0; i < 6; i++) begin
      void'(send_read(region_a + 64'(i) * 64'h1000, 256, "MRd 1 KB", END_DATA));
    end
    void'(send_read(region_a + 64'h6000, 128, "MRd 512 B", END_DATA));
    waited = 0;
    while (u_home.read_req_count - reads < HELD_SLOTS) begin
      @(negedge clk_core);
      if (++waited > wait_limit) begin
        record_error($sformatf("%0d of the %0d older read lines issued within %0d clk_core cycles",
                               u_home.read_req_count - reads, HELD_SLOTS, wait_limit));
        return;
      end
    end

    // 4 KB read that stops at the queue head
    req_loaded.delete();
    void'(send_read(long_addr, 1024, "MRd 4 KB", END_DATA));
    if (after_stop) begin
      waited = 0;
      while (lines_issued(long_line[41:6]) < STARTED_MIN) begin
        @(negedge clk_core);
        if (++waited > wait_limit) begin
          record_error($sformatf("%0d lines of the 4 KB read issued within %0d clk_core cycles",
                                 lines_issued(long_line[41:6]), wait_limit));
          return;
        end
      end
      core_cycles(100);
    end

    // One-line reads, then the writes that must pass them
    for (int i = 0; i < SHORT_READS; i++) begin
      short_tags[i] = send_read(region_b + 64'(i) * 64'h40, 1, $sformatf("MRd 1 DW M%0d", i + 1),
                                END_DATA);
    end
    posted_start     = posted_ends;
    beats_start      = cpl_beats;
    passes           = u_host.passes;
    np_low_edges     = 0;
    u_host.stall_max = 0;
    for (int i = 0; i < HELD_WRITES; i++) begin
      send_write(region_c + 64'(i) * 64'h1000, 1024);
    end
    waited = 0;
    while (posted_ends - posted_start < HELD_WRITES && waited < POSTED_LIMIT) begin
      @(negedge clk_pcie);
      waited++;
    end
    $display("%s: %0d of %0d writes taken in %0d clk_pcie cycles with pcie_cpl_ready low, pcie_rx_ready low at most %0d cycles in a row with a beat offered, %0d posted TLPs passed a waiting read",
             case_name, posted_ends - posted_start, HELD_WRITES, waited, u_host.stall_max,
             u_host.passes - passes);
    if (posted_ends - posted_start < HELD_WRITES) begin
      record_error($sformatf("%0d of %0d writes not taken within %0d clk_pcie cycles while pcie_cpl_ready was low, %0d beats waiting, pcie_rx_ready %b, pcie_rx_np_ready %b",
                             HELD_WRITES - (posted_ends - posted_start), HELD_WRITES,
                             POSTED_LIMIT, u_host.source.pending_beats(), pcie_rx_ready,
                             pcie_rx_np_ready));
    end

    // Where the 4 KB read stands before the release
    pcie_cycles(200);
    issued = lines_issued(long_line[41:6]);
    taken  = 0;
    foreach (short_tags[i]) begin
      taken += requests[short_tags[i]].accepted;
    end
    $display("%s: %0d of the %0d lines of the 4 KB read issued before pcie_cpl_ready rose, %0d of %0d one-line reads taken, pcie_rx_np_ready low on %0d of the clk_pcie edges since the writes were queued",
             case_name, issued, LONG_LINES, taken, SHORT_READS, np_low_edges);
    if (issued < STARTED_MIN || issued >= LONG_LINES) begin
      record_error($sformatf("the 4 KB read issued %0d lines with pcie_cpl_ready low, so it never stopped at the queue head",
                             issued));
    end
    if (cpl_beats != beats_start) begin
      record_error($sformatf("%0d completion beats taken while pcie_cpl_ready was held low",
                             cpl_beats - beats_start));
    end

    // Release and drain
    u_host.cpl_hold = 0;
    settle("after pcie_cpl_ready rose", done);
    if (done) begin
      $display("%s: every request completed", case_name);
    end
  endtask

  task automatic run_stopped_read();
    stopped_read(0, 0);
    stopped_read(1, 1);
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    string test;
    void'($value$plusargs("wait_limit=%d", wait_limit));
    if (!$value$plusargs("test=%s", test)) begin
      test = "cut_posted";
    end
    iob_ref_model::init();

    // The source starts its tags unknown, and completions are matched by tag
    u_host.source.next_tag = 8'h00;
    $display("core_reset: case %s, %0d tracker entries", test, TRACKER_ENTRIES);

    case (test)
      "cut_posted":   run_cut_posted();
      "np_payload":   run_np_payload();
      "completer_id": run_completer_id();
      "stopped_read": run_stopped_read();
      default: begin
        case_name = test;
        record_error("no such case");
      end
    endcase

    end_part();
    $display("core_reset: %0d parts, %0d with errors", parts, parts_failed);
    if (total_errors() == 0) begin
      $display("core_reset: PASS");
      $finish;
    end
    $display("core_reset: FAIL %0d errors", total_errors());
    $fatal(1, "core_reset: case %s failed", test);
  end

endmodule
