// Finds the live path with the lowest metric, the lower slot on a tie.
module best_path (
  input  logic [7:0]  live,
  input  logic [79:0] metrics,
  input  logic [27:0] not_larger,        // pair (i, j), i < j: metric of i <= metric of j
  output logic [2:0]  slot,
  output logic [9:0]  metric
);

  function automatic int pair_index(input int lower, input int upper);
    return lower * 7 - (lower * (lower - 1)) / 2 + (upper - lower - 1);
  endfunction

  // PAIRWISE RANKING
  logic [7:0][7:0] ahead;               // [i][j]: path i ranks ahead of path j

  for (genvar i = 0; i < 8; i++) begin : g_row
    for (genvar j = 0; j < 8; j++) begin : g_column
      if (i < j) begin : g_compare
        assign ahead[i][j] = not_larger[pair_index(i, j)];
      end else if (i > j) begin : g_mirror
        assign ahead[i][j] = ~not_larger[pair_index(j, i)];
      end else begin : g_self
        assign ahead[i][j] = 1'b1;
      end
    end
  end

  // WINNER
  logic [7:0] wins;

  for (genvar i = 0; i < 8; i++) begin : g_wins
    assign wins[i] = live[i] & (&(~live | ahead[i]));
  end

  // ENCODE
  // Bit k of a slot number, for each of the eight slots, eight bits per k.
  localparam logic [23:0] SlotBit = {8'b1111_0000, 8'b1100_1100, 8'b1010_1010};

  for (genvar k = 0; k < 3; k++) begin : g_slot_bit
    assign slot[k] = |(wins & SlotBit[8*k +: 8]);
  end

  always_comb begin
    metric = '0;
    for (int i = 0; i < 8; i++) begin
      metric = metric | (metrics[10*i +: 10] & {10{wins[i]}});
    end
  end

endmodule
