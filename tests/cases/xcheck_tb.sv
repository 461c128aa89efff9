// -----------------------------------------------------------------------------
// xcheck_tb.sv
// Four-state reset check of the control outputs
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module xcheck_tb;

  import iob_pkg::*;

  localparam int RESET_CYCLES = 6;
  localparam int WAIT_LIMIT   = 400;
  localparam int REPORT_LIMIT = 20;
  localparam int IN_FLIGHT_CYCLES = 28;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk_pcie = 1'b0;
  logic clk_core = 1'b0;
  logic rst_pcie_n;
  logic rst_core_n;

  // Slightly different periods, so the two domains slide against each other
  always #0.500 clk_pcie = ~clk_pcie;
  always #0.503 clk_core = ~clk_core;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic                  pcie_rx_valid = 1'b0;
  logic                  pcie_rx_ready;
  logic                  pcie_rx_np_ready;
  logic                  pcie_rx_sop = 1'b0;
  logic                  pcie_rx_eop = 1'b0;
  logic [127:0]          pcie_rx_hdr = '0;
  logic [511:0]          pcie_rx_data = '0;
  logic                  pcie_cpl_valid;
  logic                  pcie_cpl_sop;
  logic                  pcie_cpl_eop;
  logic [127:0]          pcie_cpl_hdr;
  logic [511:0]          pcie_cpl_data;
  logic                  chi_req_flitpend;
  logic                  chi_req_flitv;
  logic [REQ_FLIT_W-1:0] chi_req_flit;
  logic                  chi_req_lcrdv = 1'b0;
  logic                  chi_txdat_flitpend;
  logic                  chi_txdat_flitv;
  logic [DAT_FLIT_W-1:0] chi_txdat_flit;
  logic                  chi_txdat_lcrdv = 1'b0;
  logic                  chi_rxdat_flitpend = 1'b0;
  logic                  chi_rxdat_flitv = 1'b0;
  logic [DAT_FLIT_W-1:0] chi_rxdat_flit = '0;
  logic                  chi_rxdat_lcrdv;
  logic                  chi_rxrsp_flitpend = 1'b0;
  logic                  chi_rxrsp_flitv = 1'b0;
  logic [RSP_FLIT_W-1:0] chi_rxrsp_flit = '0;
  logic                  chi_rxrsp_lcrdv;
  logic                  chi_link_txlinkactivereq;
  logic                  chi_link_txlinkactiveack = 1'b0;
  logic                  chi_link_rxlinkactivereq = 1'b0;
  logic                  chi_link_rxlinkactiveack;
  logic                  chi_link_txsactive;
  logic [15:0]           scan_out;

  orcasta_iob dut (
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
    .pcie_cpl_ready           (1'b1),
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
    .chi_link_rxsactive       (1'b0)
  );

  // ---------------------------------------------------------------------------
  // Unknown checks
  // ---------------------------------------------------------------------------

  // The logic of a domain enters reset on the third edge of its clock after
  // its reset falls, so a domain is checked from the half cycle after that
  // edge. It stays checked to the end, through every later reset of either
  // domain.
  localparam int RESET_EDGES = 3;

  int pcie_edges_in_reset = 0;
  int core_edges_in_reset = 0;
  bit pcie_armed = 1'b0;
  bit core_armed = 1'b0;
  int pcie_cycles = 0;
  int core_cycles = 0;
  int unknowns = 0;
  int low_misses = 0;

  always @(posedge clk_pcie) begin
    pcie_edges_in_reset <= rst_pcie_n ? 0 : pcie_edges_in_reset + 1;
    if (!rst_pcie_n && pcie_edges_in_reset >= RESET_EDGES - 1) begin
      pcie_armed <= 1'b1;
    end
  end

  always @(posedge clk_core) begin
    core_edges_in_reset <= rst_core_n ? 0 : core_edges_in_reset + 1;
    if (!rst_core_n && core_edges_in_reset >= RESET_EDGES - 1) begin
      core_armed <= 1'b1;
    end
  end

  function automatic void report_unknown(string name, string domain);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $error("xcheck: %s unknown at %t (%s domain)", name, $realtime, domain);
    end
  endfunction

  function automatic void report_high(string name);
    low_misses++;
    if (low_misses <= REPORT_LIMIT) begin
      $error("xcheck: %s high at %t while its domain is in reset", name, $realtime);
    end
  endfunction

  always @(negedge clk_pcie) begin
    if (pcie_armed) begin
      pcie_cycles++;
      if ($isunknown(pcie_rx_ready))  report_unknown("pcie_rx_ready", "clk_pcie");
      if ($isunknown(pcie_rx_np_ready)) report_unknown("pcie_rx_np_ready", "clk_pcie");
      if ($isunknown(pcie_cpl_valid)) report_unknown("pcie_cpl_valid", "clk_pcie");
      if ($isunknown(pcie_cpl_sop))   report_unknown("pcie_cpl_sop", "clk_pcie");
      if ($isunknown(pcie_cpl_eop))   report_unknown("pcie_cpl_eop", "clk_pcie");
      if (pcie_edges_in_reset >= RESET_EDGES) begin
        if (pcie_rx_ready === 1'b1)  report_high("pcie_rx_ready");
        if (pcie_rx_np_ready === 1'b1) report_high("pcie_rx_np_ready");
        if (pcie_cpl_valid === 1'b1) report_high("pcie_cpl_valid");
      end
    end
  end

  always @(negedge clk_core) begin
    if (core_armed) begin
      core_cycles++;
      if ($isunknown(chi_req_flitpend))         report_unknown("chi_req_flitpend", "clk_core");
      if ($isunknown(chi_req_flitv))            report_unknown("chi_req_flitv", "clk_core");
      if ($isunknown(chi_txdat_flitpend))       report_unknown("chi_txdat_flitpend", "clk_core");
      if ($isunknown(chi_txdat_flitv))          report_unknown("chi_txdat_flitv", "clk_core");
      if ($isunknown(chi_rxdat_lcrdv))          report_unknown("chi_rxdat_lcrdv", "clk_core");
      if ($isunknown(chi_rxrsp_lcrdv))          report_unknown("chi_rxrsp_lcrdv", "clk_core");
      if ($isunknown(chi_link_txlinkactivereq)) report_unknown("chi_link_txlinkactivereq", "clk_core");
      if ($isunknown(chi_link_rxlinkactiveack)) report_unknown("chi_link_rxlinkactiveack", "clk_core");
      if ($isunknown(chi_link_txsactive))       report_unknown("chi_link_txsactive", "clk_core");
      if (core_edges_in_reset >= RESET_EDGES) begin
        if (chi_req_flitpend === 1'b1)         report_high("chi_req_flitpend");
        if (chi_req_flitv === 1'b1)            report_high("chi_req_flitv");
        if (chi_txdat_flitpend === 1'b1)       report_high("chi_txdat_flitpend");
        if (chi_txdat_flitv === 1'b1)          report_high("chi_txdat_flitv");
        if (chi_rxdat_lcrdv === 1'b1)          report_high("chi_rxdat_lcrdv");
        if (chi_rxrsp_lcrdv === 1'b1)          report_high("chi_rxrsp_lcrdv");
        if (chi_link_txlinkactivereq === 1'b1) report_high("chi_link_txlinkactivereq");
        if (chi_link_rxlinkactiveack === 1'b1) report_high("chi_link_rxlinkactiveack");
        if (chi_link_txsactive === 1'b1)       report_high("chi_link_txsactive");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Link partner and home node
  // ---------------------------------------------------------------------------

  // The partner is reset with rst_core_n. It answers a read with CompData and
  // a write with CompDBIDResp, each RESPONSE_DELAY cycles after the request so
  // that the resets below find transactions in flight. It returns a REQ or
  // TXDAT credit for every flit that it takes.
  localparam int RESPONSE_DELAY = 12;

  typedef struct {
    logic [TXN_W-1:0] txn_id;
    longint           due;
  } response_t;

  chi_req_flit_t    request;
  response_t        read_txns[$];
  response_t        write_txns[$];
  longint           core_now = 0;
  int               req_credits_owed = 0;
  int               txdat_credits_owed = 0;
  int               rxdat_credits = 0;
  int               rxrsp_credits = 0;
  bit               tx_link_up = 1'b0;
  int               requests = 0;
  int               write_data = 0;

  always @(posedge clk_core) begin
    core_now++;
    if (!rst_core_n) begin
      read_txns.delete();
      write_txns.delete();
      req_credits_owed   <= 0;
      txdat_credits_owed <= 0;
      rxdat_credits      <= 0;
      rxrsp_credits      <= 0;
      tx_link_up         <= 1'b0;
    end else begin
      if (chi_link_txlinkactiveack === 1'b1 && !tx_link_up) begin
        tx_link_up         <= 1'b1;
        req_credits_owed   <= 8;
        txdat_credits_owed <= 8;
      end
      if (chi_req_flitv === 1'b1) begin
        request = chi_req_flit;
        requests++;
        if (request.opcode == REQ_READONCE || request.opcode == REQ_READNOSNP) begin
          read_txns.push_back('{request.txn_id, core_now + RESPONSE_DELAY});
        end else begin
          write_txns.push_back('{request.txn_id, core_now + RESPONSE_DELAY});
        end
        req_credits_owed <= req_credits_owed + 1 - int'(chi_req_lcrdv);
      end else if (chi_req_lcrdv) begin
        req_credits_owed <= req_credits_owed - 1;
      end
      if (chi_txdat_flitv === 1'b1) begin
        write_data++;
      end
      if (chi_txdat_flitv === 1'b1 && !chi_txdat_lcrdv) begin
        txdat_credits_owed <= txdat_credits_owed + 1;
      end else if (chi_txdat_flitv !== 1'b1 && chi_txdat_lcrdv) begin
        txdat_credits_owed <= txdat_credits_owed - 1;
      end
      rxdat_credits <= rxdat_credits + int'(chi_rxdat_lcrdv === 1'b1) - int'(chi_rxdat_flitv);
      rxrsp_credits <= rxrsp_credits + int'(chi_rxrsp_lcrdv === 1'b1) - int'(chi_rxrsp_flitv);
    end
  end

  chi_dat_flit_t data_flit;
  chi_rsp_flit_t response_flit;

  always @(negedge clk_core) begin
    chi_link_txlinkactiveack <= rst_core_n && chi_link_txlinkactivereq === 1'b1;
    chi_link_rxlinkactivereq <= rst_core_n;
    chi_rxdat_flitpend       <= rst_core_n && chi_link_rxlinkactiveack === 1'b1;
    chi_rxrsp_flitpend       <= rst_core_n && chi_link_rxlinkactiveack === 1'b1;
    chi_req_lcrdv            <= rst_core_n && tx_link_up && req_credits_owed > 0;
    chi_txdat_lcrdv          <= rst_core_n && tx_link_up && txdat_credits_owed > 0;

    chi_rxdat_flitv <= 1'b0;
    if (rst_core_n && chi_rxdat_flitpend && rxdat_credits > 0 && read_txns.size() > 0
        && read_txns[0].due <= core_now) begin
      data_flit         = '0;
      data_flit.opcode  = DAT_COMPDATA;
      data_flit.txn_id  = read_txns.pop_front().txn_id;
      data_flit.data    = {16{32'hA5A5_0F0F}};
      chi_rxdat_flit  <= data_flit;
      chi_rxdat_flitv <= 1'b1;
    end

    chi_rxrsp_flitv <= 1'b0;
    if (rst_core_n && chi_rxrsp_flitpend && rxrsp_credits > 0 && write_txns.size() > 0
        && write_txns[0].due <= core_now) begin
      response_flit        = '0;
      response_flit.opcode = RSP_COMPDBIDRESP;
      response_flit.txn_id = write_txns.pop_front().txn_id;
      chi_rxrsp_flit  <= response_flit;
      chi_rxrsp_flitv <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Controller
  // ---------------------------------------------------------------------------

  logic rx_taken = 1'b0;
  int   completions = 0;

  always @(posedge clk_pcie) begin
    rx_taken <= pcie_rx_valid && pcie_rx_ready === 1'b1;
    if (pcie_cpl_valid === 1'b1 && pcie_cpl_sop === 1'b1) begin
      completions++;
    end
  end

  // One-beat TLP, held until it is taken or its domain is reset
  task automatic send(input logic [31:0] dw0, input logic [31:0] dw1, input logic [31:0] dw2,
                      input logic [31:0] payload);
    int waited;
    @(negedge clk_pcie);
    pcie_rx_valid = 1'b1;
    pcie_rx_sop   = 1'b1;
    pcie_rx_eop   = 1'b1;
    pcie_rx_hdr   = {32'h0, dw2, dw1, dw0};
    pcie_rx_data  = {480'h0, payload};
    waited = 0;
    do begin
      @(negedge clk_pcie);
      waited++;
    end while (!rx_taken && waited < WAIT_LIMIT);
    if (!rx_taken) begin
      $error("xcheck: TLP %h not taken in %0d cycles", dw0, WAIT_LIMIT);
    end
    pcie_rx_valid = 1'b0;
    pcie_rx_sop   = 1'b0;
    pcie_rx_eop   = 1'b0;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (pcie_rx_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge clk_pcie);
      waited++;
    end
    if (pcie_rx_ready !== 1'b1) begin
      $error("xcheck: pcie_rx_ready not up %0d cycles after a reset", WAIT_LIMIT);
    end
  endtask

  // Requests: enable window 0 (page 0), then a 64-byte read and write in it
  localparam logic [31:0] CFGWR_DW0 = 32'h4400_0001;
  localparam logic [31:0] CFGRD_DW0 = 32'h0400_0001;
  localparam logic [31:0] MRD_DW0   = 32'h0000_0010;
  localparam logic [31:0] MWR_DW0   = 32'h4000_0010;
  localparam logic [31:0] BE_ALL    = 32'h0000_00FF;
  localparam logic [31:0] BE_FIRST  = 32'h0000_000F;

  task automatic traffic();
    send(CFGWR_DW0, BE_FIRST, 32'h0000_0118, 32'h0000_0001);
    send(CFGRD_DW0, BE_FIRST, 32'h0000_0000, 32'h0);
    send(MWR_DW0, BE_ALL, 32'h0000_0080, 32'hFFFF_FFFF);
    send(MRD_DW0, BE_ALL, 32'h0000_0040, 32'h0);
    send(MRD_DW0, BE_ALL, 32'h0000_00C0, 32'h0);
  endtask

  task automatic pulse_reset(input bit pcie, input bit core);
    @(negedge clk_pcie);
    if (pcie) rst_pcie_n = 1'b0;
    if (core) rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_pcie);
    if (pcie) rst_pcie_n = 1'b1;
    if (core) rst_core_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Both resets fall from unknown, so the synchronizers see an edge. Each
  // later reset comes while reads and writes wait for their responses.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("xcheck: both resets from an unknown start");
    #0.1;
    rst_pcie_n = 1'b0;
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_pcie);
    rst_pcie_n = 1'b1;
    rst_core_n = 1'b1;
    wait_ready();
    traffic();
    repeat (IN_FLIGHT_CYCLES) @(negedge clk_pcie);
    $display("xcheck: rst_pcie_n alone at %t, REQ flits so far %0d", $realtime, requests);
    pulse_reset(1'b1, 1'b0);
    wait_ready();
    traffic();
    repeat (IN_FLIGHT_CYCLES) @(negedge clk_pcie);
    $display("xcheck: rst_core_n alone at %t, REQ flits so far %0d", $realtime, requests);
    pulse_reset(1'b0, 1'b1);
    wait_ready();
    traffic();
    repeat (IN_FLIGHT_CYCLES) @(negedge clk_pcie);
    $display("xcheck: both resets at %t, REQ flits so far %0d", $realtime, requests);
    pulse_reset(1'b1, 1'b1);
    wait_ready();
    traffic();
    repeat (100) @(negedge clk_pcie);

    $display("xcheck: clk_pcie cycles %0d, clk_core cycles %0d, unknown %0d, high in reset %0d",
             pcie_cycles, core_cycles, unknowns, low_misses);
    $display("xcheck: REQ flits %0d, TXDAT flits %0d, completions %0d", requests, write_data, completions);

    // A run that moved no traffic proves nothing about mid-traffic resets
    if (requests == 0 || write_data == 0 || completions == 0) begin
      $error("xcheck: no traffic reached the ports");
    end
    if (unknowns == 0 && low_misses == 0 && requests > 0 && write_data > 0 && completions > 0) begin
      $display("xcheck: PASS");
    end else begin
      $error("xcheck: FAIL");
    end
    $finish;
  end

endmodule
