diff --git a/tb/README.rst b/tb/README.rst
index 8f1db24..94e9dea 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -140,6 +140,223 @@ adaptations have a linear error to remove. The error must fall by at least
 6 dB in test=workload and by at least 3 dB for each step in test=two_steps.
 These limits are the bench's own.
 
+START near the end of BUSY
+--------------------------
+
+The START placements put a CTRL write of START in given core_clk cycles
+around the end of BUSY. A START executed while BUSY is 1 must start nothing,
+and one executed once BUSY is 0 must start exactly one adaptation. Sign-off
+runs the placements at the end of test=reset_core, and test=start_busy runs
+them alone after the start of the bench.
+
+The STEP_CHANGED ending needs LOADED at 0, and the counts start from
+ADAPT_COUNT 0 with EVENTS clear and the sequencer idle. test=reset_core ends
+in that state, because its last core reset is followed by a check of every
+reset value. The latency table is measured afresh before the placements.
+
+The placements use uniform random traffic at N_CORR = 16, LAG_OFFSET = 380
+and MU_SHIFT = 31. At that shift every update rounds to zero, so step 3 keeps
+the identity set. The amplifier fraction is set to the phase of fb_clk_i
+after dac_clk_o, so that the correlation peak falls on one lag. With the
+fraction near half a sample, a noise lag reached a window edge with one seed
+in 40.
+
+BUSY ends a fixed number of cycles after a reference cycle, which depends on
+how the adaptation ends.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Ending
+     - Made by
+     - Reference
+     - Phase in the last busy cycle
+   * - DONE
+     - START
+     - capture start, from the STATUS polls
+     - UPDATE
+   * - STEP_CHANGED
+     - START while STATUS.LOADED is 0, before any load since the reset
+     - the boundary at which the capture starts
+     - CAPTURE
+   * - FB_RESET
+     - a feedback reset of minimum length in the capture
+     - the cycle of the assertion
+     - CAPTURE
+   * - SLIP
+     - fb_clk_i stopped in the capture, so the FIFO runs dry
+     - the cycle of the stop
+     - CAPTURE
+   * - FIFO_TIMEOUT
+     - START with fb_clk_i stopped
+     - the first boundary after the flush
+     - FLUSH
+   * - LAG_EDGE
+     - LAG_OFFSET puts the peak on the window edge beyond which its
+       stronger neighbour lies
+     - capture start
+     - ALIGN
+
+STATUS polls through one adaptation bound the end of BUSY to about 20
+cycles. Timed STATUS reads in the next ones halve that range until one read
+has shown the last busy cycle and another the first idle cycle. The START
+placements follow, one in each adaptation.
+
+Every timed access is placed between two BLOCK_COUNT reads 24 apb_clk edges
+before and after it. That spacing is 54 core_clk cycles and 6 ps, and a later
+apb_clk edge never executes earlier. When both reads land 54 cycles from the
+target, the access between them therefore executed in the target cycle. A
+write is taken to execute with the latency of a read, because the request,
+address, data and direction cross together. An access whose reads miss is
+discarded and placed again. The bench's clock generator keeps its edge times
+while fb_clk_i is stopped, so the clock is released between a falling and a
+rising slot. A release at another slot turns its phase by half a period,
+which moved the SLIP by one cycle.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Placement, in cycles from the first idle cycle
+     - Ending
+     - Expected
+   * - -4 to -1 (-1 is the last busy cycle)
+     - DONE
+     - STATUS reads IDLE just after. Once the sequencer has settled, no
+       EVENTS flag is set and ADAPT_COUNT is unchanged.
+   * - 0 to 2
+     - DONE
+     - STATUS reads LATCH or FLUSH just after. The adaptation started
+       carries the next placement and ends with DONE alone.
+   * - -1
+     - each abort
+     - as for -4 to -1
+
+Every adaptation and abort must end with its own EVENTS flag alone, and
+ADAPT_COUNT must count the adaptations that ended with DONE. A SLIP must also
+leave UNDERFLOW in FIFO_STATUS. At the end STATUS must be idle, EVENTS clear
+and step 3's words still the identity.
+
+The results below are from seed 1 (+verilator+seed+1, as in sign-off) on the
+RTL in which a CTRL write sets START only while BUSY is 0, and on the RTL of
+release 1.0. Verilator was built as under Running. The wall times are from
+the shared build machine, so the instruction counts under
+``valgrind --tool=callgrind`` are the steadier measure of cost.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Run
+     - RTL
+     - Simulator
+     - Simulated time
+     - Wall time
+     - Result
+   * - test=reset_core without the placements
+     - START gated by BUSY
+     - Verilator 5.046
+     - 0.66 ms
+     - 1.5 s
+     - BENCH PASS
+   * - test=reset_core
+     - START gated by BUSY
+     - Verilator 5.046
+     - 3.89 ms
+     - 8.5 s
+     - BENCH PASS
+   * - test=start_busy
+     - START gated by BUSY
+     - Verilator 5.046
+     - 3.18 ms
+     - 6.5 s
+     - BENCH PASS
+   * - test=reset_core without the placements
+     - START gated by BUSY
+     - the team's simulator (tools/README.rst)
+     - 0.66 ms
+     - 2.1 s with its compile
+     - BENCH PASS
+   * - test=reset_core
+     - START gated by BUSY
+     - the team's simulator
+     - 3.78 ms
+     - 4.0 s with its compile
+     - BENCH PASS
+   * - test=start_busy
+     - START gated by BUSY
+     - the team's simulator
+     - 2.93 ms
+     - 3.0 s with its compile
+     - BENCH PASS
+   * - test=reset_core
+     - release 1.0
+     - Verilator 5.046
+     - 4.45 ms
+     - 8.7 s
+     - BENCH FAIL, 6 errors
+   * - test=start_busy
+     - release 1.0
+     - Verilator 5.046
+     - 4.18 ms
+     - 8.3 s
+     - BENCH FAIL, 6 errors
+
+Under callgrind, on the model that sign-off builds, test=reset_core took
+31.8·10^9 instructions with the placements and 5.6·10^9 without them. The
+twelve runs took 144.7·10^9 against 118.5·10^9, so test=reset_core is now the
+longest run, ahead of test=update_race (28.6·10^9). In
+``signoff run ... -j 4 --only design,bench`` test=reset_core took 6.1 s and
+9.3 s in two runs against 1.1 s and 1.4 s without the placements, and the
+twelve runs took 28.0 s and 39.9 s together against 23.1 s and 35.7 s. Each
+pair was taken one run after the other, at a different load of the shared
+machine. A third run with the placements took 43.8 s, and sign-off then noted
+that the runs passed 40 s.
+
+The placements cost about the same in any run that ends in the reset state,
+because they use nothing else of it. Two scratch copies of the bench (not
+committed) ran them at the end of test=cases and of test=update_race, each
+after a minimum core reset and a check of the reset values. Over the seeds 1
+to 40 in the team's simulator the placements took 3.16 ms of simulated time
+on average in test=reset_core, 3.27 ms in test=update_race and 3.32 ms in
+test=cases. The spread comes from the number of timed STATUS reads that the
+search for the last busy cycle needs. test=reset_core also needs no core
+reset of its own. In test=cases the LAG_EDGE
+abort ended with DONE with the seeds 8 and 9 until fb_clk_i was stopped
+again and released at a rising slot before the placements. Its FIFO_TIMEOUT
+step releases the clock at any slot, which can turn the phase of fb_clk_i by
+half a period, while the amplifier fraction is set from the phase at the
+start of the run. A host that stops fb_clk_i needs the same release.
+
+BUSY fell 11,331 cycles after the capture start at the end of an adaptation,
+at the capture start after STEP_CHANGED, 2 cycles after the feedback reset,
+9 or 10 cycles after fb_clk_i stopped (by the seed's phase of fb_clk_i),
+2,047 cycles after the first boundary after the flush for FIFO_TIMEOUT, and
+3,113 cycles after the capture start for LAG_EDGE. test=reset_core passed
+with the seeds 1 to 12 in Verilator. In the team's simulator the placements
+passed in it with the seeds 1 to 40, and the run failed with the seeds 8, 19,
+21 and 39 only by errors of its own that come before the placements and
+occur without them as well. test=start_busy passed with the seeds 1 to 60 in
+the team's simulator and 1 to 12 in Verilator.
+
+On the RTL of release 1.0 every seed failed at the last busy cycle of each
+ending and nowhere else in the placements: 1 to 6 in Verilator for both runs, 1 to 12 in the
+team's simulator for test=reset_core and 1 to 30 for test=start_busy. A
+START 2 to 4 cycles before BUSY fell was ignored there too. With seed 1 in
+Verilator test=start_busy printed::
+
+    ERROR START in the last busy cycle of a STEP_CHANGED abort (cycle 20536) started an adaptation: STATUS 00000005 (FLUSH) just after it, then EVENTS STEP_CHANGED and ADAPT_COUNT 0, expected IDLE, no event and ADAPT_COUNT 0
+    ERROR START in the last busy cycle of an adaptation (cycle 136315) started an adaptation: STATUS 00000635 (FLUSH) just after it, then EVENTS DONE and ADAPT_COUNT 10, expected IDLE, no event and ADAPT_COUNT 9
+    ERROR START in the last busy cycle of an FB_RESET abort (cycle 223956) started an adaptation: STATUS 00000235 (FLUSH) just after it, then EVENTS DONE and ADAPT_COUNT 16, expected IDLE, no event and ADAPT_COUNT 15
+    ERROR START in the last busy cycle of a SLIP abort (cycle 250594) started an adaptation: STATUS 00000235 (FLUSH) just after it, then EVENTS DONE and ADAPT_COUNT 17, expected IDLE, no event and ADAPT_COUNT 16
+    ERROR START in the last busy cycle of a FIFO_TIMEOUT abort (cycle 301111) started an adaptation: STATUS 00000235 (FLUSH) just after it, then EVENTS DONE and ADAPT_COUNT 18, expected IDLE, no event and ADAPT_COUNT 17
+    ERROR START in the last busy cycle of a LAG_EDGE abort (cycle 371809) started an adaptation: STATUS 00000235 (FLUSH) just after it, then EVENTS LAG_EDGE and ADAPT_COUNT 18, expected IDLE, no event and ADAPT_COUNT 18
+
+test=reset_core printed the same six lines with other cycle numbers, the
+first at cycle 73461.
+
+An adaptation started after STEP_CHANGED or LAG_EDGE ends in the same abort,
+so ADAPT_COUNT stays and the abort's flag is set again. The other four ran to
+DONE and counted one more adaptation than expected.
+
 Runs
 ----
 
@@ -175,7 +392,8 @@ Runs
        ID, each followed by an access in the first apb_clk cycle after the
        release and by a FIFO_STATUS read (no flag, not running, LEVEL at most
        3). The FIFO pointers stand at a different place at each of these 90
-       resets.
+       resets. The run ends with the START placements (see START near the
+       end of BUSY).
      - R3, R9
    * - test=reset_fb
      - Feedback reset in the capture (FB_RESET, registers and APB untouched,
@@ -245,6 +463,15 @@ Runs
        run checks the reads of ALIGN_A and ALIGN_B in ALIGN against their
        reset value 0.
      - R2, C1, C3, C4, C5
+   * - test=start_busy
+     - The START placements alone, which sign-off runs at the end of
+       test=reset_core. START is written in each of the cycles from 4 before
+       to 2 after BUSY falls at the end of an adaptation, and in the last
+       busy cycle of a STEP_CHANGED, FB_RESET, SLIP, FIFO_TIMEOUT and
+       LAG_EDGE abort. The cycle of each write is confirmed by BLOCK_COUNT
+       reads, and the end of BUSY is located with timed STATUS reads (see
+       START near the end of BUSY).
+     - none
 
 Every run has a watchdog on its total time and on each step, and ends with
 BENCH PASS or with BENCH FAIL and the first error.
@@ -260,7 +487,8 @@ time on the shared machine, so the two totals do not compare. Under
 ``valgrind --tool=callgrind`` with seed 1 the twelve runs took 124.5·10^9
 instructions, against 122.1·10^9 for the previous bench. test=cases grew from
 11.1·10^9 to 18.9·10^9 and test=update_race fell from 40.0·10^9 to
-30.2·10^9.
+30.2·10^9. These figures do not include the START placements at the end of
+test=reset_core, whose cost is given under START near the end of BUSY.
 
 .. list-table::
    :header-rows: 1
@@ -478,6 +706,12 @@ Not covered
 - The linearization figures are the bench's measure at the amplifier model,
   not a requirement, and their limits are the bench's own.
 - Timing. Every check runs with zero delays.
+- START in the last busy cycle of a STEP_CHANGED caused by a POWER_STEP
+  write. That abort ends within two cycles of its write, and one APB master
+  cannot execute a START so soon after it. The START placements put it at
+  the end of the STEP_CHANGED that LOADED at 0 gives at the capture start.
+- START in the cycles before and after the end of an abort other than its
+  last busy cycle, and at the end of an FB_RESET or SLIP that comes in FLUSH.
 - Two mutants of the control draw survive, and neither changes what the
   specification defines at the ports. With tap_last_q[3] stuck at 0,
   dpd_align shifts its tap register once more after the fourth tap of a
@@ -513,7 +747,9 @@ twelve with ``signoff run signoff/dpd.toml --only design,bench``.
 
 Utility tasks with many callers run in processes of their own behind a short
 handshake. Verilator inlines every task call, and with the calls inlined the
-bench took over half an hour to compile.
+bench took over half an hour to compile. The START placements step through
+clock edges rather than wait on apb_edges or cycle, because with such a wait
+every run of the bench took about a third more instructions in Verilator.
 
 Reference package
 -----------------
diff --git a/tb/dpd_tb.sv b/tb/dpd_tb.sv
index 2a8ab7f..858e7bc 100644
--- a/tb/dpd_tb.sv
+++ b/tb/dpd_tb.sv
@@ -1936,6 +1936,7 @@ module dpd_tb;
       "offset_slip": run_offset_slip();
       "two_steps":   run_two_steps();
       "cases":       run_cases();
+      "start_busy":  run_start_busy();
       default:       error($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tb/dpd_tb_runs.svh b/tb/dpd_tb_runs.svh
index 4f272b1..76c9d98 100644
--- a/tb/dpd_tb_runs.svh
+++ b/tb/dpd_tb_runs.svh
@@ -547,6 +547,13 @@
       expect_fifo_drained($sformatf("core reset %0d cycles into a read", delay));
     end
     expect_reset_values("after the sweeps");
+
+    // START placements from the reset state
+    step("START placements after the sweeps");
+    clear_calibration();
+    calibrate(12);
+    run_limit = $realtime + 8.0e6;
+    start_busy_placements();
   endtask
 
   task automatic run_reset_fb();
@@ -1426,6 +1433,542 @@
     checked_adaptation(1, result, done);
   endtask
 
+  // START around the end of BUSY
+  localparam int ENDING_DONE         = 0;
+  localparam int ENDING_STEP_CHANGED = 1;
+  localparam int ENDING_FB_RESET     = 2;
+  localparam int ENDING_SLIP         = 3;
+  localparam int ENDING_FIFO_TIMEOUT = 4;
+  localparam int ENDING_LAG_EDGE     = 5;
+
+  localparam int TRIAL_COARSE = 0;
+  localparam int TRIAL_PROBE  = 1;
+  localparam int TRIAL_PLACE  = 2;
+
+  localparam int BRACKET_EDGES = 24;
+  localparam int BUSY_LAG_OFFSET = 380;
+
+  longint busy_expected_count = 0;
+  bit     busy_running = 1'b0;
+  longint busy_bracket_cycles = 0;
+  int     busy_peak = -1;
+  longint busy_fraction = 0;
+
+  function automatic string ending_name(int ending);
+    case (ending)
+      ENDING_DONE:         return "an adaptation";
+      ENDING_STEP_CHANGED: return "a STEP_CHANGED abort";
+      ENDING_FB_RESET:     return "an FB_RESET abort";
+      ENDING_SLIP:         return "a SLIP abort";
+      ENDING_FIFO_TIMEOUT: return "a FIFO_TIMEOUT abort";
+      default:             return "a LAG_EDGE abort";
+    endcase
+  endfunction
+
+  function automatic logic [31:0] ending_event(int ending);
+    case (ending)
+      ENDING_DONE:         return 32'h1 << EV_DONE;
+      ENDING_STEP_CHANGED: return 32'h1 << EV_STEP_CHANGED;
+      ENDING_FB_RESET:     return 32'h1 << EV_FB_RESET;
+      ENDING_SLIP:         return 32'h1 << EV_SLIP;
+      ENDING_FIFO_TIMEOUT: return 32'h1 << EV_FIFO_TIMEOUT;
+      default:             return 32'h1 << EV_LAG_EDGE;
+    endcase
+  endfunction
+
+  // the bench sets off these two itself, at a cycle of its choice
+  function automatic bit ending_triggered(int ending);
+    return ending == ENDING_FB_RESET || ending == ENDING_SLIP;
+  endfunction
+
+  // phase of the last busy cycle; the capture-start check may end FLUSH or CAPTURE
+  function automatic bit last_phase_expected(int ending, int phase);
+    case (ending)
+      ENDING_DONE:         return phase == PHASE_UPDATE;
+      ENDING_STEP_CHANGED: return phase == PHASE_FLUSH || phase == PHASE_CAPTURE;
+      ENDING_FIFO_TIMEOUT: return phase == PHASE_FLUSH;
+      ENDING_LAG_EDGE:     return phase == PHASE_ALIGN;
+      default:             return phase == PHASE_CAPTURE;
+    endcase
+  endfunction
+
+  function automatic string placement_name(int offset, string ending_text);
+    if (offset == -1)
+      return $sformatf("START in the last busy cycle of %s", ending_text);
+    if (offset < 0)
+      return $sformatf("START %0d cycles before the last busy cycle of %s", -offset - 1, ending_text);
+    if (offset == 0)
+      return $sformatf("START in the first idle cycle after %s", ending_text);
+    return $sformatf("START %0d cycles after BUSY fell at the end of %s", offset, ending_text);
+  endfunction
+
+  // BLOCK_COUNT is read BRACKET_EDGES apb_clk edges before and after the access. The spacing is
+  // 54 core_clk cycles and 6 ps, and a later edge never executes earlier, so when both reads give
+  // their expected counts the access between them executed in its target cycle.
+  // The start_busy tasks step through clock edges instead of using wait on apb_edges or cycle,
+  // because such a wait made every run of the bench a third slower in Verilator.
+  task automatic bracketed_access(input longint target, input longint start_edge, input bit write,
+                                  input logic [15:0] address, input logic [31:0] data,
+                                  output logic [31:0] read_data, output bit placed);
+    logic [31:0] count_first, count_last;
+    bit          slave_error, completed;
+
+    placed = 1'b1;
+    while (apb_edges < start_edge - BRACKET_EDGES - 1)
+      @(posedge apb_clk);
+    apb_access(1'b0, REG_BLOCK_COUNT, 32'h0, count_first, slave_error, completed);
+    if (!completed || slave_error || apb_start_edge != start_edge - BRACKET_EDGES
+        || count_first != 32'(count_at(target - busy_bracket_cycles)))
+      placed = 1'b0;
+
+    while (apb_edges < start_edge - 1)
+      @(posedge apb_clk);
+    apb_access(write, address, data, read_data, slave_error, completed);
+    if (!completed || slave_error || apb_start_edge != start_edge)
+      placed = 1'b0;
+
+    while (apb_edges < start_edge + BRACKET_EDGES - 1)
+      @(posedge apb_clk);
+    apb_access(1'b0, REG_BLOCK_COUNT, 32'h0, count_last, slave_error, completed);
+    if (!completed || slave_error || apb_start_edge != start_edge + BRACKET_EDGES
+        || count_last != 32'(count_at(target + busy_bracket_cycles)))
+      placed = 1'b0;
+
+    if (!placed)
+      note($sformatf("access meant for cycle %0d (count %0d) not confirmed: BLOCK_COUNT %0d and %0d, expected %0d and %0d",
+                     target, count_at(target), count_first, count_last, count_at(target - busy_bracket_cycles),
+                     count_at(target + busy_bracket_cycles)));
+  endtask
+
+  // the edge must leave room for the first bracket read after an idle bus
+  task automatic busy_edge(input longint target, output longint start_edge);
+    find_edge(target, start_edge);
+    if (start_edge >= 0 && start_edge - BRACKET_EDGES < apb_edges + 10)
+      start_edge = -1;
+  endtask
+
+  // the clock generator keeps its edge times while the clock is stopped, so the clock is released
+  // between a falling and a rising slot, or its phase would turn by half a period and move the
+  // SLIP by a cycle (this run sets no frequency offset)
+  task automatic resume_feedback();
+    real position;
+    if (!fb_stopped)
+      return;
+    position = ($realtime - fb_phase) / core_period;
+    position -= $floor(position);
+    #((position < 0.75 ? 0.75 - position : 1.75 - position) * core_period);
+    fb_stopped = 1'b0;
+  endtask
+
+  // one to three eighths of a cycle after the core_clk edge, as far as possible from an fb_clk edge
+  function automatic realtime trigger_delay();
+    real     slot, distance, best_distance = -1.0;
+    realtime best = core_period / 4.0;
+    for (int eighth = 1; eighth <= 3; eighth++) begin
+      slot = (core_rise_time + core_period * real'(eighth) / 8.0 - fb_phase) / (core_period / 2.0);
+      distance = slot - $floor(slot);
+      distance = (distance < 0.5) ? distance : 1.0 - distance;
+      if (distance > best_distance) begin
+        best_distance = distance;
+        best = core_period * real'(eighth) / 8.0;
+      end
+    end
+    return best;
+  endfunction
+
+  task automatic busy_trigger(input int ending, input longint at_cycle);
+    while (cycle < at_cycle - 1 && !finished)
+      @(negedge core_clk);
+    @(posedge core_clk);
+    #(trigger_delay());
+    if (cycle != at_cycle)
+      error($sformatf("%s meant for cycle %0d set off in cycle %0d", ending_name(ending), at_cycle, cycle));
+    if (ending == ENDING_FB_RESET)
+      fb_reset(FB_RESET_MIN);
+    else
+      fb_stopped = 1'b1;
+  endtask
+
+  task automatic find_capture(output longint start);
+    longint limit = cycle + 3 * BLOCK;
+    capture_start = -1;
+    while (capture_start < 0 && cycle < limit && !finished)
+      poll_status();
+    start = capture_start;
+    if (start < 0)
+      error("capture of the adaptation not seen by the STATUS polls");
+  endtask
+
+  // one adaptation that ends in the given way, either polled to its end or with one timed access
+  // at reference + offset, the offset taken from the candidates in their order
+  task automatic busy_trial(input int ending, input int mode, input longint candidates [$],
+                            output longint reference, output longint offset, output logic [31:0] status,
+                            output bit placed, output bit ended, output longint low, output longint high);
+    longint      boundary = -1;
+    longint      first, start_edge, target, limit;
+    logic [31:0] events, data;
+    bit          exact;
+
+    reference = -1;
+    offset = 0;
+    status = '0;
+    placed = 1'b0;
+    ended = 1'b0;
+    low = 0;
+    high = 0;
+    start_edge = -1;
+
+    // vehicle
+    if (!busy_running) begin
+      if (ending == ENDING_FIFO_TIMEOUT) begin
+        fb_stopped = 1'b1;
+        wait_cycles(16);
+      end
+      clear_events();
+      reset_tracker();
+
+      // the flush and restart end before the next boundary, so the START is written early in a block,
+      // and a block is chosen in which a candidate has an apb_clk edge
+      if (!ending_triggered(ending) && ending != ENDING_DONE && mode != TRIAL_COARSE) begin
+        clear_calibration();
+        calibrate(12);
+        first = cycle - count_at(cycle) + ((count_at(cycle) <= 1500) ? BLOCK : 2 * BLOCK);
+        boundary = -1;
+        for (int block = 0; block < 4 && boundary < 0; block++)
+          foreach (candidates[i]) begin
+            busy_edge(first + block * BLOCK + candidates[i], start_edge);
+            if (start_edge >= 0) begin
+              boundary = first + block * BLOCK;
+              break;
+            end
+          end
+        if (boundary < 0)
+          boundary = first;
+        if (boundary - BLOCK > cycle)
+          wait_cycles(boundary - BLOCK - cycle);
+      end else if (!ending_triggered(ending) && ending != ENDING_DONE) begin
+        wait_count(0, 1500);
+      end
+      write_reg(REG_CTRL, CTRL_START);
+      if (!ending_triggered(ending) && ending != ENDING_DONE) begin
+        if (count_at(apb_end_cycle) > 1600 || count_at(apb_start_cycle) > count_at(apb_end_cycle))
+          error($sformatf("START for %s executed too late in its block (counts %0d to %0d)",
+                          ending_name(ending), count_at(apb_start_cycle), count_at(apb_end_cycle)));
+        boundary = apb_end_cycle - count_at(apb_end_cycle) + BLOCK;
+      end
+    end else begin
+      reset_tracker();
+    end
+    busy_running = 1'b0;
+
+    // reference
+    case (ending)
+      ENDING_DONE, ENDING_LAG_EDGE: begin
+        find_capture(reference);
+        if (boundary >= 0 && reference != boundary)
+          note($sformatf("capture started in cycle %0d, not at the boundary in cycle %0d", reference, boundary));
+      end
+      ENDING_STEP_CHANGED, ENDING_FIFO_TIMEOUT:
+        reference = boundary;
+      default:
+        find_capture(first);
+    endcase
+
+    if (mode == TRIAL_COARSE) begin
+      if (ending_triggered(ending))
+        reference = first + 300;
+      low = NEVER;
+      high = NEVER;
+      limit = cycle + adaptation_bound();
+      fork
+        if (ending_triggered(ending))
+          busy_trigger(ending, reference);
+        while (high == NEVER && !finished) begin
+          poll_status();
+          exact = latency_low[apb_position] >= 0 && latency_low[apb_position] == latency_high[apb_position];
+          if (seen_phase != PHASE_IDLE)
+            low = exact ? exec_estimate() - 2 : apb_start_cycle;
+          else
+            high = exact ? exec_estimate() + 2 : apb_end_cycle;
+          if (cycle > limit) begin
+            error($sformatf("%s did not end within %0d cycles", ending_name(ending), adaptation_bound()));
+            break;
+          end
+        end
+      join
+      if (low == NEVER || high == NEVER) begin
+        error($sformatf("polls did not see BUSY fall at the end of %s", ending_name(ending)));
+        low = reference;
+        high = reference;
+      end
+      low -= reference;
+      high -= reference;
+    end else begin
+      // timed access
+      if (ending_triggered(ending)) begin
+        calibrate_before(cycle);
+        for (longint at_cycle = cycle + 150; at_cycle < cycle + 600 && start_edge < 0; at_cycle++) begin
+          busy_edge(at_cycle + candidates[0], start_edge);
+          if (start_edge >= 0) begin
+            reference = at_cycle;
+            offset = candidates[0];
+          end
+        end
+      end else begin
+        calibrate_before(reference + candidates[0]);
+        start_edge = -1;
+        foreach (candidates[i])
+          if (start_edge < 0) begin
+            busy_edge(reference + candidates[i], start_edge);
+            offset = candidates[i];
+          end
+      end
+      target = reference + offset;
+      if (start_edge >= 0)
+        fork
+          if (ending_triggered(ending))
+            busy_trigger(ending, reference);
+          bracketed_access(target, start_edge, mode == TRIAL_PLACE, mode == TRIAL_PLACE ? REG_CTRL : REG_STATUS,
+                           CTRL_START, status, placed);
+        join
+      if (mode == TRIAL_PLACE)
+        read_reg(REG_STATUS, status);
+    end
+
+    // vehicle outcome
+    // a placed START follows the end of the vehicle, and the feedback clock returns at once, so
+    // that an adaptation started by it can run to DONE
+    if (mode == TRIAL_PLACE && placed) begin
+      resume_feedback();
+    end else begin
+      wait_idle(adaptation_bound());
+      resume_feedback();
+    end
+    if (mode == TRIAL_PLACE && !placed) begin
+      note($sformatf("no START placed in %s, candidates from %0d cycles after the reference", ending_name(ending), candidates[0]));
+      wait_settled(adaptation_bound());
+      clear_events();
+      read_reg(REG_ADAPT_COUNT, data);
+      busy_expected_count = longint'(data);
+      return;
+    end
+    read_events(events);
+    if (events != 0)
+      write_reg(REG_EVENTS, events);
+    ended = events == ending_event(ending);
+    if (!ended)
+      error($sformatf("%s ended with EVENTS%s, expected%s", ending_name(ending), event_names(events),
+                      event_names(ending_event(ending))));
+    if (ending == ENDING_SLIP) begin
+      read_reg(REG_FIFO_STATUS, data);
+      if (!data[1])
+        error($sformatf("SLIP with fb_clk_i stopped left FIFO_STATUS %08h, expected UNDERFLOW", data));
+      write_reg(REG_FIFO_STATUS, 32'h3);
+    end
+    if (ending == ENDING_DONE)
+      busy_expected_count++;
+    read_reg(REG_ADAPT_COUNT, data);
+    if (longint'(data) != busy_expected_count) begin
+      error($sformatf("ADAPT_COUNT reads %0d after %s, expected %0d", data, ending_name(ending), busy_expected_count));
+      busy_expected_count = longint'(data);
+    end
+    if (mode == TRIAL_PROBE && !placed)
+      note($sformatf("no STATUS probe placed in %s, candidates from %0d cycles after the reference", ending_name(ending), candidates[0]));
+  endtask
+
+  // last busy cycle, then the START placements
+  task automatic run_busy_ending(input int ending, input int places [$]);
+    longint      candidates [$];
+    longint      reference, offset, low, high, coarse_low, coarse_high, middle, target, count_after;
+    logic [31:0] status, events, data, low_status, high_status;
+    bit          placed, ended, low_seen, high_seen, started;
+    bit          covered [$];
+    int          remaining;
+
+    // settle an adaptation left running, where the next one must start afresh
+    if (busy_running && !ending_triggered(ending)) begin
+      busy_running = 1'b0;
+      wait_settled(adaptation_bound());
+      expect_events(32'h1 << EV_DONE, "adaptation started by the last placement");
+      busy_expected_count++;
+      expect_reg(REG_ADAPT_COUNT, 32'(busy_expected_count), "adaptation started by the last placement");
+    end
+
+    step($sformatf("end of %s", ending_name(ending)), 4.0e6);
+    busy_trial(ending, TRIAL_COARSE, candidates, reference, offset, status, placed, ended, coarse_low, coarse_high);
+    low = coarse_low;
+    high = coarse_high;
+    note($sformatf("polls put the end of %s after %0d and by %0d cycles from its reference", ending_name(ending), low, high));
+    if (ending == ENDING_DONE) begin
+      read_reg(REG_ALIGN_A, data);
+      busy_peak = int'(($signed(data) + 512) >>> 10);
+      busy_fraction = longint'($signed(data)) - 1024 * longint'(busy_peak);
+      note($sformatf("ALIGN_A %0d, peak at lag %0d with fraction %0d", $signed(data), busy_peak, busy_fraction));
+    end
+
+    // bisection with timed STATUS reads, until both sides of the edge are seen
+    low_seen = 1'b0;
+    high_seen = 1'b0;
+    for (int trial = 0; trial < 14 && !(high - low == 1 && low_seen && high_seen) && !finished; trial++) begin
+      candidates.delete();
+      if (high - low > 1) begin
+        middle = low + (high - low) / 2;
+        for (longint distance = 0; distance < high - low; distance++) begin
+          if (middle + distance > low && middle + distance < high)
+            candidates.push_back(middle + distance);
+          if (distance > 0 && middle - distance > low && middle - distance < high)
+            candidates.push_back(middle - distance);
+        end
+      end else begin
+        if (!low_seen)
+          candidates.push_back(low);
+        if (!high_seen)
+          candidates.push_back(high);
+      end
+      busy_trial(ending, TRIAL_PROBE, candidates, reference, offset, status, placed, ended, coarse_low, coarse_high);
+      if (!placed || !ended)
+        continue;
+      if (status_phase(status) != PHASE_IDLE) begin
+        if (offset >= high) begin
+          high = offset + 16;
+          high_seen = 1'b0;
+        end
+        low = offset;
+        low_seen = 1'b1;
+        low_status = status;
+      end else begin
+        if (offset <= low) begin
+          low = offset - 16;
+          low_seen = 1'b0;
+        end
+        high = offset;
+        high_seen = 1'b1;
+        high_status = status;
+      end
+    end
+    if (!(high - low == 1 && low_seen && high_seen)) begin
+      error($sformatf("last busy cycle of %s not located: between %0d and %0d cycles from the reference", ending_name(ending), low, high));
+      return;
+    end
+    note($sformatf("last busy cycle of %s is %0d cycles from its reference, STATUS %08h (%s) there and %08h after it",
+                   ending_name(ending), low, low_status, phase_name(status_phase(low_status)), high_status));
+    if (!last_phase_expected(ending, status_phase(low_status)))
+      error($sformatf("last busy cycle of %s shows %s", ending_name(ending), phase_name(status_phase(low_status))));
+
+    // placements, in cycles from the first idle cycle
+    foreach (places[i])
+      covered.push_back(1'b0);
+    remaining = places.size();
+    for (int trial = 0; trial < places.size() + 8 && remaining > 0 && !finished; trial++) begin
+      step($sformatf("START near the end of %s, trial %0d", ending_name(ending), trial), 4.0e6);
+      candidates.delete();
+      foreach (places[i])
+        if (!covered[i])
+          candidates.push_back(high + places[i]);
+      busy_trial(ending, TRIAL_PLACE, candidates, reference, offset, status, placed, ended, coarse_low, coarse_high);
+      target = reference + offset;
+      offset -= high;
+      started = status_phase(status) != PHASE_IDLE;
+      if (!placed)
+        continue;
+      foreach (places[i])
+        if (places[i] == offset && !covered[i]) begin
+          covered[i] = 1'b1;
+          remaining--;
+        end
+      note($sformatf("%s: cycle %0d (count %0d), STATUS %08h after it",
+                     placement_name(int'(offset), ending_name(ending)), target, count_at(target), status));
+
+      if (offset >= 0) begin
+        if (!started)
+          error($sformatf("%s (cycle %0d) started nothing: STATUS reads %08h (%s) after it, expected LATCH or FLUSH",
+                          placement_name(int'(offset), ending_name(ending)), target, status, phase_name(status_phase(status))));
+        busy_running = started;
+      end else begin
+        wait_settled(adaptation_bound());
+        read_events(events);
+        if (events != 0)
+          write_reg(REG_EVENTS, events);
+        read_reg(REG_ADAPT_COUNT, data);
+        count_after = longint'(data);
+        if (started || events[5:0] != 0 || count_after != busy_expected_count)
+          error($sformatf("%s (cycle %0d) started an adaptation: STATUS %08h (%s) just after it, then EVENTS%s and ADAPT_COUNT %0d, expected IDLE, no event and ADAPT_COUNT %0d",
+                          placement_name(int'(offset), ending_name(ending)), target, status, phase_name(status_phase(status)),
+                          event_names(events), count_after, busy_expected_count));
+        busy_expected_count = count_after;
+      end
+    end
+    foreach (places[i])
+      if (!covered[i])
+        error($sformatf("no %s was placed", placement_name(places[i], ending_name(ending))));
+  endtask
+
+  // needs the state of a core reset: LOADED low, ADAPT_COUNT 0, EVENTS clear and the sequencer idle
+  task automatic start_busy_placements();
+    cplx_t       gain;
+    int          lag_offset, fraction;
+    real         phase;
+    int          endings [6] = '{ENDING_STEP_CHANGED, ENDING_DONE, ENDING_FB_RESET, ENDING_SLIP,
+                                 ENDING_FIFO_TIMEOUT, ENDING_LAG_EDGE};
+    int          places [$];
+
+    busy_expected_count = 0;
+    busy_running = 1'b0;
+    busy_peak = -1;
+    busy_fraction = 0;
+    busy_bracket_cycles = longint'($floor(real'(BRACKET_EDGES) * apb_period / core_period + 0.5));
+
+    // white traffic keeps one sharp peak in windows of 16 samples, and MU_SHIFT 31 leaves every
+    // weight unchanged, so the identity stays the active set
+    traffic = TRAFFIC_UNIFORM;
+    valid_percent = 100;
+    configure(16, BUSY_LAG_OFFSET, 31);
+
+    foreach (endings[i]) begin
+      places.delete();
+      case (endings[i])
+        ENDING_DONE: begin
+          // the amplifier fraction cancels the phase of fb_clk_i after dac_clk_o, so that the
+          // correlation peak falls on one lag and no noise lag comes close to it
+          phase = (fb_phase - core_period / 2.0) / core_period;
+          fraction = int'($floor(1024.0 * (phase - $floor(phase)) + 0.5)) % 1024;
+          closed_loop(3, 0.95, 0.1, -0.25, 0.05, 384, fraction, 1.0, gain);
+          for (int offset = -4; offset <= 2; offset++)
+            places.push_back(offset);
+        end
+        ENDING_LAG_EDGE: begin
+          // the runner-up lag lies beyond the window edge that holds the peak
+          lag_offset = (busy_fraction >= 0) ? busy_peak - 31 : busy_peak;
+          if (busy_peak < 0 || lag_offset < 0 || lag_offset > 400)
+            error($sformatf("peak at lag %0d cannot be put on a window edge", busy_peak));
+          configure(16, lag_offset, 31);
+          places.push_back(-1);
+        end
+        default:
+          places.push_back(-1);
+      endcase
+      run_busy_ending(endings[i], places);
+    end
+    configure(16, BUSY_LAG_OFFSET, 31);
+
+    step("after the placements");
+    if (busy_running) begin
+      busy_running = 1'b0;
+      wait_settled(adaptation_bound());
+      busy_expected_count++;
+    end
+    wait_settled(4096);
+    expect_reg(REG_STATUS, 32'h0, "idle after the placements", 32'h0000_000f);
+    expect_events(32'h0, "after the placements");
+    expect_reg(REG_ADAPT_COUNT, 32'(busy_expected_count), "adaptations counted");
+    check_step_words(3, identity_set(), "step 3 after updates at MU_SHIFT 31");
+  endtask
+
+  task automatic run_start_busy();
+    run_limit = 8.0e6;
+    start_bench();
+    start_busy_placements();
+  endtask
 
   int          closed_loop_power_step = '0;
   real         closed_loop_linear_re;
