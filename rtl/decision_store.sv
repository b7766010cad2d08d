// Decided payload bits of every path, in payload order, copied on a split.
module decision_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         update_payload,
  input  logic [7:0]   position,            // payload bit a_P(j) decided in this step
  input  logic [23:0]  decision_parent,
  input  logic [7:0]   decision_bit,
  input  logic         update_payload_next,
  input  logic [2:0]   output_slot,
  output logic [139:0] output_payload
);

  logic [7:0][139:0] payload;
  logic [139:0]      position_select;
  logic              enable;

  always_comb begin
    for (int b = 0; b < 140; b++) begin
      position_select[b] = (position == 8'(b));
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
    end else begin
      enable <= update_payload_next;
    end
  end

  // UNIT GATE
  // The unit enable has the input of the group enable but is its own flop, placed beside the gate
  // near the root. Both processes carry keep, because yosys still merges a kept flop with an
  // equal one that is not kept.
  logic unit_enable;
  logic unit_clk;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      unit_enable <= 1'b0;
    end else begin
      unit_enable <= update_payload_next;
    end
  end

  clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (unit_enable | ~enable);
    end
  end

  for (genvar l = 0; l < 8; l++) begin : g_slot
    logic [139:0] copied;
    logic [139:0] payload_next;

    always_comb begin
      copied = '0;
      for (int q = 0; q < 8; q++) begin
        copied = copied | (payload[q] & {140{decision_parent[3*l +: 3] == 3'(q)}});
      end
    end
    assign payload_next = (copied & ~position_select) | ({140{decision_bit[l]}} & position_select);

    for (genvar g = 0; g < 3; g++) begin : g_group
      localparam int Low = 47 * g;
      localparam int Width = (g < 2) ? 47 : 46;

      logic group_clk;

      clock_gate u_gate (
        .clk       (unit_clk),
        .enable    (enable),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (group_clk)
      );

      always_ff @(posedge group_clk) begin
        if (reset) begin
          payload[l][Low +: Width] <= '0;
        end else if (update_payload) begin
          payload[l][Low +: Width] <= payload_next[Low +: Width];
        end
      end
    end
  end

  always_comb begin
    output_payload = '0;
    for (int q = 0; q < 8; q++) begin
      output_payload = output_payload | (payload[q] & {140{output_slot == 3'(q)}});
    end
  end

endmodule
