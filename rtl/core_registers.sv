// Core-side end of the ring handshake with the register map and table access.
module core_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        request,           // ring_clk level, synchronized here
  input  logic        request_write,     // held by the ring node while request is high
  input  logic        request_table,
  input  logic [7:0]  request_address,
  input  logic [63:0] request_data,
  input  logic        ring_reset,        // ring domain reset, synchronized here
  output logic        acknowledge,
  output logic [1:0]  response_status,
  output logic [63:0] response_data,
  input  logic        busy,
  input  logic        queue_empty,
  input  logic [3:0]  queue_count,
  input  logic [3:0]  size_valid,
  input  logic [11:0] shape_valid,
  input  logic        output_pending,
  input  logic [31:0] result_count,
  input  logic [15:0] stray_beats,
  input  logic [15:0] short_candidates,
  output logic        decode_enable,
  output logic        table_enable,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [63:0] table_write_data,
  input  logic [63:0] table_read_data,
  output logic        config_write,
  output logic        config_write_next,
  output logic [3:0]  config_index,
  output logic [63:0] config_data
);

  // SYNCHRONIZERS
  logic request_sync;
  logic ring_in_reset;

  // No core reset here: the acknowledge is held through a core reset and must still see the
  // request fall.
  sync_cell u_request_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (request),
    .sync_out (request_sync)
  );

  sync_cell u_ring_reset_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (ring_reset),
    .sync_out (ring_in_reset)
  );

  // SEQUENCER
  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    CONFIRM,
    DECIDE,
    EXECUTE,
    RESPOND,
    ACKNOWLEDGE
  } state_t;

  state_t     state;
  logic [1:0] wait_count;
  logic       capture;
  logic       respond;
  logic       control_write;
  logic [1:0] status;
  logic       acknowledge_q;
  logic       decode_enable_q;
  logic       table_enable_q;
  logic       table_write_q;
  logic       config_write_q;

  // Request copy
  logic        saved_write;
  logic        saved_table;
  logic [7:0]  saved_address;
  logic [63:0] saved_data;

  logic idle;
  logic in_config_range;
  logic register_mapped;

  assign idle = ~decode_enable_q & queue_empty & ~busy;
  assign in_config_range = (saved_address >= 8'd164) & (saved_address <= 8'd179);
  assign register_mapped = saved_address < 8'd4;

  // The configuration write is decided a cycle ahead, so that the loader's unit gate sees it too.
  assign config_write_next = (state == DECIDE) & request_sync & ~ring_in_reset & saved_table & idle
                           & saved_write & in_config_range;

  // The request is copied first and served only if it is still seen three cycles later, because
  // a ring reset can clear the ring's held request while the copy is taken.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      wait_count <= 2'd0;
      capture <= 1'b0;
      respond <= 1'b0;
      control_write <= 1'b0;
      status <= 2'd0;
      decode_enable_q <= 1'b0;
      table_enable_q <= 1'b0;
      table_write_q <= 1'b0;
      config_write_q <= 1'b0;
    end else begin
      config_write_q <= config_write_next;
      case (state)
        IDLE: begin
          if (request_sync & ~ring_in_reset & ~acknowledge_q) begin
            state <= CAPTURE;
            capture <= 1'b1;
          end
        end

        CAPTURE: begin
          state <= CONFIRM;
          capture <= 1'b0;
          wait_count <= 2'd2;
        end

        CONFIRM: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd0) begin
            state <= DECIDE;
          end
        end

        DECIDE: begin
          if (~request_sync | ring_in_reset) begin
            state <= IDLE;
          end else begin
            state <= EXECUTE;
            if (saved_table) begin
              if (idle) begin
                status <= 2'd0;
                table_enable_q <= ~saved_write;
              end else begin
                status <= 2'd2;
              end
            end else if (saved_write) begin
              if (saved_address == 8'd0) begin
                status <= 2'd0;
                control_write <= 1'b1;
              end else begin
                status <= 2'd3;
              end
            end else begin
              status <= register_mapped ? 2'd0 : 2'd3;
            end
          end
        end

        // A table write is done at the edge that raises the acknowledge, a read one edge earlier.
        EXECUTE: begin
          state <= RESPOND;
          table_enable_q <= saved_table & saved_write & (status == 2'd0);
          table_write_q <= saved_table & saved_write & (status == 2'd0);
          control_write <= 1'b0;
          respond <= 1'b1;
          if (control_write) begin
            decode_enable_q <= saved_data[0];
          end
        end

        RESPOND: begin
          state <= ACKNOWLEDGE;
          respond <= 1'b0;
          table_enable_q <= 1'b0;
          table_write_q <= 1'b0;
        end

        default: begin
          if (~request_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ACKNOWLEDGE
  // Raised with the table write, and held through a core reset until the ring drops the request,
  // so that a core reset can neither split a write from its answer nor cut the answer short.
  always_ff @(posedge clk) begin
    if ((state == RESPOND) & ~reset) begin
      acknowledge_q <= 1'b1;
    end else if (~request_sync) begin
      acknowledge_q <= 1'b0;
    end
  end

  // REQUEST COPY
  logic        saved_low_clk;
  logic        saved_high_clk;
  logic [31:0] saved_data_low;
  logic [31:0] saved_data_high;

  clock_gate u_saved_low_gate (
    .clk       (clk),
    .enable    (capture),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (saved_low_clk)
  );

  clock_gate u_saved_high_gate (
    .clk       (clk),
    .enable    (capture),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (saved_high_clk)
  );

  always_ff @(posedge saved_low_clk) begin
    if (reset) begin
      saved_write <= 1'b0;
      saved_table <= 1'b0;
      saved_address <= 8'd0;
      saved_data_low <= 32'd0;
    end else begin
      saved_write <= request_write;
      saved_table <= request_table;
      saved_address <= request_address;
      saved_data_low <= request_data[31:0];
    end
  end

  always_ff @(posedge saved_high_clk) begin
    if (reset) begin
      saved_data_high <= 32'd0;
    end else begin
      saved_data_high <= request_data[63:32];
    end
  end

  assign saved_data = {saved_data_high, saved_data_low};

  // READ VALUE
  logic [63:0] register_value;
  logic [63:0] status_word;
  logic [63:0] read_value;

  assign status_word = {40'd0, shape_valid, size_valid, queue_count, output_pending, busy, queue_empty, idle};

  always_comb begin
    case (saved_address[1:0])
      2'd0:    register_value = {63'd0, decode_enable_q};
      2'd1:    register_value = status_word;
      2'd2:    register_value = {32'd0, result_count};
      default: register_value = {32'd0, short_candidates, stray_beats};
    endcase
  end

  assign read_value = saved_table ? table_read_data : register_value;

  // HELD RESPONSE
  // No reset here: the answer is held with the acknowledge through a core reset. The gate opens
  // during reset, so the load stays qualified by its own enable.
  logic        held_low_clk;
  logic        held_high_clk;
  logic [1:0]  held_status;
  logic [31:0] held_data_low;
  logic [31:0] held_data_high;
  logic [63:0] answer_data;

  assign answer_data = (status == 2'd0) & ~saved_write ? read_value : 64'd0;

  clock_gate u_held_low_gate (
    .clk       (clk),
    .enable    (respond),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (held_low_clk)
  );

  clock_gate u_held_high_gate (
    .clk       (clk),
    .enable    (respond),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (held_high_clk)
  );

  always_ff @(posedge held_low_clk) begin
    if (respond) begin
      held_status <= status;
      held_data_low <= answer_data[31:0];
    end
  end

  always_ff @(posedge held_high_clk) begin
    if (respond) begin
      held_data_high <= answer_data[63:32];
    end
  end

  // OUTPUTS
  assign acknowledge = acknowledge_q;
  assign response_status = held_status;
  assign response_data = {held_data_high, held_data_low};
  assign decode_enable = decode_enable_q;
  assign table_enable = table_enable_q & ~reset;  // no access at an edge where the reset applies
  assign table_write = table_write_q;
  assign table_address = saved_address;
  assign table_write_data = saved_data;
  assign config_write = config_write_q;
  assign config_index = saved_address[3:0] - 4'd4;
  assign config_data = saved_data;

endmodule
