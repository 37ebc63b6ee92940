// Behavioural model of the ASAP7 integrated clock gate for unit tests
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic latched_enable;

  always_latch begin
    if (!CLK)
      latched_enable = ENA | SE;
  end

  assign GCLK = CLK & latched_enable;

endmodule
