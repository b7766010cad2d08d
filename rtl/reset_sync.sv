// Reset synchronizer: asynchronous assertion, two-stage release.
module reset_sync (
  input  logic clk,
  input  logic rst_n,      // raw reset pin, active low
  output logic reset       // synchronized reset, active high
);

  // The only flops with an asynchronous clear, kept out of the scan chains.
  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  assign reset = ~stage2_n;

endmodule
