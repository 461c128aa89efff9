// -----------------------------------------------------------------------------
// iob_write_buffer.sv
// Write data buffer, eight 8-byte lanes
// -----------------------------------------------------------------------------

module iob_write_buffer
  import iob_pkg::*;
(
  // Write port
  input  logic               wclk,
  input  logic               wen,
  input  logic [WSLOT_W-1:0] waddr,
  input  logic [511:0]       wdata,
  input  logic [63:0]        wbe,

  // Read port
  input  logic               rclk,
  input  logic               ren,
  input  logic [WSLOT_W-1:0] raddr,
  output logic [511:0]       rdata,

  // Test: register-file clock gates open
  input  logic               test_enable
);

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane

    logic lane_wen;

    // Lanes without an enabled byte stay idle
    assign lane_wen = wen && (|wbe[lane*8 +: 8]);

    iob_regfile_64x64 u_mem (
      .wclk     (wclk),
      .wen      (lane_wen),
      .waddr    (waddr),
      .wdata    (wdata[lane*64 +: 64]),
      .wbyte_en (wbe[lane*8 +: 8]),
      .rclk     (rclk),
      .ren      (ren),
      .raddr    (raddr),
      .rdata    (rdata[lane*64 +: 64]),
      .test_enable (test_enable)
    );

  end

endmodule
