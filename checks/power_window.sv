// Activity dump of one window of the testbench
`timescale 1ns / 1ps

module power_window;

  lmr_tb tb ();

  // Dump the design from the window's start and end the run at its end
  initial begin
    real start_ns;
    real end_ns;
    string file;
    if (!$value$plusargs("power_start_ns=%f", start_ns) || !$value$plusargs("power_end_ns=%f", end_ns)
        || !$value$plusargs("power_file=%s", file)) begin
      $display("POWER no window given: the run goes on to its end with no dump");
    end else begin
      $display("POWER window %0.1f to %0.1f ns into %s", start_ns, end_ns, file);
      #(start_ns);
      $dumpfile(file);
      $dumpvars(0, tb.dut);
      #(end_ns - start_ns);
      $display("POWER window done at %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule
