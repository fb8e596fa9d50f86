// Clock gate on the ASAP7 integrated clock gating cell
module isu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  // test_mode on SE keeps the clock running during scan shift and capture
  ICGx2_ASAP7_75t_L u_icg (
    .ENA(enable),
    .SE(test_mode),
    .CLK(clk),
    .GCLK(gated_clk)
  );

endmodule
