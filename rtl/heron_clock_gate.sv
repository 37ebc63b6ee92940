// Clock gate wrapper around the kit ICG cell
module heron_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // Hold the gate open in reset, so that the synchronous-reset flops behind it
  // see their reset even when the enable register is cleared.
  logic gate_enable;
  assign gate_enable = enable | reset;

  ICGx1_ASAP7_75t_R gate (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
