// Integrated clock gate with test enable and reset bypass.
module clock_gate (
  input  logic clk,
  input  logic enable,     // straight from a flop
  input  logic reset,      // synchronized reset of the clock's domain, active high
  input  logic scan_en,
  output logic gated_clk
);

  // Open during reset so that gated flops see their synchronous reset.
  logic open;

  assign open = enable | reset;

  ICGx4DC_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
