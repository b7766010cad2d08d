// LLR loader: input skid buffer, descriptor checks, candidate queue and channel word packing.
module loader (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         decode_enable,
  input  logic         llr_in_valid,
  output logic         llr_in_ready,
  input  logic         llr_in_first,
  input  logic [95:0]  llr_in_data,
  input  logic         config_write,      // table write to words 164 to 179
  input  logic         config_write_next,
  input  logic [3:0]   config_index,      // word - 164
  input  logic [63:0]  config_data,
  output logic         chan_wr_valid,
  input  logic         chan_wr_ready,
  output logic [2:0]   chan_wr_slot,
  output logic         chan_wr_half,
  output logic [2:0]   chan_wr_word,
  output logic [191:0] chan_wr_data,
  output logic         cand_valid,
  output logic [2:0]   cand_slot,
  output logic [2:0]   cand_error,
  output logic [15:0]  cand_tag,
  output logic [1:0]   cand_size,
  output logic [1:0]   cand_shape,
  output logic [15:0]  cand_rnti,
  output logic [3:0]   cand_log2n,
  output logic [7:0]   cand_a,
  output logic [7:0]   cand_k,
  output logic [23:0]  cand_init_syndrome,
  output logic [7:0]   cand_mask_base,
  input  logic         cand_done,
  output logic         queue_empty,
  output logic [3:0]   queue_count,
  output logic [3:0]   size_valid,
  output logic [11:0]  shape_valid,
  output logic [15:0]  stray_beats,
  output logic [15:0]  short_candidates
);

  // INPUT SKID BUFFER
  logic [1:0]       skid_first;
  logic [1:0][95:0] skid_data;
  logic [1:0]       skid_count;
  logic             skid_write;     // entry of the next push
  logic             skid_read;      // entry at the head
  logic             ready_q;
  logic [1:0]       skid_enable;    // per entry: open for a push in this cycle
  logic             push;
  logic             pop;
  logic [1:0]       next_skid_count;
  logic             next_skid_write;

  assign push = llr_in_valid & ready_q;
  assign next_skid_count = skid_count + {1'b0, push} - {1'b0, pop};
  assign next_skid_write = skid_write ^ push;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      ready_q <= 1'b0;
      skid_enable <= 2'b00;
    end else begin
      skid_count <= next_skid_count;
      skid_write <= next_skid_write;
      skid_read <= skid_read ^ pop;
      ready_q <= next_skid_count != 2'd2;
      skid_enable[0] <= (next_skid_count != 2'd2) & ~next_skid_write;
      skid_enable[1] <= (next_skid_count != 2'd2) & next_skid_write;
    end
  end

  assign llr_in_ready = ready_q;

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic        low_clk;
    logic        high_clk;
    logic        entry_first;
    logic [47:0] entry_low;
    logic [47:0] entry_high;

    clock_gate u_low_gate (
      .clk       (clk),
      .enable    (skid_enable[e]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    clock_gate u_high_gate (
      .clk       (clk),
      .enable    (skid_enable[e]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (reset) begin
        entry_first <= 1'b0;
        entry_low <= 48'd0;
      end else if (llr_in_valid & skid_enable[e]) begin
        entry_first <= llr_in_first;
        entry_low <= llr_in_data[47:0];
      end
    end

    always_ff @(posedge high_clk) begin
      if (reset) begin
        entry_high <= 48'd0;
      end else if (llr_in_valid & skid_enable[e]) begin
        entry_high <= llr_in_data[95:48];
      end
    end

    assign skid_first[e] = entry_first;
    assign skid_data[e] = {entry_high, entry_low};
  end

  logic        head_present;
  logic        head_first;
  logic [95:0] head_data;

  assign head_present = skid_count != 2'd0;
  assign head_first = skid_first[skid_read];
  assign head_data = skid_data[skid_read];

  // CONFIGURATION COPY
  logic              unit_clk;          // behind the unit gate
  logic [3:0][7:0]   size_a;
  logic [3:0][7:0]   size_k;
  logic [3:0][23:0]  size_syndrome;
  logic [11:0][3:0]  shape_log2n;
  logic [11:0][7:0]  shape_base;

  for (genvar s = 0; s < 4; s++) begin : g_size_config
    logic        gated_clk;
    logic [7:0]  a;
    logic [7:0]  k;
    logic [23:0] syndrome;
    logic        valid;

    clock_gate u_gate (
      .clk       (unit_clk),
      .enable    (config_write),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        a <= 8'd0;
        k <= 8'd0;
        syndrome <= 24'd0;
        valid <= 1'b0;
      end else if (config_write & (config_index == 4'(s))) begin
        a <= config_data[7:0];
        k <= config_data[15:8];
        syndrome <= config_data[39:16];
        valid <= config_data[63];
      end
    end

    assign size_a[s] = a;
    assign size_k[s] = k;
    assign size_syndrome[s] = syndrome;
    assign size_valid[s] = valid;
  end

  for (genvar g = 0; g < 4; g++) begin : g_shape_config
    logic gated_clk;

    clock_gate u_gate (
      .clk       (unit_clk),
      .enable    (config_write),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    for (genvar h = 3 * g; h < 3 * g + 3; h++) begin : g_word
      logic [3:0] log2n;
      logic [7:0] base;
      logic       valid;

      always_ff @(posedge gated_clk) begin
        if (reset) begin
          log2n <= 4'd0;
          base <= 8'd0;
          valid <= 1'b0;
        end else if (config_write & (config_index == 4'(h + 4))) begin
          log2n <= config_data[3:0];
          base <= config_data[15:8];
          valid <= config_data[63];
        end
      end

      assign shape_log2n[h] = log2n;
      assign shape_base[h] = base;
      assign shape_valid[h] = valid;
    end
  end

  // DESCRIPTOR CHECKS
  logic [1:0]  desc_size;
  logic [1:0]  desc_shape;
  logic [3:0]  desc_log2n;
  logic [15:0] desc_rnti;
  logic [15:0] desc_tag;
  logic [3:0]  desc_shape_index;
  logic        shape_ok;
  logic        log2n_ok;
  logic        log2n_match;
  logic        k_fits;
  logic [7:0]  desc_k;
  logic [2:0]  desc_error;

  assign desc_size = head_data[1:0];
  assign desc_shape = head_data[3:2];
  assign desc_log2n = head_data[7:4];
  assign desc_rnti = head_data[23:8];
  assign desc_tag = head_data[39:24];
  assign desc_shape_index = {desc_size, 1'b0} + {2'd0, desc_size} + {2'd0, desc_shape};
  assign shape_ok = (desc_shape != 2'd3) & shape_valid[desc_shape_index];
  assign log2n_ok = (desc_log2n >= 4'd5) & (desc_log2n <= 4'd9);
  assign log2n_match = desc_log2n == shape_log2n[desc_shape_index];
  assign desc_k = size_k[desc_size];

  // The decoder is built for N = 64 and up, so every N = 32 candidate is rejected here.
  always_comb begin
    case (desc_log2n)
      4'd5:    k_fits = 1'b0;
      4'd6:    k_fits = desc_k <= 8'd64;
      4'd7:    k_fits = desc_k <= 8'd128;
      default: k_fits = 1'b1;
    endcase
  end

  always_comb begin
    if (~size_valid[desc_size]) begin
      desc_error = 3'd1;
    end else if (~shape_ok) begin
      desc_error = 3'd2;
    end else if (~log2n_ok) begin
      desc_error = 3'd3;
    end else if (~log2n_match) begin
      desc_error = 3'd4;
    end else if (~k_fits) begin
      desc_error = 3'd5;
    end else begin
      desc_error = 3'd0;
    end
  end

  // FRAMING
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [3:0]  count;
  logic [7:0]  complete;
  logic [7:0][2:0] error;
  logic        open;          // accepted candidate still taking beats
  logic        discard;       // beats of a rejected candidate
  logic [2:0]  open_slot;
  logic [3:0]  open_log2n;
  logic [4:0]  beat;

  logic        is_descriptor;
  logic        is_beat;
  logic        close_short;
  logic        allocate;
  logic        word_done;
  logic        write_word;
  logic        take_beat;
  logic        stray;
  logic [4:0]  last_beat;
  logic        final_beat;
  logic [2:0]  next_tail;
  logic [3:0]  next_count;

  assign is_descriptor = head_present & head_first;
  assign is_beat = head_present & ~head_first;
  assign close_short = is_descriptor & open;
  assign allocate = is_descriptor & ~count[3] & decode_enable;
  assign word_done = beat[0];
  assign write_word = is_beat & open & word_done;
  assign take_beat = is_beat & (~write_word | chan_wr_ready);
  assign pop = allocate | take_beat;
  assign stray = is_beat & ~open & ~discard;
  assign last_beat = 5'((6'd1 << (open_log2n - 4'd4)) - 6'd1);
  assign final_beat = beat == last_beat;
  assign next_tail = tail + {2'd0, allocate};
  assign next_count = count + {3'd0, allocate} - {3'd0, cand_done};

  // GROUP ENABLES
  logic       active;
  logic       active_next;
  logic [7:0] entry_enable;

  assign active_next = (next_skid_count != 2'd0) | (next_count != 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      entry_enable <= 8'd0;
    end else begin
      active <= active_next;
      for (int q = 0; q < 8; q++) begin
        entry_enable[q] <= (next_skid_count != 2'd0) & (next_tail == 3'(q));
      end
    end
  end

  // UNIT GATE
  // Every gate of the loader but the skid buffer's sits behind it. The skid entries wait open for a
  // beat in every idle cycle, so they stay on the root clock and the unit gate can close at idle.
  // An entry write needs a beat in the skid buffer, and an open candidate is counted in the queue, so
  // active_next covers the entry and pack gates as well.
  logic unit_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      unit_enable <= 1'b0;
    end else begin
      unit_enable <= active_next | config_write_next;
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
      assert (unit_enable | ~(config_write | active | (entry_enable != 8'd0) | open));
    end
  end

  // QUEUE AND FRAMING GATES
  logic queue_clk;
  logic framing_clk;

  clock_gate u_queue_gate (
    .clk       (unit_clk),
    .enable    (active),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  clock_gate u_framing_gate (
    .clk       (unit_clk),
    .enable    (active),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (framing_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (reset) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 4'd0;
      complete <= 8'd0;
      error <= '0;
    end else begin
      tail <= next_tail;
      count <= next_count;
      if (cand_done) begin
        head <= head + 3'd1;
      end
      if (close_short) begin
        complete[open_slot] <= 1'b1;
        error[open_slot] <= 3'd6;
      end
      if (take_beat & open & final_beat) begin
        complete[open_slot] <= 1'b1;
      end
      if (allocate) begin
        complete[tail] <= desc_error != 3'd0;
        error[tail] <= desc_error;
      end
    end
  end

  always_ff @(posedge framing_clk) begin
    if (reset) begin
      open <= 1'b0;
      discard <= 1'b0;
      open_slot <= 3'd0;
      open_log2n <= 4'd0;
      beat <= 5'd0;
      stray_beats <= 16'd0;
      short_candidates <= 16'd0;
    end else begin
      if (close_short) begin
        open <= 1'b0;
        if (short_candidates != 16'hffff) begin
          short_candidates <= short_candidates + 16'd1;
        end
      end
      if (take_beat & open) begin
        beat <= beat + 5'd1;
        if (final_beat) begin
          open <= 1'b0;
        end
      end
      if (take_beat & stray & (stray_beats != 16'hffff)) begin
        stray_beats <= stray_beats + 16'd1;
      end
      if (allocate) begin
        open <= desc_error == 3'd0;
        discard <= desc_error != 3'd0;
        open_slot <= tail;
        open_log2n <= desc_log2n;
        beat <= 5'd0;
      end
    end
  end

  // QUEUE ENTRIES
  logic [7:0][15:0] entry_tag;
  logic [7:0][1:0]  entry_size;
  logic [7:0][1:0]  entry_shape;
  logic [7:0][15:0] entry_rnti;
  logic [7:0][3:0]  entry_log2n;

  for (genvar q = 0; q < 8; q++) begin : g_entry
    logic        gated_clk;
    logic [15:0] tag;
    logic [1:0]  size;
    logic [1:0]  shape;
    logic [15:0] rnti;
    logic [3:0]  log2n;

    clock_gate u_gate (
      .clk       (unit_clk),
      .enable    (entry_enable[q]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        tag <= 16'd0;
        size <= 2'd0;
        shape <= 2'd0;
        rnti <= 16'd0;
        log2n <= 4'd0;
      end else if (allocate & (tail == 3'(q))) begin
        tag <= desc_tag;
        size <= desc_size;
        shape <= desc_shape;
        rnti <= desc_rnti;
        log2n <= desc_log2n;
      end
    end

    assign entry_tag[q] = tag;
    assign entry_size[q] = size;
    assign entry_shape[q] = shape;
    assign entry_rnti[q] = rnti;
    assign entry_log2n[q] = log2n;
  end

  // CHANNEL WORD PACKING
  // The even beat of a pair waits here and is written with the odd one.
  logic [95:0] pack;

  for (genvar g = 0; g < 2; g++) begin : g_pack
    logic        gated_clk;
    logic [47:0] half;

    clock_gate u_gate (
      .clk       (unit_clk),
      .enable    (open),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        half <= 48'd0;
      end else if (take_beat & open & ~word_done) begin
        half <= head_data[48*g +: 48];
      end
    end

    assign pack[48*g +: 48] = half;
  end

  logic [2:0] word_mask;

  always_comb begin
    case (open_log2n)
      4'd6:    chan_wr_half = beat[1];
      4'd7:    chan_wr_half = beat[2];
      4'd8:    chan_wr_half = beat[3];
      default: chan_wr_half = beat[4];
    endcase
  end

  always_comb begin
    case (open_log2n)
      4'd7:    word_mask = 3'b001;
      4'd8:    word_mask = 3'b011;
      4'd9:    word_mask = 3'b111;
      default: word_mask = 3'b000;
    endcase
  end

  assign chan_wr_valid = write_word;
  assign chan_wr_slot = open_slot;
  assign chan_wr_word = beat[3:1] & word_mask;
  assign chan_wr_data = {head_data, beat[0] ? pack : head_data};

  // QUEUE HEAD
  logic [3:0] head_shape_index;

  assign head_shape_index = {entry_size[head], 1'b0} + {2'd0, entry_size[head]} + {2'd0, entry_shape[head]};

  assign cand_valid = (count != 4'd0) & complete[head];
  assign cand_slot = head;
  assign cand_error = error[head];
  assign cand_tag = entry_tag[head];
  assign cand_size = entry_size[head];
  assign cand_shape = entry_shape[head];
  assign cand_rnti = entry_rnti[head];
  assign cand_log2n = entry_log2n[head];
  assign cand_a = size_a[cand_size];
  assign cand_k = size_k[cand_size];
  assign cand_init_syndrome = size_syndrome[cand_size];
  assign cand_mask_base = (head_shape_index < 4'd12) ? shape_base[head_shape_index] : 8'd0;

  // STATUS
  assign queue_empty = count == 4'd0;
  assign queue_count = count;

endmodule
