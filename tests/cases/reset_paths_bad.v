// -----------------------------------------------------------------------------
// reset_paths_bad.v
// Reset synchronizer feeding synchronous logic directly
// -----------------------------------------------------------------------------

module orcasta_iob (
  input  clk_pcie,
  input  rst_pcie_n,
  input  clk_core,
  input  rst_core_n,
  input  data_in,
  output data_out
);

  wire tie_high;
  wire meta_qn;
  wire meta_q;
  wire held_qn;
  wire srst_n;
  wire next;
  wire data_qn;

  TIEHIx1_ASAP7_75t_R tie (
    .H(tie_high)
  );

  DFFASRHQNx1_ASAP7_75t_L \u_pcie_reset_sync.meta  (
    .QN(meta_qn),
    .CLK(clk_pcie),
    .D(tie_high),
    .RESETN(rst_pcie_n),
    .SETN(tie_high)
  );

  INVx1_ASAP7_75t_R meta_inv (
    .Y(meta_q),
    .A(meta_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L \u_pcie_reset_sync.held  (
    .QN(held_qn),
    .CLK(clk_pcie),
    .D(meta_q),
    .RESETN(rst_pcie_n),
    .SETN(tie_high)
  );

  INVx1_ASAP7_75t_R held_inv (
    .Y(srst_n),
    .A(held_qn)
  );

  // Synchronous reset taken straight from the asynchronously asserted output
  AND2x2_ASAP7_75t_R gate (
    .Y(next),
    .A(srst_n),
    .B(data_in)
  );

  DFFHQNx1_ASAP7_75t_L \u_pcie_side.state_q  (
    .QN(data_qn),
    .CLK(clk_pcie),
    .D(next)
  );

  INVx1_ASAP7_75t_R out_inv (
    .Y(data_out),
    .A(data_qn)
  );

endmodule
