// Four-state check that no control output of the decoder is unknown after reset.
`timescale 1ns/1ps

module reset_four_state_tb;

  // TIMES
  localparam real CORE_HALF_NS = 0.588;
  localparam real RING_HALF_NS = 2.5;
  localparam real RING_PHASE_NS = 1.37;       // keeps the ring edges off the core edges
  localparam real UNKNOWN_NS = 10.3;          // resets and inputs unknown before the reset asserts
  localparam real RESET_NS = 40.0;
  localparam int SETTLE_EDGES = 3;
  localparam int RESET_EDGES = 3;
  localparam int CORE_CYCLES = 800;

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic llr_in_valid = 1'bx;
  logic llr_in_ready;
  logic llr_in_first = 1'bx;
  logic [95:0] llr_in_data = 'x;
  logic dci_out_valid;
  logic dci_out_ready = 1'bx;
  logic dci_out_first;
  logic dci_out_last;
  logic [63:0] dci_out_data;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'bx;
  logic ring_in_valid = 1'bx;
  logic [7:0] ring_in_data = 'x;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'bx;
  logic [15:0] scan_in = 'x;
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

  // CLOCKS
  initial forever #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // STIMULUS
  // Data inputs stay unknown for the whole run, because the interface gives them no meaning while
  // their valid is low. Valid, ready and scan_en are unknown until both resets are released.
  logic in_reset = 1'b0;
  logic released = 1'b0;

  initial begin
    #(UNKNOWN_NS);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    in_reset = 1'b1;

    #(RESET_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    llr_in_valid = 1'b0;
    dci_out_ready = 1'b1;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    in_reset = 1'b0;
    released = 1'b1;
  end

  // RESULT BOOK-KEEPING
  localparam int CHECK_COUNT = 9;
  localparam int DATA_COUNT = 2;

  string check_name [CHECK_COUNT] = '{
    "llr_in_ready unknown after release",
    "dci_out_valid not 0 after release",
    "dci_out_first unknown after release",
    "dci_out_last unknown after release",
    "ring_out_valid not 0 after release",
    "scan_out not 0 after release",
    "llr_in_ready not 0 in reset",
    "dci_out_valid not 0 in reset",
    "ring_out_valid not 0 in reset"
  };
  string data_name [DATA_COUNT] = '{"dci_out_data", "ring_out_data"};
  int check_bad [CHECK_COUNT];
  real check_first [CHECK_COUNT];
  logic [15:0] check_value [CHECK_COUNT];
  int data_unknown [DATA_COUNT];
  int core_samples = 0;
  int ring_samples = 0;
  int reset_samples = 0;
  int ring_reset_samples = 0;

  task automatic mark(input int index, input logic bad, input logic [15:0] value);
    if (bad) begin
      if (check_bad[index] == 0) begin
        check_first[index] = $realtime;
        check_value[index] = value;
      end
      check_bad[index]++;
    end
  endtask

  // RESET LEVELS
  // llr_in_ready, dci_out_valid and ring_out_valid must be low from the third edge of their clock
  // after the reset falls until the reset pins rise, since the synchronizers sample the pins.
  int core_reset_edges = 0;
  int ring_reset_edges = 0;

  always @(posedge core_clk) if (in_reset) core_reset_edges++;
  always @(posedge ring_clk) if (in_reset) ring_reset_edges++;

  always @(negedge core_clk) begin
    if (in_reset && core_reset_edges >= RESET_EDGES) begin
      reset_samples++;
      mark(6, llr_in_ready !== 1'b0, 16'(llr_in_ready));
      mark(7, dci_out_valid !== 1'b0, 16'(dci_out_valid));
    end
  end

  always @(negedge ring_clk) begin
    if (in_reset && ring_reset_edges >= RESET_EDGES) begin
      ring_reset_samples++;
      mark(8, ring_out_valid !== 1'b0, 16'(ring_out_valid));
    end
  end

  // CORE OUTPUTS AFTER RELEASE
  // With no candidate and no request offered, dci_out_valid and ring_out_valid must stay low.
  int core_edges = 0;

  always @(posedge core_clk) if (released) core_edges++;

  always @(negedge core_clk) begin
    if (released && core_edges >= SETTLE_EDGES) begin
      core_samples++;
      mark(0, $isunknown(llr_in_ready), 16'(llr_in_ready));
      mark(1, dci_out_valid !== 1'b0, 16'(dci_out_valid));
      mark(2, $isunknown(dci_out_first), 16'(dci_out_first));
      mark(3, $isunknown(dci_out_last), 16'(dci_out_last));
      mark(5, scan_out !== 16'h0000, scan_out);
      if ($isunknown(dci_out_data)) data_unknown[0]++;
    end
  end

  // RING OUTPUTS AFTER RELEASE
  int ring_edges = 0;

  always @(posedge ring_clk) if (released) ring_edges++;

  always @(negedge ring_clk) begin
    if (released && ring_edges >= SETTLE_EDGES) begin
      ring_samples++;
      mark(4, ring_out_valid !== 1'b0, 16'(ring_out_valid));
      if ($isunknown(ring_out_data)) data_unknown[1]++;
    end
  end

  // VERDICT
  initial begin
    int failures;

    wait (released);
    repeat (CORE_CYCLES + SETTLE_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    #0.01;

    $display("inputs: resets, valids, dci_out_ready and scan_en X for %0.1f ns, resets low for %0.1f ns",
             UNKNOWN_NS, RESET_NS);
    $display("inputs: after release llr_in_valid 0, dci_out_ready 1, ring_in_valid 0, scan_en 0");
    $display("inputs: llr_in_first, llr_in_data, ring_in_data and scan_in X throughout");
    $display("samples: %0d core_clk and %0d ring_clk cycles after release, %0d and %0d in reset",
             core_samples, ring_samples, reset_samples, ring_reset_samples);

    failures = 0;
    if (core_samples < CORE_CYCLES || ring_samples < CORE_CYCLES / 5 || reset_samples < 28
        || ring_reset_samples < 5) begin
      $display("error: fewer samples than planned, the clocks or the reset sequence did not run");
      failures++;
    end

    for (int i = 0; i < CHECK_COUNT; i++) begin
      if (check_bad[i] > 0) begin
        $display("failed: %s in %0d sampled cycles, first at %0.3f ns with %0b",
                 check_name[i], check_bad[i], check_first[i], check_value[i]);
        failures++;
      end
    end

    // The interface gives no value for data outputs while valid is low, so these are not judged.
    for (int i = 0; i < DATA_COUNT; i++) begin
      if (data_unknown[i] > 0)
        $display("note: %s unknown in %0d sampled cycles while its valid was low (not judged)",
                 data_name[i], data_unknown[i]);
    end

    if (failures == 0) begin
      $display("RESET FOUR STATE PASS");
      $finish;
    end
    $display("RESET FOUR STATE FAIL");
    $fatal(1, "%0d reset four-state checks failed", failures);
  end

endmodule
