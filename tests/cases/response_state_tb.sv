// -----------------------------------------------------------------------------
// response_state_tb.sv
// DBIDResp and CompDBIDResp to entries not expecting them
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module response_state_tb
  import iob_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 35
);

  // ---------------------------------------------------------------------------
  // Address plan
  // ---------------------------------------------------------------------------

  localparam logic [63:0] WIN_A_BASE   = 64'h0000_0000_8000_0000;
  localparam logic [47:0] WIN_A_CHI    = 48'h0010_0000_0000;
  localparam logic [63:0] WIN_B_BASE   = 64'h0000_0000_9000_0000;
  localparam logic [47:0] WIN_B_CHI    = 48'h0020_0000_0000;
  localparam logic [63:0] WIN_SIZE     = 64'h0000_0000_0100_0000;
  localparam logic [10:0] NODE_ID      = 11'h005;
  localparam logic [10:0] HOME_A       = 11'h2AA;
  localparam logic [10:0] HOME_B       = 11'h555;
  localparam logic [15:0] SETUP_CPL_ID = 16'h0200;

  // Register offsets
  localparam int REG_ID              = 'h000;
  localparam int REG_CONTROL         = 'h004;
  localparam int REG_COMPLETER_ID    = 'h008;
  localparam int REG_STRAY_RESPONSES = 'h01C;

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------

  localparam int SLOW_READ    = 400;
  localparam int COMP_SHORT   = 100;
  localparam int COMP_SOON    = 300;
  localparam int COMP_LATE    = 600;
  localparam int COMP_LATER   = 800;
  localparam int COMP_LATEST  = 1500;
  localparam int GRANT_LATE   = 500;
  localparam int COUNT_SETTLE = 40;

  // DBIDs that the home never gives, so write data sent to one is seen
  localparam logic [11:0] FALSE_DBID = 12'd4000;

  localparam realtime RUN_LIMIT_NS = 400000.0;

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

  function automatic bit part_clean();
    return total_errors() == part_start_errors;
  endfunction

  // ---------------------------------------------------------------------------
  // Requests owed a completion
  // ---------------------------------------------------------------------------

  typedef struct {
    string       name;
    bit          with_data;
    logic [15:0] completer;
    bit          check_value;
    logic [31:0] value;
    bit          accepted;
    bit          closed;
  } request_t;

  request_t    requests [int];
  logic [15:0] completer_id;

  // The source has just given the request its tag
  function automatic int expect_completion(string name, bit with_data);
    int tag;
    tag = int'(u_host.source.next_tag);
    if (requests.exists(tag) && !requests[tag].closed) begin
      record_error($sformatf("tag %0d given to %s while %s still waits", tag, name,
                             requests[tag].name));
    end
    requests[tag] = '{name: name, with_data: with_data, completer: completer_id, check_value: 0,
                      value: '0, accepted: 0, closed: 0};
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

  function automatic logic [41:0] window_line(logic [63:0] addr);
    if (addr >= WIN_B_BASE) begin
      return chi_line(addr, WIN_B_BASE, WIN_B_CHI);
    end
    return chi_line(addr, WIN_A_BASE, WIN_A_CHI);
  endfunction

  function automatic int send_cfg_write(int offset, logic [31:0] value);
    int tag;
    u_host.source.cfg_write(offset, value, 4'hF);
    tag = expect_completion($sformatf("CfgWr0 %03h", offset), 0);
    if (offset == REG_COMPLETER_ID) begin
      completer_id = value[15:0];
    end
    return tag;
  endfunction

  function automatic int send_cfg_read(int offset);
    u_host.source.cfg_read(offset);
    return expect_completion($sformatf("CfgRd0 %03h", offset), 1);
  endfunction

  function automatic int send_read(logic [63:0] addr, string name);
    u_host.source.mem_read(addr, 16, 4'hF, 4'hF, '0);
    return expect_completion($sformatf("MRd 16 DW %s at %h", name, addr), 1);
  endfunction

  function automatic void send_write(logic [63:0] addr);
    u_host.source.mem_write(addr, 16, 4'hF, 4'hF, '0);
  endfunction

  // ---------------------------------------------------------------------------
  // Stream monitors
  // ---------------------------------------------------------------------------

  // Posted TLPs: MWr, messages and inbound completions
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

  // Every request here ends in one completion, SC with data or without
  function automatic void take_completion(logic [127:0] hdr, logic [511:0] data);
    logic [2:0] fmt;
    logic [2:0] status;
    int         tag;
    fmt    = hdr[31:29];
    status = hdr[47:45];
    tag    = int'(hdr[79:72]);
    if (!requests.exists(tag) || requests[tag].closed) begin
      record_error($sformatf("completion %h for tag %0d, which no open request carries",
                             hdr[95:0], tag));
      return;
    end
    if (hdr[63:48] != requests[tag].completer) begin
      record_error($sformatf("completion of %s carries Completer ID %h, expected %h",
                             requests[tag].name, hdr[63:48], requests[tag].completer));
    end
    if (status != 3'b000 || fmt[1] != requests[tag].with_data) begin
      record_error($sformatf("completion of %s with Fmt %b and status %b", requests[tag].name,
                             fmt, status));
    end
    if (requests[tag].check_value && data[31:0] != requests[tag].value) begin
      record_error($sformatf("%s returned %0d, expected %0d", requests[tag].name, data[31:0],
                             requests[tag].value));
    end
    requests[tag].closed = 1;
  endfunction

  always @(posedge clk_pcie) begin
    int tag;
    if (rst_pcie_n && pcie_rx_valid && pcie_rx_ready && pcie_rx_sop) begin
      tag = int'(pcie_rx_hdr[47:40]);
      if (answered(pcie_rx_hdr) && requests.exists(tag)) begin
        requests[tag].accepted = 1;
      end
    end
    if (rst_pcie_n && pcie_cpl_valid && pcie_cpl_ready && pcie_cpl_sop) begin
      take_completion(pcie_cpl_hdr, pcie_cpl_data);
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

  task automatic wait_closed(int tag, output bit done);
    int waited;
    waited = 0;
    done   = 1;
    while (!requests[tag].closed) begin
      @(negedge clk_core);
      if (++waited > wait_limit) begin
        record_error($sformatf("%s got no completion within %0d clk_core cycles",
                               requests[tag].name, wait_limit));
        done = 0;
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Transactions at the home
  // ---------------------------------------------------------------------------

  typedef enum int {AT_HOME, RETRIED, DBID_SENT, DATA_TAKEN, COMP_SENT} stage_t;

  function automatic string stage_name(stage_t stage);
    case (stage)
      AT_HOME:    return "at the home";
      RETRIED:    return "retried";
      DBID_SENT:  return "holding its DBID";
      DATA_TAKEN: return "with its data taken";
      default:    return "with its Comp sent";
    endcase
  endfunction

  function automatic int home_txn(logic [41:0] line, bit write, stage_t stage);
    foreach (u_home.txns[txn]) begin
      if (u_home.txns[txn].line != line || u_home.txns[txn].write != write) continue;
      case (stage)
        AT_HOME:    if (!u_home.txns[txn].retried) return txn;
        RETRIED:    if (u_home.txns[txn].retried) return txn;
        DBID_SENT:  if (u_home.txns[txn].dbid_sent && !u_home.txns[txn].comp_sent &&
                        !u_home.txns[txn].data_done) return txn;
        DATA_TAKEN: if (u_home.txns[txn].data_done && !u_home.txns[txn].comp_sent) return txn;
        default:    if (u_home.txns[txn].comp_sent && u_home.txns[txn].dbid_sent &&
                        !u_home.txns[txn].data_done) return txn;
      endcase
    end
    return -1;
  endfunction

  task automatic wait_txn(logic [41:0] line, bit write, stage_t stage, output int txn);
    int waited;
    waited = 0;
    txn    = home_txn(line, write, stage);
    while (txn < 0) begin
      @(negedge clk_core);
      if (++waited > wait_limit) begin
        record_error($sformatf("no %s of line %h %s within %0d clk_core cycles",
                               write ? "write" : "read", line << 6, stage_name(stage),
                               wait_limit));
        return;
      end
      txn = home_txn(line, write, stage);
    end
  endtask

  // TxnID of the last REQ flit of a line
  function automatic int last_req_txn(logic [41:0] line, bit write);
    int txn;
    txn = -1;
    foreach (u_home.req_events[i]) begin
      if (u_home.req_events[i].line == line && u_home.req_events[i].write == write) begin
        txn = u_home.req_events[i].txn;
      end
    end
    return txn;
  endfunction

  // ---------------------------------------------------------------------------
  // Responses that no entry expects
  // ---------------------------------------------------------------------------

  int unsigned strays_sent = 0;

  function automatic string opcode_name(logic [4:0] opcode);
    return (opcode == RSP_DBIDRESP) ? "DBIDResp" : "CompDBIDResp";
  endfunction

  // Queued with no transaction, so the home counts it as stray when it
  // leaves, in order behind every response already due
  function automatic void send_stray(logic [4:0] opcode, int txn, logic [10:0] node,
                                     int unsigned due);
    u_home.push_rsp(due, -1, opcode, 2'b00, 4'd0);
    u_home.rsp_queue[$].flit.txn_id = 12'(txn);
    u_home.rsp_queue[$].flit.src_id = node;
    u_home.rsp_queue[$].flit.dbid   = FALSE_DBID + 12'(strays_sent);
    strays_sent++;
    $display("%s: %s to TxnID %0d queued", case_name, opcode_name(opcode), txn);
  endfunction

  task automatic wait_strays_out(output bit done);
    int waited;
    waited = 0;
    done   = 1;
    while (iob_ref_model::cnt_stray < strays_sent) begin
      @(negedge clk_core);
      if (++waited > wait_limit) begin
        record_error($sformatf("%0d of %0d stray responses sent within %0d clk_core cycles",
                               iob_ref_model::cnt_stray, strays_sent, wait_limit));
        done = 0;
        return;
      end
    end
    core_cycles(COUNT_SETTLE);
  endtask

  // The value read is checked against the strays sent and by the reference model
  task automatic read_stray_count(string when, output bit done);
    int tag;
    if (iob_ref_model::cnt_stray != strays_sent) begin
      record_error($sformatf("home counts %0d strays, %0d sent", iob_ref_model::cnt_stray,
                             strays_sent));
    end
    tag = send_cfg_read(REG_STRAY_RESPONSES);
    requests[tag].check_value = 1;
    requests[tag].value       = 32'(strays_sent);
    wait_closed(tag, done);
    if (done) begin
      $display("%s: STRAY_RESPONSES read %s, %0d expected", case_name, when, strays_sent);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset of both domains, setup and end of a part
  // ---------------------------------------------------------------------------

  function automatic void end_part();
    if (parts > 0 && !part_clean()) begin
      parts_failed++;
    end
  endfunction

  // Each part starts from the reset state, and the reference model is
  // cleared with it and keeps its error count in model_errors
  task automatic restart(string name);
    int waited;
    end_part();
    case_name = name;
    parts++;
    part_start_errors = total_errors();
    rst_pcie_n = 1'b0;
    rst_core_n = 1'b0;
    model_errors += iob_ref_model::error_count;
    iob_ref_model::core_reset();
    iob_ref_model::pcie_reset();
    iob_ref_model::order_info.delete();
    iob_ref_model::init();
    iob_ref_model::verbose = $test$plusargs("verbose");
    requests.delete();
    completer_id = 16'h0000;
    strays_sent  = 0;
    u_home.read_latency  = 20;
    u_home.write_latency = 8;
    u_home.grant_delay   = 10;
    u_home.late_comp.delete();
    u_home.retry_once.delete();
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

  task automatic setup(output bit done);
    void'(send_cfg_write(REG_COMPLETER_ID, 32'(SETUP_CPL_ID)));
    void'(send_cfg_write(REG_CONTROL, {17'd0, 3'd1, 1'b0, NODE_ID}));
    set_window(0, WIN_A_BASE, WIN_A_CHI, HOME_A);
    set_window(1, WIN_B_BASE, WIN_B_CHI, HOME_B);
    void'(send_cfg_read(REG_ID));
    settle("after the setup", done);
    requests.delete();
  endtask

  // Every completion, the home idle with its memory image, no line request
  // open in the model and the count unchanged
  task automatic finish_part();
    bit done;
    settle("at the end of the part", done);
    if (!done) return;
    core_cycles(COUNT_SETTLE);
    if (iob_ref_model::live_entries() != 0) begin
      record_error($sformatf("%0d line requests of the reference model never finished",
                             iob_ref_model::live_entries()));
    end
    if (chi_link_txsactive) begin
      record_error("txsactive high with nothing outstanding");
    end
    if (u_home.dat_credits_in != LCRD_MAX || u_home.rsp_credits_in != LCRD_MAX) begin
      record_error($sformatf("home holds %0d RXDAT and %0d RXRSP L-credits when idle",
                             u_home.dat_credits_in, u_home.rsp_credits_in));
    end
    u_home.check_memory();
    read_stray_count("at the end", done);
    if (done) begin
      settle("after the last count", done);
    end
    if (done && part_clean()) begin
      $display("%s: every request completed", case_name);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Case dbid_to_read
  // ---------------------------------------------------------------------------

  // Reads held at the home, each sent a DBIDResp and one a CompDBIDResp too
  task automatic run_dbid_to_read();
    logic [63:0] addrs [4];
    logic [41:0] lines [4];
    int          txns [4];
    bit          done;
    restart("dbid_to_read");
    setup(done);
    if (!done) return;

    addrs = '{WIN_A_BASE + 64'h1000, WIN_B_BASE + 64'h2040, WIN_A_BASE + 64'h3080,
              WIN_B_BASE + 64'h40C0};
    foreach (addrs[i]) begin
      lines[i] = window_line(addrs[i]);
    end

    // Reads in flight
    u_home.read_latency = SLOW_READ;
    foreach (addrs[i]) begin
      void'(send_read(addrs[i], $sformatf("R%0d", i)));
    end
    foreach (lines[i]) begin
      wait_txn(lines[i], 0, AT_HOME, txns[i]);
      if (txns[i] < 0) return;
    end

    // Strays
    foreach (txns[i]) begin
      send_stray(RSP_DBIDRESP, txns[i], u_home.txns[txns[i]].node, u_home.cycle);
    end
    send_stray(RSP_COMPDBIDRESP, txns[0], u_home.txns[txns[0]].node, u_home.cycle);
    wait_strays_out(done);
    if (!done) return;
    foreach (txns[i]) begin
      if (!u_home.txns.exists(txns[i])) begin
        record_error($sformatf("read R%0d got its data before the strays were sent", i));
        return;
      end
    end
    read_stray_count("with the reads in flight", done);
    if (!done) return;
    u_home.read_latency = 20;

    // Same lines written and read back through the entries just used
    foreach (addrs[i]) begin
      send_write(addrs[i]);
      void'(send_read(addrs[i], $sformatf("R%0d again", i)));
    end
    finish_part();
  endtask

  // ---------------------------------------------------------------------------
  // Case dbid_again
  // ---------------------------------------------------------------------------

  // W1 keeps its Comp, so W2 holds its DBID with its data waiting. Each is
  // sent a second DBIDResp, and W2 a third once its own Comp has come.
  task automatic run_dbid_again();
    logic [63:0] addr_1;
    logic [63:0] addr_2;
    logic [41:0] line_1;
    logic [41:0] line_2;
    int          txn_1;
    int          txn_2;
    bit          done;
    restart("dbid_again");
    setup(done);
    if (!done) return;

    addr_1 = WIN_A_BASE + 64'h1_0000;
    addr_2 = WIN_B_BASE + 64'h1_0040;
    line_1 = chi_line(addr_1, WIN_A_BASE, WIN_A_CHI);
    line_2 = chi_line(addr_2, WIN_B_BASE, WIN_B_CHI);
    u_home.late_comp[line_1] = COMP_LATE;
    u_home.late_comp[line_2] = COMP_SOON;
    send_write(addr_1);
    send_write(addr_2);

    // W2 with its DBID and no Comp
    wait_txn(line_2, 1, DBID_SENT, txn_2);
    if (txn_2 < 0) return;
    send_stray(RSP_DBIDRESP, txn_2, HOME_B, u_home.cycle);

    // W1 with its data sent and no Comp
    wait_txn(line_1, 1, DATA_TAKEN, txn_1);
    if (txn_1 < 0) return;
    send_stray(RSP_DBIDRESP, txn_1, HOME_A, u_home.cycle);

    // W2 with its DBID and Comp, its data still waiting
    wait_txn(line_2, 1, COMP_SENT, txn_2);
    if (txn_2 < 0) return;
    send_stray(RSP_DBIDRESP, txn_2, HOME_B, u_home.cycle);
    wait_strays_out(done);
    if (!done) return;
    if (home_txn(line_1, 1, DATA_TAKEN) < 0 || home_txn(line_2, 1, COMP_SENT) < 0) begin
      record_error("W1 got its Comp before the strays were sent");
      return;
    end
    read_stray_count("before the Comp of W1", done);
    if (!done) return;

    void'(send_read(addr_1, "R1"));
    void'(send_read(addr_2, "R2"));
    finish_part();
  endtask

  // ---------------------------------------------------------------------------
  // Case compdbid_after_dbid
  // ---------------------------------------------------------------------------

  // As in dbid_again, but each write is sent a CompDBIDResp. The count is
  // read before the real Comps come, and the reads are queued after it.
  task automatic run_compdbid_after_dbid();
    logic [63:0] addr_1;
    logic [63:0] addr_2;
    logic [41:0] line_1;
    logic [41:0] line_2;
    int          txn_1;
    int          txn_2;
    bit          done;
    restart("compdbid_after_dbid");
    setup(done);
    if (!done) return;

    addr_1 = WIN_A_BASE + 64'h2_0000;
    addr_2 = WIN_B_BASE + 64'h2_0080;
    line_1 = chi_line(addr_1, WIN_A_BASE, WIN_A_CHI);
    line_2 = chi_line(addr_2, WIN_B_BASE, WIN_B_CHI);
    u_home.late_comp[line_1] = COMP_LATEST;
    u_home.late_comp[line_2] = COMP_LATER;
    send_write(addr_1);
    send_write(addr_2);

    // W2 with its DBID, its data behind the Comp of W1
    wait_txn(line_2, 1, DBID_SENT, txn_2);
    if (txn_2 < 0) return;
    send_stray(RSP_COMPDBIDRESP, txn_2, HOME_B, u_home.cycle);

    // W1 with its data sent
    wait_txn(line_1, 1, DATA_TAKEN, txn_1);
    if (txn_1 < 0) return;
    send_stray(RSP_COMPDBIDRESP, txn_1, HOME_A, u_home.cycle);
    wait_strays_out(done);
    if (!done) return;
    if (home_txn(line_1, 1, DATA_TAKEN) < 0 || home_txn(line_2, 1, DBID_SENT) < 0) begin
      record_error("a Comp came before the strays were sent");
      return;
    end
    read_stray_count("before the Comps", done);
    if (!done) return;
    if (home_txn(line_1, 1, DATA_TAKEN) < 0) begin
      record_error("the Comp of W1 came before the count was read");
      return;
    end

    // Reads that must wait for both Comps
    void'(send_read(WIN_B_BASE + 64'h2_1000, "R1 of another line"));
    void'(send_read(addr_1, "R2 of the line of W1"));
    void'(send_read(addr_2, "R3 of the line of W2"));
    finish_part();
  endtask

  // ---------------------------------------------------------------------------
  // Case dbid_while_retried
  // ---------------------------------------------------------------------------

  // A read and a write retried and waiting for their PCrdGrant
  task automatic run_dbid_while_retried();
    logic [63:0] addr_read;
    logic [63:0] addr_write;
    logic [41:0] line_read;
    logic [41:0] line_write;
    int          txn_read;
    int          txn_write;
    bit          done;
    restart("dbid_while_retried");
    setup(done);
    if (!done) return;

    addr_read  = WIN_B_BASE + 64'h3_0000;
    addr_write = WIN_A_BASE + 64'h3_0040;
    line_read  = chi_line(addr_read, WIN_B_BASE, WIN_B_CHI);
    line_write = chi_line(addr_write, WIN_A_BASE, WIN_A_CHI);
    u_home.grant_delay = GRANT_LATE;
    u_home.retry_once[line_read]  = 1;
    u_home.retry_once[line_write] = 1;
    void'(send_read(addr_read, "R1"));
    send_write(addr_write);

    wait_txn(line_read, 0, RETRIED, txn_read);
    if (txn_read < 0) return;
    wait_txn(line_write, 1, RETRIED, txn_write);
    if (txn_write < 0) return;

    // Every RetryAck leaves at once, and the strays go after them
    send_stray(RSP_DBIDRESP, txn_write, HOME_A, u_home.cycle);
    send_stray(RSP_COMPDBIDRESP, txn_write, HOME_A, u_home.cycle);
    send_stray(RSP_DBIDRESP, txn_read, HOME_B, u_home.cycle);
    wait_strays_out(done);
    if (!done) return;
    if (home_txn(line_write, 1, RETRIED) < 0 || home_txn(line_read, 0, RETRIED) < 0) begin
      record_error("a grant came before the strays were sent");
      return;
    end
    read_stray_count("with both retried", done);
    if (!done) return;

    void'(send_read(addr_write, "R2 of the line of the write"));
    finish_part();
  endtask

  // ---------------------------------------------------------------------------
  // Case dbid_after_grant
  // ---------------------------------------------------------------------------

  // A write sent a DBIDResp in the cycle after its PCrdGrant, before its resend
  task automatic run_dbid_after_grant();
    logic [63:0] addr;
    logic [41:0] line;
    int          txn;
    int          waited;
    int          grant;
    bit          done;
    restart("dbid_after_grant");
    setup(done);
    if (!done) return;

    addr = WIN_A_BASE + 64'h4_0000;
    line = chi_line(addr, WIN_A_BASE, WIN_A_CHI);
    u_home.grant_delay = GRANT_LATE;
    u_home.retry_once[line] = 1;
    send_write(addr);
    wait_txn(line, 1, RETRIED, txn);
    if (txn < 0) return;

    // The grant is queued well before it is due
    waited = 0;
    grant  = -1;
    while (grant < 0) begin
      foreach (u_home.rsp_queue[i]) begin
        if (u_home.rsp_queue[i].txn < 0 && u_home.rsp_queue[i].flit.opcode == RSP_PCRDGRANT) begin
          grant = i;
        end
      end
      if (grant >= 0) break;
      @(negedge clk_core);
      if (++waited > wait_limit) begin
        record_error($sformatf("no PCrdGrant queued within %0d clk_core cycles", wait_limit));
        return;
      end
    end
    send_stray(RSP_DBIDRESP, txn, HOME_A, u_home.rsp_queue[grant].due);
    wait_strays_out(done);
    if (!done) return;
    read_stray_count("after the resend", done);
    if (!done) return;

    void'(send_read(addr, "R1 of the line of the write"));
    finish_part();
  endtask

  // ---------------------------------------------------------------------------
  // Case dbid_to_idle
  // ---------------------------------------------------------------------------

  // W1 and R1 live at once, so they leave two idle entries, the last of one
  // a write and of the other a read. Both are sent strays, then W2 follows.
  task automatic run_dbid_to_idle();
    logic [63:0] addr_1;
    logic [63:0] addr_2;
    logic [63:0] addr_read;
    logic [41:0] line_1;
    logic [41:0] line_2;
    logic [41:0] line_read;
    int          txn_write;
    int          txn_read;
    int          txn_next;
    bit          done;
    restart("dbid_to_idle");
    setup(done);
    if (!done) return;

    addr_1    = WIN_A_BASE + 64'h5_0000;
    addr_2    = WIN_A_BASE + 64'h5_0040;
    addr_read = WIN_B_BASE + 64'h5_0080;
    line_1    = chi_line(addr_1, WIN_A_BASE, WIN_A_CHI);
    line_2    = chi_line(addr_2, WIN_A_BASE, WIN_A_CHI);
    line_read = chi_line(addr_read, WIN_B_BASE, WIN_B_CHI);
    u_home.late_comp[line_1] = COMP_SHORT;
    send_write(addr_1);
    void'(send_read(addr_read, "R1"));
    settle("after W1 and R1", done);
    if (!done) return;
    txn_write = last_req_txn(line_1, 1);
    txn_read  = last_req_txn(line_read, 0);
    if (txn_write < 0 || txn_read < 0 || txn_write == txn_read) begin
      record_error($sformatf("W1 and R1 took TxnIDs %0d and %0d", txn_write, txn_read));
      return;
    end

    // Strays to the idle entries
    send_stray(RSP_DBIDRESP, txn_write, HOME_A, u_home.cycle);
    send_stray(RSP_COMPDBIDRESP, txn_write, HOME_A, u_home.cycle);
    send_stray(RSP_DBIDRESP, txn_read, HOME_B, u_home.cycle);
    wait_strays_out(done);
    if (!done) return;
    read_stray_count("with the slice idle", done);
    if (!done) return;

    // W2 is expected in the lowest free entry, which was W1's
    send_write(addr_2);
    void'(send_read(addr_2, "R2 of the line of W2"));
    settle("after W2", done);
    if (!done) return;
    txn_next = last_req_txn(line_2, 1);
    $display("%s: W1 had TxnID %0d, R1 %0d, W2 %0d", case_name, txn_write, txn_read, txn_next);
    finish_part();
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  // The reference model ends the simulation itself at its twentieth error,
  // so the run is stopped at the tenth to keep the verdict line last
  always @(negedge clk_core) begin
    if (iob_ref_model::error_count >= iob_ref_model::ERROR_LIMIT / 2) begin
      record_error("too many errors, run stopped");
      $display("response_state: %0d errors", total_errors());
      $display("response_state: FAIL");
      $fatal(1, "too many errors");
    end
  end

  initial begin
    #(RUN_LIMIT_NS);
    record_error($sformatf("run still going after %0.0f ns", RUN_LIMIT_NS));
    $display("response_state: %0d errors", total_errors());
    $display("response_state: FAIL");
    $fatal(1, "run time limit");
  end

  initial begin
    string test;
    void'($value$plusargs("wait_limit=%d", wait_limit));
    if (!$value$plusargs("test=%s", test)) begin
      test = "dbid_to_read";
    end
    iob_ref_model::init();

    // The source starts its tags unknown, and completions are matched by tag
    u_host.source.next_tag = 8'h00;
    $display("response_state: case %s, %0d tracker entries", test, TRACKER_ENTRIES);

    case (test)
      "dbid_to_read":        run_dbid_to_read();
      "dbid_again":          run_dbid_again();
      "compdbid_after_dbid": run_compdbid_after_dbid();
      "dbid_while_retried":  run_dbid_while_retried();
      "dbid_after_grant":    run_dbid_after_grant();
      "dbid_to_idle":        run_dbid_to_idle();
      default: begin
        case_name = test;
        record_error("no such case");
      end
    endcase

    end_part();
    $display("response_state: %0d parts, %0d with errors", parts, parts_failed);
    if (total_errors() == 0) begin
      $display("response_state: PASS");
      $finish;
    end
    $display("response_state: %0d errors", total_errors());
    $display("response_state: FAIL");
    $fatal(1, "case %s failed", test);
  end

endmodule
