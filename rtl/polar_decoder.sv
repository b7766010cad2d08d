// PDCCH polar list decoder block with its LLR input, DCI output and register ring node.
module polar_decoder #(
  parameter int ELEMENTS_PER_PATH = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         llr_in_valid,
  output logic         llr_in_ready,
  input  logic         llr_in_first,
  input  logic [95:0]  llr_in_data,
  output logic         dci_out_valid,
  input  logic         dci_out_ready,
  output logic         dci_out_first,
  output logic         dci_out_last,
  output logic [63:0]  dci_out_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // SIZING
  // Only four elements per path are built, so elaboration stops on any other value.
  if (ELEMENTS_PER_PATH != 4) begin : g_unsupported_elements
    $fatal(1, "ELEMENTS_PER_PATH must be 4, the only value built");
  end

  // RESETS
  logic core_reset;
  logic ring_reset;

  reset_sync u_core_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .reset (core_reset)
  );

  reset_sync u_ring_reset (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .reset (ring_reset)
  );

  // Chains are stitched by the flow.
  assign scan_out = 16'd0;

  // LOADER
  logic         decode_enable;
  logic         config_write;
  logic         config_write_next;
  logic [3:0]   config_index;
  logic [63:0]  config_data;
  logic         chan_wr_valid;
  logic         chan_wr_ready;
  logic [2:0]   chan_wr_slot;
  logic         chan_wr_half;
  logic [2:0]   chan_wr_word;
  logic [191:0] chan_wr_data;
  logic         cand_valid;
  logic [2:0]   cand_slot;
  logic [2:0]   cand_error;
  logic [15:0]  cand_tag;
  logic [1:0]   cand_size;
  logic [1:0]   cand_shape;
  logic [15:0]  cand_rnti;
  logic [3:0]   cand_log2n;
  logic [7:0]   cand_a;
  logic [7:0]   cand_k;
  logic [23:0]  cand_init_syndrome;
  logic [7:0]   cand_mask_base;
  logic         cand_done;
  logic         queue_empty;
  logic [3:0]   queue_count;
  logic [3:0]   size_valid;
  logic [11:0]  shape_valid;
  logic [15:0]  stray_beats;
  logic [15:0]  short_candidates;

  loader u_loader (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .decode_enable      (decode_enable),
    .llr_in_valid       (llr_in_valid),
    .llr_in_ready       (llr_in_ready),
    .llr_in_first       (llr_in_first),
    .llr_in_data        (llr_in_data),
    .config_write       (config_write),
    .config_write_next  (config_write_next),
    .config_index       (config_index),
    .config_data        (config_data),
    .chan_wr_valid      (chan_wr_valid),
    .chan_wr_ready      (chan_wr_ready),
    .chan_wr_slot       (chan_wr_slot),
    .chan_wr_half       (chan_wr_half),
    .chan_wr_word       (chan_wr_word),
    .chan_wr_data       (chan_wr_data),
    .cand_valid         (cand_valid),
    .cand_slot          (cand_slot),
    .cand_error         (cand_error),
    .cand_tag           (cand_tag),
    .cand_size          (cand_size),
    .cand_shape         (cand_shape),
    .cand_rnti          (cand_rnti),
    .cand_log2n         (cand_log2n),
    .cand_a             (cand_a),
    .cand_k             (cand_k),
    .cand_init_syndrome (cand_init_syndrome),
    .cand_mask_base     (cand_mask_base),
    .cand_done          (cand_done),
    .queue_empty        (queue_empty),
    .queue_count        (queue_count),
    .size_valid         (size_valid),
    .shape_valid        (shape_valid),
    .stray_beats        (stray_beats),
    .short_candidates   (short_candidates)
  );

  // CHANNEL BUFFER
  logic         chan_rd_valid;
  logic [2:0]   chan_rd_slot;
  logic [2:0]   chan_rd_word;
  logic [191:0] chan_rd_lo;
  logic [191:0] chan_rd_hi;

  channel_buffer u_channel (
    .clk      (core_clk),
    .reset    (core_reset),
    .scan_en  (scan_en),
    .wr_valid (chan_wr_valid),
    .wr_ready (chan_wr_ready),
    .wr_slot  (chan_wr_slot),
    .wr_half  (chan_wr_half),
    .wr_word  (chan_wr_word),
    .wr_data  (chan_wr_data),
    .rd_valid (chan_rd_valid),
    .rd_slot  (chan_rd_slot),
    .rd_word  (chan_rd_word),
    .rd_lo    (chan_rd_lo),
    .rd_hi    (chan_rd_hi)
  );

  // DECODER
  logic         busy;
  logic         table_rd_valid;
  logic [7:0]   table_rd_addr;
  logic [63:0]  table_rd_data;
  logic         result_valid;
  logic         result_ready;
  logic [63:0]  result_status;
  logic [139:0] result_payload;
  logic [1:0]   result_beats;

  decoder_core #(
    .ELEMENTS_PER_PATH (ELEMENTS_PER_PATH)
  ) u_core (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .decode_enable      (decode_enable),
    .cand_valid         (cand_valid),
    .cand_slot          (cand_slot),
    .cand_error         (cand_error),
    .cand_tag           (cand_tag),
    .cand_size          (cand_size),
    .cand_shape         (cand_shape),
    .cand_rnti          (cand_rnti),
    .cand_log2n         (cand_log2n),
    .cand_a             (cand_a),
    .cand_k             (cand_k),
    .cand_init_syndrome (cand_init_syndrome),
    .cand_mask_base     (cand_mask_base),
    .cand_done          (cand_done),
    .busy               (busy),
    .chan_rd_valid      (chan_rd_valid),
    .chan_rd_slot       (chan_rd_slot),
    .chan_rd_word       (chan_rd_word),
    .chan_rd_lo         (chan_rd_lo),
    .chan_rd_hi         (chan_rd_hi),
    .table_rd_valid     (table_rd_valid),
    .table_rd_addr      (table_rd_addr),
    .table_rd_data      (table_rd_data),
    .result_valid       (result_valid),
    .result_ready       (result_ready),
    .result_status      (result_status),
    .result_payload     (result_payload),
    .result_beats       (result_beats)
  );

  // DCI OUTPUT
  logic        output_pending;
  logic [31:0] result_count;

  output_unit u_output (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_status  (result_status),
    .result_payload (result_payload),
    .result_beats   (result_beats),
    .dci_out_valid  (dci_out_valid),
    .dci_out_ready  (dci_out_ready),
    .dci_out_first  (dci_out_first),
    .dci_out_last   (dci_out_last),
    .dci_out_data   (dci_out_data),
    .output_pending (output_pending),
    .result_count   (result_count)
  );

  // REGISTER RING
  // The ring node sees the core reset one core_clk edge late, so that an acknowledge raised at
  // the last edge before a core reset never reaches it after the reset does.
  logic core_reset_late;

  always_ff @(posedge core_clk) begin
    core_reset_late <= core_reset;
  end

  logic        request;
  logic        request_write;
  logic        request_table;
  logic [7:0]  request_address;
  logic [63:0] request_data;
  logic        acknowledge;
  logic [1:0]  response_status;
  logic [63:0] response_data;

  ring_node u_ring (
    .clk             (ring_clk),
    .reset           (ring_reset),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .core_reset      (core_reset_late),
    .request         (request),
    .request_write   (request_write),
    .request_table   (request_table),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_status (response_status),
    .response_data   (response_data)
  );

  // CORE REGISTERS AND TABLE
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [63:0] table_write_data;

  core_registers u_registers (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .request          (request),
    .request_write    (request_write),
    .request_table    (request_table),
    .request_address  (request_address),
    .request_data     (request_data),
    .ring_reset       (ring_reset),
    .acknowledge      (acknowledge),
    .response_status  (response_status),
    .response_data    (response_data),
    .busy             (busy),
    .queue_empty      (queue_empty),
    .queue_count      (queue_count),
    .size_valid       (size_valid),
    .shape_valid      (shape_valid),
    .output_pending   (output_pending),
    .result_count     (result_count),
    .stray_beats      (stray_beats),
    .short_candidates (short_candidates),
    .decode_enable    (decode_enable),
    .table_enable     (table_enable),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (table_rd_data),
    .config_write     (config_write),
    .config_write_next (config_write_next),
    .config_index     (config_index),
    .config_data      (config_data)
  );

  table_port u_table_port (
    .clk               (core_clk),
    .ring_enable       (table_enable),
    .ring_write        (table_write),
    .ring_address      (table_address),
    .ring_write_data   (table_write_data),
    .core_read_valid   (table_rd_valid),
    .core_read_address (table_rd_addr),
    .read_data         (table_rd_data)
  );

endmodule
