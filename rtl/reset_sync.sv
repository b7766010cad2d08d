// Reset synchronizer: assertion and release both on clock edges.
module reset_sync (
  input  logic clk,
  input  logic rst_n,      // raw reset pin, active low
  output logic reset       // synchronized reset, active high
);

  // Kept out of the scan chains.
  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= rst_n;
    stage2_n <= stage1_n;
  end

  assign reset = ~stage2_n;

endmodule
