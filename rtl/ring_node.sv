// Register ring node: hop-count forwarding, request parsing and response frames.
module ring_node (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        core_reset,        // core domain reset, synchronized here
  output logic        request,
  output logic        request_write,
  output logic        request_table,
  output logic [7:0]  request_address,
  output logic [63:0] request_data,
  input  logic        acknowledge,       // core_clk level, synchronized here
  input  logic [1:0]  response_status,   // held by the core while acknowledge is high
  input  logic [63:0] response_data
);

  // SYNCHRONIZERS
  logic acknowledge_sync;
  logic core_in_reset;

  sync_cell u_acknowledge_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  sync_cell u_core_reset_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (core_reset),
    .sync_out (core_in_reset)
  );

  // FRAME POSITION
  // After a ring reset the node joins the ring at the first idle cycle, so that it never
  // takes the middle of a frame for its start.
  logic       aligned;
  logic [3:0] position;

  always_ff @(posedge clk) begin
    if (reset) begin
      aligned <= 1'b0;
      position <= 4'd0;
    end else begin
      if (~ring_in_valid) begin
        aligned <= 1'b1;
        position <= 4'd0;
      end else if (position != 4'd15) begin
        position <= position + 4'd1;
      end
    end
  end

  // NODE STATE
  typedef enum logic [2:0] {
    LISTEN,
    RECEIVE,
    SERVE,
    WAIT_CORE,
    READY,
    SEND
  } state_t;

  state_t     state;
  logic       receiving;
  logic       request_q;
  logic       core_answer;     // response status comes from the core
  logic [3:0] send_index;
  logic [1:0] pass_kind;       // frame in progress: 0 dropped, 1 forwarded, 2 consumed

  logic frame_start;
  logic is_response;
  logic hop_zero;
  logic start_pass;
  logic start_consume;
  logic last_send;

  // Held request
  logic [7:0]  command;
  logic [7:0]  address;
  logic [63:0] write_data;

  // Core response
  logic [1:0]  core_status;
  logic [63:0] core_data;

  logic [1:0] answer_status;
  logic       write_request;
  logic       request_complete;
  logic       start_send;
  logic       out_valid;
  logic [7:0] out_data;

  assign frame_start = ring_in_valid & aligned & (position == 4'd0);
  assign is_response = ring_in_data[7];
  assign hop_zero = ring_in_data[6:0] == 7'd0;
  assign start_pass = frame_start & (state != SEND) & (is_response | ~hop_zero);
  assign start_consume = frame_start & (state == LISTEN) & ~is_response & hop_zero;
  assign write_request = command[7];
  assign request_complete = write_request ? (position >= 4'd11) : (position >= 4'd3);
  assign answer_status = core_answer ? core_status : 2'd1;

  // The response waits for a cycle with nothing on the input or the output, so that it never
  // joins a frame being forwarded.
  assign start_send = (state == READY) & ~ring_in_valid & ~out_valid;
  assign last_send = write_request ? (send_index == 4'd2) : (send_index == 4'd10);

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_kind <= 2'd0;
    end else if (frame_start) begin
      if (start_pass) begin
        pass_kind <= 2'd1;
      end else if (start_consume) begin
        pass_kind <= 2'd2;
      end else begin
        pass_kind <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= LISTEN;
      receiving <= 1'b0;
      request_q <= 1'b0;
      core_answer <= 1'b0;
      send_index <= 4'd0;
    end else begin
      case (state)
        LISTEN: begin
          if (start_consume) begin
            state <= RECEIVE;
            receiving <= 1'b1;
          end
        end

        RECEIVE: begin
          if (~ring_in_valid) begin
            receiving <= 1'b0;
            if (request_complete) begin
              state <= SERVE;
            end else begin
              state <= LISTEN;
            end
          end
        end

        SERVE: begin
          if (core_in_reset) begin
            state <= READY;
            core_answer <= 1'b0;
          end else if (~acknowledge_sync) begin
            state <= WAIT_CORE;
            request_q <= 1'b1;
          end
        end

        WAIT_CORE: begin
          if (acknowledge_sync) begin
            state <= READY;
            request_q <= 1'b0;
            core_answer <= 1'b1;
          end else if (core_in_reset) begin
            state <= READY;
            request_q <= 1'b0;
            core_answer <= 1'b0;
          end
        end

        READY: begin
          if (start_send) begin
            state <= SEND;
            send_index <= 4'd1;
          end
        end

        default: begin
          send_index <= send_index + 4'd1;
          if (last_send) begin
            state <= LISTEN;
            send_index <= 4'd0;
          end
        end
      endcase
    end
  end

  // Read data is sent only with status 0.
  logic [7:0] send_byte;
  logic [2:0] data_byte;
  logic [7:0] data_value;

  assign data_byte = 3'(send_index - 4'd3);
  assign data_value = (answer_status == 2'd0) ? core_data[8*data_byte +: 8] : 8'd0;

  always_comb begin
    case (send_index)
      4'd0:    send_byte = {1'b1, 5'd0, answer_status};
      4'd1:    send_byte = command;
      4'd2:    send_byte = address;
      default: send_byte = data_value;
    endcase
  end

  // RING OUTPUT
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_data <= 8'd0;
    end else if (start_send | (state == SEND)) begin
      out_valid <= 1'b1;
      out_data <= send_byte;
    end else if (start_pass) begin
      out_valid <= 1'b1;
      out_data <= is_response ? ring_in_data : ring_in_data - 8'd1;
    end else if (ring_in_valid & ~frame_start & (pass_kind == 2'd1)) begin
      out_valid <= 1'b1;
      out_data <= ring_in_data;
    end else begin
      out_valid <= 1'b0;
      out_data <= 8'd0;
    end
  end

  assign ring_out_valid = out_valid;
  assign ring_out_data = out_data;

  // REQUEST REGISTERS
  logic header_clk;
  logic data_clk;

  clock_gate u_header_gate (
    .clk       (clk),
    .enable    (receiving),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (receiving),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge header_clk) begin
    if (reset) begin
      command <= 8'd0;
      address <= 8'd0;
    end else if (ring_in_valid) begin
      if (position == 4'd1) begin
        command <= ring_in_data;
      end
      if (position == 4'd2) begin
        address <= ring_in_data;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (reset) begin
      write_data <= 64'd0;
    end else if (ring_in_valid) begin
      for (int b = 0; b < 8; b++) begin
        if (position == 4'(b + 3)) begin
          write_data[8*b +: 8] <= ring_in_data;
        end
      end
    end
  end

  assign request = request_q;
  assign request_write = command[7];
  assign request_table = command[6];
  assign request_address = address;
  assign request_data = write_data;

  // CORE RESPONSE
  // Taken while the synchronized acknowledge is high, when the core holds it steady.
  logic        response_low_clk;
  logic        response_high_clk;
  logic [31:0] core_data_low;
  logic [31:0] core_data_high;

  clock_gate u_response_low_gate (
    .clk       (clk),
    .enable    (acknowledge_sync),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (response_low_clk)
  );

  clock_gate u_response_high_gate (
    .clk       (clk),
    .enable    (acknowledge_sync),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (response_high_clk)
  );

  always_ff @(posedge response_low_clk) begin
    if (reset) begin
      core_status <= 2'd0;
      core_data_low <= 32'd0;
    end else begin
      core_status <= response_status;
      core_data_low <= response_data[31:0];
    end
  end

  always_ff @(posedge response_high_clk) begin
    if (reset) begin
      core_data_high <= 32'd0;
    end else begin
      core_data_high <= response_data[63:32];
    end
  end

  assign core_data = {core_data_high, core_data_low};

endmodule
