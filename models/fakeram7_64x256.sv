// Behavioural model of fakeram7_64x256 on its LEF pins.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [64];

  // A write drives its data onto the read output, as the macro does.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
