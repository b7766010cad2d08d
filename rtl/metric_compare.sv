// Pairwise rank compares between the children of two different paths.
module metric_compare (
  input  logic [87:0] better_metric,     // child that agrees with the hard decision, 11 bits per path
  input  logic [87:0] worse_metric,      // child that takes the penalty
  output logic [27:0] better_better,     // pair (i, j), i < j: better child of i ranks ahead of better child of j
  output logic [27:0] better_worse,
  output logic [27:0] worse_better,
  output logic [27:0] worse_worse
);

  // Ties go to the lower slot, so the lower slot's child ranks ahead when its metric is not larger.
  for (genvar i = 0; i < 8; i++) begin : g_lower
    for (genvar j = i + 1; j < 8; j++) begin : g_upper
      localparam int Pair = i * 7 - (i * (i - 1)) / 2 + (j - i - 1);

      assign better_better[Pair] = better_metric[11*i +: 11] <= better_metric[11*j +: 11];
      assign better_worse[Pair]  = better_metric[11*i +: 11] <= worse_metric[11*j +: 11];
      assign worse_better[Pair]  = worse_metric[11*i +: 11] <= better_metric[11*j +: 11];
      assign worse_worse[Pair]   = worse_metric[11*i +: 11] <= worse_metric[11*j +: 11];
    end
  end

endmodule
