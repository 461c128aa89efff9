// -----------------------------------------------------------------------------
// iob_macro_clock_gate.sv
// Clock gate of one register-file clock pin
// -----------------------------------------------------------------------------

// The gate drives one macro clock pin directly and has the drive of the
// clock-tree buffer that it replaces beside the macro, so that the pin's
// transition and arrival stay those of an ungated pin. Its enable is the
// port's own enable as the macro receives it, so the pin sees an edge only
// in a cycle in which the port writes or reads. In test the gate is open,
// as the design's other clock gates are.

module iob_macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  ICGx8DC_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
