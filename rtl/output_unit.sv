// DCI output: two result buffers and the beat register on the output port.
module output_unit (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         result_valid,
  output logic         result_ready,
  input  logic [63:0]  result_status,
  input  logic [139:0] result_payload,
  input  logic [1:0]   result_beats,
  output logic         dci_out_valid,
  input  logic         dci_out_ready,
  output logic         dci_out_first,
  output logic         dci_out_last,
  output logic [63:0]  dci_out_data,
  output logic         output_pending,
  output logic [31:0]  result_count
);

  // CAPTURE
  // A result is taken one cycle after it is seen, so that the buffer gate enable comes from a flop.
  logic [1:0] capture;
  logic       fill_select;
  logic [1:0] full;
  logic       ready_q;
  logic       start_capture;

  assign start_capture = result_valid & (capture == 2'b00) & ~full[fill_select];

  always_ff @(posedge clk) begin
    if (reset) begin
      capture <= 2'b00;
      fill_select <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      capture <= 2'b00;
      ready_q <= 1'b0;
      if (start_capture) begin
        capture[fill_select] <= 1'b1;
        ready_q <= 1'b1;
        fill_select <= ~fill_select;
      end
    end
  end

  assign result_ready = ready_q;

  // RESULT BUFFERS
  logic              unit_clk;        // behind the unit gate
  logic [1:0][44:0]  buffer_status;   // reserved bits of the status beat dropped
  logic [1:0][1:0]   buffer_beats;
  logic [1:0][139:0] buffer_payload;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic        status_clk;
    logic [2:0]  payload_clk;
    logic [44:0] status;
    logic [1:0]  beats;

    clock_gate u_status_gate (
      .clk       (unit_clk),
      .enable    (capture[b]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (status_clk)
    );

    always_ff @(posedge status_clk) begin
      if (reset) begin
        status <= '0;
        beats <= 2'd0;
      end else begin
        status <= {result_status[57:48], result_status[40:32], result_status[25:0]};
        beats <= result_beats;
      end
    end

    assign buffer_status[b] = status;
    assign buffer_beats[b] = beats;

    for (genvar g = 0; g < 3; g++) begin : g_payload
      localparam int LOW = 47 * g;
      localparam int WIDTH = (g == 2) ? 46 : 47;

      logic [WIDTH-1:0] part;

      clock_gate u_payload_gate (
        .clk       (unit_clk),
        .enable    (capture[b]),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (payload_clk[g])
      );

      always_ff @(posedge payload_clk[g]) begin
        if (reset) begin
          part <= '0;
        end else begin
          part <= result_payload[LOW +: WIDTH];
        end
      end

      assign buffer_payload[b][LOW +: WIDTH] = part;
    end
  end

  // NEXT BEAT
  logic        out_valid;
  logic        out_first;
  logic        out_last;
  logic [63:0] out_data;
  logic        out_buffer;     // buffer of the beat on the port
  logic [1:0]  out_beat;       // 0 status, 1 to 3 payload
  logic        head;           // buffer of the next status beat

  logic        continue_result;
  logic        start_result;
  logic        next_valid;
  logic        next_first;
  logic        next_last;
  logic        next_buffer;
  logic [1:0]  next_beat;
  logic [63:0] next_data;
  logic [44:0] head_status;
  logic [191:0] payload_words;

  assign continue_result = out_valid & ~out_last;
  assign start_result = ~continue_result & full[head];
  assign next_valid = continue_result | start_result;
  assign next_first = ~continue_result;
  assign next_buffer = continue_result ? out_buffer : head;
  assign next_beat = continue_result ? out_beat + 2'd1 : 2'd0;
  assign next_last = next_beat == buffer_beats[next_buffer];
  assign head_status = buffer_status[head];
  assign payload_words = {52'd0, buffer_payload[out_buffer]};

  always_comb begin
    if (continue_result) begin
      next_data = payload_words[64*out_beat +: 64];
    end else begin
      next_data = {6'd0, head_status[44:35], 7'd0, head_status[34:26], 6'd0, head_status[25:0]};
    end
  end

  // OUTPUT REGISTER
  // dci_out_ready arrives late and only steers the load of this register.
  logic advance;
  logic taken;
  logic active;
  logic next_active;
  logic [1:0] next_full;

  assign advance = ~out_valid | dci_out_ready;
  assign taken = out_valid & dci_out_ready;

  always_comb begin
    next_full = full | capture;
    if (taken & out_last) begin
      next_full[out_buffer] = 1'b0;
    end
  end

  assign next_active = (advance ? next_valid : out_valid) | (next_full != 2'b00) | start_capture;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else begin
      active <= next_active;
    end
  end

  // UNIT GATE
  // The unit enable has the input of the control gate's enable, because every capture is counted
  // in next_active. It is its own flop beside the gate near the root, and both processes carry keep
  // so that yosys does not merge the two.
  logic unit_enable;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      unit_enable <= 1'b0;
    end else begin
      unit_enable <= next_active;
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
      assert (unit_enable | ~(active | (capture != 2'b00)));
    end
  end

  // GROUP GATES OF THE OUTPUT REGISTER
  logic control_clk;
  logic data_clk;

  clock_gate u_control_gate (
    .clk       (unit_clk),
    .enable    (active),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  clock_gate u_data_gate (
    .clk       (unit_clk),
    .enable    (active),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_buffer <= 1'b0;
      out_beat <= 2'd0;
      head <= 1'b0;
      full <= 2'b00;
      result_count <= 32'd0;
    end else begin
      full <= next_full;
      if (advance) begin
        out_valid <= next_valid;
        out_first <= next_first;
        out_last <= next_last;
        out_buffer <= next_buffer;
        out_beat <= next_beat;
        if (start_result) begin
          head <= ~head;
        end
      end
      if (taken & out_first) begin
        result_count <= result_count + 32'd1;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (reset) begin
      out_data <= 64'd0;
    end else if (advance) begin
      out_data <= next_data;
    end
  end

  assign dci_out_valid = out_valid;
  assign dci_out_first = out_first;
  assign dci_out_last = out_last;
  assign dci_out_data = out_data;
  assign output_pending = out_valid | (full != 2'b00) | (capture != 2'b00);

endmodule
