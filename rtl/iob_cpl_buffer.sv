// -----------------------------------------------------------------------------
// iob_cpl_buffer.sv
// Completion data buffer, eight 8-byte lanes
// -----------------------------------------------------------------------------

module iob_cpl_buffer
  import iob_pkg::*;
(
  // Write port
  input  logic               wclk,
  input  logic               wen,
  input  logic [CSLOT_W-1:0] waddr,
  input  logic [511:0]       wdata,

  // Read port
  input  logic               rclk,
  input  logic               ren,
  input  logic [CSLOT_W-1:0] raddr,
  output logic [511:0]       rdata,

  // Test: register-file clock gates open
  input  logic               test_enable
);

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane

    // Whole lines only
    iob_regfile_128x64 u_mem (
      .wclk     (wclk),
      .wen      (wen),
      .waddr    (waddr),
      .wdata    (wdata[lane*64 +: 64]),
      .wbyte_en (8'hFF),
      .rclk     (rclk),
      .ren      (ren),
      .raddr    (raddr),
      .rdata    (rdata[lane*64 +: 64]),
      .test_enable (test_enable)
    );

  end

endmodule
