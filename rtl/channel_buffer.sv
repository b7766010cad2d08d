// Channel LLR buffer on two single-port macros with a held read word pair.
module channel_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [2:0]   wr_slot,
  input  logic         wr_half,
  input  logic [2:0]   wr_word,
  input  logic [191:0] wr_data,
  input  logic         rd_valid,
  input  logic [2:0]   rd_slot,
  input  logic [2:0]   rd_word,
  output logic [191:0] rd_lo,
  output logic [191:0] rd_hi
);

  // ARBITRATION
  // A write changes the read output of a single-port macro, so the decoder read takes the cycle.
  logic         lo_enable;
  logic         hi_enable;
  logic         write;
  logic [5:0]   address;
  logic [255:0] write_word;
  logic [255:0] lo_word;
  logic [255:0] hi_word;

  assign wr_ready = ~rd_valid;
  assign write = ~rd_valid;
  assign lo_enable = rd_valid | (wr_valid & ~wr_half);
  assign hi_enable = rd_valid | (wr_valid & wr_half);
  assign address = rd_valid ? {rd_slot, rd_word} : {wr_slot, wr_word};
  assign write_word = {64'd0, wr_data};

  // MACROS
  sram_64x256 u_chan_lo (
    .clk        (clk),
    .enable     (lo_enable),
    .write      (write),
    .address    (address),
    .write_data (write_word),
    .read_data  (lo_word)
  );

  sram_64x256 u_chan_hi (
    .clk        (clk),
    .enable     (hi_enable),
    .write      (write),
    .address    (address),
    .write_data (write_word),
    .read_data  (hi_word)
  );

  // READ WORD PAIR
  logic read_pending;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= rd_valid;
    end
  end

  // UNIT GATE
  // Same input as the read-word enable, but a flop of its own beside the gate near the root.
  logic unit_enable;
  logic unit_clk;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      unit_enable <= 1'b0;
    end else begin
      unit_enable <= rd_valid;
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
      assert (unit_enable | ~read_pending);
    end
  end

  for (genvar g = 0; g < 3; g++) begin : g_read_word
    logic        lo_clk;
    logic        hi_clk;
    logic [63:0] lo_part;
    logic [63:0] hi_part;

    clock_gate u_gate_lo (
      .clk       (unit_clk),
      .enable    (read_pending),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (lo_clk)
    );

    clock_gate u_gate_hi (
      .clk       (unit_clk),
      .enable    (read_pending),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (hi_clk)
    );

    always_ff @(posedge lo_clk) begin
      if (reset) begin
        lo_part <= '0;
      end else begin
        lo_part <= lo_word[64*g +: 64];
      end
    end

    always_ff @(posedge hi_clk) begin
      if (reset) begin
        hi_part <= '0;
      end else begin
        hi_part <= hi_word[64*g +: 64];
      end
    end

    assign rd_lo[64*g +: 64] = lo_part;
    assign rd_hi[64*g +: 64] = hi_part;
  end

endmodule
