diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -81,6 +81,9 @@
             acknowledged, and that acknowledge still outstanding when a later
             sweep starts, with the word clock started before, during and after
             the later sweep's first load
+wclk_stop   one module's word clock stopped for 250 to 410 cycles in the search,
+            the check, the wait for SDM and data mode, and run again without a
+            word reset, then once with one
 ==========  ======================================================================
 
 Review findings
@@ -118,6 +121,9 @@
 R2-5     ``sweep_accumulate_saturate_module_mask``,
          ``sweep_replace_after_accumulate_window_code_4``
 R2-6     ``ring_busy_retry``
+C-3      ``word_clock_stop_in_search``, ``word_clock_stop_in_check``,
+         ``word_clock_stop_waiting_for_sdm``, ``word_clock_stop_waiting_for_sdm_module_0``,
+         ``word_clock_stop_in_data_mode``, ``word_clock_stop_in_check_word_reset``
 =======  =================================================================================
 
 The directed tests from *Protocol models* are these cases: the late
@@ -131,6 +137,26 @@
 ``idle_sideband_refused_then_exit`` (late ``REPAIR_NACK`` in idle) and
 ``idle_enter_flit_zero_after_sdm``.
 
+Word clock stopped outside idle
+-------------------------------
+
+The ``wclk_stop`` cases follow *Poitiers-D2D interface*, section "Word
+clock stopped outside idle". Each case starts in data mode, forces an
+alignment through ``CONTROL`` [0] and stops one module's word clock 8 cycles
+after ``ALIGN_START`` is taken (search), 100 cycles after it (check), or when
+the partner takes ``ALIGN_DONE`` (wait for SDM). The data mode case stops it
+once 16 flits have arrived. The clock runs again after 250 to 410 cycles at a
+new phase. While it is stopped no ``ALIGN_REQ`` may leave. Without a word
+reset the first flit must arrive within 2 x (531 + 192) + 64 = 1,510 cycles of
+the restart, after at most two ``ALIGN_REQ``. With a word reset it must arrive
+within 531 + 192 + 64 = 787 cycles of the reset's end, after one
+``ALIGN_REQ``. The 192 cycles per attempt are this partner's answers:
+``ALIGN_START`` one frame after ``ALIGN_REQ``, and SDM at the first frame
+boundary after ``ALIGN_DONE``, each with the link's latency. After the
+recovery 64 flits must follow in order in the same alignment, with ``ERRORS``
+[7:0] and [23:20] clear. A case that misses the bound restarts the buffer with
+a word reset, so that the next case starts in data mode.
+
 Offset acknowledge after a time-out
 -----------------------------------
 
diff -ruN a/tb/lmr_tb.sv b/tb/lmr_tb.sv
--- a/tb/lmr_tb.sv
+++ b/tb/lmr_tb.sv
@@ -2030,7 +2030,8 @@
       "ring",
       "ebuf",
       "skew",
-      "phase": run_go = 1'b1;
+      "phase",
+      "wclk_stop": run_go = 1'b1;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
@@ -2119,6 +2120,14 @@
     end
   end
 
+  initial begin
+    wait (run_go);
+    if (test_name == "wclk_stop") begin
+      run_word_clock_stop();
+      finish_run();
+    end
+  end
+
   // ---------------------------------------------------------------------------------------------
   // Helpers shared by the runs
   // ---------------------------------------------------------------------------------------------
@@ -4480,4 +4489,162 @@
     case_end();
   endtask
 
+  // ---------------------------------------------------------------------------------------------
+  // Run: wclk_stop
+  // ---------------------------------------------------------------------------------------------
+
+  // Steps at which a word clock stops
+  localparam int STOP_IN_SEARCH = 0;
+  localparam int STOP_IN_CHECK = 1;
+  localparam int STOP_IN_SDM_WAIT = 2;
+  localparam int STOP_IN_DATA = 3;
+
+  // Cycles from ALIGN_START to a stop in the search and in the check. The first marker after
+  // ALIGN_START reaches the search about 25 cycles later, and the check then waits for two frame
+  // boundaries.
+  localparam int SEARCH_STOP_DELAY = 8;
+  localparam int CHECK_STOP_DELAY = 100;
+
+  // Recovery bounds in core cycles. Without a word reset the attempt in progress can still fail
+  // before the next one reaches data mode, and with one the next attempt must. An attempt is 256
+  // cycles of search, 3 for the offsets and 272 of check, plus this partner's answers to
+  // ALIGN_REQ and ALIGN_DONE, and the loss reset and the buffers' restart take up to 64 cycles.
+  localparam int ATTEMPT_CYCLES = 256 + 3 + 272;
+  localparam int RESTART_CYCLES = 64;
+  localparam int PARTNER_CYCLES = 2 * FRAME_WORDS + 64;
+  localparam int RECOVERY_BOUND = 2 * (ATTEMPT_CYCLES + PARTNER_CYCLES) + RESTART_CYCLES;
+  localparam int RESET_RECOVERY_BOUND = ATTEMPT_CYCLES + PARTNER_CYCLES + RESTART_CYCLES;
+
+  // ALIGN_START messages taken by the block
+  int align_starts_taken;
+
+  always @(posedge core_clk)
+    if (sb_rx_valid && sb_rx_ready === 1'b1 && sb_rx_data[63:56] == OP_ALIGN_START)
+      align_starts_taken++;
+
+  task automatic run_word_clock_stop();
+    bring_up(0.15, 0.4, 0.65, 0.9);
+
+    case_begin("word_clock_stop_in_search", "C-3");
+    word_clock_stop_at(STOP_IN_SEARCH, 1, 300, 0.35, 1'b0);
+    case_end();
+
+    case_begin("word_clock_stop_in_check", "C-3");
+    word_clock_stop_at(STOP_IN_CHECK, 2, 250, 0.8, 1'b0);
+    case_end();
+
+    case_begin("word_clock_stop_waiting_for_sdm", "C-3");
+    word_clock_stop_at(STOP_IN_SDM_WAIT, 3, 333, 0.1, 1'b0);
+    case_end();
+
+    case_begin("word_clock_stop_waiting_for_sdm_module_0", "C-3");
+    word_clock_stop_at(STOP_IN_SDM_WAIT, 0, 270, 0.6, 1'b0);
+    case_end();
+
+    case_begin("word_clock_stop_in_data_mode", "C-3");
+    word_clock_stop_at(STOP_IN_DATA, 0, 410, 0.55, 1'b0);
+    case_end();
+
+    // The same stop in the check, followed by a word reset once the clock runs
+    case_begin("word_clock_stop_in_check_word_reset", "C-3");
+    word_clock_stop_at(STOP_IN_CHECK, 2, 250, 0.8, 1'b1);
+    case_end();
+  endtask
+
+  // Stop module k's word clock at one step of an alignment, or in data mode, for a number of its
+  // cycles, and run it again at a new phase, with or without a word reset. No ALIGN_REQ may leave
+  // while the clock is stopped. The link must be back in data mode within the bound, after at most
+  // two ALIGN_REQ (one after a word reset), and stay there with every flit in order and no elastic
+  // buffer error.
+  task automatic word_clock_stop_at(input int step, input int k, input int cycles, input real phase,
+                                    input bit word_reset);
+    int starts;
+    int dones;
+    int requests;
+    int bound;
+    longint restarted;
+    longint waited;
+    logic [31:0] errors;
+    bit back;
+
+    // Start from a clean stream, and force an alignment for the three alignment steps
+    clear_errors();
+    wait_flits(16, 400);
+    starts = align_starts_taken;
+    dones = msg_count[OP_ALIGN_DONE];
+    if (step != STOP_IN_DATA) begin
+      ring_write(REG_CONTROL, 32'h1);
+      waited = 0;
+      while (align_starts_taken == starts && waited < 2000) begin
+        @(posedge core_clk);
+        waited++;
+      end
+      if (align_starts_taken == starts)
+        fail("bench: no ALIGN_START taken after a forced alignment");
+      if (step == STOP_IN_SEARCH)
+        wait_cycles(SEARCH_STOP_DELAY);
+      if (step == STOP_IN_CHECK)
+        wait_cycles(CHECK_STOP_DELAY);
+      if (step == STOP_IN_SDM_WAIT)
+        expect_message(OP_ALIGN_DONE, dones, 1000, "ALIGN_DONE of the forced alignment");
+      else if (msg_count[OP_ALIGN_DONE] != dones)
+        fail("bench: ALIGN_DONE left before the stop, so the stop missed its step");
+    end
+
+    // Stop the word clock, then run it again
+    mark_link();
+    disturbed_until = $realtime + real'(cycles) + 100.0;
+    $display("  module %0d word clock stopped at %0.1f ns for %0d cycles", k, $realtime, cycles);
+    requests = msg_count[OP_ALIGN_REQ];
+    wclk_stop(k);
+    wait_cycles(cycles);
+
+    // The attempt in progress has failed by now, and the top must wait for this partition's
+    // sts_running, which its buffer cannot show before the clock runs
+    if (msg_count[OP_ALIGN_REQ] != requests)
+      fail($sformatf("module %0d: %0d ALIGN_REQ sent while its word clock was stopped, before its buffer could restart",
+                     k, msg_count[OP_ALIGN_REQ] - requests));
+    requests = msg_count[OP_ALIGN_REQ];
+    wclk_start(k, phase);
+    if (word_reset)
+      word_reset_pulse(k, 8.0);
+    restarted = core_cycle;
+    bound = word_reset ? RESET_RECOVERY_BOUND : RECOVERY_BOUND;
+    if (word_reset)
+      $display("  module %0d word clock running again at %0.1f ns, word reset ended", k, $realtime);
+    else
+      $display("  module %0d word clock running again at %0.1f ns, no word reset", k, $realtime);
+
+    // Wait for the first flit of a new alignment
+    back = 1'b0;
+    while (!back && core_cycle - restarted < bound) begin
+      @(posedge core_clk);
+      back = sb_epoch == tx_epoch && sb_epoch > link_mark && sb_in_epoch >= 1;
+    end
+    if (!back) begin
+      ring_read(REG_ERRORS, errors);
+      fail($sformatf("module %0d: link not back in data mode %0d cycles after its word clock ran again (bound %0d): %0d ALIGN_REQ since, ERRORS %08h (overflow %h, underflow %h, %0d alignment failures)",
+                     k, core_cycle - restarted, bound, msg_count[OP_ALIGN_REQ] - requests, errors,
+                     errors[3:0], errors[7:4], errors[23:20]));
+
+      // Restart the buffer with a word reset, so that the next case starts in data mode
+      mark_link();
+      word_reset_pulse(k, 8.0);
+      wait_link(8, 6000, "word reset after the stopped word clock");
+      return;
+    end
+    $display("  back in data mode %0d cycles after the word clock ran again, %0d ALIGN_REQ since (bound %0d)",
+             core_cycle - restarted, msg_count[OP_ALIGN_REQ] - requests, bound);
+    if (msg_count[OP_ALIGN_REQ] - requests > (word_reset ? 1 : 2))
+      fail($sformatf("module %0d: %0d ALIGN_REQ before data mode, at most %0d allowed", k,
+                     msg_count[OP_ALIGN_REQ] - requests, word_reset ? 1 : 2));
+
+    // Check the stream after the recovery
+    clear_errors();
+    wait_flits(64, 400);
+    if (sb_epoch != tx_epoch)
+      fail($sformatf("module %0d: the link realigned again after the recovery", k));
+    check_errors(32'h0, 32'h00F0_00FF, "after the recovery");
+  endtask
+
 endmodule
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -8,3 +8,4 @@
 +test=ebuf
 +test=skew
 +test=phase
++test=wclk_stop
