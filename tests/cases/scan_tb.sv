// -----------------------------------------------------------------------------
// scan_tb.sv
// Shift test of every scan chain on the netlist
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_tb;

  // CHAINS, CHAIN_LENGTH, CHAIN_INVERTS and LONGEST_CHAIN, traced from the netlist
  `include "scan_chains.svh"

  localparam real PERIOD       = 10.0;
  localparam int  PATTERN      = 64;
  localparam int  CYCLES       = LONGEST_CHAIN + PATTERN;
  localparam int  REPORT_LIMIT = 20;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // clk_core trails clk_pcie by a quarter period. A chain that passes from a
  // clk_pcie flop to a clk_core flop then loses one stage and reads short.
  logic clk_pcie = 1'b0;
  logic clk_core = 1'b0;

  initial begin
    forever begin
      #(PERIOD / 2) clk_pcie = 1'b1;
      #(PERIOD / 2) clk_pcie = 1'b0;
    end
  end

  initial begin
    #(PERIOD / 4);
    forever begin
      #(PERIOD / 2) clk_core = 1'b1;
      #(PERIOD / 2) clk_core = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  orcasta_iob dut (
    .clk_pcie                 (clk_pcie),
    .rst_pcie_n               (1'b1),
    .clk_core                 (clk_core),
    .rst_core_n               (1'b1),
    .scan_en                  (1'b1),
    .test_mode                (1'b1),
    .scan_in                  (scan_in),
    .scan_out                 (scan_out),
    .pcie_rx_valid            (1'b0),
    .pcie_rx_ready            (),
    .pcie_rx_np_ready         (),
    .pcie_rx_sop              (1'b0),
    .pcie_rx_eop              (1'b0),
    .pcie_rx_hdr              ('0),
    .pcie_rx_data             ('0),
    .pcie_cpl_valid           (),
    .pcie_cpl_ready           (1'b0),
    .pcie_cpl_sop             (),
    .pcie_cpl_eop             (),
    .pcie_cpl_hdr             (),
    .pcie_cpl_data            (),
    .chi_req_flitpend         (),
    .chi_req_flitv            (),
    .chi_req_flit             (),
    .chi_req_lcrdv            (1'b0),
    .chi_txdat_flitpend       (),
    .chi_txdat_flitv          (),
    .chi_txdat_flit           (),
    .chi_txdat_lcrdv          (1'b0),
    .chi_rxdat_flitpend       (1'b0),
    .chi_rxdat_flitv          (1'b0),
    .chi_rxdat_flit           ('0),
    .chi_rxdat_lcrdv          (),
    .chi_rxrsp_flitpend       (1'b0),
    .chi_rxrsp_flitv          (1'b0),
    .chi_rxrsp_flit           ('0),
    .chi_rxrsp_lcrdv          (),
    .chi_link_txlinkactivereq (),
    .chi_link_txlinkactiveack (1'b0),
    .chi_link_rxlinkactivereq (1'b0),
    .chi_link_rxlinkactiveack (),
    .chi_link_txsactive       (),
    .chi_link_rxsactive       (1'b0)
  );

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  // Alternating bits, then a marker that walks one place per chain, then a
  // pseudo-random tail that no shorter or longer chain can match
  function automatic bit pattern_bit(int chain, int cycle);
    int unsigned mixed;
    if (cycle < 16) begin
      return bit'((cycle + chain) % 2);
    end
    if (cycle < 32) begin
      return cycle == 16 + chain % 16;
    end
    mixed = cycle * 32'd2654435761 + chain * 32'd40503;
    return mixed[19];
  endfunction

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  // Ports are read and driven 6 ns into each cycle, after both clock edges.
  // Bit k of the pattern enters on edge k + 1 and leaves the chain of length L
  // after edge k + L.
  int mismatches[CHAINS];
  int errors = 0;

  initial begin
    bit expected;
    logic observed;
    int   source;

    $timeformat(-9, 1, " ns", 0);
    #6.0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        source = cycle - CHAIN_LENGTH[chain];
        if (source >= 0 && source < PATTERN) begin
          expected = pattern_bit(chain, source) ^ CHAIN_INVERTS[chain];
          observed = scan_out[chain];
          if (observed !== expected) begin
            mismatches[chain]++;
            errors++;
            if (errors <= REPORT_LIMIT) begin
              $error("scan: chain %0d bit %0d read %b, expected %b at %t",
                     chain, source, observed, expected, $realtime);
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #(PERIOD);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %2d  %4d flops  %s  %0d of %0d bits wrong", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting    " : "non-inverting", mismatches[chain], PATTERN);
    end
    if (errors == 0) begin
      $display("scan: PASS %0d chains, %0d shift cycles", CHAINS, CYCLES);
    end else begin
      $error("scan: FAIL %0d wrong bits", errors);
    end
    $finish;
  end

endmodule
