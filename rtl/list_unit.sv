// Path metrics and the list decision for the eight decoder paths.
module list_unit (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             start,
  input  logic             step_valid,
  input  logic             start_next,         // inputs of the start and step_valid flops
  input  logic             step_next,
  input  logic [1:0]       step_kind,          // 0 frozen, 1 payload, 2 CRC
  input  logic [55:0]      leaf_llr,           // sign-magnitude, slot l in [7l +: 7]
  input  logic [7:0]       crc_expect,
  output logic             decision_valid,
  output logic [3:0][23:0] decision_parent,    // copy per destination group
  output logic [3:0][7:0]  decision_bit,
  output logic [7:0]       decision_live,
  output logic             decision_all_dead,
  output logic [7:0]       live,
  output logic [79:0]      metrics,
  output logic [2:0]       best_slot,
  output logic [9:0]       best_metric
);

  // STEP DECODE
  logic frozen_step;
  logic decide_step;

  assign frozen_step = step_valid & (step_kind == 2'd0);
  assign decide_step = step_valid & ((step_kind == 2'd1) | (step_kind == 2'd2));

  // CONTROL
  logic l1_valid;
  logic best_enable;
  logic state_enable;

  // Metrics change in the same cycle as a step or a start from the core, so the state gate opens
  // on those core flops through one OR gate.
  assign state_enable = start | step_valid | decision_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      l1_valid <= 1'b0;
      decision_valid <= 1'b0;
      best_enable <= 1'b0;
    end else begin
      l1_valid <= decide_step;
      decision_valid <= l1_valid;
      best_enable <= state_enable & ~(decision_valid & decision_all_dead);
    end
  end

  // UNIT GATE
  // Built from the inputs of the group enables. The best gate follows state_enable a cycle late, which
  // brings in the present start, step_valid and decision_valid.
  logic unit_enable;
  logic unit_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      unit_enable <= 1'b0;
    end else begin
      unit_enable <= start_next | step_next | l1_valid | state_enable;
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
      assert (unit_enable | ~(state_enable | l1_valid | best_enable));
    end
  end

  // GROUP GATES
  logic [1:0] state_clk;
  logic [1:0] sum_clk;
  logic [1:0] compare_clk;
  logic [2:0] decision_clk;
  logic       best_clk;

  for (genvar g = 0; g < 2; g++) begin : g_half_gates
    clock_gate u_state_gate (
      .clk       (unit_clk),
      .enable    (state_enable),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (state_clk[g])
    );

    clock_gate u_sum_gate (
      .clk       (unit_clk),
      .enable    (step_valid),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (sum_clk[g])
    );

    clock_gate u_compare_gate (
      .clk       (unit_clk),
      .enable    (step_valid),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (compare_clk[g])
    );
  end

  for (genvar g = 0; g < 3; g++) begin : g_decision_gates
    clock_gate u_decision_gate (
      .clk       (unit_clk),
      .enable    (l1_valid),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (decision_clk[g])
    );
  end

  clock_gate u_best_gate (
    .clk       (unit_clk),
    .enable    (best_enable),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (best_clk)
  );

  // METRIC ADDERS
  logic [7:0]  hard_bit;
  logic [7:0]  unsaturated;
  logic [79:0] worse_metric;

  // The elements never give a negative zero, so the sign is the hard decision.
  for (genvar l = 0; l < 8; l++) begin : g_adder
    logic [5:0]  magnitude;
    logic [10:0] total;

    assign hard_bit[l] = leaf_llr[7*l + 6];
    assign magnitude = leaf_llr[7*l +: 6];
    assign total = 11'(metrics[10*l +: 10]) + 11'(magnitude);
    assign worse_metric[10*l +: 10] = total[10] ? 10'd1023 : total[9:0];
    assign unsaturated[l] = metrics[10*l +: 10] != 10'd1023;
  end

  // L1 COMPARES
  logic [27:0] better_better;
  logic [27:0] better_worse;
  logic [27:0] worse_better;
  logic [27:0] worse_worse;

  // A dead path compares as 1024 and above every live child.
  logic [87:0] better_rank_metric;
  logic [87:0] worse_rank_metric;

  for (genvar l = 0; l < 8; l++) begin : g_rank_metric
    assign better_rank_metric[11*l +: 11] = {~live[l], metrics[10*l +: 10]};
    assign worse_rank_metric[11*l +: 11]  = {~live[l], worse_metric[10*l +: 10]};
  end

  metric_compare u_compare (
    .better_metric (better_rank_metric),
    .worse_metric  (worse_rank_metric),
    .better_better (better_better),
    .better_worse  (better_worse),
    .worse_better  (worse_better),
    .worse_worse   (worse_worse)
  );

  // L1 REGISTERS
  // The gates open on step_valid, which comes straight from a core flop. The registers load only on
  // payload and CRC steps, so the ranking logic behind them stays quiet at frozen steps. A path at
  // 1023 has two equal children, so its bit-0 child ranks first.
  logic [79:0] held_worse_metric;
  logic [7:0]  held_hard_bit;
  logic [7:0]  held_better_bit;
  logic [7:0]  held_crc_pass;
  logic        held_crc_step;
  logic [27:0] held_better_better;
  logic [27:0] held_better_worse;
  logic [27:0] held_worse_better;
  logic [27:0] held_worse_worse;

  for (genvar g = 0; g < 2; g++) begin : g_held_children
    logic [39:0] worse_half;
    logic [3:0]  hard_half;
    logic [3:0]  better_half;
    logic [3:0]  pass_half;

    always_ff @(posedge sum_clk[g]) begin
      if (reset) begin
        worse_half <= '0;
        hard_half <= '0;
        better_half <= '0;
        pass_half <= '0;
      end else if (decide_step) begin
        worse_half <= worse_metric[40*g +: 40];
        hard_half <= hard_bit[4*g +: 4];
        better_half <= hard_bit[4*g +: 4] & unsaturated[4*g +: 4];
        pass_half <= live[4*g +: 4] & ~(hard_bit[4*g +: 4] ^ crc_expect[4*g +: 4]);
      end
    end

    assign held_worse_metric[40*g +: 40] = worse_half;
    assign held_hard_bit[4*g +: 4] = hard_half;
    assign held_better_bit[4*g +: 4] = better_half;
    assign held_crc_pass[4*g +: 4] = pass_half;
  end

  always_ff @(posedge sum_clk[0]) begin
    if (reset) begin
      held_crc_step <= 1'b0;
    end else if (decide_step) begin
      held_crc_step <= step_kind[1];
    end
  end

  always_ff @(posedge compare_clk[0]) begin
    if (reset) begin
      held_better_better <= '0;
      held_better_worse <= '0;
    end else if (decide_step) begin
      held_better_better <= better_better;
      held_better_worse <= better_worse;
    end
  end

  always_ff @(posedge compare_clk[1]) begin
    if (reset) begin
      held_worse_better <= '0;
      held_worse_worse <= '0;
    end else if (decide_step) begin
      held_worse_better <= worse_better;
      held_worse_worse <= worse_worse;
    end
  end

  // L2 SURVIVOR SELECTION
  logic [23:0] next_parent;
  logic [7:0]  next_bit;
  logic [7:0]  next_live;

  survivor_select u_select (
    .live          (live),
    .crc_step      (held_crc_step),
    .crc_pass      (held_crc_pass),
    .hard_bit      (held_hard_bit),
    .better_bit    (held_better_bit),
    .better_better (held_better_better),
    .better_worse  (held_better_worse),
    .worse_better  (held_worse_better),
    .worse_worse   (held_worse_worse),
    .parent        (next_parent),
    .bit_value     (next_bit),
    .live_next     (next_live)
  );

  // L2 REGISTERS
  // Every destination group gets its own copy to bound the fanout. The keep attribute sits on the
  // processes because yosys drops a keep on the variable when it merges equal flops.
  for (genvar c = 0; c < 4; c++) begin : g_copy
    logic [23:0] parent_copy;
    logic [7:0]  bit_copy;

    (* keep *)
    always_ff @(posedge decision_clk[c / 2]) begin
      if (reset) begin
        parent_copy <= '0;
        bit_copy <= '0;
      end else begin
        parent_copy <= next_parent;
        bit_copy <= next_bit;
      end
    end

    assign decision_parent[c] = parent_copy;
    assign decision_bit[c] = bit_copy;
  end

  logic [23:0] own_parent;     // copy for the metric update
  logic [7:0]  own_bit;
  logic [7:0]  own_live;

  (* keep *)
  always_ff @(posedge decision_clk[2]) begin
    if (reset) begin
      own_parent <= '0;
      own_bit <= '0;
      own_live <= '0;
      decision_live <= '0;
      decision_all_dead <= 1'b0;
    end else begin
      own_parent <= next_parent;
      own_bit <= next_bit;
      own_live <= next_live;
      decision_live <= next_live;
      decision_all_dead <= held_crc_step ? ~|held_crc_pass : ~|live;
    end
  end

  // L3 METRIC UPDATE
  logic [79:0] decided_metric;
  logic [79:0] frozen_metric;

  for (genvar f = 0; f < 8; f++) begin : g_update
    logic [2:0] source;
    logic       worse_child;

    assign source = own_parent[3*f +: 3];
    assign worse_child = own_bit[f] ^ held_better_bit[source];
    assign decided_metric[10*f +: 10] = ~own_live[f] ? 10'd0 :
                                        worse_child ? held_worse_metric[10*source +: 10] :
                                        metrics[10*source +: 10];
    assign frozen_metric[10*f +: 10] = (live[f] & hard_bit[f]) ? worse_metric[10*f +: 10] :
                                       metrics[10*f +: 10];
  end

  // METRIC AND LIVE STATE
  for (genvar g = 0; g < 2; g++) begin : g_state
    logic [39:0] metric_half;
    logic [3:0]  live_half;

    always_ff @(posedge state_clk[g]) begin
      if (reset) begin
        metric_half <= '0;
        live_half <= '0;
      end else if (start) begin
        metric_half <= '0;
        live_half <= (g == 0) ? 4'd1 : 4'd0;
      end else if (decision_valid) begin
        metric_half <= decided_metric[40*g +: 40];
        live_half <= own_live[4*g +: 4];
      end else if (frozen_step) begin
        metric_half <= frozen_metric[40*g +: 40];
      end
    end

    assign metrics[40*g +: 40] = metric_half;
    assign live[4*g +: 4] = live_half;
  end

  // BEST PATH
  // The best path lags the state by one cycle. After a step that leaves no live path it keeps the
  // best of the paths that were live before, which the status reports on an early end.
  logic [2:0] leading_slot;
  logic [9:0] leading_metric;

  // The L1 compares of the better children are plain metric compares wherever both paths are live.
  best_path u_best (
    .live       (live),
    .metrics    (metrics),
    .not_larger (better_better),
    .slot       (leading_slot),
    .metric     (leading_metric)
  );

  always_ff @(posedge best_clk) begin
    if (reset) begin
      best_slot <= '0;
      best_metric <= '0;
    end else begin
      best_slot <= leading_slot;
      best_metric <= leading_metric;
    end
  end

endmodule
