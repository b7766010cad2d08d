// Runs the mask check, the successive-cancellation schedule and the result of each candidate.
module decode_controller (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         decode_enable,
  // queue head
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
  input  logic [7:0]   cand_mask_base,
  output logic         cand_done,
  output logic         busy,
  // channel buffer
  output logic         chan_rd_valid,
  output logic [2:0]   chan_rd_slot,
  output logic [2:0]   chan_rd_word,
  // table
  output logic         table_rd_valid,
  output logic [7:0]   table_rd_addr,
  input  logic [63:0]  table_rd_data,
  // result
  output logic         result_valid,
  input  logic         result_ready,
  output logic [63:0]  result_status,
  output logic [139:0] result_payload,
  output logic [1:0]   result_beats,
  output logic [2:0]   output_slot,
  input  logic [139:0] output_payload,
  // list unit
  output logic         list_start,
  output logic         step_valid,
  output logic [1:0]   step_kind,
  input  logic [7:0]   decision_live,
  input  logic         decision_all_dead,
  input  logic [2:0]   best_slot,
  input  logic [9:0]   best_metric,
  // datapath, this cycle
  output logic         begin_decode,
  output logic         compute,
  output logic         operation_g,
  output logic [7:0]   source_flops,      // one copy per source slot
  output logic [7:0]   source_macro,
  output logic [7:0]   source_channel,
  output logic [3:0]   read_stage,
  output logic [5:0]   chunk,
  output logic [7:0]   slot_active,
  output logic         zero_sum,
  output logic         sum_bypass,
  output logic [3:0]   sum_level,
  output logic         macro_read_256,
  output logic         macro_read_128,
  output logic [4:0]   macro_read_address,
  output logic         macro_write_256,
  output logic         macro_write_128,
  output logic         macro_write_256_lo,
  output logic         macro_write_256_hi,
  output logic         macro_write_128_lo,
  output logic         macro_write_128_hi,
  output logic [4:0]   macro_write_address,
  output logic         saved_write,
  output logic [3:0]   saved_write_address,
  output logic         saved_write_nibble,
  output logic         saved_read,
  output logic [3:0]   saved_read_address,
  output logic         update,
  output logic         update_info_sums,   // update_info, copied for the partial sums and the pointers
  output logic         update_info_pointers,
  output logic         update_payload,
  output logic [2:0]   update_level,
  output logic [7:0]   update_position,
  output logic [23:0]  update_column,
  output logic         expect_load,
  output logic [4:0]   expect_index,
  output logic         expect_rnti,
  // datapath, next cycle
  output logic         begin_next,
  output logic         compute_next,
  output logic         running_next,
  output logic [3:0]   read_stage_next,
  output logic [3:0]   sum_level_next,
  output logic         saved_use_next,
  output logic         write_next,
  output logic [3:0]   write_stage_next,
  output logic [5:0]   chunk_next,
  output logic         update_next,
  output logic         update_info_next,
  output logic         update_payload_next,
  output logic [2:0]   update_level_next,
  output logic         step_next
);

  // CANDIDATE STATES
  localparam logic [2:0] StateIdle   = 3'd0;
  localparam logic [2:0] StateCheck  = 3'd1;
  localparam logic [2:0] StateVerify = 3'd2;
  localparam logic [2:0] StateDecode = 3'd3;
  localparam logic [2:0] StateResult = 3'd4;
  localparam logic [2:0] StateDone   = 3'd5;
  localparam logic [2:0] StateGap    = 3'd6;

  // SCHEDULE MODES
  localparam logic [1:0] RunIdle    = 2'd0;
  localparam logic [1:0] RunCompute = 2'd1;
  localparam logic [1:0] RunWait    = 2'd2;
  localparam logic [1:0] RunEnd     = 2'd3;

  localparam logic [2:0] ErrorMask = 3'd7;

  function automatic logic [6:0] chunk_count(input logic [3:0] stage);
    logic [6:0] count;
    count = 7'd1;
    if (stage > 4'd3) begin
      count = 7'd1 << (stage - 4'd3);
    end
    return count;
  endfunction

  function automatic logic [3:0] trailing_ones(input logic [8:0] value);
    logic [3:0] count;
    logic       run;
    count = '0;
    run = 1'b1;
    for (int b = 0; b < 9; b++) begin
      run = run & value[b];
      count = count + 4'(run);
    end
    return count;
  endfunction

  function automatic logic [5:0] trailing_zeros(input logic [63:0] value);
    logic [5:0] index;
    index = '0;
    for (int b = 63; b >= 0; b--) begin
      if (value[b]) begin
        index = 6'(b);
      end
    end
    return index;
  endfunction

  function automatic logic [4:0] count_ones(input logic [15:0] value);
    logic [4:0] count;
    count = '0;
    for (int b = 0; b < 16; b++) begin
      count = count + 5'(value[b]);
    end
    return count;
  endfunction

  logic [2:0] state;
  logic [2:0] state_next;
  logic       control_enable;
  logic [4:0] control_clk;
  logic       finish;
  logic       finish_early;
  logic       update_info;
  logic       check_complete;
  logic       active_crc;
  logic       update_crc;
  logic [8:0] update_leaf;
  logic [7:0] live_slots;
  logic       saved_valid;

  // CANDIDATE CONSTANTS
  // The head reaches the controller through the loader's entry muxes, so the schedule works from
  // copies taken in the check state.
  logic [3:0] mask_words;
  logic [3:0] log2n;
  logic [7:0] information_length;
  logic [8:0] last_leaf;

  assign mask_words = 4'(5'd1 << (cand_log2n - 4'd6));
  assign last_leaf = 9'((10'd1 << log2n) - 10'd1);

  always_ff @(posedge control_clk[2]) begin
    if (reset) begin
      log2n <= '0;
      information_length <= '0;
    end else if (state == StateCheck) begin
      log2n <= cand_log2n;
      information_length <= cand_k;
    end
  end

  // CANDIDATE STATE MACHINE
  logic start_candidate;
  logic mask_mismatch;

  assign start_candidate = (state == StateIdle) & cand_valid;

  // The loader rejects N = 32, whose mask has no whole word to check.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (~start_candidate | (cand_error != 3'd0) | (cand_log2n >= 4'd6));
    end
  end

  always_comb begin
    state_next = state;
    case (state)
      StateIdle: begin
        if (start_candidate) begin
          state_next = StateCheck;
        end
      end
      StateCheck: begin
        if (cand_error != 3'd0) begin
          state_next = StateResult;
        end else if (check_complete) begin
          state_next = StateVerify;
        end
      end
      StateVerify: begin
        state_next = mask_mismatch ? StateResult : StateDecode;
      end
      StateDecode: begin
        if (finish) begin
          state_next = StateResult;
        end
      end
      StateResult: begin
        if (result_valid && result_ready) begin
          state_next = StateDone;
        end
      end
      StateDone: begin
        state_next = StateGap;
      end
      default: begin
        state_next = StateIdle;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= StateIdle;
      busy <= 1'b0;
      cand_done <= 1'b0;
      control_enable <= 1'b0;
    end else begin
      state <= state_next;
      busy <= (state_next != StateIdle) & (state_next != StateGap);
      cand_done <= (state_next == StateDone);
      control_enable <= (state_next != StateIdle);
    end
  end

  // UNIT GATE
  // Serves the control, mask and result gates. The information queue has a unit gate of its own.
  logic       unit_enable;
  logic       unit_clk;
  logic       check_read;
  logic [7:0] mask_load;
  logic       result_load;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      unit_enable <= 1'b0;
    end else begin
      unit_enable <= (state_next != StateIdle) | check_read
                   | ((state_next == StateResult) & (state != StateResult));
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
      assert (unit_enable | ~(control_enable | (mask_load != 8'd0) | result_load));
    end
  end

  for (genvar g = 0; g < 5; g++) begin : g_control
    clock_gate u_gate (
      .clk       (unit_clk),
      .enable    (control_enable),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (control_clk[g])
    );
  end

  // MASK CHECK
  // Mask words are read back to back. The information count is added over two cycles per word.
  logic [3:0]       check_issue;
  logic [2:0]       check_read_index;
  logic [7:0]       check_address;
  logic             check_answer;
  logic [2:0]       check_answer_index;
  logic             check_sum_valid;
  logic [2:0]       check_sum_index;
  logic [3:0][4:0]  check_partial;
  logic             check_nonzero;
  logic [5:0]       check_first_bit;
  logic [9:0]       information_count;
  logic [9:0]       information_total;
  logic [8:0]       first_information;
  logic             first_found;

  // Cleared in the gap state, because the control clock is stopped while idle.
  always_ff @(posedge control_clk[0]) begin
    if (reset || state == StateGap) begin
      check_issue <= '0;
      check_read <= 1'b0;
      check_read_index <= '0;
      check_address <= '0;
      check_answer <= 1'b0;
      check_answer_index <= '0;
      check_sum_valid <= 1'b0;
      check_sum_index <= '0;
      check_partial <= '0;
      check_nonzero <= 1'b0;
      check_first_bit <= '0;
    end else begin
      check_read <= (state == StateCheck) & (cand_error == 3'd0) & (check_issue < mask_words);
      check_read_index <= check_issue[2:0];
      check_address <= cand_mask_base + {4'd0, check_issue};
      if ((state == StateCheck) && (check_issue < mask_words)) begin
        check_issue <= check_issue + 4'd1;
      end

      check_answer <= check_read;
      check_answer_index <= check_read_index;

      check_sum_valid <= check_answer;
      check_sum_index <= check_answer_index;
      for (int q = 0; q < 4; q++) begin
        check_partial[q] <= count_ones(table_rd_data[16*q +: 16]);
      end
      check_nonzero <= (table_rd_data != 64'd0);
      check_first_bit <= trailing_zeros(table_rd_data);
    end
  end

  assign information_total = information_count + 10'(check_partial[0]) + 10'(check_partial[1])
                           + 10'(check_partial[2]) + 10'(check_partial[3]);

  // The count is compared as it is summed, so that the start of the schedule sees a flop.
  always_ff @(posedge control_clk[1]) begin
    if (reset || state == StateGap) begin
      information_count <= '0;
      mask_mismatch <= 1'b0;
      first_information <= '0;
      first_found <= 1'b0;
    end else if (check_sum_valid) begin
      information_count <= information_total;
      mask_mismatch <= (information_total != {2'd0, information_length});
      if (!first_found && check_nonzero) begin
        first_found <= 1'b1;
        first_information <= {check_sum_index, check_first_bit};
      end
    end
  end

  assign check_complete = check_sum_valid & ({1'b0, check_sum_index} == mask_words - 4'd1);

  // MASK WORDS
  logic [7:0][63:0] mask;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      mask_load <= '0;
    end else begin
      for (int m = 0; m < 8; m++) begin
        mask_load[m] <= check_read & (check_read_index == 3'(m));
      end
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_mask
    logic mask_clk;

    clock_gate u_gate (
      .clk       (unit_clk),
      .enable    (mask_load[m]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      if (reset) begin
        mask[m] <= '0;
      end else begin
        mask[m] <= table_rd_data;
      end
    end
  end

  // INFORMATION QUEUE
  logic        queue_read;
  logic [7:0]  queue_address;
  logic        head_valid;
  logic        head_crc;
  logic [7:0]  head_position;
  logic [4:0]  head_parity;
  logic        head_rnti;
  logic [23:0] head_column;
  logic        queue_pop;
  logic        decoding;
  logic        decoding_next;

  assign decoding = (state == StateDecode);
  assign decoding_next = (state_next == StateDecode);

  information_queue u_queue (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .start              (begin_decode),
    .running            (decoding),
    .active_next        (decoding_next),
    .size               (cand_size),
    .payload_length     (cand_a),
    .information_length (cand_k),
    .rnti               (cand_rnti),
    .table_read         (queue_read),
    .table_address      (queue_address),
    .table_data         (table_rd_data),
    .pop                (queue_pop),
    .head_valid         (head_valid),
    .head_crc           (head_crc),
    .head_position      (head_position),
    .head_parity        (head_parity),
    .head_rnti          (head_rnti),
    .head_column        (head_column)
  );

  assign table_rd_valid = check_read | queue_read;
  assign table_rd_addr = check_read ? check_address : queue_address;

  // SCHEDULE STATE
  // The offset counts the chunks of a stage. It starts at minus the read latency on a channel or
  // macro stage, so that the chunk and the compute flag come straight from it.
  localparam logic [6:0] ReadLatency = 7'd3;

  logic [1:0] mode;
  logic [8:0] leaf;
  logic [3:0] stage;
  logic [6:0] phase;
  logic [6:0] offset;
  logic       last_phase;
  logic       operation;
  logic       skip;
  logic       leaf_information;
  logic       wait_count;
  logic [1:0] end_count;

  logic [1:0] mode_d;
  logic [8:0] leaf_d;
  logic [3:0] stage_d;
  logic [3:0] stage_below_d;
  logic [6:0] phase_d;
  logic [6:0] offset_d;
  logic       operation_d;
  logic       skip_d;
  logic       leaf_information_d;
  logic       wait_count_d;
  logic [1:0] end_count_d;

  logic       step_d;
  logic [1:0] step_kind_d;
  logic       update_d;
  logic       update_info_d;
  logic       update_crc_d;
  logic [2:0] update_level_d;

  logic       leaf_llr_cycle;
  logic       advance;
  logic       advance_info;
  logic [3:0] leaf_ones;                 // trailing ones of the leaf, kept with it
  logic [3:0] advance_stage;             // first stage of the next leaf
  logic       advance_latency;
  logic       leaf_last;
  logic       next_leaf_information;
  logic [511:0] mask_flat;
  logic [511:0] mask_shifted;

  function automatic logic read_latency(input logic [3:0] stage_value, input logic [3:0] code_log2n);
    return (stage_value == code_log2n) | (stage_value == 4'd7) | (stage_value == 4'd8);
  endfunction

  assign leaf_llr_cycle = (mode == RunCompute) & (stage == 4'd1) & last_phase;
  assign mask_flat = mask;
  assign mask_shifted = {1'b0, mask_flat[511:1]};
  assign next_leaf_information = mask_shifted[leaf];
  assign finish_early = update_info & update_crc & decision_all_dead;

  always_comb begin
    mode_d = mode;
    leaf_d = leaf;
    stage_d = stage;
    stage_below_d = stage - 4'd1;
    phase_d = phase;
    offset_d = offset;
    operation_d = operation;
    skip_d = skip;
    leaf_information_d = leaf_information;
    wait_count_d = wait_count;
    end_count_d = end_count;
    step_d = 1'b0;
    step_kind_d = 2'd0;
    advance = 1'b0;
    advance_info = 1'b0;
    finish = 1'b0;

    case (mode)
      RunIdle: begin
        if ((state == StateVerify) && !mask_mismatch) begin
          mode_d = RunCompute;
          leaf_d = first_information;
          stage_d = log2n;
          stage_below_d = log2n - 4'd1;
          phase_d = '0;
          offset_d = -ReadLatency;
          operation_d = first_information[log2n - 4'd1];
          skip_d = 1'b1;
          leaf_information_d = 1'b1;
        end
      end
      RunCompute: begin
        if (!last_phase) begin
          phase_d = phase + 7'd1;
          offset_d = offset + 7'd1;
        end else if (stage != 4'd1) begin
          stage_d = stage - 4'd1;
          stage_below_d = stage - 4'd2;
          phase_d = '0;
          offset_d = ((stage == 4'd8) || (stage == 4'd9)) ? -ReadLatency : 7'd0;
          operation_d = leaf[stage - 4'd2];
        end else begin
          step_d = 1'b1;
          if (leaf_information) begin
            step_kind_d = head_crc ? 2'd2 : 2'd1;
            mode_d = RunWait;
            wait_count_d = 1'b1;
          end else begin
            advance = 1'b1;
          end
        end
      end
      RunWait: begin
        if (wait_count) begin
          wait_count_d = 1'b0;
        end else begin
          advance = 1'b1;
          advance_info = 1'b1;
        end
      end
      default: begin
        end_count_d = end_count - 2'd1;
        if (end_count == 2'd0) begin
          mode_d = RunIdle;
          finish = 1'b1;
        end
      end
    endcase

    if (advance) begin
      if (leaf_last) begin
        mode_d = RunEnd;
        end_count_d = 2'd3;
      end else begin
        mode_d = RunCompute;
        leaf_d = leaf + 9'd1;
        stage_d = advance_stage;
        stage_below_d = leaf_ones;
        phase_d = '0;
        offset_d = advance_latency ? -ReadLatency : 7'd0;
        operation_d = 1'b1;
        skip_d = 1'b0;
        leaf_information_d = next_leaf_information;
      end
    end

    // When a CRC bit drops every path, the step issued for this cycle runs to no effect.
    if (finish_early) begin
      mode_d = RunIdle;
      finish = 1'b1;
      step_d = 1'b0;
      advance = 1'b0;
      advance_info = 1'b0;
    end

    update_d = advance;
    update_info_d = advance_info;
    update_crc_d = advance_info & active_crc;
    update_level_d = (leaf_ones > 4'd7) ? 3'd7 : leaf_ones[2:0];
  end

  // DECODE OF THE NEXT CYCLE
  logic       running_d;
  logic       channel_d;
  logic       macro_d;
  logic       latency_d;
  logic [6:0] read_chunk_d;
  logic [6:0] chunks_d;
  logic       compute_d;
  logic [5:0] chunk_d;
  logic       begin_d;

  assign begin_d = (state == StateVerify) & !mask_mismatch;
  assign running_d = (mode_d == RunCompute);
  assign channel_d = running_d & (stage_d == log2n);
  assign macro_d = running_d & ((stage_d == 4'd7) | (stage_d == 4'd8)) & (stage_d != log2n);
  assign latency_d = channel_d | macro_d;
  assign chunks_d = chunk_count(stage_d);
  assign compute_d = running_d & ~offset_d[6];
  assign chunk_d = offset_d[5:0];
  assign read_chunk_d = phase_d - 7'd1;

  assign begin_next = begin_d;
  assign compute_next = compute_d;
  assign running_next = (mode_d != RunIdle);
  assign read_stage_next = stage_d;
  assign sum_level_next = stage_below_d;
  assign saved_use_next = compute_d & operation_d & (stage_d == 4'd9) & ~skip_d & (chunk_d < 6'd32) & saved_valid;
  assign write_next = compute_d & (stage_d <= 4'd7);
  assign write_stage_next = stage_below_d;
  assign chunk_next = chunk_d;
  assign update_next = update_d;
  assign update_info_next = update_info_d;
  assign update_payload_next = update_info_d & ~active_crc;
  assign update_level_next = update_level_d;
  assign step_next = step_d;

  // LIVE SLOTS
  logic [7:0] slot_enable_next;

  always_comb begin
    if (begin_d) begin
      slot_enable_next = 8'h01;
    end else if (update_info_d) begin
      slot_enable_next = 8'hFF;
    end else if (update_info) begin
      slot_enable_next = decision_live;
    end else begin
      slot_enable_next = live_slots;
    end
  end

  // SCHEDULE REGISTERS
  always_ff @(posedge control_clk[2]) begin
    if (reset) begin
      mode <= RunIdle;
      leaf <= '0;
      leaf_ones <= '0;
      advance_stage <= '0;
      advance_latency <= 1'b0;
      leaf_last <= 1'b0;
      stage <= '0;
      phase <= '0;
      offset <= '0;
      last_phase <= 1'b0;
      operation <= 1'b0;
      skip <= 1'b0;
      leaf_information <= 1'b0;
      wait_count <= 1'b0;
      end_count <= '0;
      live_slots <= '0;
      saved_valid <= 1'b0;
      update_leaf <= '0;
      update_crc <= 1'b0;
    end else begin
      mode <= mode_d;
      leaf <= leaf_d;
      leaf_ones <= trailing_ones(leaf_d);
      advance_stage <= trailing_ones(leaf_d) + 4'd1;
      advance_latency <= read_latency(trailing_ones(leaf_d) + 4'd1, log2n);
      leaf_last <= (leaf_d == last_leaf);
      stage <= stage_d;
      phase <= phase_d;
      offset <= offset_d;
      last_phase <= (offset_d == chunks_d - 7'd1);
      operation <= operation_d;
      skip <= skip_d;
      leaf_information <= leaf_information_d;
      wait_count <= wait_count_d;
      end_count <= end_count_d;
      if (begin_d) begin
        live_slots <= 8'h01;
      end else if (update_info) begin
        live_slots <= decision_live;
      end
      if (begin_d) begin
        saved_valid <= 1'b0;
      end else if (saved_write) begin
        saved_valid <= 1'b1;
      end
      if (advance) begin
        update_leaf <= leaf;
      end
      update_crc <= update_crc_d;
    end
  end

  // DATAPATH CONTROL REGISTERS
  always_ff @(posedge control_clk[3]) begin
    if (reset) begin
      begin_decode <= 1'b0;
      compute <= 1'b0;
      operation_g <= 1'b0;
      read_stage <= '0;
      chunk <= '0;
      slot_active <= '0;
      zero_sum <= 1'b0;
      sum_bypass <= 1'b0;
      sum_level <= '0;
      chan_rd_valid <= 1'b0;
      chan_rd_word <= '0;
      macro_read_256 <= 1'b0;
      macro_read_128 <= 1'b0;
      macro_read_address <= '0;
    end else begin
      begin_decode <= begin_d;
      compute <= compute_d;
      operation_g <= operation_d;
      read_stage <= stage_d;
      chunk <= chunk_d;
      slot_active <= slot_enable_next;
      zero_sum <= skip_d;
      sum_bypass <= update_d & compute_d & ~latency_d & (phase_d == 7'd0);
      sum_level <= stage_below_d;
      chan_rd_valid <= channel_d & (phase_d[2:0] == 3'd0) & (phase_d < chunks_d);
      chan_rd_word <= phase_d[5:3];
      macro_read_256 <= macro_d & (stage_d == 4'd8) & (read_chunk_d < chunks_d);
      macro_read_128 <= macro_d & (stage_d == 4'd7) & (read_chunk_d < chunks_d);
      macro_read_address <= read_chunk_d[4:0];
    end
  end

  // Each source select drives the operands of one slot only.
  for (genvar q = 0; q < 8; q++) begin : g_source
    (* keep *)
    always_ff @(posedge control_clk[3]) begin
      if (reset) begin
        source_flops[q] <= 1'b0;
        source_macro[q] <= 1'b0;
        source_channel[q] <= 1'b0;
      end else begin
        source_flops[q] <= compute_d & ~latency_d;
        source_macro[q] <= compute_d & macro_d;
        source_channel[q] <= compute_d & channel_d;
      end
    end
  end

  always_ff @(posedge control_clk[4]) begin
    if (reset) begin
      macro_write_256 <= 1'b0;
      macro_write_128 <= 1'b0;
      macro_write_256_lo <= 1'b0;
      macro_write_256_hi <= 1'b0;
      macro_write_128_lo <= 1'b0;
      macro_write_128_hi <= 1'b0;
      macro_write_address <= '0;
      saved_write <= 1'b0;
      saved_write_address <= '0;
      saved_write_nibble <= 1'b0;
      saved_read <= 1'b0;
      saved_read_address <= '0;
      update <= 1'b0;
      update_info <= 1'b0;
      update_payload <= 1'b0;
      update_level <= '0;
      step_valid <= 1'b0;
      step_kind <= '0;
    end else begin
      macro_write_256 <= compute_d & (stage_d == 4'd9);
      macro_write_128 <= compute_d & (stage_d == 4'd8);
      macro_write_256_lo <= compute_d & (stage_d == 4'd9) & ~chunk_d[5];
      macro_write_256_hi <= compute_d & (stage_d == 4'd9) & chunk_d[5];
      macro_write_128_lo <= compute_d & (stage_d == 4'd8) & ~chunk_d[4];
      macro_write_128_hi <= compute_d & (stage_d == 4'd8) & chunk_d[4];
      macro_write_address <= (stage_d == 4'd9) ? chunk_d[4:0] : {1'b0, chunk_d[3:0]};
      saved_write <= compute_d & operation_d & (stage_d == 4'd8) & (log2n == 4'd9) & ~leaf_d[8] & ~skip_d;
      saved_write_address <= chunk_d[4:1];
      saved_write_nibble <= chunk_d[0];
      saved_read <= running_d & operation_d & (stage_d == 4'd9) & ~skip_d & (read_chunk_d < 7'd32) & phase_d[0];
      saved_read_address <= read_chunk_d[4:1];
      update <= update_d;
      update_info <= update_info_d;
      update_payload <= update_info_d & ~active_crc;
      update_level <= update_level_d;
      step_valid <= step_d;
      step_kind <= step_kind_d;
    end
  end

  // The partial sums and the pointers each get their own copy of update_info, because it selects
  // the parent's state in several hundred places.
  (* keep *)
  always_ff @(posedge control_clk[4]) begin
    if (reset) begin
      update_info_sums <= 1'b0;
    end else begin
      update_info_sums <= update_info_d;
    end
  end

  (* keep *)
  always_ff @(posedge control_clk[4]) begin
    if (reset) begin
      update_info_pointers <= 1'b0;
    end else begin
      update_info_pointers <= update_info_d;
    end
  end

  assign list_start = begin_decode;
  assign chan_rd_slot = cand_slot;

  // ACTIVE INFORMATION BIT
  assign queue_pop = leaf_llr_cycle & leaf_information;
  assign expect_load = leaf_llr_cycle & leaf_information & head_crc;
  assign expect_index = head_parity;
  assign expect_rnti = head_rnti;

  always_ff @(posedge control_clk[4]) begin
    if (reset) begin
      active_crc <= 1'b0;
      update_position <= '0;
      update_column <= '0;
    end else if (queue_pop) begin
      active_crc <= head_crc;
      update_position <= head_position;
      update_column <= head_column;
    end
  end

  // RESULT SUMMARY
  logic       summary_error;
  logic [2:0] summary_code;
  logic       summary_early;
  logic       summary_pass;
  logic [8:0] summary_fail;
  logic [9:0] summary_metric;

  always_ff @(posedge control_clk[1]) begin
    if (reset) begin
      summary_error <= 1'b0;
      summary_code <= '0;
      summary_early <= 1'b0;
      summary_pass <= 1'b0;
      summary_fail <= '0;
      summary_metric <= '0;
    end else if (state_next == StateResult && state != StateResult) begin
      summary_error <= (state == StateCheck) | (state == StateVerify);
      summary_code <= (cand_error != 3'd0) ? cand_error : ErrorMask;
      summary_early <= finish_early;
      summary_pass <= decoding & ~finish_early & (live_slots != 8'd0);
      summary_fail <= finish_early ? update_leaf : 9'd0;
      summary_metric <= decoding ? best_metric : 10'd0;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      result_load <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      result_load <= (state_next == StateResult) & (state != StateResult);
      if (result_load) begin
        result_valid <= 1'b1;
      end else if (result_ready) begin
        result_valid <= 1'b0;
      end
    end
  end

  // RESULT REGISTERS
  logic [139:0] payload_mask;
  logic [63:0]  status;
  logic [1:0]   beats;

  assign output_slot = best_slot;

  always_comb begin
    for (int b = 0; b < 140; b++) begin
      payload_mask[b] = (8'(b) < cand_a);
    end
  end

  always_comb begin
    status = '0;
    status[15:0] = cand_tag;
    status[17:16] = cand_size;
    status[19:18] = cand_shape;
    status[20] = summary_pass;
    status[21] = summary_early;
    status[22] = summary_error;
    status[25:23] = summary_error ? summary_code : 3'd0;
    status[40:32] = summary_fail;
    status[57:48] = summary_metric;
    if (!summary_pass) begin
      beats = 2'd0;
    end else if (cand_a <= 8'd64) begin
      beats = 2'd1;
    end else if (cand_a <= 8'd128) begin
      beats = 2'd2;
    end else begin
      beats = 2'd3;
    end
  end

  for (genvar g = 0; g < 3; g++) begin : g_payload
    localparam int Low = 47 * g;
    localparam int Width = (g < 2) ? 47 : 46;

    logic payload_clk;

    clock_gate u_gate (
      .clk       (unit_clk),
      .enable    (result_load),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      if (reset || !summary_pass) begin
        result_payload[Low +: Width] <= '0;
      end else begin
        result_payload[Low +: Width] <= output_payload[Low +: Width] & payload_mask[Low +: Width];
      end
    end
  end

  logic status_clk;

  clock_gate u_status_gate (
    .clk       (unit_clk),
    .enable    (result_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (reset) begin
      result_status <= '0;
      result_beats <= '0;
    end else begin
      result_status <= status;
      result_beats <= beats;
    end
  end

endmodule
