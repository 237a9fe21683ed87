--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -383,8 +383,46 @@
     return run
 
 
+def bist_strobe():
+    """Strobes under bist_mode, each case after a counter clear, so every step is number 1, then
+    steps at the step rate around two BIST runs, numbered 1 to 3 from their own clear.
+
+    A bist_mode pulse makes the next step cold. The packet of step 5 is sent while bist_mode is 1,
+    so only its header is compared. BIST leaves every page at +0, and page 0 is loaded again before
+    step 8.
+    """
+    run = Run("bist_strobe", 22)
+    run.page(0, "a")
+    run.step(0, 1, 6, cold=True)
+    run.step(0, 1, 6)
+    for step in range(2, 7):
+        if step == 4:
+            run.page(0, "a", 0, 8)
+        if step != 5:
+            run.forget()
+        run.step(0, 1, 6, cold=step != 5)
+    run.step(0, 1, 6)
+    run.forget()
+    run.clear_pages()
+    run.page(0, "a")
+    run.step(0, 2, 6, cold=True)
+    run.step(0, 3, 6)
+    return run
+
+
+def bist_strobe_last():
+    """A step, a step whose packet ends under bist_mode (header compared only), and a cold step."""
+    run = Run("bist_strobe_last", 24)
+    run.page(0, "a")
+    run.step(0, 1, 6, cold=True)
+    run.step(0, 1, 6)
+    run.forget()
+    run.step(0, 1, 6, cold=True)
+    return run
+
+
 RUNS = [workload, bist, overrun, cold, config, backpressure, reset, bist_fault, strobe_window, bist_packet,
-        clear_window]
+        clear_window, bist_strobe, bist_strobe_last]
 
 
 def page_lines(image):
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -55,8 +55,10 @@
        step, which has a page write beside it.
    * - ``bist``
      - A step, then BIST: ``bist_start`` with ``bist_mode`` low does
-       nothing, a read offered under ``bist_mode`` is held and a strobe is
-       an overrun, ``bist_done`` and ``bist_pass`` rise and stay until
+       nothing, a read offered under ``bist_mode`` is held and a strobe with
+       no new step data is ignored (``OVERRUN_COUNT`` and ``ERRORS`` read 0
+       and ``status_error`` stays low; up to release 1.3 it was an overrun),
+       ``bist_done`` and ``bist_pass`` rise and stay until
        ``bist_mode`` falls, and the fail registers read zero. March C- ends
        by writing all-zero words, so steps on the four pages without a
        reload must give zero currents with their voltages' signs, the first
@@ -179,6 +181,50 @@
        ``OVERRUN_COUNT`` at 1 up to ``S - 2`` and at 0 from ``S - 1``. Each
        window runs from early to late, so that the counter holds 1 before
        the clear where the two meet, and a lost clear reads 2.
+   * - ``bist_strobe``
+     - Strobes under ``bist_mode`` (the interface description, The step
+       strobe, Strobes under ``bist_mode``), with ``R`` the first edge that
+       samples ``bist_mode`` at 1 and ``F`` the last. Each case starts with
+       the counters and ``ERRORS`` cleared and ends by reading
+       ``OVERRUN_COUNT``, ``STEP_COUNT``, ``ERRORS`` and ``status_error``.
+       Where no error may be set, ``status_error`` is also checked in every
+       cycle, also while ``bist_mode`` holds the input stream. With
+       ``bist_mode`` 0, a strobe with no step data since reset, during a
+       solve, while the current packet waits and inside a step-data packet
+       are overruns. With the block idle and no new step data, one strobe for
+       each 40-cycle pulse on ``R - 2``, ``R - 1``, ``R``, ``R + 20``,
+       ``F - 1``, ``F`` and ``F + 1``: only ``R - 2``, ``F`` and ``F + 1``
+       count, and a strobe held high from ``R - 2`` to ``F + 1`` counts 3.
+       With step data ready before ``bist_mode`` rose, strobes from
+       ``R - 1`` to ``F - 1`` are ignored and the strobe on ``F`` starts a
+       cold step. Strobes while step data is partly received or while a
+       write to the step's page is in progress are ignored under
+       ``bist_mode``, and one on ``F + 2`` during the write is an overrun.
+       With ``bist_mode`` raised while a current packet waits, strobes on
+       ``R - 1`` and ``R + 10``, one while the packet is held after five
+       beats and one on the edge before the one that takes its last beat
+       count 4, and two after its last beat count nothing. Last, steps with
+       a strobe every 11,000 cycles (the 10 us step rate) go on through two
+       BIST runs under one ``bist_mode`` pulse: one strobe lands inside each
+       run, the step data offered meanwhile waits at its header, both runs
+       pass, ``OVERRUN_COUNT`` and ``ERRORS`` stay 0 and ``status_error``
+       low, and after a page reload the next strobe at the step rate starts
+       a cold step that is checked bit for bit. The run fails on release
+       1.3's RTL, where every refused strobe counted, with the lines kept in
+       ``eco/fails-release-1.3.txt``.
+   * - ``bist_strobe_last``
+     - ``bist_mode`` raised while a current packet waits, then a strobe
+       sampled on the edge that takes the packet's last beat. The run was
+       written when the interface description's table of requests on one
+       resource said only that a strobe until its last beat is an overrun,
+       and it expects an overrun. The block counts the packet as sent from
+       the edge that takes its last beat, as it does without ``bist_mode``
+       (a probe run, not kept, on release 1.3's and 1.4's RTL accepted a
+       strobe on that edge), so on release 1.4's RTL the strobe is ignored and
+       the run fails with three lines (``OVERRUN_COUNT``, ``ERRORS`` and
+       ``status_error``). The description now names that edge, and the run
+       is kept as written, as a listed miss that is not named in the bench
+       list of ``design.json``. On release 1.3's RTL it passes.
 
 Every run also checks, in every cycle:
 
--- a/tb/lsv_tb.sv
+++ b/tb/lsv_tb.sv
@@ -836,6 +836,16 @@
     check_bit("status_fallback", status_fallback, fallback);
   endtask
 
+  // While error_quiet is set, status_error must stay low in every cycle, also while bist_mode holds
+  // the input stream and no register can be read. One failure clears it.
+  logic         error_quiet;
+
+  always @(negedge clk)
+    if (error_quiet && rst_n && reset_released && status_error !== 1'b0) begin
+      fail("status_error rose where nothing may set an error flag");
+      error_quiet = 1'b0;
+    end
+
   // Reset
   // rst_n changes a quarter period after the falling edge, so every monitor sees one level in a cycle.
   // The input stream goes on until the block takes the reset on R3 and is then abandoned, and the
@@ -957,6 +967,7 @@
     strobe_planned_edge = 0;
     last_page_data_edge = -10;
     bist_mode_cycles = 0;
+    error_quiet = 1'b0;
     mode_packet = 0;
     mode_cycles = 0;
     mode_until = 0;
@@ -1003,6 +1014,8 @@
       "strobe_window": run_strobe_window();
       "bist_packet": run_bist_packet();
       "clear_window": run_clear_window();
+      "bist_strobe": run_bist_strobe();
+      "bist_strobe_last": run_bist_strobe_last();
       default: stop_run({"unknown test ", test});
     endcase
 
--- a/tb/lsv_tb_runs.svh
+++ b/tb/lsv_tb_runs.svh
@@ -167,9 +167,11 @@
   read_check(REG_BIST_FAIL_COEF, 0);
   read_check(REG_BIST_FAIL_VEC, 0);
   read_check(REG_STATUS, STATUS_COLD | STATUS_BIST);
-  read_check(REG_OVERRUN_COUNT, 1);
-  read_check(REG_ERRORS, ERROR_OVERRUN);
-  check_pins(1'b1, 1'b0);
+  // The strobe came with the block idle and no new step data, refused while bist_mode was 1, so it
+  // is ignored and not counted (the interface description, Strobes under bist_mode).
+  read_check(REG_OVERRUN_COUNT, 0);
+  read_check(REG_ERRORS, 0);
+  check_pins(1'b0, 1'b0);
   $display("FIGURE bist_cycles %0d", bist_cycles);
 
   // March C- ends by writing all-zero words, so every page now holds +0 and every current is a
@@ -1358,3 +1360,382 @@
   end
   read_check(REG_ERRORS, ERROR_OVERRUN);
 endtask
+
+// Strobes under bist_mode (the interface description, The step strobe, Strobes under bist_mode).
+// A strobe is judged by bist_mode on the edge after the strobe edge. With bist_mode first sampled 1
+// on edge R and last sampled 1 on edge F, a refused strobe sampled on R - 1 to F - 1 is ignored,
+// unless a solve is running or its current packet is waiting or being sent, which stays an
+// overrun. Strobes on R - 2 or earlier and on F or later are judged as without bist_mode.
+localparam int PULSE_EDGES = 40;
+localparam longint MODE_KEPT = -1;
+localparam longint MODE_HELD = 0;
+
+// Drives bist_mode and step_strobe edge by edge, from the falling edge at which it is called to the
+// last edge named. bist_mode is sampled 1 on the edges from rise to last; with rise at MODE_KEPT it
+// is left as it is, and with last at MODE_HELD it stays 1 afterwards. step_strobe is sampled 1 on
+// each edge in strobes, so neighbouring edges give a strobe held for several cycles. The strobe on
+// accept must start a step. With take above 0, the held output beat is taken on edge take alone.
+task automatic drive_edges(longint rise, longint last, longint strobes [$], longint accept = 0, longint take = 0);
+  longint final_edge = rise > 0 && last > 0 ? last : 0;
+  longint first_edge = rise > 0 ? rise : longint'(1) << 40;
+  foreach (strobes[index]) begin
+    if (strobes[index] > final_edge) final_edge = strobes[index];
+    if (strobes[index] < first_edge) first_edge = strobes[index];
+  end
+  if (take > final_edge) final_edge = take;
+  if (first_edge < cycle + 2 || (take > 0 && take < cycle + 3))
+    stop_run("bench: bist_mode or a strobe was planned too late");
+  while (cycle < final_edge) begin
+    if (rise > 0)
+      bist_mode = cycle + 1 >= rise && (last == MODE_HELD || cycle + 1 <= last);
+    step_strobe = 1'b0;
+    foreach (strobes[index])
+      if (strobes[index] == cycle + 1) step_strobe = 1'b1;
+    if (accept > 0 && accept == cycle + 1) begin
+      busy_state = BUSY_STARTING;
+      busy_from = accept + 1;
+    end
+    if (take > 0 && take == cycle + 2) begin
+      #(period_ns / 8.0);
+      ready_budget = 1;
+    end
+    @(negedge clk);
+  end
+  step_strobe = 1'b0;
+  if (rise > 0 && last != MODE_HELD)
+    bist_mode = 1'b0;
+endtask
+
+// Each case starts with the counters and the error flags cleared and ends with the counts that it
+// must leave. Its steps are therefore numbered from 1, and status_error shows its own strobes alone.
+task automatic strobe_case(string what);
+  step_name = what;
+  void'(config_write(REG_CONTROL, 6));
+  read_check(REG_ERRORS, 0);
+  read_check(REG_OVERRUN_COUNT, 0);
+  check_pins(1'b0, 1'b0);
+endtask
+
+task automatic strobe_case_end(int overruns, int steps);
+  wait_cycles(8);
+  error_quiet = 1'b0;
+  read_check(REG_OVERRUN_COUNT, overruns);
+  read_check(REG_STEP_COUNT, steps);
+  read_check(REG_ERRORS, overruns > 0 ? ERROR_OVERRUN : 0);
+  check_pins(overruns > 0, 1'b0);
+endtask
+
+// The held last beat of a current packet: after the header and 15 data beats are taken, the
+// last one is offered and held.
+task automatic hold_last_beat();
+  ready_mode = READY_BUDGET;
+  ready_budget = 16 - expected_beat;
+  arm(400, "16 beats of the current packet");
+  while (expected_beat < 16)
+    @(negedge clk);
+  wait_deadline = 0;
+  wait_cycles(10);
+  if (m_axis_tvalid !== 1'b1 || expected_beat != 16)
+    fail("bench: the last beat of the current packet is not offered and held");
+endtask
+
+task automatic run_bist_strobe();
+  string  names [7] = '{"R - 2", "R - 1", "R", "R + 20", "F - 1", "F", "F + 1"};
+  logic   from_last [7] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1};
+  int     offsets [7] = '{-2, -1, 0, 20, -1, 0, 1};
+  logic   counts [7] = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
+  longint strobe_edge;
+  longint latency;
+  longint rise;
+  longint last;
+  longint taken;
+  longint edges [$];
+  int     packet;
+  int     page_packet;
+
+  start_run(130000);
+  void'(page_write(0, IMAGE_A, 0, 64));
+  read_check(REG_STATUS, STATUS_COLD);
+
+  // With bist_mode 0 every refused strobe is an overrun.
+  strobe_case("bist_mode 0, strobe with no step data since reset");
+  strobe_overrun();
+  strobe_case_end(1, 0);
+
+  strobe_case("bist_mode 0, strobes during a solve and while its packet waits");
+  void'(config_write(REG_THRESHOLD, step_threshold(0)));
+  packet = step_data(0);
+  wait_sent(packet);
+  strobe_step(strobe_edge);
+  wait_cycles(500);
+  strobe_overrun();
+  ready_mode = READY_HOLD;
+  wait_offer(8000);
+  wait_cycles(20);
+  strobe_overrun();
+  wait_cycles(8);
+  ready_mode = READY_ALWAYS;
+  await_step(0, strobe_edge, latency);
+  strobe_case_end(2, 1);
+
+  strobe_case("bist_mode 0, strobe inside a step-data packet");
+  void'(config_write(REG_THRESHOLD, step_threshold(1)));
+  packet = step_data(1);
+  wait_header(packet);
+  strobe_overrun();
+  if (end_edge.exists(packet))
+    fail("bench: the step data ended before the strobe");
+  wait_sent(packet);
+  strobe_step(strobe_edge);
+  await_step(1, strobe_edge, latency);
+  strobe_case_end(1, 1);
+
+  // The block idle with no new step data: one strobe for each bist_mode pulse, on the edges of the
+  // interface description's example, then one held high from R - 2 to F + 1.
+  foreach (names[index]) begin
+    strobe_case($sformatf("no new step data, strobe on %s", names[index]));
+    rise = cycle + 10;
+    last = rise + PULSE_EDGES - 1;
+    edges = {(from_last[index] ? last : rise) + offsets[index]};
+    error_quiet = !counts[index];
+    drive_edges(rise, last, edges);
+    strobe_case_end(counts[index], 0);
+  end
+  strobe_case("no new step data, strobe held high from R - 2 to F + 1");
+  rise = cycle + 10;
+  last = rise + PULSE_EDGES - 1;
+  edges = {};
+  for (longint edge_number = rise - 2; edge_number <= last + 1; edge_number++)
+    edges.push_back(edge_number);
+  drive_edges(rise, last, edges);
+  strobe_case_end(3, 0);
+
+  // Step data ready before bist_mode rose stays ready, and the strobe on F starts a cold step.
+  strobe_case("step data ready, strobes from R - 1 to F - 1 and an accepted strobe on F");
+  void'(config_write(REG_THRESHOLD, step_threshold(2)));
+  packet = step_data(2);
+  wait_sent(packet);
+  read_check(REG_STATUS, STATUS_READY | STATUS_COLD);
+  error_quiet = 1'b1;
+  rise = cycle + 10;
+  last = rise + PULSE_EDGES - 1;
+  drive_edges(rise, last, '{rise - 1, rise, rise + 1, rise + 20, last - 2, last - 1, last}, last);
+  await_step(2, last, latency);
+  strobe_case_end(0, 1);
+
+  // bist_mode rises while step data is partly received: the rest is held until it falls.
+  strobe_case("step data partly received, strobes on R - 1, R + 20 and F - 1");
+  void'(config_write(REG_THRESHOLD, step_threshold(3)));
+  packet = step_data(3);
+  wait_header(packet);
+  rise = header_edge[packet] + 6;
+  last = rise + PULSE_EDGES - 1;
+  error_quiet = 1'b1;
+  drive_edges(rise, last, '{rise - 1, rise + 20, last - 1});
+  wait_sent(packet);
+  if (end_edge[packet] <= last)
+    fail("bench: the step data was complete before bist_mode fell");
+  read_check(REG_STATUS, STATUS_READY | STATUS_COLD);
+  strobe_step(strobe_edge);
+  await_step(3, strobe_edge, latency);
+  strobe_case_end(0, 1);
+
+  // A write to the step's page in progress across the pulse: ignored under bist_mode, an overrun
+  // once bist_mode is 0 again and the write goes on.
+  strobe_case("write to the step's page in progress, strobes on R - 1, R + 20, F - 1 and F + 2");
+  void'(config_write(REG_THRESHOLD, step_threshold(4)));
+  packet = step_data(4);
+  wait_sent(packet);
+  page_packet = page_write(0, IMAGE_A, 0, 8);
+  wait_header(page_packet);
+  rise = header_edge[page_packet] + 20;
+  last = rise + PULSE_EDGES - 1;
+  error_quiet = 1'b1;
+  drive_edges(rise, last, '{rise - 1, rise + 20, last - 1});
+  error_quiet = 1'b0;
+  drive_edges(MODE_KEPT, 0, '{last + 2});
+  if (end_edge.exists(page_packet))
+    fail("bench: the page write ended before the strobe on F + 2");
+  wait_sent(page_packet);
+  read_check(REG_STATUS, STATUS_READY | STATUS_COLD);
+  strobe_step(strobe_edge);
+  await_step(4, strobe_edge, latency);
+  strobe_case_end(1, 1);
+
+  // bist_mode raised while the current packet waits: strobes while it waits, while it is held
+  // after five beats and on the edge before the one that takes its last beat are overruns. Once it
+  // has ended, with no new step data, strobes are ignored again. The currents are not compared.
+  strobe_case("current packet waiting and sent under bist_mode");
+  void'(config_write(REG_THRESHOLD, step_threshold(5)));
+  packet = step_data(5);
+  wait_sent(packet);
+  ready_mode = READY_HOLD;
+  strobe_step(strobe_edge);
+  expect_step(5, 17, 1'b1);
+  wait_offer(8000);
+  wait_cycles(100);
+  rise = cycle + 4;
+  drive_edges(rise, MODE_HELD, '{rise - 1, rise + 10});
+  ready_budget = 5;
+  ready_mode = READY_BUDGET;
+  arm(400, "five beats of the current packet");
+  while (expected_beat < 5)
+    @(negedge clk);
+  wait_deadline = 0;
+  wait_cycles(10);
+  strobe_overrun();
+  hold_last_beat();
+  taken = cycle + 6;
+  drive_edges(MODE_KEPT, 0, '{taken - 1, taken + 1, taken + 3}, 0, taken);
+  if (!current_taken.exists(5) || current_taken[5] != taken)
+    fail("bench: the last beat was not taken on the planned edge");
+  ready_mode = READY_ALWAYS;
+  wait_cycles(20);
+  @(negedge clk);
+  bist_mode = 1'b0;
+  wait_cycles(4);
+  read_check(REG_STATUS, STATUS_COLD);
+  strobe_case_end(4, 1);
+
+  strobe_case("step after the pulses");
+  error_quiet = 1'b1;
+  solve_step(6);
+  strobe_case_end(0, 1);
+
+  bist_at_step_rate();
+endtask
+
+// A strobe under bist_mode sampled on the edge that takes the last beat of a current packet. The
+// interface description's table of requests on one resource gives "a strobe until its last beat is
+// an overrun", and the strobe is high in the cycle in which that beat is offered, so this run
+// expects an overrun. The description does not name the edge on which a packet ends, as it does for
+// step data and page writes, so the expectation is a reading of that row.
+task automatic run_bist_strobe_last();
+  longint strobe_edge;
+  longint taken;
+  int     packet;
+
+  start_run(40000);
+  void'(page_write(0, IMAGE_A, 0, 64));
+  solve_step(0);
+
+  // A strobe on the edge that takes the last beat under bist_mode: it arrives while the packet is
+  // being sent, so it is an overrun ("a strobe until its last beat is an overrun").
+  strobe_case("strobe on the edge that takes the last beat under bist_mode");
+  void'(config_write(REG_THRESHOLD, step_threshold(1)));
+  packet = step_data(1);
+  wait_sent(packet);
+  ready_mode = READY_HOLD;
+  strobe_step(strobe_edge);
+  expect_step(1, 17, 1'b1);
+  wait_offer(8000);
+  wait_cycles(100);
+  @(negedge clk);
+  bist_mode = 1'b1;
+  wait_cycles(20);
+  hold_last_beat();
+  taken = cycle + 6;
+  drive_edges(MODE_KEPT, 0, '{taken}, 0, taken);
+  wait_cycles(2);
+  if (!current_taken.exists(1) || current_taken[1] != taken)
+    fail("bench: the last beat was not taken on the planned edge");
+  ready_mode = READY_ALWAYS;
+  wait_cycles(20);
+  @(negedge clk);
+  bist_mode = 1'b0;
+  wait_cycles(4);
+  read_check(REG_STATUS, STATUS_COLD);
+  strobe_case_end(1, 1);
+
+  strobe_case("step after the pulse");
+  error_quiet = 1'b1;
+  solve_step(2);
+  strobe_case_end(0, 1);
+endtask
+
+// The tiles' step data and a strobe every STEP_PERIOD, also through two BIST runs under one
+// bist_mode pulse. The step data offered during them waits at its header, each run has one strobe
+// inside it, and neither may count or raise status_error. After the pulse the data is taken, the
+// page is loaded again, and the next strobe at the step rate starts a cold step.
+function automatic int step_data_from(int step, longint earliest);
+  int packet = new_packet();
+  send(FROM_HEADER, step_header(step_page(step)), 0, 0, 1, 1'b0, 1'b0, 1'b0, packet, 0, NO_PATCH, 0, 32'd0,
+       earliest);
+  send(FROM_RECORD, 128'd0, 0, step, 16, 1'b1, 1'b1, 1'b0, packet, 1, NO_PATCH, 0, 32'd0, earliest);
+  return packet;
+endfunction
+
+task automatic bist_at_step_rate();
+  longint first;
+  longint strobe_edge;
+  longint latency;
+  longint run_start;
+  longint bist_cycles;
+  longint mode_fell;
+  int     packet;
+  int     held;
+
+  strobe_case("step at the step rate");
+  error_quiet = 1'b1;
+  void'(config_write(REG_THRESHOLD, step_threshold(7)));
+  packet = step_data(7);
+  wait_sent(packet, 4000);
+  strobe_step(first);
+  await_step(7, first, latency);
+  void'(config_write(REG_THRESHOLD, step_threshold(8)));
+  wait_cycles(20);
+
+  for (int round = 1; round <= 2; round++) begin
+    step_name = $sformatf("bist run %0d with the tiles' strobes", round);
+    if (round == 1) begin
+      @(negedge clk);
+      bist_mode = 1'b1;
+      wait_cycles(4);
+      held = step_data_from(8, first + STEP_PERIOD - 100);
+    end
+    strobe_on(first + STEP_PERIOD * round, 1'b0);
+    run_start = cycle + 2;
+    march(1'b1, bist_cycles);
+    if (first + STEP_PERIOD * round <= run_start || first + STEP_PERIOD * round >= run_start + bist_cycles)
+      fail($sformatf("bench: the strobe on edge %0d is not inside the run from %0d to %0d",
+                     first + STEP_PERIOD * round, run_start, run_start + bist_cycles));
+    check_bit("status_error with bist_mode 1", status_error, 1'b0);
+  end
+  if (header_edge.exists(held))
+    fail("step data was taken while bist_mode was 1");
+  @(negedge clk);
+  bist_mode = 1'b0;
+  mode_fell = cycle + 1;
+  wait_cycles(3);
+  check_bit("bist_done after bist_mode fell", bist_done, 1'b0);
+  check_bit("bist_pass after bist_mode fell", bist_pass, 1'b0);
+
+  step_name = "steps after bist";
+  wait_sent(held, 200);
+  if (header_edge[held] <= mode_fell)
+    fail("the step data held under bist_mode was taken before bist_mode fell");
+  void'(page_write(0, IMAGE_A, 0, 64));
+  read_check(REG_BIST_FAIL_COEF, 0);
+  read_check(REG_BIST_FAIL_VEC, 0);
+  read_check(REG_OVERRUN_COUNT, 0);
+  read_check(REG_ERRORS, 0);
+  read_check(REG_STEP_COUNT, 1);
+  read_check(REG_STATUS, STATUS_READY | STATUS_COLD | STATUS_BIST);
+  strobe_edge = first + STEP_PERIOD * 3;
+  strobe_on(strobe_edge, 1'b1);
+  await_step(8, strobe_edge, latency);
+  void'(config_write(REG_THRESHOLD, step_threshold(9)));
+  packet = step_data(9);
+  wait_sent(packet);
+  strobe_edge = first + STEP_PERIOD * 4;
+  strobe_on(strobe_edge, 1'b1);
+  await_step(9, strobe_edge, latency);
+
+  step_name = "counters after the step rate";
+  read_check(REG_STEP_COUNT, 3);
+  read_check(REG_FALLBACK_COUNT, 0);
+  read_check(REG_OVERRUN_COUNT, 0);
+  read_check(REG_ERRORS, 0);
+  check_pins(1'b0, 1'b0);
+  error_quiet = 1'b0;
+endtask
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -31,12 +31,13 @@
    * - ``workload.hex``, ``bist.hex``, ``overrun.hex``, ``cold.hex``,
        ``config.hex``, ``backpressure.hex``, ``reset.hex``,
        ``bist_fault.hex``, ``strobe_window.hex``, ``bist_packet.hex``,
-       ``clear_window.hex``
+       ``clear_window.hex``, ``bist_strobe.hex``, ``bist_strobe_last.hex``
      - The steps of one testbench run: a marking line with the number of
        steps, then 34 lines a step. The BIST fault run has no steps. The
        clear window run sets the step number in each header itself, since
        it depends on where the counter clear lands, and may leave its last
-       steps unused.
+       steps unused. The two ``bist_strobe`` runs clear the counters before
+       each case, so most of their steps are number 1.
 
 A step's 34 lines are a control line (page in bits 1:0, sweeps in 11:8, cold
 start in 4, threshold in 63:32, step number in 95:64), the 16 data beats of
--- a/tests/cases/bist_strobe.hex
+++ b/tests/cases/bist_strobe.hex
@@ -0,0 +1,342 @@
+// Generated by model/gen_cases.py from the reference model. Do not edit.
+4c53563100000000000000000000000a
+00000000000000013cf4ffd000000610
+427e938f41942ed241d3e14042251a70
+42b8702e42a1410c42c42a3442438f74
+41618db242838b7442733cea40e82920
+42a6d24f41b5990b422dcebc425eb8a2
+42bfce074232fc2e4139185b42283770
+425ed640419686014186180c4236e34e
+424e96b2429ec15f424b4a684287b650
+421a564c42836dc0425fb73a42961812
+429ef29542a7a4544293023a419cd6c6
+425f187841b53adb4112bfef421627c3
+4296ef5842beb94d41775f2742837e59
+425f7b14426691f642bc1c5e4291d736
+42bb9dc14286eb32429bedb441ef1b4a
+42c98af2429d860e42536a4e42b7765c
+424048fc42818e694260722e424141a8
+420e2a5e41cea31041aa2e2b4241e616
+81000000000000013caee68000000610
+3fe094023f8b6c3e3f9a5d363fb7ed25
+40066e484006c0df401808b33fd39bcc
+3f83f0403feb25d13fd62e793f75efd4
+4001c4c03f98b3673fb1956f3fddc1db
+400ed8523fc5706a3f7a43e13fc8c987
+3fd0e3ce3f8c09ce3f88c5a63fcacc21
+3fcf7cdc40085b383fc8af633fe49309
+3fb52c2c3fecbabf3fdbd7623ff42f92
+3fee9cce400e806a3fecb43e3f88ca3a
+3fdd81183f94a9123f74b5c93fad28bd
+3ff3a0684013f2e23f8695ef3fe6fc5b
+3fe2aee93fd52282400e7abc40009067
+4007a9ec3feda65e3ff0b79a3fa62f2b
+40116de94003271b3fcb207c400e8c44
+3fc3a4443ffa285b3fd633033fbfaebc
+3fb57a933f9888213f93da8b3fbe4075
+000000000000000139cdac0000000600
+4274d0af41890cd841929ab24200adf6
+42a8f43742a13a5a42cb120542406ca7
+404556dd4286a7fc4250042b4109c1af
+42989acd41ba82ed4206174b425e4841
+42bbeeeb420c4e4641b61add424aa1e3
+425f183d40db76f141a947f9420acebc
+424b4ffa42b9f09e42380c4f427ea78a
+42401d204257f33b4280cb2842959fb6
+42a2f95e42ad95474284306741ad74f9
+424a18de41cb346a4194fa34421d0ff4
+428d2b7d42af3fc1416492354279498c
+4261b483426d9b5942bdfff342845df4
+42b5669542903c07427f8520419cddae
+42bb01d342a1f8c04232166a42bc156c
+424afd364261a36e4287b6ad42405e97
+421fa9a941dbe96541d4a34b425cfbdb
+81000000000000013988f00000000600
+3fdc34e73f8894da3f8a389f3fa6cfe9
+3ffec75440065a83401bd69f3fd12f65
+3f5c32dd3fee587f3fc6a0703f7b49ab
+3ff5ce843f99288f3fa00ba23fdd54c4
+400cb0b03fb21e2b3f915e003fdc534a
+3fd120e93f6a23703f8fd7823fb34abd
+3fce3e034016984b3fbff49d3fdd2225
+3fc704d63fd564b13fec3a503ff40e51
+3ff216e14011882f3fdedfd93f8c8137
+3fd333593f9917ac3f8b6ae53fb03227
+3fe9eec0400bab843f8417f23fe05b23
+3fe2e43e3fd88186400f4c283ff2fb4a
+4004cfb03ff65ee53fd7a2f53f929c6c
+400a8b944004e8663fbade5e40107d40
+3fc82f7b3fe84c1f3feddddb3fc01f0d
+3fbe66523f9ac7673f9d82a13fca4831
+00000000000000013cef6c0000000610
+4279446e41602be341ce06e5421464d6
+42b792de429d025c42d199734250df2a
+40fb4693425fbf894260dc4a402fa38f
+42a222ca41b9dbdf42115b87424dc91c
+42b996ec4209f312418a3f9242409a3c
+425a5b9b4080caf941c8a390420c3d76
+424ee5c142aabcc54213fa0c428029c1
+423afe3742635e04427cd73e42935b95
+4287de8d42a6b40b42991a5541618af4
+427a3095419d7ae141809c51422972d7
+4294066642bf92ad4023b4b142827a65
+42551e144280e84642b69b8f4295e866
+42c34e0a428df3a7427b526741a5a6b5
+42b8c1ad42a6951042613c7642ac78f1
+426478984284b7764260005142375903
+41e1a3d641804f8141bb537542279ddf
+81000000000000013ca982c000000610
+3fdb0c013f7f13343f95c6033facfc2d
+400498b9400294c3401d5dc03fd71000
+3f6957473fd433a53fc9e7a23f5db048
+3ffba76b3f965fd73fa20c723fd143bf
+4009e8513fad51133f8478573fd35c23
+3fcc283f3f59da353f9440f13fb0e4a8
+3fcccf1e400cf26c3fabd79f3fdaa327
+3fc210223fd8f3803fe73aa93fee936c
+3fd77ad8400c07643fee47e43f7869bd
+3fe90adf3f8b5f2c3f842a003fb265a9
+3fed49ef4012cbff3f5560e43fe32de8
+3fd9cbdf3fdeb965400a03f840010012
+400945a93ff1244e3fd2cf293f917696
+4008354c400611f53fcdbba340076740
+3fd14db63ffa3fc93fd2c13c3fb8a22b
+3fa29a903f83887a3f9594b43fafdeb7
+00000000000000013cf73fd000000610
+426c6ee94110359e41d84cdd4231bab2
+42b1aea242b2fe6242c4730c424ac1e9
+4184a3be428090b842639e7f4172255b
+42a65f2e41b83453421113a84243cc97
+42abb86a4231db8241958f534238f2a9
+4250071d40a223a441d6c025423f9f29
+4255c3aa42bb2178423de922428216f9
+421c51f04285a8214269d5bd429c5a80
+429f784742b332bd4289b41f41970a51
+4269341c41c547a541999c1c422a8c1b
+4295d89b42b3162a3fc19c88428af9f0
+426a901242827a9442b87b2342a03024
+42bf00f64299fb654295423341e9c917
+42c643fe429e24634267e63742bcfe7d
+425edb734277f8c04288368b42429df7
+41e566df4170127841967c194261d9bb
+81000000000000013cb1134000000610
+3fda31883f73254d3f9d26673fbfdcbf
+40043bed40102cc14018c3b93fd82bee
+3f8a0f7b3fe9103e3fd063d63f8bf4d1
+400208a83f9a81ce3fa63ae23fd107f7
+4005cc103fc6fa9b3f8bd9193fd3ab50
+3fcb77213f65d7cf3f9b747c3fd088aa
+3fd44dfb4017d3463fc4190c3fe0c7a3
+3fb80ce03ff0425c3fe2bb133ffb506c
+3ff08727401553db3fe51bd63f890d11
+3fe4d5a83f9a1ff43f8e17f83fb75ac9
+3ff3eb0c400edcd53f5a095c3fef13a5
+3fea65343fe4b4e1400d16d240089279
+4009a3dd4000ed1b3fec34ba3fa6a467
+40108433400458b03fd58dee40120c98
+3fd335c03ff5af953fef62593fc250b1
+3fa7c0873f85bef73f8fa3513fcdd7ad
+00000000000000013cf1d4e000000610
+428a884b40bbb014419465b7422ba974
+42aa89b042b1b3c942bc6cd9422fcf2a
+4140fb0142816d2f425d638f41509ca0
+42a1bb9a41c9afde421742264229eb19
+42ae564f42241a1541b5ca52422fccb6
+42691de740ffcc3041771ad442449432
+424eb25242b2e4df421cfe75428e5284
+4238a1b2427319824263e7c942a4abed
+42859f5e42a5f5654297dcb7410a815b
+4273ffb2418354b540e258984220fc21
+4282ee1142c85cf241142be34276101c
+424f0f1442770d4342d04051428f0f03
+42bc530f4296de5b4293cfa441c074de
+42c6a07e42a2d3f042664a5c42ab96b7
+42446ed0425d7df34272573c424971f2
+421f5b2f41ed76c641a8fae542311c03
+81000000000000013cabd70000000610
+3fe976243f6090003f8910c93fb94da4
+3ffe7238400dd1264013520c3fc6ac41
+3f7d9bc53fe740073fc9e5353f846109
+3ffcaaae3f9ba49a3fa507c93fbfd88e
+40059dff3fbc5fb63f903dfd3fcaf651
+3fd444583f6b5f5b3f844dae3fcffcba
+3fce1276401226c53fb1602f3fe918ba
+3fc1b8543fe15e503fdca5e3400041e7
+3fd7564c400c5ddc3fef46aa3f67de0f
+3fe6f93c3f875b9e3f69261c3fb08eb3
+3fdf262e40178b8a3f717b243fdd7f98
+3fd7dbd03fdadbc740171cb73ffc1b0d
+4007224c3ffad85b3fe767833f99940a
+400f272f4004b84b3fd181ae4007c2ff
+3fc424a93fe3a57e3fdd29633fc1e0f3
+3fbc8ab63f9da9ee3f90907f3fb53f6b
+000000000000000139d8100000000600
+426f14524152f35741c21f86420c55d8
+42b67709429d772f42baa23c42614945
+40e660db425cf44d4283780241354383
+42948a794204310a420cf38842558bc9
+42b2efbf42091e96417337b342438c6d
+4262a1c5410e381441ddba054218dcea
+4253daa742a5ab27424c75f842919354
+424a074c4266ea59425141ab42aeeb21
+429c7ee6429ea21b428cab5041395590
+4247e4d2417cee16413ffd1442264591
+428c794c42b5070740a8b53442792190
+4256d183426f9f0942d3dc8f428b12e5
+42c801e5429aacf1429268f241d4378a
+42c8ca1842a5e7c2424af91b42b4d57c
+4246bfc64282f8fd4278973642226afe
+42016515419b3e1e41deaf43425326a3
+81000000000000013993000000000600
+3fda58383f81c1a03f960d4d3fad020e
+400603e54004a49b4013e0503fe44b37
+3f6d23dc3fd6aacf3fdf53763f83e7b0
+3ff2acd33fad68af3fa374dd3fd9c0e8
+4008c8ab3fb10ad43f845aae3fd9ada2
+3fd33fd13f730ff93f9cba493fbb979a
+3fd3070b400c5ac53fc9c0023feef67b
+3fccb0ca3fddc6f23fd4b13f4005fa79
+3fed63774009deb43fe7fe8b3f77aa08
+3fd284c93f88ad423f8034e63fb4a997
+3fea9a0e400f49103f669a233fe0edbf
+3fde43083fd9dd14401a33fa3ffae4cf
+400d383a4000a5743fe917d23fa0ea56
+401149ed4007b2e63fc76b21400d5b22
+3fc73c053ffc8eba3fe2e4613fb311fb
+3faf17943f8d4cf13fa164463fc6453e
+00000000000000013cf24d7000000610
+428bf4ef4187b5a341bb7b024224400e
+42a341c8429ecd6f42ba98f8422b8224
+405765f34270923e4267363c40088438
+4298730e41e4bb1041eb0088425f3337
+42be807a42119c0741a4c753424143c2
+423701f640a6134b41d50f844225e585
+425ec14b429cc98f42344d76428ac483
+421f6ed4427ae79a4251c40042a2d55a
+4292165942a93bc04292568e41b0d03a
+4277de3a41cc3d2f414dd4af422e2548
+42a0d62642c7d17541537ee042855f51
+42350b2042661b7e42c92e574296fdef
+42c479b242974307428cb4ae4203cdbf
+42c7a25142b276e24243fa4c42cb012b
+4242fbe2425fb3914282c69d421365de
+42097f6d41956642419381164231ba8b
+81000000000000013cac4b4000000610
+3feba0723f8669343f91ef8e3fb5bce6
+3ff857ff400477474012908d3fc575b0
+3f5bcf263fde0a433fcfae693f5ee395
+3ff4bf0e3fa2ef783f96fa173fdc90cf
+400cf2a33fb329cc3f8ca6173fd5d672
+3fbdd1163f60e1f33f9872953fc03b5a
+3fd6514a4006ae123fbd041a3fe6ba23
+3fb628b23fe5a4253fd346163ffeaf81
+3fe1e877400e86c33feaafd43f8b258b
+3fe9f5853f9871f63f7f3bee3fb67500
+3ffab6224017e1383f80d2963fe775cf
+3fca33633fd3a3f540141c4f400297d3
+400ab7793ffc3ab03fe204cb3fab1351
+400fbc59400ca10d3fc207194016e90a
+3fc3df983fe583d43fe711933faac123
+3fb142333f89f1fc3f8c98293fb61f19
+00000000000000013a442c0000000600
+427b361d41971ecc41c0c46e42301975
+429f40b642a594ca42ceeb604228ddec
+4089c2b942848a20424c7a1f408029e1
+42a0c5bd4191cb6342140b2a425d38c3
+42ba8e48423b7e24417b651842259b12
+426b702c41779f1141ccd7f04244e6ca
+4270dddb42a6cd8d4233fbbd4283d359
+4221e7af4279143d42718be242ac363d
+428792e342b225fb4287bffb415b9c09
+426cf38e41b6697f418237ba42202630
+4290bbf942ccf7e940b87c474272a007
+4245d8f8428bb44642bef5d8429c3f96
+42bb157a42807c68427a28c741b113ec
+42cc251042a95a9e423c86ae42c8693f
+42531968426ab20f428574d9424f80c2
+421d84d741bdf1df41de21cd4233cf97
+810000000000000139ffb00000000600
+3fe14c983f8e260b3f979fc73fbefa48
+3ff888df40099adc401e78b83fc768d2
+3f66774c3fed91fc3fc6e3f83f6cee9d
+3fffb65d3f915b2f3fa7ae103fdebdc6
+400cfeec3fcbd94d3f87086e3fc8f24b
+3fd906d53f86c2ff3f9a50223fd403a8
+3fe2bb74400d88b73fbff1db3fe33c7b
+3fbb268a3fe813683fe6d406400541d0
+3fdcac084014d2ca3fe3f6803f8079cf
+3fe6b2d13f9711483f8938043fb3f6fd
+3fef3e7c401bd3f53f6b9fd73fe00a80
+3fd69d2d3fedf3a840108f144006c20c
+40089e0f3fe8d5ea3fd78ac23f99a2c5
+401398b14009c1513fc231b54017d5de
+3fce54ae3fee72413fed0ac13fc8ba40
+3fbf71ff3f961c1c3fa23fb53fbab027
+00000000000000023cf2fb8000000610
+4292c2104133159e41b4acd24219793d
+42a0b61442b7893142bbcde9425c9df7
+409635be428bc55a4267a8244151e01f
+429a1d9f41b2f0f24227f60a422ef493
+42baea02422c2b08413b94ac422dab3d
+42665eb54191279e41dac4914243c948
+424ce345429c8d134213b5e4427900be
+421213124258da6f425a48dd429da4ab
+429488eb42a047b542906b4441150fb4
+4275b9fd41acaa3f418f71d3424e3515
+429a955b42c553dc416658974274c9be
+426c3c844285cfa342c6dcd84283a11c
+42c9d4b5429c9883428412a241f351d0
+42b80e8742a50e4a424e4d6942b96292
+423db907428133b4426c01fb42241ac3
+4219e9b04174feee41a76ac042315255
+81000000000000023cacf40000000610
+3ff1c3d03f77a8c23f91482a3fb1346e
+3ff6d9874010edf7401393e83fe01554
+3f62ef1b3ff192b13fd00d9a3f84e6e6
+3ff64a5a3f9723623fad7f543fc42c13
+400ba3ca3fc111833f78dfa93fcad1bf
+3fd3abe53f88bf4d3f997a113fd01c71
+3fcdbb724006ae1d3fad76483fd99cd5
+3fb0276d3fd599943fd7fd1d3ff9eb5c
+3fe4824a4009ccc93fe8f7603f6c26c6
+3fe9290d3f91e5493f8959f23fc48aa9
+3ff53ed14016a6923f8346f03fdd35d2
+3fe90f2c3fe5b42c401327913ff1a8bc
+400d701a4000eb1e3fda902e3fa6d5db
+4008e41d40064a383fc74ff1400e7ed6
+3fc1c29a3ff8632f3fdad0a43fb28bb0
+3fba3d5c3f846e683f9187fd3fb62497
+000000000000000339d0cc0000000600
+428b02634120b34441bc02b9422e6a0c
+42a39aa342b43af242c01abc423049de
+40e37b784289699a424c054541166715
+42ad03c541c51e604208b9ed424c070f
+42ac17c942024a884141af40423810f0
+423885054097bfb241a93446421bf123
+4265c25b42a0c7984218a360428e1bc7
+423ee04c425c659f4253071342a93a55
+429b5a9f42b2be9b429ceec241bad86c
+4274c1c641d24e0d41465bda42502e97
+429cfee942c34ce4416bd66942767f28
+4250bdc94283288042b73e7042a1e0ec
+42b1bc12429b52044297c32a4199def0
+42baabeb429dde8b425721a842b7a363
+425c6d34428a3f25426131a5422e8da7
+41d28f3241da361441bc533c424ade21
+8100000000000003398bd00000000600
+3fecd9d73f76f5be3f95733f3fbe55e5
+3ffb2c4f4010f3884016c14b3fc9d766
+3f6ecaa43ff1ca2b3fc54eb43f803936
+4004f7243f9da2673fa254ed3fd501b7
+40062b683fae545d3f7f71b43fd3780e
+3fc1495c3f64ab393f91d4a33fbe0833
+3fdd61e34009c0733fb1d91e3febaf52
+3fc8435c3fd993253fd727064003e816
+3fecf0134014b4113ff68b673f90b4e3
+3feaae333f9cb3663f8184643fc7bc00
+3ff9e96540169c653f85d9303fe120eb
+3fdbcfa93fe5b592400caf6140090b77
+400441de400196bb3fee90dd3f9377a0
+400b0a024003cee63fcdad7b400f2ed8
+3fd24ada40029df53fd821cd3fb93e9b
+3fa299993f9c20083f9962a83fc36881
--- a/tests/cases/bist_strobe_last.hex
+++ b/tests/cases/bist_strobe_last.hex
@@ -0,0 +1,104 @@
+// Generated by model/gen_cases.py from the reference model. Do not edit.
+4c535631000000000000000000000003
+00000000000000013cec824000000610
+425d9f6f42833eef4233baa042281c57
+40ef4df642b910ab425e90fb426053a3
+421d5dc842827afc42a7678e429e72c4
+4283e81d42a87c26406915c442bd0ff6
+41c2b54b422b9c7e422b861b4183b8bf
+4239f1914284b11542222d40428acf3d
+40c776c0428c834d42904aba41771d89
+4270e75342bb76514234edf44255c67f
+4297acc24201dc2f42af0bae4204f782
+42b02bfa41b70dcf419de47d41ba8500
+42a5c4ef41da26c04205cd2e41be3886
+42a0bd4042b1518641b914484244e985
+41292f8f40fd6b5d4207b4124205a8f3
+420c4d924294c64a42a307f7429784af
+427762bf41c8a4a441d4ce6642a79a3d
+42a9128c422180ad42abb9f941e8ece9
+81000000000000013ca6b3c000000610
+3fcb68b63fe4aa0a3fba19873fb35039
+3f6590d8400fa4b93fd3448a3fdb1bc0
+3fafc4bd3fe3128d3ffa102b40004f00
+3fdcfe2c4008af233f54a876401678d0
+3f94511c3fbd061a3fb3e5383f8a59c2
+3fba81833fddd40e3fa97bbc3ff490ee
+3f63df703ff5e4c83fe990323f81c619
+3fd79b7d400eb66f3fbf4ff93fca27c0
+3fe34a6e3fac01964001995c3f9d1376
+400edb6a3f8df0573f8445813f894fff
+3ff9bf903f99a1343fa4ac163f9238b1
+400a209b400493013f9060c23fc9264e
+3f7096cd3f640a8d3f9e72d43fa55c73
+3fa5eef93ff65eb73ff4a5d73ff98c55
+3fd54df73f9b413d3f99c2ad3ffcc458
+400b1f853fae75214008986f3f98e0de
+000000000000000138a5500000000600
+4235e9a742712caa422b3201420fc6c7
+40d1939c42a51b3b425ba108426f77be
+4211608e4295824c42b15c2b42a68375
+427f26f2429640f84123377142b933a2
+417a9d694219214b422e46b2408d933e
+420b11864298a6e342265dd0426a3361
+41997b9142a2eb65428cd6d4410ff2a6
+42890bea42b8cc664237baa2423d2b57
+429c8b7f4224d4fa42a625da42217214
+42aba5c34197a31e41e6af9641c7db89
+42a7676441e10d7841fe775b41c4cd11
+429f59fb42beed0341bbbd7d423ff189
+415a2c9140f5ea1d420b634142025aac
+41d4dd85429a6b5042a01587429e1b78
+427870c341be6dae41ae266b42a6091e
+42a4b9584200056142a662dc41d1214c
+8100000000000001385d000000000600
+3fb982d43fdbfdce3fb712363fa88a87
+3f63c4f94005c2773fd23d5b3fe3ce26
+3faa49833ff66ade4001d9124004b2fd
+3fd9d5bf3ffeac503f6eb3194014cbb9
+3f8536c03fb3d7b13fb5dd4e3f5ff714
+3fa59b223ff10ffd3fac65a73fdeb13b
+3f8bdf2c4006ee503fe692e03f6de1d3
+3fe88e64400dc2d03fc1c7fd3fbf9acb
+3fe8c50a3fbf7d2b3ffb3c4b3faa8804
+400cff143f876d023f95f0bb3f8d0717
+3ffc442c3f9c906c3fa25cb33f94b89d
+40095c2f400b8f0d3f9198ff3fc7c0ce
+3f7d603e3f64699e3fa0e9973fa49eb4
+3f96a69c3ffcd4dc3ff24a9b40007325
+3fd5c21f3f994dc03f91ca233ffc754f
+4009563f3f9f9414400644203f94019a
+00000000000000013cee6b0000000610
+423596d8424f6546422ad92141e5de7f
+4164d7a642a9c2704280872c427b49e6
+423d66c1429c689742b1983e428baeab
+428b0c4d42a7298b41130b5642b6fd99
+41c5a32a421c428f422e18bf402d7c37
+4240e9ec428e02614234c25c426eb00a
+4196942142a3bce9428996ca40374758
+4287686e42ba67d2425e141f422eb01f
+42870c73420f990d42bc1dad42232229
+429d9ce94197f64f41e1ba4241803263
+4299698441c2654841cb9add417f9e78
+42b04fbe42a9ed6f41d8a6484258d3eb
+417ee60e41b03908422c9faa4221029a
+41cb1bf8429b0ed642b1b5bb4288ea30
+428f97cc42127cad41c1700442b3e9dc
+42b924be4226793442a41ef041afec64
+81000000000000013ca88b8000000610
+3fb917a93fcb18913fb7576c3f9b22d8
+3f7fd1c240087ef13fe592443fea6890
+3fc071b43ffd6b794001d0133feee812
+3fe46e894008745d3f6b5beb401376c7
+3f9634863fb595753fb60bbc3f58a9ca
+3fbf1b613fe86cc93fb31d863fe159f7
+3f8c5ec8400751693fe4ad883f56eabe
+3fe76fca400ebfe53fd534b73fb94841
+3fd6c4453fb3c8e7400798823fab5a56
+400596fb3f870b493f9503ba3f7b2f71
+3fef8e2c3f947e503f96581f3f84a260
+4012ad714001995b3f98c17d3fd4a7a6
+3f8261a33f8e8f873fafbecc3fb40c12
+3f951bc73ffe5493400166ff3fecac23
+3fe7fb423fb59f303f962dab40042b5c
+401485293fb2076440056b483f8c78d1
