// Prefetches the decode order and CRC columns of the next information bits into a short queue.
module information_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         start,            // first cycle of decoding
  input  logic         running,          // decoding in progress
  input  logic         active_next,      // start or running in the next cycle
  input  logic [1:0]   size,
  input  logic [7:0]   payload_length,   // A
  input  logic [7:0]   information_length, // K
  input  logic [15:0]  rnti,
  // table reads, request registered here
  output logic         table_read,
  output logic [7:0]   table_address,
  input  logic [63:0]  table_data,       // answer to the request of two cycles before
  // queue head
  input  logic         pop,
  output logic         head_valid,
  output logic         head_crc,
  output logic [7:0]   head_position,    // P(j)
  output logic [4:0]   head_parity,      // P(j) - A for a CRC bit
  output logic         head_rnti,        // RNTI mask bit r_k of a CRC bit
  output logic [23:0]  head_column       // CRC column of a payload bit
);

  localparam int Depth = 4;
  localparam logic [7:0] ColumnBase = 8'd180;

  // ORDER WORD
  logic [63:0] order_word;
  logic        order_valid;
  logic        order_pending;
  logic [4:0]  order_index;
  logic [2:0]  byte_index;
  logic [7:0]  issued;                   // information bits sent down the pipeline

  // READ PIPELINE
  // Every record passes two pipeline stages so that CRC records stay in order with column reads.
  logic        request_valid;
  logic        request_order;
  logic        request_crc;
  logic        request_half;
  logic [7:0]  request_position;
  logic        answer_valid;
  logic        answer_order;
  logic        answer_crc;
  logic        answer_half;
  logic [7:0]  answer_position;

  // QUEUE
  logic [Depth-1:0]       entry_crc;
  logic [Depth-1:0][7:0]  entry_position;
  logic [Depth-1:0][23:0] entry_column;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             count;
  logic [1:0]             in_flight;
  logic                   order_load;
  logic [Depth-1:0]       entry_load;

  // DECISION OF THE NEXT READ
  logic [7:0] position;
  logic [7:0] distance;                  // A - 1 - P(j)
  logic       is_crc;
  logic       need_order;
  logic       take_byte;
  logic       push;
  logic       request_column;

  assign position = order_word[8*byte_index +: 8];
  assign distance = payload_length - 8'd1 - position;
  assign is_crc = (position >= payload_length);
  assign need_order = running & ~start & ~order_valid & ~order_pending & (issued < information_length);
  assign request_column = request_valid & ~request_order;
  assign in_flight = {1'b0, request_column} + {1'b0, push};
  assign take_byte = running & ~start & order_valid & (issued < information_length)
                   & ({1'b0, count} + {2'b00, in_flight} < 4'(Depth));
  assign push = answer_valid & ~answer_order;

  // CONTROL GATE
  logic control_enable;
  logic control_clk;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      control_enable <= 1'b0;
    end else begin
      control_enable <= active_next;
    end
  end

  // UNIT GATE
  // The order and entry loads follow request_valid, which sits behind the control gate, so
  // request_valid itself goes into the unit enable.
  logic unit_enable;
  logic unit_clk;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      unit_enable <= 1'b0;
    end else begin
      unit_enable <= active_next | request_valid;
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
      assert (unit_enable | ~(control_enable | order_load | (entry_load != '0)));
    end
  end

  clock_gate u_control_gate (
    .clk       (unit_clk),
    .enable    (control_enable),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset || start) begin
      order_valid <= 1'b0;
      order_pending <= 1'b0;
      order_index <= '0;
      byte_index <= '0;
      issued <= '0;
      request_valid <= 1'b0;
      request_order <= 1'b0;
      request_crc <= 1'b0;
      request_half <= 1'b0;
      request_position <= '0;
      answer_valid <= 1'b0;
      answer_order <= 1'b0;
      answer_crc <= 1'b0;
      answer_half <= 1'b0;
      answer_position <= '0;
      table_read <= 1'b0;
      table_address <= '0;
    end else begin
      request_valid <= need_order | take_byte;
      request_order <= need_order;
      request_crc <= is_crc;
      request_half <= distance[0];
      request_position <= position;
      answer_valid <= request_valid;
      answer_order <= request_order;
      answer_crc <= request_crc;
      answer_half <= request_half;
      answer_position <= request_position;

      table_read <= need_order | (take_byte & ~is_crc);
      if (need_order) begin
        table_address <= 8'd21 * {6'd0, size} + {3'd0, order_index};
      end else begin
        table_address <= ColumnBase + {1'b0, distance[7:1]};
      end

      if (need_order) begin
        order_pending <= 1'b1;
      end
      if (answer_valid && answer_order) begin
        order_pending <= 1'b0;
        order_valid <= 1'b1;
        order_index <= order_index + 5'd1;
      end

      if (take_byte) begin
        issued <= issued + 8'd1;
        byte_index <= byte_index + 3'd1;
        if (byte_index == 3'd7) begin
          order_valid <= 1'b0;
        end
      end
    end
  end

  // ORDER WORD REGISTER
  logic order_clk;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      order_load <= 1'b0;
    end else begin
      order_load <= request_valid & request_order;
    end
  end

  clock_gate u_order_gate (
    .clk       (unit_clk),
    .enable    (order_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (order_clk)
  );

  always_ff @(posedge order_clk) begin
    if (reset) begin
      order_word <= '0;
    end else begin
      order_word <= table_data;
    end
  end

  // QUEUE POINTERS
  always_ff @(posedge control_clk) begin
    if (reset || start) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // QUEUE ENTRIES
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_load <= '0;
    end else begin
      for (int e = 0; e < Depth; e++) begin
        entry_load[e] <= request_column & (write_pointer + {1'b0, push} == 2'(e));
      end
    end
  end

  for (genvar e = 0; e < Depth; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk       (unit_clk),
      .enable    (entry_load[e]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        entry_crc[e] <= 1'b0;
        entry_position[e] <= '0;
        entry_column[e] <= '0;
      end else begin
        entry_crc[e] <= answer_crc;
        entry_position[e] <= answer_position;
        entry_column[e] <= answer_half ? table_data[55:32] : table_data[23:0];
      end
    end
  end

  // HEAD
  logic [7:0] parity_index;
  logic [4:0] rnti_index;

  assign head_valid = (count != 3'd0);
  assign head_crc = entry_crc[read_pointer];
  assign head_position = entry_position[read_pointer];
  assign head_column = entry_column[read_pointer];
  assign parity_index = head_position - payload_length;
  assign head_parity = parity_index[4:0];
  assign rnti_index = 5'd23 - parity_index[4:0];
  assign head_rnti = (parity_index[4:0] >= 5'd8) & rnti[rnti_index[3:0]];

endmodule
