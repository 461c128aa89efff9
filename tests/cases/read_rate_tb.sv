// -----------------------------------------------------------------------------
// read_rate_tb.sv
// Read rate of back-to-back reads at a set fabric latency
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module read_rate_tb
  import iob_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 35
);

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam logic [63:0] WIN_A_BASE = 64'h0000_0000_8000_0000;
  localparam logic [63:0] WIN_A_LAST = 64'h0000_0000_80FF_F000;
  localparam logic [47:0] WIN_A_CHI  = 48'h0010_0000_0000;
  localparam logic [10:0] NODE_ID    = 11'h005;
  localparam logic [10:0] HOME_A     = 11'h2AA;

  // Lines per 1,000 cycles that reads must reach at a latency within the bound
  localparam int RATE_LIMIT   = 950;
  localparam int LATENCY_SLACK = 4;

  // 40 reads of 4 KB, measured from the 5th read to the 36th
  localparam int LONG_READS   = 40;
  localparam int LONG_FIRST   = 256;
  localparam int LONG_LAST    = 2304;

  // 1,200 reads of one line, measured from the 100th to the 1,100th
  localparam int SHORT_READS  = 1200;
  localparam int SHORT_FIRST  = 100;
  localparam int SHORT_LAST   = 1100;

  int latency    = TRACKER_ENTRIES - LATENCY_SLACK;
  int mps_code   = 3;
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

  int unsigned bench_errors = 0;

  function automatic void record_error(string text);
    bench_errors++;
    $display("[%0.3f ns] ERROR read_rate: %s", $realtime, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Read flits at the pins
  // ---------------------------------------------------------------------------

  // Core cycle of every read REQ flit and every CompData flit
  int unsigned core_cycle = 0;
  int unsigned req_cycles [$];
  int unsigned data_cycles [$];

  always @(posedge clk_core) begin
    logic [6:0] req_opcode;
    core_cycle++;
    req_opcode = chi_req_flit[68:62];
    if (rst_core_n && chi_req_flitv && (req_opcode == 7'h03 || req_opcode == 7'h04)) begin
      req_cycles.push_back(core_cycle);
    end
    if (rst_core_n && chi_rxdat_flitv && chi_rxdat_flit[52:49] == 4'h4) begin
      data_cycles.push_back(core_cycle);
    end
  end

  // ---------------------------------------------------------------------------
  // Waiting and measuring
  // ---------------------------------------------------------------------------

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  function automatic bit quiet();
    return u_host.source.idle() && !u_host.in_cpl && iob_ref_model::exp_cpl.size() == 0 &&
           u_home.idle();
  endfunction

  task automatic settle(string when);
    int waited;
    waited = 0;
    while (!quiet()) begin
      @(negedge clk_core);
      if (++waited > wait_limit) begin
        record_error($sformatf("not idle %0d clk_core cycles %s: %0d beats queued, %0d completions owed",
                               wait_limit, when, u_host.source.pending_beats(),
                               iob_ref_model::exp_cpl.size()));
        return;
      end
    end
  endtask

  // Lines per 1,000 cycles between two flits of a stream, counted from base
  task automatic measure(ref int unsigned cycles [$], input int base, input int first,
                         input int last, input string stream, output int rate);
    int waited;
    int span;
    rate   = 0;
    waited = 0;
    while (cycles.size() <= base + last) begin
      @(negedge clk_core);
      if (++waited > wait_limit) begin
        record_error($sformatf("%s stopped after %0d of %0d flits", stream,
                               cycles.size() - base, last + 1));
        return;
      end
    end
    span = int'(cycles[base + last] - cycles[base + first]);
    rate = ((last - first) * 1000 + span / 2) / span;
  endtask

  // Both streams are measured, and the lower figure is the one judged
  task automatic read_figure(string kind, string figure, int first, int last);
    int req_rate;
    int data_rate;
    int req_base;
    int data_base;
    int rate;
    req_base  = req_cycles.size();
    data_base = data_cycles.size();
    case (kind)
      "4 KB": begin
        for (int i = 0; i < LONG_READS; i++) begin
          u_host.source.mem_read(WIN_A_BASE + 64'h10_0000 + 64'(i) * 64'h1000, 1024, 4'hF, 4'hF,
                                 '0);
        end
      end
      default: begin
        for (int i = 0; i < SHORT_READS; i++) begin
          u_host.source.mem_read(WIN_A_BASE + 64'h80_0000 + 64'(i) * 64'h40, 16, 4'hF, 4'hF,
                                 '0);
        end
      end
    endcase
    measure(req_cycles, req_base, first, last, {kind, " read REQ flits"}, req_rate);
    measure(data_cycles, data_base, first, last, {kind, " CompData flits"}, data_rate);
    settle({"after the ", kind, " reads"});
    rate = (req_rate < data_rate) ? req_rate : data_rate;
    $display("%s reads: REQ %0d and CompData %0d lines per 1,000 clk_core cycles over lines %0d to %0d",
             kind, req_rate, data_rate, first, last);
    $display("read_rate: entries %0d latency %0d %s %0d", TRACKER_ENTRIES, latency, figure, rate);
    if (latency <= TRACKER_ENTRIES - LATENCY_SLACK && rate < RATE_LIMIT) begin
      record_error($sformatf("%s reads at %0d lines per 1,000 cycles, limit %0d at latency %0d with %0d entries",
                             kind, rate, RATE_LIMIT, latency, TRACKER_ENTRIES));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  task automatic setup();
    logic [47:0] offset;
    offset = WIN_A_CHI - WIN_A_BASE[47:0];
    u_host.source.cfg_write('h004, {17'd0, 3'(mps_code), 1'b0, NODE_ID}, 4'hF);
    u_host.source.cfg_write('h100, WIN_A_BASE[31:0], 4'hF);
    u_host.source.cfg_write('h104, WIN_A_BASE[63:32], 4'hF);
    u_host.source.cfg_write('h108, WIN_A_LAST[31:0], 4'hF);
    u_host.source.cfg_write('h10C, WIN_A_LAST[63:32], 4'hF);
    u_host.source.cfg_write('h110, {offset[31:12], 12'h000}, 4'hF);
    u_host.source.cfg_write('h114, {16'h0000, offset[47:32]}, 4'hF);
    u_host.source.cfg_write('h118, {5'd0, HOME_A, 15'd0, 1'b1}, 4'hF);
    settle("after the setup");
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    int errors;
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("mps=%d", mps_code));
    void'($value$plusargs("wait_limit=%d", wait_limit));
    iob_ref_model::init();
    iob_ref_model::verbose = $test$plusargs("verbose");
    u_host.source.next_tag = 8'h00;
    u_home.read_latency    = latency;

    rst_pcie_n = 1'b0;
    rst_core_n = 1'b0;
    repeat (20) @(negedge clk_pcie);
    rst_pcie_n = 1'b1;
    core_cycles(3);
    rst_core_n = 1'b1;
    setup();

    read_figure("4 KB", "lines_per_kcycle", LONG_FIRST, LONG_LAST);
    read_figure("64-byte", "rd64_lines_per_kcycle", SHORT_FIRST, SHORT_LAST);

    errors = bench_errors + iob_ref_model::error_count;
    if (errors == 0) begin
      $display("read_rate: PASS");
      $finish;
    end
    $display("read_rate: FAIL %0d errors", errors);
    $fatal(1, "read_rate: failed");
  end

endmodule
