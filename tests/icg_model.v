// Behavioural model of the ICGx4DC_ASAP7_75t_L clock gate for simulation.
module ICGx4DC_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  // LATCH, OPEN WHILE CLK IS LOW
  reg enable_latch;

  always @(CLK or ENA or SE)
    if (CLK == 1'b0)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
