// Processing elements of the eight paths with their operand crossbar.
module element_array (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 unit_clk,        // behind the array unit gate
  input  logic                 unit_enable,     // that gate's enable, for the check only
  input  logic [7:0][55:0]     flop_operand,
  input  logic [7:0][55:0]     macro_operand,
  input  logic [191:0]         chan_rd_lo,
  input  logic [191:0]         chan_rd_hi,
  input  logic [7:0]           source_flops,    // one copy per source slot
  input  logic [7:0]           source_macro,
  input  logic [7:0]           source_channel,
  input  logic                 running_next,
  input  logic [2:0]           chunk_next,
  input  logic [7:0][7:0]      read_select,
  input  logic [7:0][3:0]      partial_sum,
  input  logic                 operation_g,
  input  logic [7:0]           slot_active,
  output logic [7:0][3:0][6:0] result
);

  // CHANNEL LLRS
  // The four LLR pairs of the next chunk are taken from the held channel word and converted from
  // two's complement to sign-magnitude one cycle ahead, off the element path.
  logic [55:0] channel_next;
  logic [55:0] channel_operand;
  logic        channel_enable;
  logic        channel_clk;

  for (genvar e = 0; e < 4; e++) begin : g_channel
    logic [5:0] first_raw;
    logic [5:0] second_raw;

    assign first_raw = chan_rd_lo[24*chunk_next + 6*e +: 6];
    assign second_raw = chan_rd_hi[24*chunk_next + 6*e +: 6];
    assign channel_next[7*e +: 7] = {first_raw[5], first_raw[5] ? (~first_raw + 6'd1) : first_raw};
    assign channel_next[28 + 7*e +: 7] = {second_raw[5], second_raw[5] ? (~second_raw + 6'd1) : second_raw};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      channel_enable <= 1'b0;
    end else begin
      channel_enable <= running_next;
    end
  end

  clock_gate u_channel_gate (
    .clk       (unit_clk),
    .enable    (channel_enable),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (channel_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (unit_enable | ~channel_enable);
    end
  end

  always_ff @(posedge channel_clk) begin
    if (reset) begin
      channel_operand <= '0;
    end else begin
      channel_operand <= channel_next;
    end
  end

  // SOURCE PER SLOT
  logic [7:0][55:0] slot_operand;

  for (genvar q = 0; q < 8; q++) begin : g_slot
    assign slot_operand[q] = (flop_operand[q] & {56{source_flops[q]}})
                           | (macro_operand[q] & {56{source_macro[q]}})
                           | (channel_operand & {56{source_channel[q]}});
  end

  // CROSSBAR AND ELEMENTS
  // Dead paths see zero operands, so their elements do not toggle. Unused lanes need no isolation,
  // because every source is zero outside compute cycles and the stage 1 and 2 words are zero there.
  for (genvar l = 0; l < 8; l++) begin : g_path
    logic [55:0] operand;

    always_comb begin
      operand = '0;
      for (int q = 0; q < 8; q++) begin
        operand = operand | (slot_operand[q] & {56{read_select[l][q] & slot_active[l]}});
      end
    end

    for (genvar e = 0; e < 4; e++) begin : g_element
      processing_element u_element (
        .first       (operand[7*e +: 7]),
        .second      (operand[28 + 7*e +: 7]),
        .partial_sum (partial_sum[l][e]),
        .operation_g (operation_g),
        .result      (result[l][e])
      );
    end
  end

endmodule
