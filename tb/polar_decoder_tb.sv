// Self-checking top-level testbench of the polar list decoder.
module polar_decoder_tb;

  // SIZES AND TIMES
  localparam int TABLE_DEPTH = 512;
  localparam int INPUT_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 8192;
  localparam int CANDIDATE_DEPTH = 1024;
  localparam int FRAME_DEPTH = 64;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real RING_PHASE_NS = 1.37;       // keeps the ring edges off the core edges
  localparam real RING_DRIVE_NS = 1.0;
  localparam real RESET_NS = 40.0;
  localparam int RING_TIMEOUT = 400;          // ring cycles
  localparam int SHORT_TIMEOUT = 80;          // ring cycles, for frames that may be lost
  localparam int PACE_CYCLES = 2000;

  // REGISTER MAP
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] RESULT_COUNT = 8'h02;
  localparam logic [7:0] FRAMING_ERRORS = 8'h03;
  localparam logic [7:0] SPARE_WORD = 8'd250;

  // response status
  localparam logic [1:0] DONE = 2'd0;
  localparam logic [1:0] IN_RESET = 2'd1;
  localparam logic [1:0] NOT_IDLE = 2'd2;
  localparam logic [1:0] NO_REGISTER = 2'd3;

  // output ready modes
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STALL = 3;

  // input gap modes
  localparam int GAPS_NONE = 0;
  localparam int GAPS_FILE = 1;
  localparam int GAPS_RANDOM = 2;

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic llr_in_valid = 1'b0;
  logic llr_in_ready;
  logic llr_in_first = 1'b0;
  logic [95:0] llr_in_data = '0;
  logic dci_out_valid;
  logic dci_out_ready = 1'b0;
  logic dci_out_first;
  logic dci_out_last;
  logic [63:0] dci_out_data;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  polar_decoder dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .llr_in_valid   (llr_in_valid),
    .llr_in_ready   (llr_in_ready),
    .llr_in_first   (llr_in_first),
    .llr_in_data    (llr_in_data),
    .dci_out_valid  (dci_out_valid),
    .dci_out_ready  (dci_out_ready),
    .dci_out_first  (dci_out_first),
    .dci_out_last   (dci_out_last),
    .dci_out_data   (dci_out_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH STATE
  string test_name = "";
  real core_period_ns = 1.176;
  int failures = 0;
  bit checking = 1'b0;
  real watchdog_ns = 1.0e6;
  longint core_cycle = 0;
  longint ring_cycle = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL: %s (at %0.3f ns)", message, $realtime);
    $error("%s", message);
  endfunction

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.176;
    forever begin
      #(core_period_ns / 2.0 * 1ns);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(RING_PHASE_NS * 1ns);
    forever begin
      #(RING_PERIOD_NS / 2.0 * 1ns);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Inputs change a fifth of a period after the edge, outputs are sampled at the falling edge.
  task automatic core_tick();
    @(posedge core_clk);
    #(core_period_ns * 0.2 * 1ns);
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) core_tick();
  endtask

  // A beat must change between a rising edge and the next falling edge, where the bench samples.
  task automatic core_align();
    real phase;
    phase = $realtime - core_period_ns / 2.0;
    phase = phase - core_period_ns * $floor(phase / core_period_ns);
    if (phase < 0.1 * core_period_ns || phase > 0.4 * core_period_ns) core_tick();
  endtask

  task automatic ring_tick();
    @(posedge ring_clk);
    #(RING_DRIVE_NS * 1ns);
  endtask

  // WATCHDOG
  initial begin
    forever begin
      #(1000.0 * 1ns);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        $finish;
      end
    end
  end

  // CASE DATA
  logic [71:0] table_words [0:TABLE_DEPTH-1];
  logic [99:0] input_beats [0:INPUT_DEPTH-1];
  logic [67:0] expect_beats [0:EXPECT_DEPTH-1];
  logic [31:0] gap_cycles [0:INPUT_DEPTH-1];
  int table_count = 0;
  int input_count = 0;
  int expect_count = 0;
  int gap_count = 0;
  int candidate_count = 0;
  int candidate_begin [0:CANDIDATE_DEPTH-1];   // first input beat, stray beats ahead of it included
  int candidate_end [0:CANDIDATE_DEPTH-1];     // last input beat before the next descriptor
  int candidate_descriptor [0:CANDIDATE_DEPTH-1];
  int result_start [0:CANDIDATE_DEPTH-1];
  int result_length [0:CANDIDATE_DEPTH-1];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(string name, bit need_gaps);
    string folder;
    int result_total;
    folder = {"tests/cases/", name, "/"};
    foreach (table_words[i]) table_words[i] = '0;
    foreach (input_beats[i]) input_beats[i] = '0;
    foreach (expect_beats[i]) expect_beats[i] = '0;
    foreach (gap_cycles[i]) gap_cycles[i] = '0;
    gap_count = 0;

    if (!file_exists({folder, "table.hex"}) || !file_exists({folder, "input.hex"}) || !file_exists({folder, "expect.hex"})) begin
      fail($sformatf("case %s: table.hex, input.hex or expect.hex missing in %s", name, folder));
      return;
    end
    $readmemh({folder, "table.hex"}, table_words);
    $readmemh({folder, "input.hex"}, input_beats);
    $readmemh({folder, "expect.hex"}, expect_beats);
    table_count = int'(table_words[0]);
    input_count = int'(input_beats[0]);
    expect_count = int'(expect_beats[0]);
    if (need_gaps) begin
      if (!file_exists({folder, "gaps.hex"})) begin
        fail($sformatf("case %s: gaps.hex missing", name));
        return;
      end
      $readmemh({folder, "gaps.hex"}, gap_cycles);
      gap_count = int'(gap_cycles[0]);
      if (gap_count != input_count) fail($sformatf("case %s: %0d gaps for %0d input beats", name, gap_count, input_count));
    end
    if (table_count < 1 || table_count >= TABLE_DEPTH || input_count < 1 || input_count >= INPUT_DEPTH
        || expect_count < 1 || expect_count >= EXPECT_DEPTH) begin
      fail($sformatf("case %s: counts out of range (table %0d, input %0d, expect %0d)", name, table_count, input_count, expect_count));
      return;
    end

    // descriptors and their input beats
    candidate_count = 0;
    for (int i = 1; i <= input_count; i++) begin
      if (input_beats[i][96]) begin
        if (candidate_count > 0) candidate_end[candidate_count - 1] = i - 1;
        candidate_begin[candidate_count] = (candidate_count == 0) ? 1 : i;
        candidate_descriptor[candidate_count] = i;
        candidate_count++;
      end
    end
    if (candidate_count == 0) begin
      fail($sformatf("case %s: no descriptor in input.hex", name));
      return;
    end
    candidate_end[candidate_count - 1] = input_count;

    // results, one per descriptor
    result_total = 0;
    for (int i = 1; i <= expect_count; i++) begin
      if (expect_beats[i][65]) begin
        if (result_total < CANDIDATE_DEPTH) result_start[result_total] = i;
        if (result_total > 0) result_length[result_total - 1] = i - result_start[result_total - 1];
        result_total++;
      end
    end
    if (result_total != candidate_count || !expect_beats[1][65]) begin
      fail($sformatf("case %s: %0d descriptors but %0d results", name, candidate_count, result_total));
      return;
    end
    result_length[result_total - 1] = expect_count + 1 - result_start[result_total - 1];
    $display("case %s: %0d table words, %0d input beats, %0d candidates, %0d output beats",
             name, table_count, input_count, candidate_count, expect_count);
  endtask

  function automatic logic [2:0] expected_code(int candidate);
    return expect_beats[result_start[candidate]][25:23];
  endfunction

  function automatic string describe(logic [67:0] beat);
    if (beat[65])
      return $sformatf("status tag %04h size %0d shape %0d pass %0d early_end %0d error %0d code %0d fail_index %0d best_metric %0d last %0d (%016h)",
                       beat[15:0], beat[17:16], beat[19:18], beat[20], beat[21], beat[22], beat[25:23], beat[40:32],
                       beat[57:48], beat[64], beat[63:0]);
    return $sformatf("payload %016h last %0d", beat[63:0], beat[64]);
  endfunction

  // TABLE AND REGISTER SHADOWS
  logic [63:0] table_shadow [0:255];
  logic [3:0] size_valid = '0;
  logic [11:0] shape_valid = '0;

  function automatic void note_table_write(logic [7:0] address, logic [63:0] data);
    table_shadow[address] = data;
    if (address >= 8'd164 && address <= 8'd167) size_valid[address - 8'd164] = data[63];
    if (address >= 8'd168 && address <= 8'd179) shape_valid[address - 8'd168] = data[63];
  endfunction

  function automatic logic [63:0] status_word(bit idle, bit queue_empty, bit busy, bit pending, int count);
    logic [63:0] word;
    word = '0;
    word[0] = idle;
    word[1] = queue_empty;
    word[2] = busy;
    word[3] = pending;
    word[7:4] = count[3:0];
    word[11:8] = size_valid;
    word[23:12] = shape_valid;
    return word;
  endfunction

  // INPUT DRIVER
  bit input_abort = 1'b0;
  bit input_busy = 1'b0;
  int offered_candidate = -1;      // owner of the offered descriptor, -1 for none
  bit offered_synthetic = 1'b0;    // the bench builds the descriptor's one-beat error result
  logic [2:0] synthetic_code = 3'd1;  // error code of that result
  real first_descriptor_ns = -1.0;
  int descriptors_taken = 0;

  task automatic idle_input();
    llr_in_valid = 1'b0;
    llr_in_first = 1'($urandom);
    llr_in_data = {$urandom, $urandom, $urandom};
  endtask

  // Holds the beat until it is taken, then leaves the driver at the next drive point.
  task automatic offer_beat(logic first, logic [95:0] data, int owner, bit synthetic);
    bit taken;
    core_align();
    offered_candidate = owner;
    offered_synthetic = synthetic;
    llr_in_valid = 1'b1;
    llr_in_first = first;
    llr_in_data = data;
    taken = 1'b0;
    while (!taken && !input_abort) begin
      @(negedge core_clk);
      taken = llr_in_ready && core_rst_n;
      core_tick();
    end
    idle_input();
  endtask

  task automatic send_candidates(int first_candidate, int last_candidate, int gap_mode);
    int gap;
    input_busy = 1'b1;
    for (int c = first_candidate; c <= last_candidate && !input_abort; c++) begin
      for (int i = candidate_begin[c]; i <= candidate_end[c] && !input_abort; i++) begin
        gap = 0;
        if (gap_mode == GAPS_FILE) gap = int'(gap_cycles[i]);
        if (gap_mode == GAPS_RANDOM && $urandom_range(3) == 0) gap = $urandom_range(6);
        repeat (gap) core_tick();
        offer_beat(input_beats[i][96], input_beats[i][95:0], input_beats[i][96] ? c : -1, 1'b0);
      end
    end
    input_busy = 1'b0;
  endtask

  // OUTPUT READY
  int ready_mode = READY_HIGH;
  int ready_percent = 100;
  int ready_stall_after = 0;
  int output_beats_taken = 0;

  always begin
    @(posedge core_clk);
    #(core_period_ns * 0.2 * 1ns);
    case (ready_mode)
      READY_HIGH: dci_out_ready = 1'b1;
      READY_LOW: dci_out_ready = 1'b0;
      READY_RANDOM: dci_out_ready = $urandom_range(99) < ready_percent;
      default: dci_out_ready = output_beats_taken < ready_stall_after;
    endcase
  end

  // SCOREBOARD
  logic [67:0] expected_beats [$];
  int expected_owner [$];
  int status_beats = 0;             // since the last core reset
  longint status_cycles [$];
  real status_times [$];
  bit held_valid = 1'b0;
  logic [65:0] held_beat = '0;
  bit output_seen_in_window = 1'b0;

  // framing as the loader sees it, since the last core reset
  int framing_open = 0;             // LLR beats still due for the open candidate
  bit framing_discard = 1'b0;       // a rejected descriptor is open
  int framing_stray = 0;
  int framing_short = 0;

  function automatic void push_result(int candidate);
    for (int i = 0; i < result_length[candidate]; i++) begin
      expected_beats.push_back(expect_beats[result_start[candidate] + i]);
      expected_owner.push_back(candidate);
    end
  endfunction

  // one-beat error result
  function automatic void push_rejected(logic [95:0] descriptor, logic [2:0] code);
    logic [67:0] beat;
    beat = '0;
    beat[65] = 1'b1;
    beat[64] = 1'b1;
    beat[15:0] = descriptor[39:24];
    beat[17:16] = descriptor[1:0];
    beat[19:18] = descriptor[3:2];
    beat[22] = 1'b1;
    beat[25:23] = code;
    expected_beats.push_back(beat);
    expected_owner.push_back(-2);
  endfunction

  function automatic void input_taken();
    bit rejected;
    if (llr_in_first) begin
      if (framing_open > 0) framing_short++;
      if (offered_synthetic) begin
        rejected = 1'b1;
        push_rejected(llr_in_data, synthetic_code);
      end else begin
        rejected = expected_code(offered_candidate) inside {3'd1, 3'd2, 3'd3, 3'd4, 3'd5};
        push_result(offered_candidate);
      end
      framing_discard = rejected;
      framing_open = rejected ? 0 : (1 << llr_in_data[7:4]) / 16;
      descriptors_taken++;
      if (first_descriptor_ns < 0.0) first_descriptor_ns = $realtime + core_period_ns / 2.0;
    end else if (framing_open > 0) begin
      framing_open--;
    end else if (!framing_discard) begin
      framing_stray++;
    end
  endfunction

  function automatic void output_taken();
    logic [67:0] expected;
    logic [67:0] seen;
    int owner;
    seen = {2'b00, dci_out_first, dci_out_last, dci_out_data};
    output_beats_taken++;
    output_seen_in_window = 1'b1;
    if (dci_out_first) begin
      status_beats++;
      status_cycles.push_back(core_cycle);
      status_times.push_back($realtime + core_period_ns / 2.0);
    end
    if (expected_beats.size() == 0) begin
      fail($sformatf("unexpected output beat: %s", describe(seen)));
      return;
    end
    expected = expected_beats.pop_front();
    owner = expected_owner.pop_front();
    if (seen !== expected)
      fail($sformatf("output beat of candidate %0d (tag %04h): expected %s, got %s",
                     owner, owner >= 0 ? expect_beats[result_start[owner]][15:0] : expected[15:0],
                     describe(expected), describe(seen)));
  endfunction

  always @(negedge core_clk) begin
    if (checking && core_rst_n) begin
      if (llr_in_valid && llr_in_ready) input_taken();
      if (held_valid && (!dci_out_valid || {dci_out_first, dci_out_last, dci_out_data} !== held_beat))
        fail($sformatf("output beat changed before it was taken: held %s, now valid %0d %s",
                       describe({2'b00, held_beat}), dci_out_valid, describe({2'b00, dci_out_first, dci_out_last, dci_out_data})));
      held_valid = dci_out_valid && !dci_out_ready;
      held_beat = {dci_out_first, dci_out_last, dci_out_data};
      if (dci_out_valid && dci_out_ready) output_taken();
    end else begin
      held_valid = 1'b0;
    end
  end

  task automatic wait_drained(int limit_cycles);
    int waited;
    waited = 0;
    while ((expected_beats.size() != 0 || input_busy) && waited < limit_cycles) begin
      core_tick();
      waited++;
    end
    if (expected_beats.size() != 0)
      fail($sformatf("%0d output beats missing after %0d cycles, next expected of candidate %0d: %s",
                     expected_beats.size(), limit_cycles, expected_owner[0], describe(expected_beats[0])));
    else if (input_busy)
      fail($sformatf("input beats not taken after %0d cycles", limit_cycles));
  endtask

  // RESET CHECKS
  int core_reset_edges = 0;         // core edges seen in the latest reset
  int core_release_edges = 0;       // core edges since it was released
  int ring_reset_edges = 0;
  int ring_reset_count = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges <= (core_release_edges != 0) ? 1 : core_reset_edges + 1;
      core_release_edges <= 0;
    end else if (core_release_edges < 1000) begin
      core_release_edges <= core_release_edges + 1;
    end
  end

  always @(negedge core_clk) begin
    if (checking && core_reset_edges >= 3 && (core_rst_n ? core_release_edges <= 1 : core_release_edges == 0)) begin
      if (llr_in_ready) fail("llr_in_ready high in or just after a core reset");
      if (dci_out_valid) fail("dci_out_valid high in or just after a core reset");
    end
  end

  always @(negedge core_rst_n) begin
    expected_beats.delete();
    expected_owner.delete();
    status_beats = 0;
    framing_open = 0;
    framing_discard = 1'b0;
    framing_stray = 0;
    framing_short = 0;
    size_valid = '0;
    shape_valid = '0;
    held_valid = 1'b0;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) ring_reset_edges <= ring_reset_edges + 1;
    else ring_reset_edges <= 0;
  end

  always @(negedge ring_rst_n) ring_reset_count++;

  real ring_release_ns = 0.0;
  real core_release_ns = 0.0;

  always @(posedge ring_rst_n) ring_release_ns = $realtime;
  always @(posedge core_rst_n) core_release_ns = $realtime;

  always @(negedge ring_clk) begin
    if (checking && !ring_rst_n && ring_reset_edges >= 3 && ring_out_valid) fail("ring_out_valid high during a ring reset");
  end

  // RING MONITOR
  logic [127:0] frame_bytes [0:FRAME_DEPTH-1];
  int frame_length [0:FRAME_DEPTH-1];
  longint frame_start [0:FRAME_DEPTH-1];
  bit frame_cut [0:FRAME_DEPTH-1];
  int frame_total = 0;
  bit frame_open = 1'b0;
  logic [127:0] open_bytes = '0;
  int open_length = 0;
  longint open_start = 0;
  int open_resets = 0;

  always @(negedge ring_clk) begin
    if (ring_out_valid && ring_rst_n) begin
      if (!frame_open) begin
        frame_open = 1'b1;
        open_bytes = '0;
        open_length = 0;
        open_start = ring_cycle;
        open_resets = ring_reset_count;
      end
      if (open_length < 16) open_bytes[8 * open_length +: 8] = ring_out_data;
      open_length++;
    end else if (frame_open) begin
      frame_bytes[frame_total % FRAME_DEPTH] = open_bytes;
      frame_length[frame_total % FRAME_DEPTH] = open_length;
      frame_start[frame_total % FRAME_DEPTH] = open_start;
      frame_cut[frame_total % FRAME_DEPTH] = (open_resets != ring_reset_count) || !ring_rst_n;
      frame_total++;
      frame_open = 1'b0;
    end
  end

  // RING MASTER
  real ring_last_end = -100.0;

  // A request frame must not start on a ring edge, so that its first byte is seen in one cycle only.
  task automatic leave_ring_edge();
    real phase;
    phase = $realtime - RING_PHASE_NS - RING_PERIOD_NS / 2.0;
    phase = phase - RING_PERIOD_NS * $floor(phase / RING_PERIOD_NS);
    if (phase < 0.3 || phase > RING_PERIOD_NS - 0.3) #(0.6 * 1ns);
  endtask

  // The first byte goes out at once when now is set, else at the next drive point. Frames keep one idle cycle between them.
  task automatic ring_send(logic [127:0] bytes, int length, bit now, output longint start);
    if (!now || $realtime - ring_last_end < RING_PERIOD_NS) ring_tick();
    else leave_ring_edge();
    start = ring_cycle;
    for (int i = 0; i < length; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[8 * i +: 8];
      ring_tick();
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
    ring_last_end = $realtime;
  endtask

  function automatic logic [127:0] request_bytes(logic [6:0] hop, bit write, bit table_space, logic [7:0] address, logic [63:0] data);
    logic [127:0] bytes;
    bytes = '0;
    bytes[7:0] = {1'b0, hop};
    bytes[15:8] = {write, table_space, 6'd0};
    bytes[23:16] = address;
    bytes[87:24] = data;
    return bytes;
  endfunction

  // One request to this node. A ring reset during the request ends the wait, which then gives no answer.
  task automatic ring_access(bit write, bit table_space, logic [7:0] address, logic [63:0] data, int timeout, bit now,
                             output bit answered, output logic [1:0] status, output logic [63:0] read_data);
    int base;
    int resets;
    int waited;
    int index;
    longint start;
    logic [7:0] header;
    logic [7:0] command;
    int length;
    command = {write, table_space, 6'd0};
    length = write ? 11 : 3;
    answered = 1'b0;
    status = 2'd0;
    read_data = '0;
    base = frame_total;
    resets = ring_reset_count;
    ring_send(request_bytes(7'd0, write, table_space, address, data), length, now, start);
    waited = 0;
    while (frame_total == base && waited < timeout && !(resets != ring_reset_count && ring_rst_n)) begin
      @(posedge ring_clk);
      waited++;
    end
    if (frame_total == base) return;
    index = base % FRAME_DEPTH;
    if (frame_cut[index]) return;
    if (frame_total != base + 1) fail($sformatf("%0d ring frames arrived for one request", frame_total - base));
    header = frame_bytes[index][7:0];
    answered = 1'b1;
    status = header[1:0];
    if (header[7:2] != 6'b100000 || frame_bytes[index][15:8] != command || frame_bytes[index][23:16] != address) begin
      fail($sformatf("response header %02h %02h %02h to command %02h address %02h", header,
                     frame_bytes[index][15:8], frame_bytes[index][23:16], command, address));
    end
    if (frame_length[index] != (write ? 3 : 11))
      fail($sformatf("response of %0d bytes to a %s of address %02h", frame_length[index], write ? "write" : "read", address));
    if (!write) begin
      read_data = frame_bytes[index][87:24];
      if (status != DONE && read_data != 64'd0) fail($sformatf("read with status %0d carries data %016h", status, read_data));
    end
  endtask

  task automatic ring_expect(bit write, bit table_space, logic [7:0] address, logic [63:0] data,
                             logic [1:0] expected_status, output logic [63:0] read_data);
    bit answered;
    logic [1:0] status;
    ring_access(write, table_space, address, data, RING_TIMEOUT, 1'b0, answered, status, read_data);
    if (!answered) begin
      fail($sformatf("no response to the %s of %s address %02h", write ? "write" : "read", table_space ? "table" : "register", address));
    end else if (status != expected_status) begin
      fail($sformatf("status %0d, expected %0d, for the %s of %s address %02h", status, expected_status,
                     write ? "write" : "read", table_space ? "table" : "register", address));
    end else if (write && table_space && status == DONE) begin
      note_table_write(address, data);
    end
  endtask

  // A write that must give status 0, or a read that must return the expected word. Verilator copies
  // every timed task into its caller at each call site, so runs of requests go through one call of
  // this task inside a loop to keep the C++ of the main coroutine small.
  task automatic ring_check(bit write, bit table_space, logic [7:0] address, logic [63:0] word);
    logic [63:0] value;
    ring_expect(write, table_space, address, write ? word : 64'd0, DONE, value);
    if (!write && value !== word) begin
      if (table_space) fail($sformatf("table word %0d reads %016h, expected %016h", address, value, word));
      else fail($sformatf("register %02h reads %016h, expected %016h", address, value, word));
    end
  endtask

  task automatic write_register(logic [7:0] address, logic [63:0] data);
    ring_check(1'b1, 1'b0, address, data);
  endtask

  task automatic check_register(logic [7:0] address, logic [63:0] expected);
    ring_check(1'b0, 1'b0, address, expected);
  endtask

  task automatic write_table(logic [7:0] address, logic [63:0] data, logic [1:0] expected_status);
    logic [63:0] ignored;
    ring_expect(1'b1, 1'b1, address, data, expected_status, ignored);
  endtask

  task automatic check_table(logic [7:0] address, logic [63:0] expected);
    ring_check(1'b0, 1'b1, address, expected);
  endtask

  // Repeats the request while the core is still in reset, or when it was lost in the first cycles after a ring reset.
  task automatic ring_retry(bit write, bit table_space, logic [7:0] address, logic [63:0] data, bit now,
                            output logic [1:0] first_status, output bit first_answered, output logic [63:0] read_data);
    bit answered;
    logic [1:0] status;
    int attempts;
    real sent_ns;
    attempts = 0;
    first_status = 2'd0;
    first_answered = 1'b0;
    do begin
      sent_ns = $realtime;
      ring_access(write, table_space, address, data, SHORT_TIMEOUT, now && attempts == 0, answered, status, read_data);
      if (attempts == 0) begin
        first_status = status;
        first_answered = answered;
      end
      if (!answered && sent_ns - ring_release_ns > 3.0 * RING_PERIOD_NS + 1.0)
        fail($sformatf("request to address %02h lost %0.1f ns after a ring reset", address, sent_ns - ring_release_ns));
      if (answered && status == IN_RESET && core_rst_n && sent_ns - core_release_ns > 100.0)
        fail($sformatf("status 1 for address %02h %0.1f ns after a core reset", address, sent_ns - core_release_ns));
      attempts++;
    end while ((!answered || status == IN_RESET) && attempts < 50 && failures == 0);
    if (!answered || status != DONE)
      fail($sformatf("%s of address %02h not done after %0d attempts (status %0d)", write ? "write" : "read", address, attempts, status));
    else if (write && table_space)
      note_table_write(address, data);
  endtask

  task automatic load_table();
    for (int i = 1; i <= table_count; i++) write_table(table_words[i][71:64], table_words[i][63:0], DONE);
  endtask

  // Rewrites the configuration words, which a core reset marks not valid.
  task automatic load_configuration();
    logic [1:0] status;
    bit answered;
    logic [63:0] ignored;
    for (int i = 1; i <= table_count; i++)
      if (table_words[i][71:64] >= 8'd164 && table_words[i][71:64] <= 8'd179)
        ring_retry(1'b1, 1'b1, table_words[i][71:64], table_words[i][63:0], 1'b0, status, answered, ignored);
  endtask

  task automatic set_enable(bit enable);
    write_register(CONTROL, {63'd0, enable});
  endtask

  function automatic logic [15:0] saturated(int count);
    return (count > 32'hFFFF) ? 16'hFFFF : 16'(count);
  endfunction

  // End of a decoding test: nothing more comes out and the registers agree with what was seen.
  task automatic check_counters();
    logic [7:0] address;
    logic [63:0] word;
    core_wait(300);
    if (expected_beats.size() != 0) fail($sformatf("%0d output beats still expected", expected_beats.size()));

    // counters, STATUS, then STATUS and CONTROL after DECODE_ENABLE is cleared in step 3
    for (int step = 0; step < 6; step++) begin
      case (step)
        0: begin address = RESULT_COUNT; word = 64'(status_beats); end
        1: begin address = FRAMING_ERRORS; word = {32'd0, saturated(framing_short), saturated(framing_stray)}; end
        2: begin address = STATUS; word = status_word(1'b0, 1'b1, 1'b0, 1'b0, 0); end
        4: begin address = STATUS; word = status_word(1'b1, 1'b1, 1'b0, 1'b0, 0); end
        default: begin address = CONTROL; word = 64'd0; end
      endcase
      ring_check(step == 3, 1'b0, address, word);
    end
  endtask

  task automatic start_decoding(string name, bit need_gaps);
    load_case(name, need_gaps);
    if (failures != 0) return;
    load_table();
    for (int step = 0; step < 2; step++)
      ring_check(step == 1, 1'b0, (step == 0) ? STATUS : CONTROL, (step == 0) ? status_word(1'b1, 1'b1, 1'b0, 1'b0, 0) : 64'd1);
  endtask

  task automatic decode_case(string name, int gap_mode, int mode, int percent);
    start_decoding(name, 1'b0);
    if (failures != 0) return;
    ready_mode = mode;
    ready_percent = percent;
    send_candidates(0, candidate_count - 1, gap_mode);
    wait_drained(PACE_CYCLES * 4 * candidate_count + 10000);
    ready_mode = READY_HIGH;
    check_counters();
  endtask

  // RESETS
  // A reset edge that falls on a clock edge of its own domain would race with it, so it is moved 50 ps.
  function automatic bit near_edge(real period_ns, real first_edge_ns);
    real phase;
    phase = $realtime - first_edge_ns;
    phase = phase - period_ns * $floor(phase / period_ns);
    return phase < 0.02 || phase > period_ns - 0.02;
  endfunction

  task automatic core_reset(real length_ns);
    if (near_edge(core_period_ns, core_period_ns / 2.0)) #(0.05 * 1ns);
    core_rst_n = 1'b0;
    #(length_ns * 1ns);
    if (near_edge(core_period_ns, core_period_ns / 2.0)) #(0.05 * 1ns);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset(real length_ns);
    if (near_edge(RING_PERIOD_NS, RING_PHASE_NS + RING_PERIOD_NS / 2.0)) #(0.05 * 1ns);
    ring_rst_n = 1'b0;
    #(length_ns * 1ns);
    if (near_edge(RING_PERIOD_NS, RING_PHASE_NS + RING_PERIOD_NS / 2.0)) #(0.05 * 1ns);
    ring_rst_n = 1'b1;
  endtask

  // TESTS
  task automatic test_full_load();
    longint longest;
    start_decoding("full_load", 1'b0);
    if (failures != 0) return;
    status_cycles.delete();
    status_times.delete();
    ready_mode = READY_HIGH;
    send_candidates(0, candidate_count - 1, GAPS_NONE);
    wait_drained(PACE_CYCLES * 2 * candidate_count + 10000);
    longest = 0;
    for (int i = 1; i < status_cycles.size(); i++)
      if (status_cycles[i] - status_cycles[i - 1] > longest) longest = status_cycles[i] - status_cycles[i - 1];
    if (status_cycles.size() < 2) fail("fewer than two results in the full load");
    $display("FIGURE candidate_cycles %0d", longest);
    if (status_times.size() >= 2) begin
      $display("FIGURE full_load_from_ns %0d", longint'($floor(status_times[0])));
      $display("FIGURE full_load_to_ns %0d", longint'($floor(status_times[status_times.size() - 1])));
    end
    check_counters();
  endtask

  task automatic test_partial_load();
    real to_ns;
    start_decoding("partial_load", 1'b1);
    if (failures != 0) return;
    first_descriptor_ns = -1.0;
    ready_mode = READY_HIGH;
    send_candidates(0, candidate_count - 1, GAPS_FILE);
    wait_drained(PACE_CYCLES * 4 * candidate_count + 10000);
    to_ns = first_descriptor_ns + core_period_ns * PACE_CYCLES * candidate_count;
    while ($realtime < to_ns) core_tick();
    $display("FIGURE partial_load_from_ns %0d", longint'($floor(first_descriptor_ns)));
    $display("FIGURE partial_load_to_ns %0d", longint'($floor(to_ns)));
    check_counters();
  endtask

  task automatic test_idle();
    real from_ns;
    start_decoding("full_load", 1'b0);
    if (failures != 0) return;
    core_wait(100);
    output_seen_in_window = 1'b0;
    from_ns = $realtime;
    for (int i = 0; i < 20000; i++) begin
      core_tick();
      if (dci_out_valid) output_seen_in_window = 1'b1;
    end
    $display("FIGURE idle_from_ns %0d", longint'($ceil(from_ns)));
    $display("FIGURE idle_to_ns %0d", longint'($floor($realtime)));
    if (output_seen_in_window) fail("an output beat was offered with the queue empty");
    check_register(STATUS, status_word(1'b0, 1'b1, 1'b0, 1'b0, 0));
    check_counters();
  endtask

  task automatic test_errors();
    decode_case("errors", GAPS_NONE, READY_HIGH, 100);
    if (framing_stray == 0 || framing_short == 0) fail($sformatf("case errors has %0d stray beats and %0d short candidates", framing_stray, framing_short));
    if (failures == 0) check_rejected_latency();
    if (failures == 0) saturate_stray_beats();
    if (failures == 0) reject_small_codes();
  endtask

  // REJECTED RESULT LATENCY
  // Each descriptor that the loader rejects is sent alone to an idle block, and its status beat must
  // be offered exactly REJECTED_LATENCY cycles after the descriptor is taken. A clock gate that opens
  // a cycle late delays a port by a cycle and changes no data, so only a cycle count shows it. The
  // interface leaves this latency open, and the figure is the one the RTL gives.
  localparam int REJECTED_LATENCY = 8;

  task automatic check_rejected_latency();
    int checked;
    int waited;
    checked = 0;
    set_enable(1'b1);
    for (int c = 0; c < candidate_count; c++) begin
      if (!(expected_code(c) inside {3'd1, 3'd2, 3'd3, 3'd4, 3'd5})) continue;
      waited = -1;
      fork
        offer_beat(1'b1, input_beats[candidate_descriptor[c]][95:0], c, 1'b0);
        begin
          do @(negedge core_clk); while (!(llr_in_valid && llr_in_ready));
          waited = 0;
          while (!dci_out_valid && waited < 1000) begin
            @(negedge core_clk);
            waited++;
          end
        end
      join
      if (waited != REJECTED_LATENCY)
        fail($sformatf("status beat of rejected candidate %0d (code %0d) offered %0d cycles after its descriptor was taken, expected %0d",
                       c, expected_code(c), waited, REJECTED_LATENCY));
      wait_drained(1000);
      core_wait(20);
      checked++;
    end
    if (checked == 0) fail("case errors has no descriptor that the loader rejects");
    $display("rejected result latency checked on %0d descriptors", checked);
    check_counters();
  endtask

  // FRAMING COUNTER SATURATION
  // Stray beats after a complete candidate drive the discarded-beat field past 0xFFFF. The short-candidate
  // field is left below its ceiling, because 65,535 short candidates take about 460,000 cycles.
  task automatic saturate_stray_beats();
    int closing;
    closing = -1;
    for (int c = candidate_count - 1; c >= 0; c--)
      if (expected_code(c) == 3'd0 && candidate_begin[c] == candidate_descriptor[c]) closing = c;
    if (closing < 0) begin
      fail("case errors has no decoded candidate without stray beats ahead of it");
      return;
    end
    set_enable(1'b1);
    send_candidates(closing, closing, GAPS_NONE);

    input_busy = 1'b1;
    for (int i = 0; i <= 32'hFFFF && !input_abort; i++) offer_beat(1'b0, {$urandom, $urandom, $urandom}, -1, 1'b0);
    input_busy = 1'b0;

    wait_drained(PACE_CYCLES * 2);
    if (framing_stray <= 32'hFFFF) fail($sformatf("%0d stray beats do not reach saturation", framing_stray));
    check_counters();
  endtask

  // N = 32 CANDIDATES
  // Size 0 and its shape 0 are set up for N = 32 with K of 32 or less, which are legal table contents.
  // The loader must still reject such a candidate with code 5, and the candidate queued behind it must
  // decode as usual. Words 0 to 3, 84, 164 and 168 are put back afterwards.
  localparam logic [23:0] CRC_POLYNOMIAL = 24'hB2_B117;
  localparam logic [7:0] SMALL_MASK_WORD = 8'd84;
  logic [63:0] loaded_order [0:20];        // size 0's K = 164 order as loaded
  localparam logic [7:0] SMALL_CODE_WORDS [7] = '{8'd164, 8'd168, SMALL_MASK_WORD, 8'd0, 8'd1, 8'd2, 8'd3};
  localparam int SMALL_PAYLOAD_BITS [3] = '{8, 1, 1};
  localparam int SMALL_MASK_BITS [3] = '{32, 25, 32};
  bit small_code_sending = 1'b0;

  // remainder of the 24 leading ones ahead of A payload bits
  function automatic logic [23:0] initial_syndrome(int payload_bits);
    logic [23:0] remainder;
    bit top;
    remainder = '0;
    for (int i = 0; i < payload_bits + 48; i++) begin
      top = remainder[23];
      remainder = {remainder[22:0], i < 24};
      if (top) remainder ^= CRC_POLYNOMIAL;
    end
    return remainder;
  endfunction

  // Word w of the decode order for K, cut from the K = 164 order of size 0.
  function automatic logic [63:0] order_word(int information_bits, int word);
    logic [63:0] packed_word;
    logic [7:0] position;
    int kept;
    packed_word = '0;
    kept = 0;
    for (int j = 0; j < 164; j++) begin
      position = loaded_order[j / 8][8 * (j % 8) +: 8];
      if (position >= 164 - information_bits) begin
        if (kept / 8 == word) packed_word[8 * (kept % 8) +: 8] = position - 8'(164 - information_bits);
        kept++;
      end
    end
    return packed_word;
  endfunction

  // descriptor and LLR beats, without the stray beats ahead of it
  task automatic send_alone(int candidate);
    for (int i = candidate_descriptor[candidate]; i <= candidate_end[candidate]; i++)
      offer_beat(input_beats[i][96], input_beats[i][95:0], input_beats[i][96] ? candidate : -1, 1'b0);
  endtask

  task automatic reject_small_code(int payload_bits, int mask_bits, int follower, logic [15:0] tag);
    logic [95:0] descriptor;
    logic [63:0] word;
    logic [63:0] value;
    int information_bits;
    int waited;

    information_bits = payload_bits + 24;
    for (int step = 0; step < 8; step++) begin
      case (step)
        0: word = {1'b1, 23'd0, initial_syndrome(payload_bits), 8'(information_bits), 8'(payload_bits)};
        1: word = {1'b1, 47'd0, SMALL_MASK_WORD, 8'd5};
        2: word = (64'd1 << mask_bits) - 64'd1;
        7: word = 64'd1;
        default: word = order_word(information_bits, step - 3);
      endcase
      ring_check(1'b1, step < 7, (step < 7) ? SMALL_CODE_WORDS[step] : CONTROL, word);
    end

    descriptor = {56'd0, tag, 16'($urandom), 4'd5, 2'd0, 2'd0};
    small_code_sending = 1'b1;
    fork
      begin
        synthetic_code = 3'd5;
        offer_beat(1'b1, descriptor, -1, 1'b1);
        synthetic_code = 3'd1;
        repeat (2) offer_beat(1'b0, {$urandom, $urandom, $urandom}, -1, 1'b0);
        send_alone(follower);
        small_code_sending = 1'b0;
      end
    join_none

    // The wait is bounded so that a hang fails as a check and not only at the watchdog.
    waited = 0;
    while ((small_code_sending || expected_beats.size() != 0) && waited < 4 * PACE_CYCLES) begin
      core_tick();
      waited++;
    end
    if (!small_code_sending && expected_beats.size() == 0) begin
      set_enable(1'b0);
      core_wait(50);
      return;
    end

    ring_expect(1'b0, 1'b0, STATUS, 64'd0, DONE, value);
    if (small_code_sending)
      fail($sformatf("N = 32 candidate with A %0d, K %0d and %0d mask bits: input still held after %0d cycles (STATUS %016h)",
                     payload_bits, information_bits, mask_bits, waited, value));
    else if (expected_owner[0] == -2)
      fail($sformatf("N = 32 candidate with A %0d, K %0d and %0d mask bits: no result after %0d cycles, expected %s (STATUS %016h)",
                     payload_bits, information_bits, mask_bits, waited, describe(expected_beats[0]), value));
    else
      fail($sformatf("candidate %0d behind the N = 32 candidate with K %0d: no result after %0d cycles (STATUS %016h)",
                     follower, information_bits, waited, value));

    // a core reset clears the hang, and the configuration is loaded again
    input_abort = 1'b1;
    wait (!small_code_sending);
    core_reset(RESET_NS);
    input_abort = 1'b0;
    input_busy = 1'b0;
    core_wait(20);
    load_configuration();
  endtask

  task automatic reject_small_codes();
    logic [63:0] saved [0:255];
    logic [7:0] address;
    logic [63:0] word;
    int follower;
    int size_zero;
    int base;

    // a decoded candidate of another size whose mask leaves word 84 alone, and one of size 0 shape 0
    follower = -1;
    size_zero = -1;
    for (int c = candidate_count - 1; c >= 0; c--) begin
      if (expected_code(c) != 3'd0) continue;
      base = int'(table_shadow[168 + 3 * input_beats[candidate_descriptor[c]][1:0] + input_beats[candidate_descriptor[c]][3:2]][15:8]);
      if (input_beats[candidate_descriptor[c]][1:0] != 2'd0 && base > SMALL_MASK_WORD) follower = c;
      if (input_beats[candidate_descriptor[c]][3:0] == 4'd0) size_zero = c;
    end
    if (follower < 0 || size_zero < 0 || table_shadow[164][15:8] != 8'd164) begin
      fail("case errors lacks a decoded candidate of size 0 shape 0, one of another size, or K = 164 for size 0");
      return;
    end
    if (initial_syndrome(int'(table_shadow[164][7:0])) != table_shadow[164][39:16])
      fail($sformatf("initial syndrome %06h for A %0d disagrees with word 164 (%016h)",
                     initial_syndrome(int'(table_shadow[164][7:0])), table_shadow[164][7:0], table_shadow[164]));
    foreach (saved[i]) saved[i] = table_shadow[i];
    foreach (loaded_order[i]) loaded_order[i] = table_shadow[i];

    for (int run = 0; run < 3; run++)
      reject_small_code(SMALL_PAYLOAD_BITS[run], SMALL_MASK_BITS[run], follower, 16'hC500 + 16'(run));

    // loaded table back, IDLE read in step 7, decoding enabled in step 8, then a size 0 candidate
    set_enable(1'b0);
    core_wait(20);
    for (int step = 0; step < 9; step++) begin
      case (step)
        7: begin address = STATUS; word = status_word(1'b1, 1'b1, 1'b0, 1'b0, 0); end
        8: begin address = CONTROL; word = 64'd1; end
        default: begin address = SMALL_CODE_WORDS[step]; word = saved[address]; end
      endcase
      ring_check(step != 7, step < 7, address, word);
    end
    send_alone(size_zero);
    wait_drained(PACE_CYCLES * 2);
    check_counters();
  endtask

  // pass-through of one frame with a check of every byte and of the one-cycle latency
  task automatic check_pass_through(logic [127:0] bytes, int length);
    int base;
    int index;
    longint start;
    logic [127:0] expected;
    base = frame_total;
    expected = bytes;
    if (!bytes[7]) expected[6:0] = bytes[6:0] - 7'd1;
    ring_send(bytes, length, 1'b0, start);
    repeat (60) @(posedge ring_clk);
    index = base % FRAME_DEPTH;
    if (frame_total != base + 1) begin
      fail($sformatf("%0d frames on ring_out for one passed frame starting %02h", frame_total - base, bytes[7:0]));
    end else if (frame_length[index] != length || frame_bytes[index] != expected || frame_start[index] != start + 1) begin
      fail($sformatf("passed frame %0h of %0d bytes left as %0h of %0d bytes %0d cycles after it arrived",
                     bytes, length, frame_bytes[index], frame_length[index], frame_start[index] - start));
    end
  endtask

  // LONG AND CUT RING FRAMES
  // A passed frame keeps the pass rule past the longest request, and every byte leaves one cycle after it
  // arrives. The bytes after the first look like requests for other nodes, so that one taken for a frame
  // start would leave changed.
  task automatic check_long_pass_through(logic [7:0] header, int length);
    logic [7:0] sent [$];
    logic [7:0] seen [$];
    int base;
    int index;
    longint start;
    bit same;
    base = frame_total;
    ring_tick();
    start = ring_cycle;
    fork
      begin
        for (int i = 0; i < length; i++) begin
          ring_in_valid = 1'b1;
          ring_in_data = (i == 0) ? header : {1'b0, 7'(i)};
          sent.push_back(ring_in_data);
          ring_tick();
        end
        ring_in_valid = 1'b0;
        ring_in_data = 8'($urandom);
        ring_last_end = $realtime;
      end
      repeat (length + 40) begin
        @(negedge ring_clk);
        if (ring_out_valid) seen.push_back(ring_out_data);
      end
    join
    if (!header[7]) sent[0] = header - 8'd1;
    same = seen.size() == sent.size();
    for (int i = 0; i < sent.size() && same; i++) same = seen[i] == sent[i];
    index = base % FRAME_DEPTH;
    if (frame_total != base + 1 || frame_length[index] != length || frame_start[index] != start + 1 || !same)
      fail($sformatf("passed frame of %0d bytes starting %02h left as %0d frames, %0d bytes, %0d cycles after it arrived",
                     length, header, frame_total - base, seen.size(), frame_start[index] - start));
  endtask

  // A request cut short, as the ring reset of an upstream node leaves it, is dropped with no response.
  task automatic check_cut_request(bit write, bit table_space, logic [7:0] address, logic [63:0] data, int length);
    int base;
    longint start;
    base = frame_total;
    ring_send(request_bytes(7'd0, write, table_space, address, data), length, 1'b0, start);
    repeat (SHORT_TIMEOUT) @(posedge ring_clk);
    if (frame_total != base)
      fail($sformatf("response to a %s of address %02h cut after %0d bytes", write ? "write" : "read", address, length));
  endtask

  task automatic test_ring_frames();
    check_long_pass_through(8'h05, 20);
    check_long_pass_through(8'h82, 24);
    check_long_pass_through(8'h7F, 17);

    check_cut_request(1'b1, 1'b0, CONTROL, 64'd1, 10);
    check_cut_request(1'b1, 1'b0, CONTROL, 64'd1, 4);
    check_cut_request(1'b0, 1'b0, STATUS, 64'd0, 2);
    check_cut_request(1'b1, 1'b1, SPARE_WORD, 64'hFFFF_FFFF_FFFF_FFFF, 10);
    check_cut_request(1'b0, 1'b1, SPARE_WORD, 64'd0, 1);
    check_register(CONTROL, 64'd0);
    check_table(SPARE_WORD, 64'd0);
    check_register(STATUS, status_word(1'b1, 1'b1, 1'b0, 1'b0, 0));
  endtask

  localparam logic [7:0] RESET_REGISTERS [4] = '{CONTROL, STATUS, RESULT_COUNT, FRAMING_ERRORS};

  task automatic test_ring();
    bit write;
    logic [7:0] address;
    logic [63:0] word;
    logic [63:0] value;
    logic [127:0] bytes;
    load_case("full_load", 1'b0);
    if (failures != 0) return;

    // reset values, 3 in STATUS and 0 elsewhere
    foreach (RESET_REGISTERS[i]) check_register(RESET_REGISTERS[i], (RESET_REGISTERS[i] == STATUS) ? 64'h3 : 64'd0);

    // table load and read-back
    load_table();
    check_register(STATUS, status_word(1'b1, 1'b1, 1'b0, 1'b0, 0));
    for (int i = 1; i <= table_count; i++) check_table(table_words[i][71:64], table_shadow[table_words[i][71:64]]);

    // words 250 to 255 written and read back, the spare word set and cleared, then CONTROL keeps bit 0 only
    for (int step = 0; step < 20; step++) begin
      write = (step < 6) || (step >= 12 && step % 2 == 0);
      if (step < 6) begin address = 8'(250 + step); word = {$urandom, $urandom}; end
      else if (step < 12) begin address = 8'(244 + step); word = table_shadow[address]; end
      else if (step < 16) begin address = SPARE_WORD; word = (step < 14) ? 64'hFFFF_FFFF_FFFF_FFFF : 64'd0; end
      else begin
        address = CONTROL;
        case (step)
          16: word = 64'hFFFF_FFFF_FFFF_FFFF;
          17: word = 64'd1;
          18: word = 64'hFFFF_FFFF_FFFF_FFFE;
          default: word = 64'd0;
        endcase
      end
      ring_check(write, step < 16, address, word);
    end

    // read-only and unmapped registers
    for (int step = 0; step < 13; step++) begin
      write = step < 3 || step == 10 || step == 11;
      case (step)
        0: begin address = STATUS; word = 64'hFFFF_FFFF_FFFF_FFFF; end
        1: begin address = RESULT_COUNT; word = 64'h1234; end
        2: begin address = FRAMING_ERRORS; word = 64'h5678; end
        3: begin address = STATUS; word = status_word(1'b1, 1'b1, 1'b0, 1'b0, 0); end
        4: begin address = RESULT_COUNT; word = 64'd0; end
        5: begin address = FRAMING_ERRORS; word = 64'd0; end
        6: begin address = 8'h04; word = 64'd0; end
        7: begin address = 8'h11; word = 64'd0; end
        8: begin address = 8'h80; word = 64'd0; end
        9: begin address = 8'hFF; word = 64'd0; end
        10: begin address = 8'h04; word = 64'd1; end
        11: begin address = 8'h40; word = 64'd1; end
        default: begin address = CONTROL; word = 64'd0; end
      endcase
      if (step >= 3 && step <= 5 || step == 12) ring_check(1'b0, 1'b0, address, word);
      else ring_expect(write, 1'b0, address, word, NO_REGISTER, value);
    end

    // frames for other nodes pass with the hop count decremented, responses unchanged
    for (int step = 0; step < 7; step++) begin
      case (step)
        0: bytes = request_bytes(7'd1, 1'b0, 1'b0, STATUS, 64'd0);
        1: bytes = request_bytes(7'd2, 1'b1, 1'b0, CONTROL, 64'd1);
        2: bytes = request_bytes(7'd127, 1'b1, 1'b1, SPARE_WORD, 64'hDEAD_BEEF_0123_4567);
        3: bytes = request_bytes(7'd64, 1'b0, 1'b1, 8'd3, 64'd0);
        4: bytes = {104'd0, 8'h00, 8'h00, 8'h80};
        5: bytes = {40'd0, 64'h0123_4567_89AB_CDEF, 8'h01, 8'h40, 8'h83};
        default: bytes = {40'd0, $urandom, $urandom, 8'h00, 8'h80, 8'h81};
      endcase
      check_pass_through(bytes, (step == 0 || step == 3 || step == 4) ? 3 : 11);
    end
    check_register(CONTROL, 64'd0);
    check_table(SPARE_WORD, 64'd0);
    test_ring_frames();

    // table access refused while not idle
    set_enable(1'b1);
    ring_expect(1'b1, 1'b1, 8'd164, 64'd0, NOT_IDLE, value);
    ring_expect(1'b0, 1'b1, 8'd164, 64'd0, NOT_IDLE, value);
    check_register(STATUS, status_word(1'b0, 1'b1, 1'b0, 1'b0, 0));

    // writes while a candidate is in flight change neither the table nor the results
    ready_mode = READY_HIGH;
    send_candidates(0, 2, GAPS_NONE);
    core_wait(100);
    check_register(STATUS, status_word(1'b0, 1'b0, 1'b1, 1'b0, 3));
    ring_expect(1'b1, 1'b1, 8'd0, 64'd0, NOT_IDLE, value);
    ring_expect(1'b1, 1'b1, 8'd84, 64'hFFFF_FFFF_FFFF_FFFF, NOT_IDLE, value);
    ring_expect(1'b1, 1'b1, 8'd164, 64'd0, NOT_IDLE, value);

    // clearing DECODE_ENABLE lets every queued candidate finish, and the table waits for IDLE
    set_enable(1'b0);
    ring_expect(1'b1, 1'b1, 8'd168, 64'd0, NOT_IDLE, value);
    wait_drained(PACE_CYCLES * 4);
    if (status_beats != 3) fail($sformatf("%0d of 3 results after DECODE_ENABLE was cleared with three candidates queued", status_beats));
    core_wait(100);
    check_register(STATUS, status_word(1'b1, 1'b1, 1'b0, 1'b0, 0));
    for (int i = 1; i <= table_count; i++) check_table(table_words[i][71:64], table_words[i][63:0]);
    set_enable(1'b1);
    check_counters();
    ring_reset_in_passing_frames();
    truncated_requests();
  endtask

  task automatic test_resets();
    logic [7:0] address;
    logic [63:0] value;
    logic [1:0] status;
    bit answered;
    bit write_done;
    logic [1:0] write_status;
    logic [63:0] old_value;
    logic [63:0] new_value;
    longint start;
    real begin_ns;
    real read_ns;
    int sweep;
    int lost;

    start_decoding("full_load", 1'b0);
    if (failures != 0 || candidate_count < 6) begin
      if (candidate_count < 6) fail("case full_load needs six candidates for the reset test");
      return;
    end

    // core reset with a result cut off and both result buffers full
    ready_stall_after = 2;
    output_beats_taken = 0;
    ready_mode = READY_STALL;
    send_candidates(0, 4, GAPS_NONE);
    core_wait(4 * PACE_CYCLES);
    ring_expect(1'b0, 1'b0, STATUS, 64'd0, DONE, value);
    if (!value[3] || value[1]) fail($sformatf("STATUS %016h before the reset, expected results pending and a queue", value));
    core_tick();
    input_abort = 1'b1;
    core_reset(RESET_NS);
    input_abort = 1'b0;
    ready_mode = READY_HIGH;

    // The first descriptor after the reset finds every configuration not valid. Decoding is enabled
    // first, because the loader holds a descriptor while it is disabled.
    ring_retry(1'b1, 1'b0, CONTROL, 64'd1, 1'b0, status, answered, value);
    offer_beat(1'b1, input_beats[candidate_descriptor[5]][95:0], -1, 1'b1);
    for (int i = candidate_descriptor[5] + 1; i <= candidate_end[5]; i++) offer_beat(1'b0, input_beats[i][95:0], -1, 1'b0);
    wait_drained(PACE_CYCLES);
    set_enable(1'b0);
    core_wait(50);
    load_configuration();
    check_register(STATUS, status_word(1'b1, 1'b1, 1'b0, 1'b0, 0));
    set_enable(1'b1);
    send_candidates(0, 1, GAPS_NONE);
    wait_drained(PACE_CYCLES * 6);
    for (int step = 0; step < 2; step++) check_register((step == 0) ? RESULT_COUNT : FRAMING_ERRORS, (step == 0) ? 64'd3 : 64'd0);

    // core reset with candidates queued behind a stalled output and the loader idle, then a read in
    // the first ring cycle after it
    ready_mode = READY_LOW;
    send_candidates(2, 5, GAPS_NONE);
    core_wait(4 * PACE_CYCLES);
    ring_expect(1'b0, 1'b0, STATUS, 64'd0, DONE, value);
    if (value[1] || !value[3]) fail($sformatf("STATUS %016h before the reset, expected results pending and a queue", value));
    core_reset(RESET_NS);
    ready_mode = READY_HIGH;
    ring_retry(1'b0, 1'b0, STATUS, 64'd0, 1'b1, status, answered, value);
    if (answered && status == DONE) begin
      if (value !== 64'h3) fail($sformatf("STATUS %016h in the first cycle after a core reset", value));
    end
    for (int step = 0; step < 3; step++) begin
      case (step)
        0: address = STATUS;
        1: address = CONTROL;
        default: address = RESULT_COUNT;
      endcase
      check_register(address, (step == 0) ? 64'h3 : 64'd0);
    end
    load_configuration();
    check_register(STATUS, status_word(1'b1, 1'b1, 1'b0, 1'b0, 0));
    set_enable(1'b1);
    send_candidates(4, 4, GAPS_NONE);
    wait_drained(PACE_CYCLES * 3);
    check_register(RESULT_COUNT, 64'd1);

    // frames keep passing during a core reset
    fork
      core_reset(RESET_NS);
      check_pass_through(request_bytes(7'd3, 1'b0, 1'b0, STATUS, 64'd0), 3);
    join
    load_configuration();
    set_enable(1'b1);

    // ring reset in mid-frame while a candidate decodes
    send_candidates(0, 0, GAPS_NONE);
    core_wait(200);
    ring_tick();
    fork
      ring_access(1'b1, 1'b0, CONTROL, 64'd1, SHORT_TIMEOUT, 1'b1, answered, status, value);
      begin
        #(3.0 * RING_PERIOD_NS * 1ns);
        ring_reset(RESET_NS);
      end
    join
    if (answered) fail("a request cut by a ring reset was answered");
    ring_retry(1'b0, 1'b0, CONTROL, 64'd0, 1'b1, status, answered, value);
    if (value !== 64'd1) fail($sformatf("CONTROL %016h after a ring reset", value));
    wait_drained(PACE_CYCLES * 2);
    check_register(RESULT_COUNT, 64'd1);

    // length of an undisturbed read
    ring_tick();
    begin_ns = $realtime;
    ring_access(1'b0, 1'b0, CONTROL, 64'd0, RING_TIMEOUT, 1'b1, answered, status, value);
    read_ns = $realtime - begin_ns;
    sweep = int'(read_ns / core_period_ns) + 4;
    $display("ring read takes %0.1f ns, %0d core cycles swept", read_ns, sweep);

    // core reset in each cycle of a read
    for (int offset = 0; offset <= sweep && failures == 0; offset++) begin
      ring_retry(1'b1, 1'b0, CONTROL, 64'd1, 1'b0, status, answered, value);
      ring_tick();
      fork
        ring_access(1'b0, 1'b0, CONTROL, 64'd0, RING_TIMEOUT, 1'b1, answered, status, value);
        begin
          #(offset * core_period_ns * 1ns);
          core_reset(RESET_NS);
        end
      join
      if (!answered) fail($sformatf("read not answered with a core reset %0d cycles into it", offset));
      else if (status == DONE && value !== 64'd1)
        fail($sformatf("read answered with status 0 and %016h with a core reset %0d cycles into it", value, offset));
      else if (status != DONE && status != IN_RESET)
        fail($sformatf("read answered with status %0d with a core reset %0d cycles into it", status, offset));
      core_wait(20);
    end
    load_configuration();

    // ring reset in each cycle of a write, then a read in the first cycle after it
    set_enable(1'b0);
    core_wait(20);
    ring_retry(1'b0, 1'b1, SPARE_WORD, 64'd0, 1'b0, status, answered, old_value);
    lost = 0;
    for (int offset = 0; offset <= sweep + 10 && failures == 0; offset++) begin
      new_value = {$urandom, $urandom};
      ring_tick();
      fork
        ring_access(1'b1, 1'b1, SPARE_WORD, new_value, SHORT_TIMEOUT, 1'b1, write_done, write_status, value);
        begin
          #(offset * core_period_ns * 1ns);
          ring_reset(RESET_NS);
        end
      join
      wait (ring_rst_n);
      ring_retry(1'b0, 1'b1, SPARE_WORD, 64'd0, 1'b1, status, answered, value);
      if (!answered) lost++;
      if (write_done && write_status == DONE && value !== new_value)
        fail($sformatf("write answered before a ring reset %0d cycles into it, word reads %016h, written %016h", offset, value, new_value));
      else if (value !== old_value && value !== new_value)
        fail($sformatf("ring reset %0d cycles into a write left %016h, neither %016h nor %016h", offset, value, old_value, new_value));
      old_value = value;
    end
    $display("%0d first requests after a ring reset were lost and repeated", lost);

    // clean decode after everything
    set_enable(1'b1);
    check_register(STATUS, status_word(1'b0, 1'b1, 1'b0, 1'b0, 0));
    send_candidates(1, 2, GAPS_NONE);
    wait_drained(PACE_CYCLES * 4);
    check_counters();
    reset_near_acknowledge();
    core_reset_across_write();
  endtask

  bit traffic_stop = 1'b0;

  task automatic random_ring_traffic();
    bit answered;
    logic [1:0] status;
    logic [63:0] value;
    logic [7:0] address;
    while (!traffic_stop) begin
      address = 8'($urandom_range(3));
      ring_access(1'b0, 1'b0, address, 64'd0, RING_TIMEOUT, 1'b0, answered, status, value);
      if (!traffic_stop && !answered) fail($sformatf("no response to a read of register %02h", address));
      else if (answered && status != DONE && status != IN_RESET)
        fail($sformatf("status %0d for a read of register %02h", status, address));
      repeat ($urandom_range(20)) ring_tick();
    end
  endtask

  task automatic random_input_traffic();
    while (!input_abort) send_candidates(0, candidate_count - 1, GAPS_RANDOM);
  endtask

  task automatic test_reset_random();
    int run_cycles;
    real core_offset;
    real ring_offset;
    real core_length;
    real ring_length;
    start_decoding("sizes", 1'b0);
    if (failures != 0) return;
    ready_mode = READY_RANDOM;
    ready_percent = 30 + $urandom_range(60);
    run_cycles = 2000 + $urandom_range(10000);
    core_offset = $urandom_range(20000) / 1000.0;
    ring_offset = $urandom_range(20000) / 1000.0;
    core_length = RESET_NS + $urandom_range(60000) / 1000.0;
    ring_length = RESET_NS + $urandom_range(60000) / 1000.0;
    $display("random traffic for %0d cycles, core reset +%0.3f ns for %0.3f ns, ring reset +%0.3f ns for %0.3f ns",
             run_cycles, core_offset, core_length, ring_offset, ring_length);
    traffic_stop = 1'b0;
    fork
      random_input_traffic();
      random_ring_traffic();
      begin
        core_wait(run_cycles);
        #($urandom_range(1176) / 1000.0 * 1ns);
        input_abort = 1'b1;
        traffic_stop = 1'b1;
        fork
          begin
            #(core_offset * 1ns);
            core_reset(core_length);
          end
          begin
            #(ring_offset * 1ns);
            ring_reset(ring_length);
          end
        join
      end
    join
    input_abort = 1'b0;
    input_busy = 1'b0;
    ready_mode = READY_HIGH;
    wait (ring_rst_n && core_rst_n);
    core_wait(10);
    load_configuration();
    check_register(STATUS, status_word(1'b1, 1'b1, 1'b0, 1'b0, 0));
    check_register(RESULT_COUNT, 64'd0);
    set_enable(1'b1);
    send_candidates(0, candidate_count - 1, GAPS_NONE);
    wait_drained(PACE_CYCLES * 2 * candidate_count + 10000);
    check_counters();
  endtask

  // A full queue of eight holds back the next candidate while the output is stalled.
  task automatic test_queue();
    int taken;
    logic [63:0] value;
    load_case("full_load", 1'b0);
    if (failures != 0) return;
    load_table();
    set_enable(1'b1);
    ready_mode = READY_LOW;
    fork
      begin
        send_candidates(0, candidate_count - 1, GAPS_NONE);
        send_candidates(0, candidate_count - 1, GAPS_NONE);
      end
      begin
        core_wait(4 * PACE_CYCLES);
        ring_expect(1'b0, 1'b0, STATUS, 64'd0, DONE, value);
        if (value[7:4] != 4'd8 || value[0] || !value[3])
          fail($sformatf("STATUS %016h with the output stalled, expected eight queued and results pending", value));
        taken = descriptors_taken;
        core_wait(PACE_CYCLES);
        if (descriptors_taken != taken) fail($sformatf("%0d descriptors taken with eight queued", descriptors_taken - taken));
        if (!input_busy) fail("every beat was taken while the queue was full");
        if (status_beats != 0) fail("a result was taken with dci_out_ready low");
        ready_mode = READY_HIGH;
      end
    join
    wait_drained(PACE_CYCLES * 14);
    check_counters();
    table_load_under_traffic();
  endtask

  // DIRECTED RESET AND FRAMING CASES
  localparam int PASSING_FRAMES = 6;
  int port_beats = 0;               // beats taken at the LLR input since the start
  longint ring_release_cycle = 0;

  always @(negedge core_clk) begin
    if (core_rst_n && llr_in_valid && llr_in_ready) port_beats++;
  end

  always @(posedge ring_rst_n) ring_release_cycle = ring_cycle;

  // The ring side holds the acknowledge for a few ring cycles before the response header leaves.
  // A core reset is swept over that window in 0.5 ns steps, and a read answered with status 0 must
  // still carry the value that was read before the reset.
  task automatic reset_near_acknowledge();
    bit answered;
    logic [1:0] status;
    logic [63:0] value;
    longint start;
    int base;
    int header_cycles;
    int done_count;
    int refused_count;
    real offset_ns;

    // latency of the response header on an undisturbed read
    ring_retry(1'b1, 1'b0, CONTROL, 64'd1, 1'b0, status, answered, value);
    ring_tick();
    base = frame_total;
    start = ring_cycle;
    ring_access(1'b0, 1'b0, CONTROL, 64'd0, RING_TIMEOUT, 1'b1, answered, status, value);
    if (!answered || status != DONE || value !== 64'd1) begin
      fail($sformatf("undisturbed read of CONTROL answered %0d with status %0d and %016h", answered, status, value));
      return;
    end
    header_cycles = int'(frame_start[base % FRAME_DEPTH] - start);

    done_count = 0;
    refused_count = 0;
    for (offset_ns = (header_cycles - 6) * RING_PERIOD_NS; offset_ns <= header_cycles * RING_PERIOD_NS && failures == 0;
         offset_ns += 0.5) begin
      ring_retry(1'b1, 1'b0, CONTROL, 64'd1, 1'b0, status, answered, value);
      ring_tick();
      fork
        ring_access(1'b0, 1'b0, CONTROL, 64'd0, RING_TIMEOUT, 1'b1, answered, status, value);
        begin
          #(offset_ns * 1ns);
          core_reset(RESET_NS);
        end
      join
      if (!answered) fail($sformatf("read not answered with a core reset %0.1f ns into it", offset_ns));
      else if (status == DONE && value !== 64'd1)
        fail($sformatf("read answered with status 0 and %016h with a core reset %0.1f ns into it", value, offset_ns));
      else if (status != DONE && status != IN_RESET)
        fail($sformatf("read answered with status %0d with a core reset %0.1f ns into it", status, offset_ns));
      if (answered && status == DONE) done_count++;
      if (answered && status == IN_RESET) refused_count++;
      core_wait(20);
    end
    $display("core reset near the acknowledge: header after %0d ring cycles, %0d reads done and %0d refused",
             header_cycles, done_count, refused_count);
    if (failures == 0 && (done_count == 0 || refused_count == 0))
      fail("the reset sweep did not cross the acknowledge, so it showed nothing");
  endtask

  // CORE RESET ACROSS A TABLE WRITE
  // A 40 ns core reset is moved in 0.1 ns steps from before the last byte of a write reaches the node
  // until after its response. Status 0 must mean that the word was written and status 1 that it kept
  // its old value. Word 200 holds a CRC column and is put back at the end.
  localparam logic [7:0] SWEPT_WORD = 8'd200;
  localparam real SWEEP_STEP_NS = 0.1;

  task automatic core_reset_across_write();
    bit answered;
    bit read_answered;
    logic [1:0] status;
    logic [1:0] read_status;
    logic [63:0] value;
    logic [63:0] saved;
    logic [63:0] old_value;
    logic [63:0] new_value;
    longint start;
    int base;
    int header_cycles;
    int done_count;
    int refused_count;
    int wrong_count;
    int steps;
    real first_ns;
    real last_ns;
    real wrong_from_ns;
    real wrong_to_ns;
    string problem;

    ring_retry(1'b1, 1'b0, CONTROL, 64'd0, 1'b0, status, answered, value);
    ring_retry(1'b0, 1'b1, SWEPT_WORD, 64'd0, 1'b0, status, answered, saved);

    // response time of an undisturbed write
    new_value = ~saved;
    ring_tick();
    base = frame_total;
    start = ring_cycle;
    ring_access(1'b1, 1'b1, SWEPT_WORD, new_value, RING_TIMEOUT, 1'b1, answered, status, value);
    if (!answered || status != DONE) begin
      fail($sformatf("undisturbed write of word %0d answered %0d with status %0d", SWEPT_WORD, answered, status));
      return;
    end
    header_cycles = int'(frame_start[base % FRAME_DEPTH] - start);
    old_value = new_value;

    // The last byte is driven 50 ns after the first. The sweep starts with the core already in reset
    // when it arrives and ends four ring cycles after the response header.
    first_ns = 30.0;
    last_ns = (header_cycles + 4) * RING_PERIOD_NS;
    done_count = 0;
    refused_count = 0;
    wrong_count = 0;
    steps = 0;
    for (real offset_ns = first_ns; offset_ns <= last_ns; offset_ns += SWEEP_STEP_NS) begin
      new_value = {$urandom, $urandom};
      if (new_value == old_value) new_value = ~old_value;
      ring_tick();
      fork
        ring_access(1'b1, 1'b1, SWEPT_WORD, new_value, RING_TIMEOUT, 1'b1, answered, status, value);
        begin
          #(offset_ns * 1ns);
          core_reset(RESET_NS);
        end
      join
      core_wait(10);
      ring_access(1'b0, 1'b1, SWEPT_WORD, 64'd0, RING_TIMEOUT, 1'b0, read_answered, read_status, value);
      steps++;

      problem = "";
      if (!read_answered || read_status != DONE)
        problem = $sformatf("read-back answered %0d with status %0d", read_answered, read_status);
      else if (!answered)
        problem = "write not answered";
      else if (status == DONE && value !== new_value)
        problem = $sformatf("status 0 but the word reads %016h, written %016h", value, new_value);
      else if (status == IN_RESET && value !== old_value)
        problem = $sformatf("status 1 but the word reads %016h, old %016h, written %016h", value, old_value, new_value);
      else if (status != DONE && status != IN_RESET)
        problem = $sformatf("status %0d", status);
      else if (value !== old_value && value !== new_value)
        problem = $sformatf("the word reads %016h, neither %016h nor %016h", value, old_value, new_value);

      if (answered && status == DONE) done_count++;
      if (answered && status == IN_RESET) refused_count++;
      if (problem != "") begin
        if (wrong_count == 0) wrong_from_ns = offset_ns;
        wrong_to_ns = offset_ns;
        wrong_count++;
        if (wrong_count <= 4) fail($sformatf("core reset %0.1f ns into a write of word %0d: %s", offset_ns, SWEPT_WORD, problem));
      end
      if (read_answered && read_status == DONE) old_value = value;
    end

    $display("core reset across a write: header after %0d ring cycles, %0d steps from %0.1f to %0.1f ns, %0d done, %0d refused, %0d wrong",
             header_cycles, steps, first_ns, last_ns, done_count, refused_count, wrong_count);
    if (wrong_count > 4)
      fail($sformatf("%0d of %0d steps wrong, with the core reset from %0.1f to %0.1f ns into the write",
                     wrong_count, steps, wrong_from_ns, wrong_to_ns));
    if (done_count == 0 || refused_count == 0)
      fail($sformatf("the write sweep gave %0d done and %0d refused, so it did not span both outcomes", done_count, refused_count));

    ring_retry(1'b1, 1'b1, SWEPT_WORD, saved, 1'b0, status, answered, value);
    check_table(SWEPT_WORD, saved);
  endtask

  // Frames for the next node whose data bytes look like requests to this one: a read of STATUS from
  // byte 3 and a write of 1 to CONTROL from byte 7, which a node counting bytes from a false header
  // would complete with the next frame.
  function automatic logic [127:0] false_header_frame(int number);
    return request_bytes(7'd1, 1'b1, 1'b0, 8'(number), 64'h0100_8000_0001_0000);
  endfunction

  // A ring reset cuts a run of passing frames and ends in the middle of a later one, at each byte of it.
  task automatic ring_reset_in_passing_frames();
    longint starts [PASSING_FRAMES];
    int passed [PASSING_FRAMES];
    int base;
    int index;
    int owner;
    logic [127:0] expected;
    for (int extra = 0; extra < 12 && failures == 0; extra++) begin
      base = frame_total;
      foreach (passed[f]) passed[f] = 0;
      ring_tick();
      fork
        for (int f = 0; f < PASSING_FRAMES; f++) ring_send(false_header_frame(f), 11, 1'b0, starts[f]);
        begin
          #(17.0 * RING_PERIOD_NS * 1ns);
          ring_reset(RESET_NS + extra * RING_PERIOD_NS);
        end
      join
      repeat (60) @(posedge ring_clk);

      for (int i = base; i < frame_total; i++) begin
        index = i % FRAME_DEPTH;
        if (frame_bytes[index][7]) fail($sformatf("response frame %0h on ring_out among passing frames", frame_bytes[index]));
        if (frame_cut[index]) continue;
        owner = -1;
        for (int f = 0; f < PASSING_FRAMES; f++) if (frame_start[index] == starts[f] + 1) owner = f;
        if (owner < 0) begin
          fail($sformatf("frame %0h of %0d bytes on ring_out matches no passing frame", frame_bytes[index], frame_length[index]));
          continue;
        end
        expected = false_header_frame(owner);
        expected[6:0] = 7'd0;
        if (frame_length[index] != 11 || frame_bytes[index] != expected)
          fail($sformatf("frame %0d left as %0h of %0d bytes", owner, frame_bytes[index], frame_length[index]));
        passed[owner]++;
      end
      for (int f = 0; f < PASSING_FRAMES; f++) begin
        if ((f == 0 || starts[f] >= ring_release_cycle + 3) && passed[f] != 1)
          fail($sformatf("frame %0d starting %0d ring cycles after the ring reset ended passed %0d times (reset of %0d cycles)",
                         f, starts[f] - ring_release_cycle, passed[f], 8 + extra));
      end
    end
    check_register(CONTROL, 64'd0);
  endtask

  // Requests cut short upstream, each followed one idle cycle later by a whole request. The cut one
  // gets no response and changes nothing.
  task automatic truncated_requests();
    bit answered;
    logic [1:0] status;
    logic [63:0] value;
    logic [63:0] written;
    logic [127:0] bytes;
    longint start;
    int base;
    int index;
    int waited;

    for (int length = 1; length <= 10 && failures == 0; length++) begin
      written = {$urandom, $urandom};
      base = frame_total;
      ring_send(request_bytes(7'd0, 1'b1, 1'b1, SPARE_WORD, ~written), length, 1'b0, start);
      ring_access(1'b1, 1'b1, SPARE_WORD, written, RING_TIMEOUT, 1'b1, answered, status, value);
      repeat (100) @(posedge ring_clk);
      if (!answered || status != DONE) fail($sformatf("write after a %0d-byte write answered %0d with status %0d", length, answered, status));
      if (frame_total != base + 1) fail($sformatf("%0d responses to a %0d-byte write and a whole one", frame_total - base, length));
      note_table_write(SPARE_WORD, written);
      check_table(SPARE_WORD, written);
    end

    for (int length = 1; length <= 2 && failures == 0; length++) begin
      base = frame_total;
      ring_send(request_bytes(7'd0, 1'b0, 1'b0, RESULT_COUNT, 64'd0), length, 1'b0, start);
      ring_access(1'b0, 1'b0, STATUS, 64'd0, RING_TIMEOUT, 1'b1, answered, status, value);
      repeat (100) @(posedge ring_clk);
      if (!answered || status != DONE || value !== status_word(1'b1, 1'b1, 1'b0, 1'b0, 0))
        fail($sformatf("read of STATUS after a %0d-byte read answered %0d with status %0d and %016h", length, answered, status, value));
      if (frame_total != base + 1) fail($sformatf("%0d responses to a %0d-byte read and a whole one", frame_total - base, length));
    end

    // bytes past the last one that a write needs are ignored
    written = {$urandom, $urandom};
    bytes = request_bytes(7'd0, 1'b1, 1'b1, SPARE_WORD, written);
    bytes[95:88] = 8'hA5;
    base = frame_total;
    ring_send(bytes, 12, 1'b0, start);
    waited = 0;
    while (frame_total == base && waited < RING_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    repeat (100) @(posedge ring_clk);
    index = base % FRAME_DEPTH;
    if (frame_total != base + 1 || frame_length[index] != 3 || frame_bytes[index][7:0] != 8'h80)
      fail($sformatf("%0d responses to a 12-byte write, the first %0h of %0d bytes", frame_total - base, frame_bytes[index], frame_length[index]));
    note_table_write(SPARE_WORD, written);
    check_table(SPARE_WORD, written);

    // a cut frame for another node is passed on as it came
    bytes = request_bytes(7'd2, 1'b1, 1'b0, CONTROL, 64'h0123_4567_89AB_CDEF);
    bytes[127:56] = '0;
    check_pass_through(bytes, 7);
    check_register(CONTROL, 64'd0);
  endtask

  bit steady_stop = 1'b0;

  // Candidates in file order, each sent whole, until steady_stop is set.
  task automatic steady_input();
    int candidate;
    candidate = 0;
    while (!steady_stop) begin
      send_candidates(candidate, candidate, GAPS_NONE);
      candidate = (candidate + 1) % candidate_count;
    end
  endtask

  task automatic wait_idle(int tries, int pause, output bit idle, output logic [63:0] value);
    idle = 1'b0;
    for (int i = 0; i < tries && !idle; i++) begin
      ring_expect(1'b0, 1'b0, STATUS, 64'd0, DONE, value);
      idle = value[0];
      if (!idle) core_wait(pause);
    end
  endtask

  // Decoding disabled, and then a core reset, while the sender keeps offering candidates. IDLE must
  // rise, the table must take writes, and the descriptor held meanwhile decodes with the
  // configuration of the time when decoding is enabled again.
  task automatic table_load_under_traffic();
    start_steady_traffic();
    if (failures != 0) return;
    disable_under_traffic();
    if (failures != 0) return;
    core_reset_under_traffic();
  endtask

  task automatic start_steady_traffic();
    load_case("sizes", 1'b0);
    if (failures != 0) return;
    load_table();
    set_enable(1'b1);
    ready_mode = READY_HIGH;
    steady_stop = 1'b0;
    fork
      steady_input();
    join_none
  endtask

  task automatic disable_under_traffic();
    bit idle;
    logic [63:0] value;
    int beats;

    core_wait(1500);
    set_enable(1'b0);
    wait_idle(40, 500, idle, value);
    if (!idle) begin
      fail($sformatf("IDLE not set after DECODE_ENABLE was cleared with the sender offering (STATUS %016h)", value));
      steady_stop = 1'b1;
      set_enable(1'b1);
      wait_drained(PACE_CYCLES * 12);
      return;
    end
    core_wait(50);
    check_register(STATUS, status_word(1'b1, 1'b1, 1'b0, 1'b0, 0));
    beats = port_beats;
    write_table(SPARE_WORD, 64'h5A5A_0000_FFFF_1234, DONE);
    core_wait(500);
    check_register(STATUS, status_word(1'b1, 1'b1, 1'b0, 1'b0, 0));
    if (port_beats - beats > 2) fail($sformatf("%0d beats taken after IDLE was read", port_beats - beats));
    set_enable(1'b1);
  endtask

  // The configuration is loaded again after the reset with the sender still offering.
  task automatic core_reset_under_traffic();
    bit idle;
    bit answered;
    logic [1:0] status;
    logic [63:0] value;
    int beats;

    core_wait(2000);
    core_reset(RESET_NS);
    ring_retry(1'b0, 1'b0, STATUS, 64'd0, 1'b0, status, answered, value);
    wait_idle(20, 100, idle, value);
    if (!idle) begin
      fail($sformatf("IDLE not set after a core reset with the sender offering (STATUS %016h)", value));
      input_abort = 1'b1;
      steady_stop = 1'b1;
      core_reset(RESET_NS);
      input_abort = 1'b0;
      input_busy = 1'b0;
      load_configuration();
      return;
    end
    beats = port_beats;
    load_configuration();
    check_register(STATUS, status_word(1'b1, 1'b1, 1'b0, 1'b0, 0));
    if (port_beats - beats > 2) fail($sformatf("%0d beats taken during the configuration load", port_beats - beats));
    set_enable(1'b1);
    core_wait(2000);
    steady_stop = 1'b1;
    wait_drained(PACE_CYCLES * 12);
    check_counters();
  endtask

  // MAIN
  bit plain_decode = 1'b0;          // one call of decode_case serves the sizes, shapes, early and ties runs

  initial begin
    bit sizes;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    foreach (table_shadow[i]) table_shadow[i] = '0;
    idle_input();
    ring_in_data = '0;

    // both resets at their minimum length
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS * 1ns);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_wait(20);
    checking = 1'b1;

    case (test_name)
      "full_load": begin watchdog_ns = 200.0e3; test_full_load(); end
      "partial_load": begin watchdog_ns = 200.0e3; test_partial_load(); end
      "idle": begin watchdog_ns = 150.0e3; test_idle(); end
      "sizes": begin watchdog_ns = 400.0e3; plain_decode = 1'b1; end
      "shapes", "early", "ties": begin watchdog_ns = 200.0e3; plain_decode = 1'b1; end
      "errors": begin watchdog_ns = 400.0e3; test_errors(); end
      "ring": begin watchdog_ns = 400.0e3; test_ring(); end
      "resets": begin watchdog_ns = 800.0e3; test_resets(); end
      "reset_random": begin watchdog_ns = 400.0e3; test_reset_random(); end
      "queue": begin watchdog_ns = 300.0e3; test_queue(); end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    if (plain_decode) begin
      sizes = test_name == "sizes";
      decode_case(test_name, sizes ? GAPS_RANDOM : GAPS_NONE, sizes ? READY_RANDOM : READY_HIGH, sizes ? 60 : 100);
    end

    core_wait(10);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed in test %s", failures, test_name);
    $finish;
  end

endmodule
