// -----------------------------------------------------------------------------
// iob_regfile_128x64.sv
// Two-clock 128x64 register file wrapper
// -----------------------------------------------------------------------------

module iob_regfile_128x64 (
  input  logic        wclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [7:0]  wbyte_en,
  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        test_enable
);

  logic [63:0] wmask;
  logic        wclk_gated;
  logic        rclk_gated;

  // Mask fan-out from byte enables, placed in the macro's channel
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      wmask[b*8 +: 8] = {8{wbyte_en[b]}};
    end
  end

  // Each clock pin is clocked only in a cycle in which its port is used. A
  // read port that is not clocked holds rdata, which every consumer reads
  // only in the cycle after its own read enable.
  iob_macro_clock_gate u_wclk_gate (
    .clk         (wclk),
    .enable      (wen),
    .test_enable (test_enable),
    .gclk        (wclk_gated)
  );

  iob_macro_clock_gate u_rclk_gate (
    .clk         (rclk),
    .enable      (ren),
    .test_enable (test_enable),
    .gclk        (rclk_gated)
  );

  fakeregfile_128x64 u_mem (
    .wclk      (wclk_gated),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rclk      (rclk_gated),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
