// Running CRC syndrome of every path and the expected value of the next CRC bit.
module crc_syndromes (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        begin_decode,
  input  logic [23:0] initial_syndrome,
  input  logic        update_payload,
  input  logic [23:0] column,
  input  logic [23:0] decision_parent,
  input  logic [7:0]  decision_bit,
  input  logic        expect_load,
  input  logic [4:0]  expect_index,       // parity bit k
  input  logic        expect_rnti,        // r_k
  input  logic        begin_next,
  input  logic        update_payload_next,
  output logic [7:0]  crc_expect
);

  logic [7:0][23:0] syndrome;
  logic [7:0][23:0] syndrome_next;
  logic [7:0][2:0]  parent;

  for (genvar l = 0; l < 8; l++) begin : g_next
    assign parent[l] = decision_parent[3*l +: 3];
    logic [23:0] copied;

    always_comb begin
      copied = '0;
      for (int q = 0; q < 8; q++) begin
        copied = copied | (syndrome[q] & {24{parent[l] == 3'(q)}});
      end
    end

    assign syndrome_next[l] = copied ^ (decision_bit[l] ? column : 24'd0);
  end

  // REGISTERS
  logic enable;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
    end else begin
      enable <= begin_next | update_payload_next;
    end
  end

  // UNIT GATE
  // Same input as the group enable, but a flop of its own beside the gate near the root.
  logic unit_enable;
  logic unit_clk;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      unit_enable <= 1'b0;
    end else begin
      unit_enable <= begin_next | update_payload_next;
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

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic pair_clk;

    clock_gate u_gate (
      .clk       (unit_clk),
      .enable    (enable),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (pair_clk)
    );

    for (genvar half = 0; half < 2; half++) begin : g_slot
      localparam int L = 2 * pair + half;

      always_ff @(posedge pair_clk) begin
        if (reset) begin
          syndrome[L] <= '0;
        end else if (begin_decode) begin
          syndrome[L] <= initial_syndrome;
        end else if (update_payload) begin
          syndrome[L] <= syndrome_next[L];
        end
      end
    end
  end

  // EXPECTED CRC BIT
  // A CRC leaf can follow a payload decision by one cycle, so the bit is taken from the updated syndrome.
  logic [4:0] bit_index;
  logic [7:0] selected;
  logic       column_bit;
  logic [7:0] expected;

  assign bit_index = 5'd23 - expect_index;
  assign column_bit = column[bit_index];

  for (genvar q = 0; q < 8; q++) begin : g_selected
    assign selected[q] = syndrome[q][bit_index];
  end

  for (genvar l = 0; l < 8; l++) begin : g_expected
    assign expected[l] = update_payload ? (|(selected & (8'd1 << parent[l])) ^ (decision_bit[l] & column_bit)) : selected[l];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      crc_expect <= '0;
    end else if (expect_load) begin
      crc_expect <= expected ^ {8{expect_rnti}};
    end
  end

endmodule
