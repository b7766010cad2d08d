// Successive-cancellation list decoder of one candidate at a time.
module decoder_core #(
  parameter int ELEMENTS_PER_PATH = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         decode_enable,
  input  logic         cand_valid,
  input  logic [2:0]   cand_slot,
  input  logic [2:0]   cand_error,
  input  logic [15:0]  cand_tag,
  input  logic [1:0]   cand_size,
  input  logic [1:0]   cand_shape,
  input  logic [15:0]  cand_rnti,
  input  logic [3:0]   cand_log2n,
  input  logic [7:0]   cand_a,
  input  logic [7:0]   cand_k,
  input  logic [23:0]  cand_init_syndrome,
  input  logic [7:0]   cand_mask_base,
  output logic         cand_done,
  output logic         busy,
  output logic         chan_rd_valid,
  output logic [2:0]   chan_rd_slot,
  output logic [2:0]   chan_rd_word,
  input  logic [191:0] chan_rd_lo,
  input  logic [191:0] chan_rd_hi,
  output logic         table_rd_valid,
  output logic [7:0]   table_rd_addr,
  input  logic [63:0]  table_rd_data,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [63:0]  result_status,
  output logic [139:0] result_payload,
  output logic [1:0]   result_beats
);

  // SIZING
  // Only four elements per path are built, so elaboration stops on any other value.
  if (ELEMENTS_PER_PATH != 4) begin : g_unsupported_elements
    $fatal(1, "ELEMENTS_PER_PATH must be 4, the only value built");
  end

  // CONTROL
  logic         begin_decode;
  logic         compute;
  logic         operation_g;
  logic [7:0]   source_flops;
  logic [7:0]   source_macro;
  logic [7:0]   source_channel;
  logic [3:0]   read_stage;
  logic [5:0]   chunk;
  logic [7:0]   slot_active;
  logic         zero_sum;
  logic         sum_bypass;
  logic [3:0]   sum_level;
  logic         macro_read_256;
  logic         macro_read_128;
  logic [4:0]   macro_read_address;
  logic         macro_write_256;
  logic         macro_write_128;
  logic         macro_write_256_lo;
  logic         macro_write_256_hi;
  logic         macro_write_128_lo;
  logic         macro_write_128_hi;
  logic [4:0]   macro_write_address;
  logic         saved_write;
  logic [3:0]   saved_write_address;
  logic         saved_write_nibble;
  logic         saved_read;
  logic [3:0]   saved_read_address;
  logic         saved_use_next;
  logic [3:0]   sum_level_next;
  logic         update;
  logic         update_info_sums;
  logic         update_info_pointers;
  logic         update_payload;
  logic [2:0]   update_level;
  logic [7:0]   update_position;
  logic [23:0]  update_column;
  logic         expect_load;
  logic [4:0]   expect_index;
  logic         expect_rnti;
  logic         begin_next;
  logic         compute_next;
  logic         running_next;
  logic [3:0]   read_stage_next;
  logic         write_next;
  logic [3:0]   write_stage_next;
  logic [5:0]   chunk_next;
  logic         update_next;
  logic         update_info_next;
  logic         update_payload_next;
  logic [2:0]   update_level_next;
  logic         step_next;

  // LIST UNIT
  logic             list_start;
  logic             step_valid;
  logic [1:0]       step_kind;
  logic [55:0]      leaf_llr;
  logic [7:0]       crc_expect;
  logic             decision_valid;
  logic [3:0][23:0] decision_parent;
  logic [3:0][7:0]  decision_bit;
  logic [7:0]       decision_live;
  logic             decision_all_dead;
  logic [7:0]       live;
  logic [79:0]      metrics;
  logic [2:0]       best_slot;
  logic [9:0]       best_metric;

  // DATAPATH
  logic [7:0][55:0]     flop_operand;
  logic [7:0][55:0]     macro_operand;
  logic [7:0][7:0]      read_select;
  logic [7:0][2:0]      saved_pointer;
  logic [7:0][3:0]      partial_sum;
  logic [7:0][3:0][6:0] result;
  logic [2:0]           output_slot;
  logic [139:0]         output_payload;

  decode_controller u_controller (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .decode_enable       (decode_enable),
    .cand_valid          (cand_valid),
    .cand_slot           (cand_slot),
    .cand_error          (cand_error),
    .cand_tag            (cand_tag),
    .cand_size           (cand_size),
    .cand_shape          (cand_shape),
    .cand_rnti           (cand_rnti),
    .cand_log2n          (cand_log2n),
    .cand_a              (cand_a),
    .cand_k              (cand_k),
    .cand_mask_base      (cand_mask_base),
    .cand_done           (cand_done),
    .busy                (busy),
    .chan_rd_valid       (chan_rd_valid),
    .chan_rd_slot        (chan_rd_slot),
    .chan_rd_word        (chan_rd_word),
    .table_rd_valid      (table_rd_valid),
    .table_rd_addr       (table_rd_addr),
    .table_rd_data       (table_rd_data),
    .result_valid        (result_valid),
    .result_ready        (result_ready),
    .result_status       (result_status),
    .result_payload      (result_payload),
    .result_beats        (result_beats),
    .output_slot         (output_slot),
    .output_payload      (output_payload),
    .list_start          (list_start),
    .step_valid          (step_valid),
    .step_kind           (step_kind),
    .decision_live       (decision_live),
    .decision_all_dead   (decision_all_dead),
    .best_slot           (best_slot),
    .best_metric         (best_metric),
    .begin_decode        (begin_decode),
    .compute             (compute),
    .operation_g         (operation_g),
    .source_flops        (source_flops),
    .source_macro        (source_macro),
    .source_channel      (source_channel),
    .read_stage          (read_stage),
    .chunk               (chunk),
    .slot_active         (slot_active),
    .zero_sum            (zero_sum),
    .sum_bypass          (sum_bypass),
    .sum_level           (sum_level),
    .macro_read_256      (macro_read_256),
    .macro_read_128      (macro_read_128),
    .macro_read_address  (macro_read_address),
    .macro_write_256     (macro_write_256),
    .macro_write_128     (macro_write_128),
    .macro_write_256_lo  (macro_write_256_lo),
    .macro_write_256_hi  (macro_write_256_hi),
    .macro_write_128_lo  (macro_write_128_lo),
    .macro_write_128_hi  (macro_write_128_hi),
    .macro_write_address (macro_write_address),
    .saved_write         (saved_write),
    .saved_write_address (saved_write_address),
    .saved_write_nibble  (saved_write_nibble),
    .saved_read          (saved_read),
    .saved_read_address  (saved_read_address),
    .update              (update),
    .update_info_sums    (update_info_sums),
    .update_info_pointers (update_info_pointers),
    .update_payload      (update_payload),
    .update_level        (update_level),
    .update_position     (update_position),
    .update_column       (update_column),
    .expect_load         (expect_load),
    .expect_index        (expect_index),
    .expect_rnti         (expect_rnti),
    .begin_next          (begin_next),
    .compute_next        (compute_next),
    .running_next        (running_next),
    .read_stage_next     (read_stage_next),
    .sum_level_next      (sum_level_next),
    .saved_use_next      (saved_use_next),
    .write_next          (write_next),
    .write_stage_next    (write_stage_next),
    .chunk_next          (chunk_next),
    .update_next         (update_next),
    .update_info_next    (update_info_next),
    .update_payload_next (update_payload_next),
    .update_level_next   (update_level_next),
    .step_next           (step_next)
  );

  // ARRAY UNIT GATE
  // One unit gate serves the element array and the stage memory registers. Macro writes fall in
  // compute cycles, which running_next covers, and a macro read opens the read word gates a cycle
  // later.
  logic array_enable;
  logic array_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      array_enable <= 1'b0;
    end else begin
      array_enable <= running_next | macro_read_256 | macro_read_128;
    end
  end

  clock_gate u_array_gate (
    .clk       (clk),
    .enable    (array_enable),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (array_clk)
  );

  list_unit u_list (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .start             (list_start),
    .step_valid        (step_valid),
    .start_next        (begin_next),
    .step_next         (step_next),
    .step_kind         (step_kind),
    .leaf_llr          (leaf_llr),
    .crc_expect        (crc_expect),
    .decision_valid    (decision_valid),
    .decision_parent   (decision_parent),
    .decision_bit      (decision_bit),
    .decision_live     (decision_live),
    .decision_all_dead (decision_all_dead),
    .live              (live),
    .metrics           (metrics),
    .best_slot         (best_slot),
    .best_metric       (best_metric)
  );

  element_array u_elements (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .unit_clk       (array_clk),
    .unit_enable    (array_enable),
    .flop_operand   (flop_operand),
    .macro_operand  (macro_operand),
    .chan_rd_lo     (chan_rd_lo),
    .chan_rd_hi     (chan_rd_hi),
    .source_flops   (source_flops),
    .source_macro   (source_macro),
    .source_channel (source_channel),
    .running_next   (running_next),
    .chunk_next     (chunk_next[2:0]),
    .read_select    (read_select),
    .partial_sum    (partial_sum),
    .operation_g    (operation_g),
    .slot_active    (slot_active),
    .result         (result)
  );

  stage_registers u_stages (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .result           (result),
    .running_next     (running_next),
    .read_stage_next  (read_stage_next),
    .write_next       (write_next),
    .write_stage_next (write_stage_next),
    .chunk_next       (chunk_next),
    .flop_operand     (flop_operand),
    .leaf_llr         (leaf_llr)
  );

  stage_memories u_memories (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .unit_clk      (array_clk),
    .unit_enable   (array_enable),
    .read_256      (macro_read_256),
    .read_128      (macro_read_128),
    .read_address  (macro_read_address),
    .write_256     (macro_write_256),
    .write_128     (macro_write_128),
    .write_256_lo  (macro_write_256_lo),
    .write_256_hi  (macro_write_256_hi),
    .write_128_lo  (macro_write_128_lo),
    .write_128_hi  (macro_write_128_hi),
    .write_address (macro_write_address),
    .result        (result),
    .macro_operand (macro_operand)
  );

  path_pointers u_pointers (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .compute          (compute),
    .read_stage       (read_stage),
    .chunk            (chunk),
    .saved_write      (saved_write),
    .update_info      (update_info_pointers),
    .decision_parent  (decision_parent[0]),
    .compute_next     (compute_next),
    .running_next     (running_next),
    .read_stage_next  (read_stage_next),
    .chunk_next       (chunk_next),
    .update_info_next (update_info_next),
    .read_select      (read_select),
    .saved_pointer    (saved_pointer)
  );

  partial_sums u_sums (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .begin_decode        (begin_decode),
    .update              (update),
    .update_info         (update_info_sums),
    .update_level        (update_level),
    .decision_parent     (decision_parent[1]),
    .decision_bit        (decision_bit[1]),
    .sum_level           (sum_level),
    .sum_bypass          (sum_bypass),
    .zero_sum            (zero_sum),
    .saved_write         (saved_write),
    .saved_write_address (saved_write_address),
    .saved_write_nibble  (saved_write_nibble),
    .saved_read          (saved_read),
    .saved_read_address  (saved_read_address),
    .saved_pointer       (saved_pointer),
    .begin_next          (begin_next),
    .running_next        (running_next),
    .sum_level_next      (sum_level_next),
    .chunk_next          (chunk_next),
    .saved_use_next      (saved_use_next),
    .update_next         (update_next),
    .update_level_next   (update_level_next),
    .partial_sum         (partial_sum)
  );

  crc_syndromes u_syndromes (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .begin_decode        (begin_decode),
    .initial_syndrome    (cand_init_syndrome),
    .update_payload      (update_payload),
    .column              (update_column),
    .decision_parent     (decision_parent[2]),
    .decision_bit        (decision_bit[2]),
    .expect_load         (expect_load),
    .expect_index        (expect_index),
    .expect_rnti         (expect_rnti),
    .begin_next          (begin_next),
    .update_payload_next (update_payload_next),
    .crc_expect          (crc_expect)
  );

  decision_store u_decisions (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .update_payload      (update_payload),
    .position            (update_position),
    .decision_parent     (decision_parent[3]),
    .decision_bit        (decision_bit[3]),
    .update_payload_next (update_payload_next),
    .output_slot         (output_slot),
    .output_payload      (output_payload)
  );

endmodule
