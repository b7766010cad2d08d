// LLR stages of 256 and 128 in four macros, with registered write words and read word pair.
module stage_memories (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 unit_clk,        // behind the array unit gate
  input  logic                 unit_enable,     // that gate's enable, for the check only
  input  logic                 read_256,
  input  logic                 read_128,
  input  logic [4:0]           read_address,
  input  logic                 write_256,       // either half of the stage is written
  input  logic                 write_128,
  input  logic                 write_256_lo,
  input  logic                 write_256_hi,
  input  logic                 write_128_lo,
  input  logic                 write_128_hi,
  input  logic [4:0]           write_address,
  input  logic [7:0][3:0][6:0] result,
  output logic [7:0][55:0]     macro_operand   // per slot: four LLRs of the lo word, then four of the hi word
);

  // Slot l, LLR q of a word sits in bits [28l + 7q +: 7]. Bits 255:224 are written as zero.
  logic [255:0] word_256_lo;
  logic [255:0] word_256_hi;
  logic [255:0] word_128_lo;
  logic [255:0] word_128_hi;

  // WRITE WORDS
  // Each stage registers the element outputs and writes its macros a cycle later, because the two
  // stages sit at opposite die edges. The controller issues the first read of the next stage one
  // cycle after its last chunk, so a late write never meets a read.
  logic [223:0] write_word_256;
  logic [223:0] write_word_128;
  logic         late_256_lo;
  logic         late_256_hi;
  logic         late_128_lo;
  logic         late_128_hi;
  logic [4:0]   late_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      late_256_lo <= 1'b0;
      late_256_hi <= 1'b0;
      late_128_lo <= 1'b0;
      late_128_hi <= 1'b0;
      late_address <= '0;
    end else begin
      late_256_lo <= write_256_lo;
      late_256_hi <= write_256_hi;
      late_128_lo <= write_128_lo;
      late_128_hi <= write_128_hi;
      late_address <= write_address;
    end
  end

  // one gate per pair of slots
  for (genvar pair = 0; pair < 4; pair++) begin : g_word
    logic word_256_clk;
    logic word_128_clk;

    clock_gate u_gate_256 (
      .clk       (unit_clk),
      .enable    (write_256),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (word_256_clk)
    );

    clock_gate u_gate_128 (
      .clk       (unit_clk),
      .enable    (write_128),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (word_128_clk)
    );

    always_ff @(posedge word_256_clk) begin
      if (reset) begin
        write_word_256[56*pair +: 56] <= '0;
      end else begin
        write_word_256[56*pair +: 56] <= result[2*pair +: 2];
      end
    end

    always_ff @(posedge word_128_clk) begin
      if (reset) begin
        write_word_128[56*pair +: 56] <= '0;
      end else begin
        write_word_128[56*pair +: 56] <= result[2*pair +: 2];
      end
    end
  end

  // MACROS
  sram_64x256 u_llr256_lo (
    .clk        (clk),
    .enable     (read_256 | late_256_lo),
    .write      (late_256_lo),
    .address    (late_256_lo ? {1'b0, late_address} : {1'b0, read_address}),
    .write_data ({32'd0, write_word_256}),
    .read_data  (word_256_lo)
  );

  sram_64x256 u_llr256_hi (
    .clk        (clk),
    .enable     (read_256 | late_256_hi),
    .write      (late_256_hi),
    .address    (late_256_hi ? {1'b0, late_address} : {1'b0, read_address}),
    .write_data ({32'd0, write_word_256}),
    .read_data  (word_256_hi)
  );

  sram_64x256 u_llr128_lo (
    .clk        (clk),
    .enable     (read_128 | late_128_lo),
    .write      (late_128_lo),
    .address    (late_128_lo ? {1'b0, late_address} : {1'b0, read_address}),
    .write_data ({32'd0, write_word_128}),
    .read_data  (word_128_lo)
  );

  sram_64x256 u_llr128_hi (
    .clk        (clk),
    .enable     (read_128 | late_128_hi),
    .write      (late_128_hi),
    .address    (late_128_hi ? {1'b0, late_address} : {1'b0, read_address}),
    .write_data ({32'd0, write_word_128}),
    .read_data  (word_128_hi)
  );

  // READ WORD PAIR
  // Registered before the element array, because the macro clock-to-output leaves too little of the cycle.
  logic read_pending;
  logic read_was_256;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_was_256 <= 1'b0;
    end else begin
      read_pending <= read_256 | read_128;
      read_was_256 <= read_256;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (unit_enable | ~(write_256 | write_128 | read_pending));
    end
  end

  for (genvar l = 0; l < 8; l++) begin : g_slot
    logic slot_clk;

    clock_gate u_gate (
      .clk       (unit_clk),
      .enable    (read_pending),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (reset) begin
        macro_operand[l] <= '0;
      end else if (read_was_256) begin
        macro_operand[l] <= {word_256_hi[28*l +: 28], word_256_lo[28*l +: 28]};
      end else begin
        macro_operand[l] <= {word_128_hi[28*l +: 28], word_128_lo[28*l +: 28]};
      end
    end
  end

endmodule
