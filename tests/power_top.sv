// Power-analysis top that dumps the decoder's activity over one bench window.
module power_top;

  polar_decoder_tb tb ();

  string dump_file;
  real from_ns;
  real to_ns;

  // Functional mode, whatever the bench does with the scan enable.
  initial force tb.scan_en = 1'b0;

  initial begin
    if ($value$plusargs("power_vcd=%s", dump_file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)) begin
        $display("BENCH FAIL: power window not given");
        $finish;
      end
      #(from_ns * 1ns);
      $dumpfile(dump_file);
      $dumpvars(0, tb.dut);

      // The simulator ignores $dumpoff, so the dump is cut at the window's end afterwards.
      #((to_ns - from_ns) * 1ns);
      $dumpflush;
    end
  end

endmodule
