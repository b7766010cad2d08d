// Min-sum f and saturating g on one pair of sign-magnitude LLRs.
module processing_element (
  input  logic [6:0] first,        // LLR i of the node, {sign, magnitude}
  input  logic [6:0] second,       // LLR i + 2^(s-1) of the node
  input  logic       partial_sum,  // left-child bit for g
  input  logic       operation_g,
  output logic [6:0] result
);

  logic       first_sign;
  logic       second_sign;
  logic [5:0] first_magnitude;
  logic [5:0] second_magnitude;

  assign first_sign = first[6];
  assign second_sign = second[6];
  assign first_magnitude = first[5:0];
  assign second_magnitude = second[5:0];

  // MAGNITUDE ARITHMETIC
  logic [6:0] sum;
  logic [6:0] first_minus_second;
  logic [6:0] second_minus_first;
  logic       first_larger;
  logic       equal;
  logic       both_nonzero;
  logic       any_nonzero;

  assign sum = {1'b0, first_magnitude} + {1'b0, second_magnitude};
  assign first_minus_second = {1'b0, first_magnitude} - {1'b0, second_magnitude};
  assign second_minus_first = {1'b0, second_magnitude} - {1'b0, first_magnitude};
  assign first_larger = second_minus_first[6];
  assign equal = (first_magnitude == second_magnitude);
  assign both_nonzero = (first_magnitude != 6'd0) & (second_magnitude != 6'd0);
  assign any_nonzero = (first_magnitude != 6'd0) | (second_magnitude != 6'd0);

  // F
  logic [6:0] result_f;

  assign result_f[5:0] = first_larger ? second_magnitude : first_magnitude;
  assign result_f[6] = (first_sign ^ second_sign) & both_nonzero;

  // G
  // Both sums are formed before the partial sum is known, because it arrives late after a list decision.
  logic [6:0] same_sign;
  logic [6:0] opposite_sign;
  logic [6:0] result_g;
  logic       opposite;

  assign same_sign[5:0] = sum[6] ? 6'd63 : sum[5:0];
  assign same_sign[6] = second_sign & any_nonzero;
  assign opposite_sign[5:0] = first_larger ? first_minus_second[5:0] : second_minus_first[5:0];
  assign opposite_sign[6] = first_larger ? ~second_sign : (second_sign & ~equal);

  assign opposite = first_sign ^ second_sign ^ partial_sum;
  assign result_g = opposite ? opposite_sign : same_sign;

  assign result = operation_g ? result_g : result_f;

endmodule
