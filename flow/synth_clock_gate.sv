// ============================================================================
// synth_clock_gate.sv : pcl_clock_gate as an ASAP7 ICG for synthesis
// ============================================================================

module pcl_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
