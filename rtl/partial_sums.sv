// Partial sums of every path, in flops up to 64-bit codewords and in a register file above.
module partial_sums (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            begin_decode,
  input  logic            update,
  input  logic            update_info,
  input  logic [2:0]      update_level,     // trailing ones of the decided leaf, 7 for 7 and more
  input  logic [23:0]     decision_parent,
  input  logic [7:0]      decision_bit,
  input  logic [3:0]      sum_level,        // level of the left codeword that the g step needs
  input  logic            sum_bypass,
  input  logic            zero_sum,
  input  logic            saved_write,
  input  logic [3:0]      saved_write_address,
  input  logic            saved_write_nibble,
  input  logic            saved_read,
  input  logic [3:0]      saved_read_address,
  input  logic [7:0][2:0] saved_pointer,
  input  logic            begin_next,
  input  logic            running_next,
  input  logic [3:0]      sum_level_next,
  input  logic [5:0]      chunk_next,
  input  logic            saved_use_next,
  input  logic            update_next,
  input  logic [2:0]      update_level_next,
  output logic [7:0][3:0] partial_sum       // left-child bit per path and element
);

  // Level k (0 to 6) of slot l is held in sums[l][2^k - 1 +: 2^k], the last decided bit in bit 127.
  // Levels 0 to 5 are copied on a split. Level 6 is written by every path at once and only read
  // in chunks, so a split copies its slot pointer instead.
  logic [7:0][127:0] sums;
  logic [7:0][127:0] source;
  logic [7:0][127:0] sums_next;
  logic [7:0]        bit_value;

  logic [7:0][2:0]   level6_pointer;
  logic [7:0][2:0]   level6_pointer_next;

  // PARENT OF EACH PATH
  logic [1023:0] sums_bits;            // sums[q][b] in bit 128 * q + b

  assign sums_bits = sums;

  for (genvar l = 0; l < 8; l++) begin : g_source
    logic [62:0] copied;
    logic [2:0]  copied_pointer;

    always_comb begin
      copied = '0;
      copied_pointer = '0;
      for (int q = 0; q < 8; q++) begin
        copied = copied | (sums_bits[128*q +: 63] & {63{decision_parent[3*l +: 3] == 3'(q)}});
        copied_pointer = copied_pointer | (level6_pointer[q] & {3{decision_parent[3*l +: 3] == 3'(q)}});
      end
    end

    assign source[l][62:0] = update_info ? copied : sums[l][62:0];
    assign source[l][127:63] = sums[l][127:63];
    assign bit_value[l] = update_info & decision_bit[l];

    always_comb begin
      if (update && (update_level == 3'd6)) begin
        level6_pointer_next[l] = 3'(l);
      end else if (update_info) begin
        level6_pointer_next[l] = copied_pointer;
      end else begin
        level6_pointer_next[l] = level6_pointer[l];
      end
    end
  end

  // LEAF UPDATE
  // The codeword of the finished left subtree at the decided level replaces that level.
  for (genvar l = 0; l < 8; l++) begin : g_update
    logic [127:0] combined;

    assign combined[0] = bit_value[l];
    for (genvar k = 0; k < 6; k++) begin : g_level
      localparam int Size = 1 << k;
      localparam int Base = Size - 1;
      localparam int Next = 2 * Size - 1;

      assign combined[Next +: Size] = source[l][Base +: Size] ^ combined[Base +: Size];
      assign combined[Next + Size +: Size] = combined[Base +: Size];
    end
    assign combined[127] = bit_value[l];

    always_comb begin
      sums_next[l] = source[l];
      if (update) begin
        for (int k = 0; k < 7; k++) begin
          if (update_level == 3'(k)) begin
            for (int j = 0; j < (1 << k); j++) begin
              sums_next[l][(1 << k) - 1 + j] = combined[(1 << k) - 1 + j];
            end
          end
        end
        sums_next[l][127] = bit_value[l];
      end
    end
  end

  // REGISTERS
  logic enable_low;
  logic enable_high;
  logic saved_load;
  logic prepare_enable;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_low <= 1'b0;
      enable_high <= 1'b0;
    end else begin
      enable_low <= begin_next | update_next;
      enable_high <= begin_next | (update_next & (update_level_next == 3'd6));
    end
  end

  // UNIT GATE
  // The saved-word gate's enable follows saved_read, which is already a flop of the controller,
  // so saved_read itself goes into the unit enable.
  logic unit_enable;
  logic unit_clk;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      unit_enable <= 1'b0;
    end else begin
      unit_enable <= begin_next | update_next | saved_read | running_next;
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
      assert (unit_enable | ~(enable_low | enable_high | saved_load | prepare_enable));
    end
  end

  for (genvar l = 0; l < 8; l++) begin : g_slot
    logic low_clk;
    logic high_clk;

    clock_gate u_gate_low (
      .clk       (unit_clk),
      .enable    (enable_low),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    clock_gate u_gate_high (
      .clk       (unit_clk),
      .enable    (enable_high),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (reset || begin_decode) begin
        sums[l][62:0] <= '0;
        sums[l][127] <= 1'b0;
      end else begin
        sums[l][62:0] <= sums_next[l][62:0];
        sums[l][127] <= sums_next[l][127];
      end
    end

    always_ff @(posedge high_clk) begin
      if (reset || begin_decode) begin
        sums[l][126:63] <= '0;
      end else begin
        sums[l][126:63] <= sums_next[l][126:63];
      end
    end
  end

  logic pointer_clk;

  clock_gate u_pointer_gate (
    .clk       (unit_clk),
    .enable    (enable_low),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (reset) begin
      for (int l = 0; l < 8; l++) begin
        level6_pointer[l] <= 3'(l);
      end
    end else begin
      level6_pointer <= level6_pointer_next;
    end
  end

  // SAVED CODEWORDS
  // The first 128-bit codeword of a 512-bit code is kept in the register file until the root g step.
  logic [7:0][3:0] prepared;
  logic [63:0]     saved_word;
  logic [63:0]     saved_data;
  logic [63:0]     saved_mask;
  logic [63:0]     saved_held;
  logic [63:0]     saved_current;
  logic            saved_clk;

  for (genvar q = 0; q < 8; q++) begin : g_saved_data
    assign saved_data[8*q +: 8] = {prepared[q], prepared[q]};
    assign saved_mask[8*q +: 8] = saved_write_nibble ? 8'hF0 : 8'h0F;
  end

  regfile_64x64 u_psum (
    .clk           (clk),
    .read_enable   (saved_read),
    .read_address  ({2'b00, saved_read_address}),
    .read_data     (saved_word),
    .write_enable  (saved_write),
    .write_address ({2'b00, saved_write_address}),
    .write_data    (saved_data),
    .write_mask    (saved_mask)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      saved_load <= 1'b0;
    end else begin
      saved_load <= saved_read;
    end
  end

  clock_gate u_saved_gate (
    .clk       (unit_clk),
    .enable    (saved_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (saved_clk)
  );

  always_ff @(posedge saved_clk) begin
    if (reset) begin
      saved_held <= '0;
    end else begin
      saved_held <= saved_word;
    end
  end

  assign saved_current = saved_load ? saved_word : saved_held;

  logic prepare_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      prepare_enable <= 1'b0;
    end else begin
      prepare_enable <= running_next;
    end
  end

  clock_gate u_prepare_gate (
    .clk       (unit_clk),
    .enable    (prepare_enable),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (prepare_clk)
  );

  // G PARTIAL SUMS FOR THE NEXT CYCLE
  // Prepared from the next register values, so that only the bypass and the isolation stay
  // in front of the elements.
  logic [7:0][3:0] level6_chunk;

  for (genvar q = 0; q < 8; q++) begin : g_level6
    logic [15:0][3:0] level_bits;

    assign level_bits = sums_next[q][126:63];
    assign level6_chunk[q] = level_bits[chunk_next[3:0]];
  end

  for (genvar l = 0; l < 8; l++) begin : g_prepare
    logic [6:2][3:0] level_chunk;
    logic [19:0]     chunk_bits;         // level_chunk[k][e] in bit 4 * (k - 2) + e
    logic [3:0]      pointed_chunk;
    logic [3:0]      level7;
    logic [3:0]      stored;
    logic [3:0]      saved_nibble;
    logic [7:0]      saved_byte;

    // chunk (c mod 2^(k-2)) of level k
    always_comb begin
      pointed_chunk = '0;
      for (int q = 0; q < 8; q++) begin
        pointed_chunk = pointed_chunk | (level6_chunk[q] & {4{level6_pointer_next[l] == 3'(q)}});
      end
    end

    assign level_chunk[6] = pointed_chunk;
    assign chunk_bits = level_chunk;

    for (genvar k = 2; k < 6; k++) begin : g_chunk
      localparam int Chunks = 1 << (k - 2);
      logic [Chunks-1:0][3:0] level_bits;

      assign level_bits = sums_next[l][(1 << k) - 1 +: (1 << k)];
      if (k == 2) begin : g_single
        assign level_chunk[k] = level_bits[0];
      end else begin : g_multiple
        assign level_chunk[k] = level_bits[chunk_next[k-3:0]];
      end
    end

    // level 7 codeword of the path, formed on the fly
    always_comb begin
      for (int e = 0; e < 4; e++) begin
        level7[e] = sums_next[l][127];
        if (e % 2 == 0) begin
          level7[e] = level7[e] ^ sums_next[l][0];
        end
        if (e < 2) begin
          level7[e] = level7[e] ^ sums_next[l][1 + e];
        end
        for (int k = 2; k < 7; k++) begin
          if (!chunk_next[k-2]) begin
            level7[e] = level7[e] ^ chunk_bits[4*(k-2) + e];
          end
        end
      end
    end

    always_comb begin
      saved_byte = '0;
      for (int q = 0; q < 8; q++) begin
        saved_byte = saved_byte | (saved_current[8*q +: 8] & {8{saved_pointer[l] == 3'(q)}});
      end
    end

    assign saved_nibble = chunk_next[0] ? saved_byte[7:4] : saved_byte[3:0];

    always_comb begin
      case (sum_level_next)
        4'd0: stored = {3'b000, sums_next[l][0]};
        4'd1: stored = {2'b00, sums_next[l][2:1]};
        4'd2: stored = level_chunk[2];
        4'd3: stored = level_chunk[3];
        4'd4: stored = level_chunk[4];
        4'd5: stored = level_chunk[5];
        4'd6: stored = level_chunk[6];
        4'd7: stored = level7;
        default: stored = level7 ^ (saved_use_next ? saved_nibble : 4'd0);
      endcase
    end

    always_ff @(posedge prepare_clk) begin
      if (reset) begin
        prepared[l] <= '0;
      end else begin
        prepared[l] <= stored;
      end
    end
  end

  // G PARTIAL SUMS
  // The bypass gives the first chunk of the codeword that the leaf update in this cycle writes. Each
  // slot's own share is formed from its registers, so the list decision only picks a parent's share
  // and adds the decided bit.
  logic [7:0][3:0] own_share;

  for (genvar q = 0; q < 8; q++) begin : g_share
    always_comb begin
      for (int e = 0; e < 4; e++) begin
        own_share[q][e] = 1'b0;
        for (int k = 0; k < 6; k++) begin
          if ((4'(k) < sum_level) && ((e >> k) % 2 == 0)) begin
            own_share[q][e] = own_share[q][e] ^ sums[q][(1 << k) - 1 + (e % (1 << k))];
          end
        end
      end
    end
  end

  for (genvar l = 0; l < 8; l++) begin : g_sum
    logic [3:0] parent_share;
    logic [3:0] bypass;

    always_comb begin
      parent_share = '0;
      for (int q = 0; q < 8; q++) begin
        parent_share = parent_share | (own_share[q] & {4{decision_parent[3*l +: 3] == 3'(q)}});
      end
    end

    assign bypass = update_info ? (parent_share ^ {4{decision_bit[l]}}) : own_share[l];

    always_comb begin
      if (zero_sum) begin
        partial_sum[l] = 4'd0;
      end else if (sum_bypass) begin
        partial_sum[l] = bypass;
      end else begin
        partial_sum[l] = prepared[l];
      end
    end
  end

endmodule
