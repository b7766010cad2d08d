// LLR stages of 64 down to 2 for the eight slots, and the leaf LLR register.
module stage_registers (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic [7:0][3:0][6:0] result,        // element outputs, sign-magnitude
  input  logic                 running_next,
  input  logic [3:0]           read_stage_next,
  input  logic                 write_next,
  input  logic [3:0]           write_stage_next,
  input  logic [5:0]           chunk_next,
  output logic [7:0][55:0]     flop_operand,  // per slot: four first-half LLRs, then four second-half LLRs
  output logic [55:0]          leaf_llr       // sign-magnitude, slot l in [7l +: 7]
);

  // Stage s of slot l, LLR i, sits in llr[l][2^s - 2 + i].
  logic [7:0][125:0][6:0] llr;

  // WRITE ENABLES
  // One enable per stage and chunk. Writes to dead slots are harmless and kept for fewer enables.
  logic [6:1][15:0] chunk_enable;
  logic [95:0]      chunk_select;      // chunk_enable[s][c] in bit 16 * (s - 1) + c
  logic             leaf_enable;

  always_comb begin
    for (int s = 1; s <= 6; s++) begin
      for (int c = 0; c < 16; c++) begin
        chunk_select[16 * (s - 1) + c] = write_next & (write_stage_next == 4'(s)) & (chunk_next == 6'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      chunk_enable <= '0;
      leaf_enable <= 1'b0;
    end else begin
      chunk_enable <= chunk_select;
      leaf_enable <= write_next & (write_stage_next == 4'd0);
    end
  end

  // UNIT GATE
  // Writes take write_next and the read choice takes running_next, so the two cover every group enable.
  logic unit_enable;
  logic unit_clk;
  logic choice_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      unit_enable <= 1'b0;
    end else begin
      unit_enable <= running_next | write_next;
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
      assert (unit_enable | ~((chunk_enable != '0) | leaf_enable | choice_enable));
    end
  end

  // STAGE 1
  for (genvar group = 0; group < 2; group++) begin : g_stage1
    logic group_clk;

    clock_gate u_gate (
      .clk       (unit_clk),
      .enable    (chunk_enable[1][0]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      localparam int L = 4 * group + slot;

      always_ff @(posedge group_clk) begin
        if (reset) begin
          llr[L][0] <= '0;
          llr[L][1] <= '0;
        end else begin
          llr[L][0] <= result[L][0];
          llr[L][1] <= result[L][1];
        end
      end
    end
  end

  // STAGES 2 TO 6
  for (genvar s = 2; s <= 6; s++) begin : g_stage
    localparam int Base = (1 << s) - 2;
    localparam int Chunks = 1 << (s - 2);

    for (genvar c = 0; c < Chunks; c++) begin : g_chunk
      for (genvar pair = 0; pair < 4; pair++) begin : g_pair
        logic pair_clk;

        clock_gate u_gate (
          .clk       (unit_clk),
          .enable    (chunk_enable[s][c]),
          .reset     (reset),
          .scan_en   (scan_en),
          .gated_clk (pair_clk)
        );

        for (genvar half = 0; half < 2; half++) begin : g_slot
          localparam int L = 2 * pair + half;

          always_ff @(posedge pair_clk) begin
            if (reset) begin
              for (int e = 0; e < 4; e++) begin
                llr[L][Base + 4 * c + e] <= '0;
              end
            end else begin
              for (int e = 0; e < 4; e++) begin
                llr[L][Base + 4 * c + e] <= result[L][e];
              end
            end
          end
        end
      end
    end
  end

  // LEAF
  logic leaf_clk;

  clock_gate u_leaf_gate (
    .clk       (unit_clk),
    .enable    (leaf_enable),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (leaf_clk)
  );

  logic [223:0] result_bits;           // result[l][e] in bits 28 * l + 7 * e

  assign result_bits = result;

  always_ff @(posedge leaf_clk) begin
    if (reset) begin
      leaf_llr <= '0;
    end else begin
      for (int l = 0; l < 8; l++) begin
        leaf_llr[7*l +: 7] <= result_bits[28*l +: 7];
      end
    end
  end

  // READ
  // One-hot choice of stage and chunk for the next cycle, the same for every slot. Each slot has
  // its own copy, because one copy would drive the 448 operand gates of all slots.
  logic [7:0][16:0] choice;
  logic [16:0]      choice_next;

  always_comb begin
    choice_next = '0;
    choice_next[0] = (read_stage_next == 4'd1);
    choice_next[1] = (read_stage_next == 4'd2);
    choice_next[2] = (read_stage_next == 4'd3);
    for (int c = 0; c < 2; c++) begin
      choice_next[3 + c] = (read_stage_next == 4'd4) & (chunk_next == 6'(c));
    end
    for (int c = 0; c < 4; c++) begin
      choice_next[5 + c] = (read_stage_next == 4'd5) & (chunk_next == 6'(c));
    end
    for (int c = 0; c < 8; c++) begin
      choice_next[9 + c] = (read_stage_next == 4'd6) & (chunk_next == 6'(c));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      choice_enable <= 1'b0;
    end else begin
      choice_enable <= running_next;
    end
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_choice
    logic choice_clk;

    clock_gate u_gate (
      .clk       (unit_clk),
      .enable    (choice_enable),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (choice_clk)
    );

    for (genvar half = 0; half < 2; half++) begin : g_slot
      (* keep *)
      always_ff @(posedge choice_clk) begin
        if (reset) begin
          choice[2 * pair + half] <= '0;
        end else begin
          choice[2 * pair + half] <= choice_next;
        end
      end
    end
  end

  for (genvar l = 0; l < 8; l++) begin : g_read
    logic [16:0][55:0] candidate;

    // stage 1
    assign candidate[0] = {21'd0, llr[l][1], 21'd0, llr[l][0]};
    // stage 2
    assign candidate[1] = {14'd0, llr[l][5], llr[l][4], 14'd0, llr[l][3], llr[l][2]};
    // stage 3
    assign candidate[2] = {llr[l][13], llr[l][12], llr[l][11], llr[l][10],
                           llr[l][9], llr[l][8], llr[l][7], llr[l][6]};

    // stages 4 to 6
    for (genvar s = 4; s <= 6; s++) begin : g_stage
      localparam int Base = (1 << s) - 2;
      localparam int Half = 1 << (s - 1);
      localparam int First = (1 << (s - 3)) - 1;

      for (genvar c = 0; c < (1 << (s - 3)); c++) begin : g_chunk
        for (genvar e = 0; e < 4; e++) begin : g_element
          assign candidate[2 + First + c][7*e +: 7] = llr[l][Base + 4 * c + e];
          assign candidate[2 + First + c][28 + 7*e +: 7] = llr[l][Base + Half + 4 * c + e];
        end
      end
    end

    always_comb begin
      flop_operand[l] = '0;
      for (int k = 0; k < 17; k++) begin
        flop_operand[l] = flop_operand[l] | (candidate[k] & {56{choice[l][k]}});
      end
    end
  end

endmodule
