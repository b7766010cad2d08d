// Ranks the sixteen children, keeps the best eight and assigns them to slots.
module survivor_select (
  input  logic [7:0]  live,
  input  logic        crc_step,
  input  logic [7:0]  crc_pass,          // live path whose hard decision matches its syndrome bit
  input  logic [7:0]  hard_bit,
  input  logic [7:0]  better_bit,        // bit of the child that ranks first within its path
  input  logic [27:0] better_better,
  input  logic [27:0] better_worse,
  input  logic [27:0] worse_better,
  input  logic [27:0] worse_worse,
  output logic [23:0] parent,
  output logic [7:0]  bit_value,
  output logic [7:0]  live_next
);

  function automatic int pair_index(input int lower, input int upper);
    return lower * 7 - (lower * (lower - 1)) / 2 + (upper - lower - 1);
  endfunction

  function automatic logic [2:0] count_ones(input logic [7:0] bits);
    logic [3:0][1:0] pairs;
    logic [1:0][2:0] quads;
    for (int k = 0; k < 4; k++) begin
      pairs[k] = 2'(bits[2*k]) + 2'(bits[2*k+1]);
    end
    for (int k = 0; k < 2; k++) begin
      quads[k] = 3'(pairs[2*k]) + 3'(pairs[2*k+1]);
    end
    return 3'(quads[0] + quads[1]);
  endfunction

  // Each path contributes 0, 1 or 2 children ahead, and its worse child is ahead only if its better
  // child is, so the pair is coded without a half adder.
  function automatic logic [4:0] count_ahead(input logic [7:0] better_ahead, input logic [7:0] worse_ahead);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;
    for (int k = 0; k < 8; k++) begin
      pairs[k] = {worse_ahead[k], better_ahead[k] & ~worse_ahead[k]};
    end
    for (int k = 0; k < 4; k++) begin
      quads[k] = 3'(pairs[2*k]) + 3'(pairs[2*k+1]);
    end
    for (int k = 0; k < 2; k++) begin
      octets[k] = 4'(quads[2*k]) + 4'(quads[2*k+1]);
    end
    return 5'(octets[0]) + 5'(octets[1]);
  endfunction

  // CHILDREN AHEAD OF EACH CHILD
  // A dead path's children carry a metric above 1023, so they are never ahead of a live child.
  logic [7:0][7:0] better_ahead_of_better;  // [child's path][other path]
  logic [7:0][7:0] worse_ahead_of_better;
  logic [7:0][7:0] better_ahead_of_worse;
  logic [7:0][7:0] worse_ahead_of_worse;

  for (genvar l = 0; l < 8; l++) begin : g_ahead
    for (genvar j = 0; j < 8; j++) begin : g_other
      if (j < l) begin : g_below
        localparam int Pair = pair_index(j, l);

        assign better_ahead_of_better[l][j] = better_better[Pair];
        assign worse_ahead_of_better[l][j]  = worse_better[Pair];
        assign better_ahead_of_worse[l][j]  = better_worse[Pair];
        assign worse_ahead_of_worse[l][j]   = worse_worse[Pair];
      end else if (j > l) begin : g_above
        localparam int Pair = pair_index(l, j);

        assign better_ahead_of_better[l][j] = ~better_better[Pair];
        assign worse_ahead_of_better[l][j]  = ~better_worse[Pair];
        assign better_ahead_of_worse[l][j]  = ~worse_better[Pair];
        assign worse_ahead_of_worse[l][j]   = ~worse_worse[Pair];
      end else begin : g_own
        assign better_ahead_of_better[l][j] = 1'b0;
        assign worse_ahead_of_better[l][j]  = 1'b0;
        assign better_ahead_of_worse[l][j]  = 1'b1;
        assign worse_ahead_of_worse[l][j]   = 1'b0;
      end
    end
  end

  // KEEP MASK
  logic [7:0] keep_better;
  logic [7:0] keep_worse;

  for (genvar l = 0; l < 8; l++) begin : g_keep
    assign keep_better[l] = live[l] & (count_ahead(better_ahead_of_better[l], worse_ahead_of_better[l]) < 5'd8);
    assign keep_worse[l]  = live[l] & (count_ahead(better_ahead_of_worse[l], worse_ahead_of_worse[l]) < 5'd8);
  end

  // FREE SLOTS AND SPLITTING PATHS
  logic [7:0] split;
  logic [7:0] free;

  assign split = keep_worse;
  assign free = ~keep_better;

  // The k-th splitting path in slot order takes the k-th free slot.
  logic [7:0][2:0] splits_below;
  logic [7:0][2:0] free_below;

  for (genvar l = 0; l < 8; l++) begin : g_prefix
    localparam logic [7:0] Below = 8'((1 << l) - 1);

    assign splits_below[l] = count_ones(split & Below);
    assign free_below[l]   = count_ones(free & Below);
  end

  logic [7:0][7:0] match;               // [free slot][splitting path]

  for (genvar f = 0; f < 8; f++) begin : g_match_free
    for (genvar l = 0; l < 8; l++) begin : g_match_split
      assign match[f][l] = free[f] & split[l] & (free_below[f] == splits_below[l]);
    end
  end

  // SLOT ASSIGNMENT
  // Bit k of a slot number, for each of the eight slots, eight bits per k.
  localparam logic [23:0] SlotBit = {8'b1111_0000, 8'b1100_1100, 8'b1010_1010};

  logic [7:0][2:0] source;
  logic [7:0]      taken;

  for (genvar f = 0; f < 8; f++) begin : g_assign
    for (genvar k = 0; k < 3; k++) begin : g_source_bit
      assign source[f][k] = |(match[f] & SlotBit[8*k +: 8]);
    end

    assign taken[f] = |match[f];

    logic [2:0] slot_parent;
    logic       slot_bit;
    logic       slot_live;

    always_comb begin
      if (crc_step) begin
        slot_parent = 3'(f);
        slot_bit = crc_pass[f] & hard_bit[f];
        slot_live = crc_pass[f];
      end else if (keep_better[f]) begin
        slot_parent = 3'(f);
        slot_bit = better_bit[f] & ~keep_worse[f];
        slot_live = 1'b1;
      end else if (taken[f]) begin
        slot_parent = source[f];
        slot_bit = 1'b1;
        slot_live = 1'b1;
      end else begin
        slot_parent = 3'(f);
        slot_bit = 1'b0;
        slot_live = 1'b0;
      end
    end

    assign parent[3*f +: 3] = slot_parent;
    assign bit_value[f] = slot_bit;
    assign live_next[f] = slot_live;
  end

endmodule
