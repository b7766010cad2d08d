// Lazy-copy pointers that name, per stage, the slot whose LLRs each path reads.
module path_pointers (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            compute,
  input  logic [3:0]      read_stage,
  input  logic [5:0]      chunk,
  input  logic            saved_write,
  input  logic            update_info,
  input  logic [23:0]     decision_parent,
  input  logic            compute_next,
  input  logic            running_next,
  input  logic [3:0]      read_stage_next,
  input  logic [5:0]      chunk_next,
  input  logic            update_info_next,
  output logic [7:0][7:0] read_select,    // one-hot source slot per path
  output logic [7:0][2:0] saved_pointer   // slot of the saved partial sums per path
);

  // Stage s (1 to 8) of path l lives in slot pointer[l][s-1].
  logic [7:0][7:0][2:0] pointer;
  logic [7:0][7:0][2:0] pointer_next;
  logic [7:0][2:0]      saved_next;
  logic [7:0][7:0]      parent;          // one-hot parent per path

  for (genvar l = 0; l < 8; l++) begin : g_parent
    for (genvar q = 0; q < 8; q++) begin : g_slot
      assign parent[l][q] = (decision_parent[3*l +: 3] == 3'(q));
    end
  end

  // NEXT POINTERS
  // A path that writes a stage owns it from then on. A new child takes its parent's pointers.
  logic       first_chunk;
  logic [3:0] write_stage;

  assign first_chunk = compute & (chunk == 6'd0);
  assign write_stage = read_stage - 4'd2;

  for (genvar l = 0; l < 8; l++) begin : g_next
    logic [7:0][2:0] copied;
    logic [2:0]      copied_saved;

    always_comb begin
      copied = '0;
      copied_saved = '0;
      for (int q = 0; q < 8; q++) begin
        copied = copied | (pointer[q] & {24{parent[l][q]}});
        copied_saved = copied_saved | (saved_pointer[q] & {3{parent[l][q]}});
      end
    end

    always_comb begin
      for (int s = 0; s < 8; s++) begin
        if (first_chunk && (read_stage >= 4'd2) && (write_stage == 4'(s))) begin
          pointer_next[l][s] = 3'(l);
        end else if (update_info) begin
          pointer_next[l][s] = copied[s];
        end else begin
          pointer_next[l][s] = pointer[l][s];
        end
      end
      if (first_chunk && saved_write) begin
        saved_next[l] = 3'(l);
      end else if (update_info) begin
        saved_next[l] = copied_saved;
      end else begin
        saved_next[l] = saved_pointer[l];
      end
    end
  end

  // POINTER REGISTERS
  logic enable;
  logic select_enable;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
    end else begin
      enable <= update_info_next | (compute_next & (chunk_next == 6'd0));
    end
  end

  // UNIT GATE
  logic unit_enable;
  logic unit_clk;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      unit_enable <= 1'b0;
    end else begin
      unit_enable <= update_info_next | (compute_next & (chunk_next == 6'd0)) | running_next;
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
      assert (unit_enable | ~(enable | select_enable));
    end
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic pair_clk;

    clock_gate u_gate (
      .clk       (unit_clk),
      .enable    (enable),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (pair_clk)
    );

    for (genvar half = 0; half < 2; half++) begin : g_slot
      localparam int L = 2 * pair + half;

      always_ff @(posedge pair_clk) begin
        if (reset) begin
          for (int s = 0; s < 8; s++) begin
            pointer[L][s] <= 3'(L);
          end
          saved_pointer[L] <= 3'(L);
        end else begin
          pointer[L] <= pointer_next[L];
          saved_pointer[L] <= saved_next[L];
        end
      end
    end
  end

  // READ SELECT
  // Each slot's pointer for the next read is decoded a cycle early, so a list decision only
  // picks one of eight ready one-hot words.
  logic [7:0][7:0] slot_select;
  logic [7:0][7:0] slot_select_next;
  logic            select_clk;

  for (genvar q = 0; q < 8; q++) begin : g_decode
    logic [2:0] stage_pointer;

    assign stage_pointer = pointer_next[q][3'(read_stage_next - 4'd1)];
    for (genvar r = 0; r < 8; r++) begin : g_slot
      assign slot_select_next[q][r] = (stage_pointer == 3'(r));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      select_enable <= 1'b0;
    end else begin
      select_enable <= running_next;
    end
  end

  clock_gate u_select_gate (
    .clk       (unit_clk),
    .enable    (select_enable),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (reset) begin
      slot_select <= '0;
    end else begin
      slot_select <= slot_select_next;
    end
  end

  for (genvar l = 0; l < 8; l++) begin : g_select
    logic [7:0] inherited;

    always_comb begin
      inherited = '0;
      for (int q = 0; q < 8; q++) begin
        inherited = inherited | (slot_select[q] & {8{parent[l][q]}});
      end
    end

    assign read_select[l] = update_info ? inherited : slot_select[l];
  end

endmodule
