// Chip-level wrapper that reads the block through its hand-off LEF and Liberty.
module handoff_top (
  input  clock,
  input  ring_clock,
  input  valid,
  output ready
);

  polar_decoder u_block (
    .core_clk     (clock),
    .ring_clk     (ring_clock),
    .llr_in_valid (valid),
    .llr_in_ready (ready)
  );

endmodule
