// Scenarios of the testbench runs, included in lsv_tb

task automatic start_run(longint limit);
  cycle_limit = limit;
  reset_block(8);
  wait_released();
endtask

// Sustained steps at the 10 us step rate, with page loads beside the solves
task automatic run_workload();
  longint strobe_edge;
  longint next_strobe;
  longint offered;
  longint latency;
  longint solve_cycles;
  longint fallback_cycles;
  int     data_packet;
  int     page_packet;
  logic   fallback;
  real    power_from_ns;
  real    power_to_ns;

  start_run(STEP_PERIOD * (record_count + 1) + 10000);
  step_name = "page load";
  void'(page_write(0, IMAGE_A, 0, 64));
  void'(config_write(REG_THRESHOLD, step_threshold(0)));
  data_packet = step_data(0);
  wait_sent(data_packet, 4000);
  read_check(REG_STATUS, STATUS_READY | STATUS_COLD);

  solve_cycles = 0;
  fallback_cycles = 0;
  fallback = 1'b0;
  next_strobe = cycle + 10;
  for (int step = 0; step < record_count; step++) begin
    step_name = $sformatf("step %0d", step);
    wait_until_cycle(next_strobe - 2);
    check_pins(1'b0, fallback);
    strobe_step(strobe_edge);

    // a page for a later step, then the next step's threshold and data, held behind the solve
    page_packet = 0;
    case (step)
      0: page_packet = page_write(1, IMAGE_B, 0, 64);
      2: page_packet = page_write(2, IMAGE_C, 0, 64);
      4: page_packet = page_write(3, IMAGE_D, 0, 64);
      default: page_packet = 0;
    endcase
    data_packet = 0;
    if (step + 1 < record_count) begin
      void'(config_write(REG_THRESHOLD, step_threshold(step + 1)));
      data_packet = step_data(step + 1);
    end

    wait_cycles(1000);
    check_bit("status_fallback during the next solve", status_fallback, fallback);
    if (page_packet > 0) begin
      wait_sent(page_packet, 4000);
      if (end_edge[page_packet] >= strobe_edge + SWEEP_CYCLES * 6)
        fail("a page write to another page was not taken beside the solve");
    end

    await_step(step, strobe_edge, latency);
    offered = current_offer[step];
    if (step_sweeps(step) == 6 && latency > solve_cycles)
      solve_cycles = latency;
    if (step_sweeps(step) == 10 && latency > fallback_cycles)
      fallback_cycles = latency;
    if (data_packet > 0) begin
      wait_sent(data_packet, 2000);
      check_hold("step data during a solve", data_packet, strobe_edge, step);
      if (header_edge[data_packet] > offered + 64)
        fail("held step data was not taken when the solve ended");
    end
    fallback = step_sweeps(step) > 6;
    check_pins(1'b0, fallback);
    next_strobe = strobe_edge + STEP_PERIOD;

    // power window inside the solve of step 2, which has a page write beside it
    if (step == 2) begin
      power_from_ns = (real'(strobe_edge + 64) - 0.5) * period_ns;
      power_to_ns = (real'(strobe_edge + SWEEP_CYCLES * 6 - 64) - 0.5) * period_ns;
    end
  end

  step_name = "counters";
  read_check(REG_STEP_COUNT, 32'(record_count));
  read_check(REG_FALLBACK_COUNT, 3);
  read_check(REG_OVERRUN_COUNT, 0);
  read_check(REG_ERRORS, 0);
  $display("FIGURE solve_cycles %0d", solve_cycles);
  $display("FIGURE fallback_cycles %0d", fallback_cycles);
  $display("FIGURE power_from_ns %0.1f", power_from_ns);
  $display("FIGURE power_to_ns %0.1f", power_to_ns);
endtask

// One BIST run under bist_mode: a result still shown from an earlier run must clear, bist_done
// must rise in time with bist_pass as given, and both must hold while bist_mode stays 1. Gives the
// cycles from bist_start to bist_done.
task automatic march(logic pass, output longint cycles);
  longint start_edge;
  longint deadline;

  @(negedge clk);
  bist_start = 1'b1;
  start_edge = cycle + 1;
  @(negedge clk);
  bist_start = 1'b0;
  wait_cycles(2);
  check_bit("bist_done as a run starts", bist_done, 1'b0);
  check_bit("bist_pass as a run starts", bist_pass, 1'b0);
  deadline = start_edge + 14000;
  while (bist_done !== 1'b1 && cycle < deadline)
    @(negedge clk);
  if (bist_done !== 1'b1)
    stop_run("bist_done did not rise");
  cycles = cycle - start_edge;
  check_bit("bist_pass with bist_done", bist_pass, pass);
  for (int count = 0; count < 50 && bist_done === 1'b1 && bist_pass === pass; count++)
    @(negedge clk);
  check_bit("bist_done held while bist_mode is 1", bist_done, 1'b1);
  check_bit("bist_pass held with bist_done", bist_pass, pass);
endtask

// Memory BIST, traffic held under it, and the cold step that follows
task automatic run_bist();
  longint bist_cycles;
  int     held;

  start_run(80000);
  step_name = "bist_start in functional mode";
  @(negedge clk);
  bist_start = 1'b1;
  @(negedge clk);
  bist_start = 1'b0;
  for (int count = 0; count < 100 && bist_done !== 1'b1; count++)
    @(negedge clk);
  check_bit("bist_done with bist_mode 0", bist_done, 1'b0);

  void'(page_write(0, IMAGE_A, 0, 64));
  solve_step(0);

  step_name = "bist";
  @(negedge clk);
  bist_mode = 1'b1;
  wait_cycles(4);
  held = config_read(REG_ID);
  wait_cycles(30);
  check_bit("s_axis_tready with bist_mode 1", s_axis_tready, 1'b0);
  strobe_overrun();
  wait_cycles(10);

  march(1'b1, bist_cycles);
  if (header_edge.exists(held))
    fail("a read was taken while bist_mode was 1");
  if (expected.size() > 0 || m_axis_tvalid === 1'b1)
    fail("output while bist_mode was 1");
  check_bit("s_axis_tready with bist_mode 1", s_axis_tready, 1'b0);

  @(negedge clk);
  bist_mode = 1'b0;
  wait_cycles(3);
  check_bit("bist_done after bist_mode fell", bist_done, 1'b0);
  check_bit("bist_pass after bist_mode fell", bist_pass, 1'b0);
  expect_response(REG_ID, BLOCK_ID);
  wait_drained();
  read_check(REG_BIST_FAIL_COEF, 0);
  read_check(REG_BIST_FAIL_VEC, 0);
  read_check(REG_STATUS, STATUS_COLD | STATUS_BIST);
  // The strobe came with the block idle and no new step data, refused while bist_mode was 1, so it
  // is ignored and not counted (the interface description, Strobes under bist_mode).
  read_check(REG_OVERRUN_COUNT, 0);
  read_check(REG_ERRORS, 0);
  check_pins(1'b0, 1'b0);
  $display("FIGURE bist_cycles %0d", bist_cycles);

  // March C- ends by writing all-zero words, so every page now holds +0 and every current is a
  // zero with its voltage's sign. The first step after BIST is cold.
  step_name = "after bist";
  for (int step = 1; step <= 4; step++)
    solve_step(step);
  void'(page_write(0, IMAGE_C, 0, 64));
  solve_step(5);
  solve_step(6);
  read_check(REG_STEP_COUNT, 7);

  // a reset clears the record of the BIST run
  step_name = "reset after bist";
  reset_block(RESET_EDGES, REG_STATUS);
  wait_released();
  expect_response(REG_STATUS, STATUS_COLD);
  wait_drained();
  check_first_access();
endtask

// BIST with one faulty coefficient macro and one faulty vector macro, named by the same plusargs
// that give the macro models their fault
task automatic run_bist_fault();
  string       key;
  int          lane;
  int          macro;
  logic [31:0] coef_failed;
  logic [31:0] vec_failed;
  longint      bist_cycles;

  coef_failed = 32'd0;
  vec_failed = 32'd0;
  if ($value$plusargs("fakeram_fault=%s", key) && $sscanf(key, "%d.%d", lane, macro) == 2)
    coef_failed[8 * lane + macro] = 1'b1;
  if ($value$plusargs("fakeregfile_fault=%d", lane))
    vec_failed[lane] = 1'b1;
  if (coef_failed == 32'd0 || vec_failed == 32'd0)
    stop_run("bench: the run needs +fakeram_fault=LANE.MACRO and +fakeregfile_fault=LANE");

  start_run(40000);
  step_name = "bist with faulty macros";
  read_check(REG_BIST_FAIL_COEF, 0);
  read_check(REG_BIST_FAIL_VEC, 0);
  @(negedge clk);
  bist_mode = 1'b1;
  wait_cycles(4);
  march(1'b0, bist_cycles);

  // a new run while the result is shown finds the same macros
  step_name = "second bist run";
  march(1'b0, bist_cycles);

  @(negedge clk);
  bist_mode = 1'b0;
  wait_cycles(3);
  check_bit("bist_done after bist_mode fell", bist_done, 1'b0);
  check_bit("bist_pass after bist_mode fell", bist_pass, 1'b0);
  read_check(REG_BIST_FAIL_COEF, coef_failed);
  read_check(REG_BIST_FAIL_VEC, vec_failed);
  read_check(REG_STATUS, STATUS_COLD | STATUS_BIST);
  check_pins(1'b0, 1'b0);

  step_name = "reset after bist";
  reset_block(RESET_EDGES, REG_BIST_FAIL_COEF);
  wait_released();
  expect_response(REG_BIST_FAIL_COEF, 0);
  wait_drained();
  check_first_access();
  read_check(REG_BIST_FAIL_VEC, 0);
  read_check(REG_STATUS, STATUS_COLD);
endtask

// Strobes that are overruns, requests held behind a solve, and a page write beside one
task automatic run_overrun();
  longint strobe_edge;
  longint alone;
  longint latency;
  int     data_packet;
  int     page_packet;
  int     held_page;
  int     again;

  start_run(75000);
  void'(page_write(0, IMAGE_A, 0, 64));
  page_packet = page_write(1, IMAGE_B, 0, 64);
  wait_sent(page_packet, 6000);

  step_name = "strobe with no step data since reset";
  strobe_overrun();
  wait_cycles(8);
  read_check(REG_OVERRUN_COUNT, 1);
  read_check(REG_STATUS, STATUS_COLD);
  check_pins(1'b1, 1'b0);

  step_name = "strobe inside a step-data packet";
  void'(config_write(REG_THRESHOLD, step_threshold(0)));
  data_packet = step_data(0);
  wait_sent(data_packet);
  read_check(REG_STATUS, STATUS_READY | STATUS_COLD);
  in_gap_percent = 100;
  again = step_data(0);
  in_gap_percent = 0;
  wait_header(again);
  strobe_overrun();
  if (end_edge.exists(again))
    fail("bench: the step data ended before the strobe");
  wait_sent(again);

  // strobes sampled on the edge that takes the header of new step data, and one edge later
  for (int offset = 0; offset < 2; offset++) begin
    again = step_data(0);
    strobe_offset = offset;
    strobe_packet = again;
    wait_sent(again);
  end
  read_check(REG_OVERRUN_COUNT, 4);

  step_name = "step 0";
  strobe_step(strobe_edge);
  wait_cycles(500);
  step_name = "strobe during a solve";
  strobe_overrun();

  // the write to the solve's page and the next step data wait for the solve
  step_name = "page write to the solve's page";
  ready_mode = READY_HOLD;
  held_page = page_write(0, IMAGE_C, 0, 64);
  void'(config_write(REG_THRESHOLD, step_threshold(1)));
  data_packet = step_data(1);
  wait_offer(8000);
  step_name = "strobe while the current packet waits";
  strobe_overrun();
  wait_sent(data_packet, 4000);
  check_hold("page write to the solve's page", held_page, strobe_edge, 0);
  check_hold("step data during a solve", data_packet, strobe_edge, 0);
  ready_mode = READY_ALWAYS;
  step_name = "step 0";
  await_step(0, strobe_edge, alone);
  check_pins(1'b1, 1'b0);

  step_name = "step 1";
  strobe_step(strobe_edge);
  await_step(1, strobe_edge, latency);
  step_name = "strobe with no new step data";
  strobe_overrun();
  wait_cycles(8);
  read_check(REG_OVERRUN_COUNT, 7);
  read_check(REG_STEP_COUNT, 2);

  step_name = "page write to another page across the strobe";
  void'(config_write(REG_THRESHOLD, step_threshold(2)));
  data_packet = step_data(2);
  wait_sent(data_packet);
  page_packet = page_write(2, IMAGE_D, 0, 64);
  wait_header(page_packet);
  wait_cycles(100);
  strobe_step(strobe_edge);
  if (end_edge.exists(page_packet))
    fail("bench: the page write ended before the strobe");
  await_step(2, strobe_edge, latency);
  check_figure("solve beside a page write", latency, alone);
  if (!end_edge.exists(page_packet) || end_edge[page_packet] > current_offer[2])
    fail("the page write to another page did not go on beside the solve");

  step_name = "strobe during a write to the step's page";
  void'(config_write(REG_THRESHOLD, step_threshold(3)));
  data_packet = step_data(3);
  wait_sent(data_packet);
  page_packet = page_write(3, IMAGE_A, 0, 64);
  wait_header(page_packet);
  wait_cycles(100);
  strobe_overrun();
  if (end_edge.exists(page_packet))
    fail("bench: the page write ended before the strobe");
  wait_sent(page_packet);
  read_check(REG_STATUS, STATUS_READY);
  step_name = "step 3";
  strobe_step(strobe_edge);
  await_step(3, strobe_edge, latency);
  check_figure("step after a write to its page", latency, alone);

  // strobes sampled on the edge that takes the header of a write to the step's page, and one
  // and two edges later
  step_name = "strobe as a write to the step's page starts";
  void'(config_write(REG_THRESHOLD, step_threshold(4)));
  data_packet = step_data(4);
  wait_sent(data_packet);
  for (int offset = 0; offset < 3; offset++) begin
    page_packet = page_write(2, IMAGE_D, 0, 64);
    strobe_offset = offset;
    strobe_packet = page_packet;
    wait_sent(page_packet);
  end

  // the same right behind a one-row write to another page, whose words are still being written
  for (int offset = 0; offset < 3; offset++) begin
    void'(page_write(3, IMAGE_A, 20, 1));
    page_packet = page_write(2, IMAGE_D, 0, 64);
    strobe_offset = offset;
    strobe_packet = page_packet;
    wait_sent(page_packet);
  end
  read_check(REG_OVERRUN_COUNT, 14);
  read_check(REG_STATUS, STATUS_READY);
  step_name = "step 4";
  strobe_step(strobe_edge);
  await_step(4, strobe_edge, latency);

  solve_step(5);
  step_name = "counters";
  read_check(REG_OVERRUN_COUNT, 14);
  read_check(REG_STEP_COUNT, 6);
  read_check(REG_FALLBACK_COUNT, 1);
  read_check(REG_ERRORS, ERROR_OVERRUN);
  check_pins(1'b1, 1'b1);
endtask

// Cold starts, thresholds met exactly, and a zero diagonal
task automatic run_cold();
  longint strobe_edge;
  longint latency;
  int     packet;
  int     typed_beat;

  start_run(110000);
  void'(page_write(0, IMAGE_A, 0, 64));
  read_check(REG_STATUS, STATUS_COLD);
  step_name = "step 0";
  void'(config_write(REG_THRESHOLD, step_threshold(0)));
  packet = step_data(0);
  wait_sent(packet);

  // Page 1 gets the special values beside the solve. Six of its data beats begin with the step-data
  // type, which must not be taken for a header and held. The strobe is sampled on the edge that
  // takes the first of them, so that beat must not clear the ready state either.
  packet = page_write(1, IMAGE_E, 0, 64);
  typed_beat = 0;
  while (typed_beat < PAGE_BEATS && image_e[typed_beat][127:120] != TYPE_STEP)
    typed_beat++;
  if (typed_beat == PAGE_BEATS)
    stop_run("bench: no beat of the special page begins with the step-data type");
  strobe_step_on_beat(packet, 1 + typed_beat, strobe_edge);
  wait_sent(packet, 4000);
  if (end_edge[packet] >= strobe_edge + SWEEP_CYCLES * 6)
    fail("a page write to another page was not taken beside the solve");
  await_step(0, strobe_edge, latency);
  read_check(REG_STATUS, 0);
  solve_step(1);

  // a cold-start command during a solve applies to the next step
  step_name = "step 2";
  void'(config_write(REG_THRESHOLD, step_threshold(2)));
  packet = step_data(2);
  wait_sent(packet);
  strobe_step(strobe_edge);
  wait_cycles(200);
  void'(config_write(REG_CONTROL, 1));
  read_check(REG_STATUS, STATUS_BUSY | STATUS_COLD);
  await_step(2, strobe_edge, latency);
  solve_step(3);

  // residual equal to the threshold stops the solve
  solve_step(4);
  solve_step(5);
  solve_step(6);

  step_name = "zero diagonal";
  void'(page_write(0, IMAGE_A, 37, 1, 37, 32'h7F800000));
  solve_step(7);
  read_check(REG_ERRORS, ERROR_NONFINITE);
  check_pins(1'b1, 1'b1);
  void'(page_write(0, IMAGE_A, 37, 1));
  void'(config_write(REG_CONTROL, 1));
  solve_step(8);
  read_check(REG_ERRORS, ERROR_NONFINITE);
  void'(config_write(REG_CONTROL, 2));
  read_check(REG_ERRORS, 0);
  check_pins(1'b0, 1'b0);

  // special values on page 1
  solve_step(9);
  solve_step(10);

  // Every nonzero product on the page of ties lies exactly halfway between two patterns.
  void'(page_write(2, IMAGE_F, 0, 64));
  solve_step(11);
  step_name = "counters";
  read_check(REG_STEP_COUNT, 12);
  read_check(REG_FALLBACK_COUNT, 4);
  read_check(REG_OVERRUN_COUNT, 0);
endtask

// Registers, malformed packets and the order of responses
task automatic run_config();
  logic [7:0]   unlisted [6] = '{8'h08, 8'h0F, 8'h12, 8'h7F, 8'h80, 8'hFF};
  logic [7:0]   read_only [8] = '{REG_ID, REG_STATUS, REG_ERRORS, REG_STEP_COUNT, REG_FALLBACK_COUNT,
                                  REG_OVERRUN_COUNT, REG_BIST_FAIL_COEF, REG_BIST_FAIL_VEC};
  logic [7:0]   unknown [4] = '{8'h00, 8'h05, 8'h83, 8'hFF};
  int           bad_first [4] = '{60, 0, 10, 63};
  int           bad_count [4] = '{5, 0, 65, 2};
  longint       strobe_edge;
  longint       latency;
  longint       deadline;
  longint       alone;
  longint       queued;
  longint       read_delay;
  int           packet;
  int           step;
  int           first_read;
  int           second_read;

  start_run(110000);
  step_name = "reset values";
  read_check(REG_ID, BLOCK_ID);
  read_check(REG_CONTROL, 0);
  read_check(REG_THRESHOLD, THRESHOLD_RESET);
  read_check(REG_STATUS, STATUS_COLD);
  read_check(REG_ERRORS, 0);
  read_check(REG_STEP_COUNT, 0);
  read_check(REG_FALLBACK_COUNT, 0);
  read_check(REG_OVERRUN_COUNT, 0);
  read_check(REG_BIST_FAIL_COEF, 0);
  read_check(REG_BIST_FAIL_VEC, 0);
  foreach (unlisted[index])
    read_check(unlisted[index], 0);
  check_pins(1'b0, 1'b0);

  step_name = "writes to read-only and unlisted registers";
  foreach (read_only[index])
    void'(config_write(read_only[index], 32'hFFFFFFFF));
  foreach (unlisted[index])
    void'(config_write(unlisted[index], 32'hFFFFFFFF));
  read_check(REG_ID, BLOCK_ID);
  read_check(REG_STATUS, STATUS_COLD);
  read_check(REG_ERRORS, 0);
  read_check(REG_STEP_COUNT, 0);
  read_check(REG_FALLBACK_COUNT, 0);
  read_check(REG_OVERRUN_COUNT, 0);
  read_check(REG_BIST_FAIL_COEF, 0);
  read_check(REG_BIST_FAIL_VEC, 0);
  foreach (unlisted[index])
    read_check(unlisted[index], 0);
  check_pins(1'b0, 1'b0);

  step_name = "threshold";
  void'(config_write(REG_THRESHOLD, 32'hFFFFFFFF));
  read_check(REG_THRESHOLD, 32'h7FFFFFFF);
  void'(config_write(REG_THRESHOLD, 32'h3F800000));
  read_check(REG_THRESHOLD, 32'h3F800000);
  void'(config_write(REG_CONTROL, 0));
  read_check(REG_CONTROL, 0);

  // Dropped packets carry read headers as data, so a beat wrongly taken as a header shows as a response.
  step_name = "unknown packet types";
  foreach (unknown[index]) begin
    packet = send_header({unknown[index], 104'd0, REG_ID, 8'd0}, 1'b0, 1'b0);
    send(FROM_HEADER, read_header(REG_ID), 0, 0, 1, 1'b0, 1'b0, 1'b0, packet, 1);
    send(FROM_HEADER, read_header(REG_ID), 0, 0, 1, 1'b1, 1'b1, 1'b0, packet, 2);
  end
  read_check(REG_ERRORS, ERROR_PACKET);
  check_pins(1'b1, 1'b0);
  void'(config_write(REG_CONTROL, 2));
  read_check(REG_ERRORS, 0);
  check_pins(1'b0, 1'b0);

  step_name = "bad row ranges";
  void'(page_write(0, IMAGE_A, 0, 64));
  foreach (bad_first[index]) begin
    packet = send_header(page_header(0, bad_first[index], bad_count[index]), 1'b0, 1'b0);
    send(FROM_IMAGE, 128'd0, IMAGE_C, 16 * 8, 16, 1'b1, 1'b1, 1'b0, packet, 1);
  end
  read_check(REG_ERRORS, ERROR_PACKET);

  // Row 5 is written and stays written; the four beats of row 6 hold what the page has already.
  step_name = "early tlast in a page write";
  packet = send_header(page_header(0, 5, 3), 1'b0, 1'b0);
  send(FROM_IMAGE, 128'd0, IMAGE_B, 16 * 5, 16, 1'b0, 1'b0, 1'b1, packet, 1);
  send(FROM_IMAGE, 128'd0, IMAGE_A, 16 * 6, 4, 1'b1, 1'b1, 1'b1, packet, 17);

  step_name = "missing tlast in a page write";
  packet = send_header(page_header(0, 7, 1), 1'b0, 1'b0);
  send(FROM_IMAGE, 128'd0, IMAGE_C, 16 * 7, 16, 1'b0, 1'b1, 1'b1, packet, 1);
  packet = send_header(read_header(REG_ID), 1'b0, 1'b0);
  send(FROM_HEADER, read_header(REG_ID), 0, 0, 1, 1'b0, 1'b0, 1'b0, packet, 1);
  send(FROM_HEADER, read_header(REG_ID), 0, 0, 1, 1'b1, 1'b1, 1'b0, packet, 2);
  read_check(REG_ERRORS, ERROR_PACKET);

  // A write to the step's page right behind a page write without tlast and the one beat dropped
  // after it, so its header is taken without being seen first. bist_mode is raised in the cycle
  // that takes that header and held for 20 cycles, so the header waits behind the first write's
  // last words. The write is still in progress when they leave, and a strobe in its middle is an
  // overrun. The three rounds put the header in each position of the parser's queue.
  step_name = "page write behind a missing tlast";
  packet = step_data(0);
  wait_sent(packet);
  for (int round = 0; round < 3; round++) begin
    packet = send_header(page_header(0, 7, 1), 1'b0, 1'b0);
    send(FROM_IMAGE, 128'd0, IMAGE_C, 16 * 7, 16, 1'b0, 1'b1, 1'b1, packet, 1);
    void'(send_header(read_header(REG_ID), 1'b1, 1'b1));
    packet = page_write(0, IMAGE_B, 5, 1);
    mode_cycles = 20;
    mode_packet = packet;
    strobe_offset = 40;
    strobe_packet = packet;
    wait_sent(packet);
  end
  read_check(REG_OVERRUN_COUNT, 3);
  read_check(REG_STATUS, STATUS_READY | STATUS_COLD);

  step_name = "early tlast in step data";
  packet = send_header(step_header(0), 1'b0, 1'b0);
  send(FROM_RECORD, 128'd0, 0, 0, 10, 1'b1, 1'b1, 1'b0, packet, 1);
  read_check(REG_STATUS, STATUS_COLD);
  strobe_overrun();

  step_name = "missing tlast in step data";
  packet = send_header(step_header(0), 1'b0, 1'b0);
  send(FROM_RECORD, 128'd0, 0, 0, 16, 1'b0, 1'b1, 1'b0, packet, 1);
  void'(send_header(read_header(REG_ID), 1'b1, 1'b1));
  read_check(REG_STATUS, STATUS_COLD);
  strobe_overrun();

  step_name = "missing tlast in configuration packets";
  void'(send_header(read_header(REG_ID), 1'b0, 1'b1));
  void'(send_header(read_header(REG_STEP_COUNT), 1'b1, 1'b1));
  void'(send_header(write_header(REG_THRESHOLD, 32'h12345678), 1'b0, 1'b1));
  void'(send_header(write_header(REG_THRESHOLD, 32'h11111111), 1'b1, 1'b1));
  read_check(REG_THRESHOLD, 32'h3F800000);
  read_check(REG_ERRORS, ERROR_PACKET | ERROR_OVERRUN);
  read_check(REG_OVERRUN_COUNT, 5);
  read_check(REG_STEP_COUNT, 0);
  check_pins(1'b1, 1'b0);

  // A new threshold during a solve counts from the next strobe, and a read during a
  // current packet is answered after its last beat.
  step_name = "step 0";
  void'(config_write(REG_THRESHOLD, step_threshold(0)));
  packet = step_data(0);
  wait_sent(packet);
  strobe_step(strobe_edge);
  wait_cycles(100);
  void'(config_write(REG_THRESHOLD, step_threshold(1)));
  read_check(REG_THRESHOLD, step_threshold(1));
  read_check(REG_STATUS, STATUS_BUSY);
  packet = step_data(1);
  ready_mode = READY_RANDOM;
  ready_percent = 25;
  expect_step(0);
  deadline = cycle + 12000;
  while (expected_beat < 3 && cycle < deadline)
    @(negedge clk);
  first_read = config_read(REG_STEP_COUNT);
  expect_response(REG_STEP_COUNT, 1);
  wait_drained();
  if (!header_edge.exists(first_read) || header_edge[first_read] >= current_taken[0])
    fail("bench: the read was not taken during the current packet");
  if (response_taken <= current_taken[0])
    fail("the response came before the current packet ended");
  ready_mode = READY_ALWAYS;
  wait_sent(packet);
  check_hold("step data during a solve", packet, strobe_edge, 0);
  step_name = "step 1";
  strobe_step(strobe_edge);
  await_step(1, strobe_edge, latency);

  step_name = "read while a response waits";
  ready_mode = READY_HOLD;
  first_read = config_read(REG_ID);
  expect_response(REG_ID, BLOCK_ID);
  wait_offer(200);
  second_read = config_read(REG_THRESHOLD);
  expect_response(REG_THRESHOLD, step_threshold(1));
  wait_cycles(60);
  if (header_edge.exists(second_read))
    fail("a read was taken while an earlier response waited");
  ready_mode = READY_ALWAYS;
  wait_drained();

  step_name = "clear errors";
  void'(config_write(REG_CONTROL, 2));
  read_check(REG_ERRORS, 0);
  check_pins(1'b0, 1'b0);

  // A response is offered and held when the solve ends, and a second read waits at its header.
  // Once the first response is taken, the current packet goes ahead of the second response.
  step_name = "response and current packet waiting";
  void'(config_write(REG_THRESHOLD, step_threshold(2)));
  packet = step_data(2);
  wait_sent(packet);
  ready_mode = READY_HOLD;
  strobe_step(strobe_edge);
  wait_until_cycle(strobe_edge + SWEEP_CYCLES * step_sweeps(2) - 200);
  first_read = config_read(REG_ID);
  expect_response(REG_ID, BLOCK_ID);
  wait_offer(400);
  second_read = config_read(REG_STEP_COUNT);
  expect_step(2);
  expect_response(REG_STEP_COUNT, 3);
  wait_until_cycle(strobe_edge + SWEEP_CYCLES * step_sweeps(2) + 400);
  if (header_edge.exists(second_read))
    fail("a read was taken while an earlier response waited");
  ready_mode = READY_ALWAYS;
  wait_drained();
  check_bit("status_fallback after the step", status_fallback, 1'b1);
  read_check(REG_FALLBACK_COUNT, 2);
  read_check(REG_STEP_COUNT, 3);
  read_check(REG_OVERRUN_COUNT, 5);

  step_name = "clear counters";
  void'(config_write(REG_CONTROL, 4));
  read_check(REG_STEP_COUNT, 0);
  read_check(REG_FALLBACK_COUNT, 0);
  read_check(REG_OVERRUN_COUNT, 0);
  check_pins(1'b0, 1'b1);
  solve_step(3);
  read_check(REG_STEP_COUNT, 1);

  // A read whose response is ready within two cycles of the end of a solve. The delay from
  // queueing a read to its response is measured in the same solve, and the read is queued so that
  // its response would be offered from two cycles before the current packet's header to two after.
  // A response ready before the solve ends goes first. From the cycle in which the solve ends, both
  // wait at a packet boundary and the current packet goes first.
  alone = step_latency;
  for (int offset = -2; offset <= 2; offset++) begin
    step = 6 + offset;
    step_name = $sformatf("read as step %0d ends", step);
    void'(config_write(REG_THRESHOLD, step_threshold(step)));
    packet = step_data(step);
    wait_sent(packet);
    strobe_step(strobe_edge);
    wait_cycles(1000);
    queued = cycle;
    read_check(REG_ID, BLOCK_ID);
    read_delay = response_offer - queued;
    wait_until_cycle(strobe_edge + alone - read_delay + offset);
    void'(config_read(REG_STEP_COUNT));
    if (offset < 0) begin
      expect_response(REG_STEP_COUNT, step - 2);
      expect_step(step);
    end else begin
      expect_step(step);
      expect_response(REG_STEP_COUNT, step - 2);
    end
    wait_drained();
    check_figure("step with a read at its end", current_offer[step] - strobe_edge, alone);
  end
  read_check(REG_STEP_COUNT, 6);

  // A clear of the counters in the middle of a solve leaves the step's own number in its header,
  // and the step after it is number 1.
  step_name = "clear counters during a solve";
  void'(config_write(REG_THRESHOLD, step_threshold(9)));
  packet = step_data(9);
  wait_sent(packet);
  strobe_step(strobe_edge);
  wait_cycles(2000);
  strobe_overrun();
  read_check(REG_OVERRUN_COUNT, 1);
  void'(config_write(REG_CONTROL, 4));
  read_check(REG_STEP_COUNT, 0);
  read_check(REG_FALLBACK_COUNT, 0);
  read_check(REG_OVERRUN_COUNT, 0);
  read_check(REG_STATUS, STATUS_BUSY);
  await_step(9, strobe_edge, latency);
  read_check(REG_STEP_COUNT, 0);
  solve_step(10);
  read_check(REG_STEP_COUNT, 1);
  read_check(REG_OVERRUN_COUNT, 0);
endtask

// Random gaps on the input, random and long back-pressure on the output
task automatic run_backpressure();
  longint strobe_edge;
  longint latency;
  int     packet;

  start_run(60000);
  in_gap_percent = 30;
  ready_mode = READY_RANDOM;
  ready_percent = 35;
  void'(page_write(0, IMAGE_A, 0, 64));
  read_check(REG_STATUS, STATUS_COLD);

  step_name = "step 0";
  void'(config_write(REG_THRESHOLD, step_threshold(0)));
  packet = step_data(0);
  wait_sent(packet, 6000);
  strobe_step(strobe_edge);
  void'(page_write(1, IMAGE_B, 0, 64));
  void'(config_write(REG_THRESHOLD, step_threshold(1)));
  packet = step_data(1);
  await_step(0, strobe_edge, latency);
  wait_sent(packet, 6000);
  step_name = "step 1";
  strobe_step(strobe_edge);
  await_step(1, strobe_edge, latency);

  step_name = "step 2";
  void'(config_write(REG_THRESHOLD, step_threshold(2)));
  packet = step_data(2);
  wait_sent(packet);
  strobe_step(strobe_edge);
  ready_mode = READY_HOLD;
  wait_offer(8000);
  wait_cycles(300);
  ready_mode = READY_RANDOM;
  await_step(2, strobe_edge, latency);

  solve_step(3);
  step_name = "counters";
  read_check(REG_STEP_COUNT, 4);
  read_check(REG_FALLBACK_COUNT, 2);
  read_check(REG_ERRORS, 0);
  in_gap_percent = 0;
  ready_mode = READY_ALWAYS;
endtask

// Resets at the minimum length: alone, in an input packet, in a solve and in a current packet
task automatic run_reset();
  longint strobe_edge;
  int     packet;

  // The first reset holds rst_n low from time 0 for exactly the minimum number of edges, with a
  // strobe inside it and a read offered in its last cycle, which must be taken once it ends.
  cycle_limit = 110000;
  step_name = "first reset";
  while (reset_low_edges < 2)
    @(negedge clk);
  step_strobe = 1'b1;
  @(negedge clk);
  step_strobe = 1'b0;
  while (reset_low_edges < RESET_EDGES)
    @(negedge clk);
  reset_read = config_read(REG_ID);
  #(period_ns / 4.0);
  rst_n = 1'b1;
  release_cycle = cycle;
  wait_released();
  expect_response(REG_ID, BLOCK_ID);
  wait_drained();
  check_first_access();
  read_check(REG_OVERRUN_COUNT, 0);
  read_check(REG_STEP_COUNT, 0);
  read_check(REG_STATUS, STATUS_COLD);
  check_pins(1'b0, 1'b0);

  step_name = "steps after reset";
  void'(page_write(0, IMAGE_A, 0, 64));
  solve_step(0);
  solve_step(1);
  void'(config_write(REG_THRESHOLD, 32'h3F800000));

  step_name = "reset in a page write";
  packet = page_write(1, IMAGE_B, 0, 64);
  wait_header(packet);
  wait_cycles(100);
  reset_block(RESET_EDGES, REG_THRESHOLD);
  wait_released();
  expect_response(REG_THRESHOLD, THRESHOLD_RESET);
  wait_drained();
  check_first_access();
  read_check(REG_STEP_COUNT, 0);
  read_check(REG_OVERRUN_COUNT, 0);
  read_check(REG_ERRORS, 0);
  read_check(REG_STATUS, STATUS_COLD);
  solve_step(2);

  step_name = "reset in a solve";
  void'(config_write(REG_THRESHOLD, step_threshold(3)));
  packet = step_data(3);
  wait_sent(packet);
  strobe_step(strobe_edge);
  wait_cycles(3000);
  reset_block(RESET_EDGES, REG_STATUS);
  wait_released();
  expect_response(REG_STATUS, STATUS_COLD);
  wait_drained();
  check_first_access();
  expect_no_output(6000);
  solve_step(3);

  step_name = "reset in a current packet";
  void'(config_write(REG_THRESHOLD, step_threshold(4)));
  packet = step_data(4);
  wait_sent(packet);
  ready_mode = READY_BUDGET;
  ready_budget = 8;
  strobe_step(strobe_edge);
  expect_step(4, 8);
  wait_drained();
  wait_cycles(20);
  reset_block(RESET_EDGES, REG_STEP_COUNT);
  ready_mode = READY_ALWAYS;
  wait_released();
  expect_response(REG_STEP_COUNT, 0);
  wait_drained();
  check_first_access();
  expect_no_output(200);

  // The reset above came while every lane's queue of answers from the vector memories was full
  // behind the held packet. The next packet is held until those queues fill again, and must then
  // come whole.
  step_name = "held packet after a reset";
  void'(config_write(REG_THRESHOLD, step_threshold(5)));
  packet = step_data(5);
  wait_sent(packet);
  ready_mode = READY_HOLD;
  strobe_step(strobe_edge);
  wait_offer(8000);
  wait_cycles(100);
  ready_mode = READY_ALWAYS;
  expect_step(5);
  wait_drained();

  // the packet of step 6, cut after two beats
  step_name = "reset as a current packet starts";
  void'(config_write(REG_THRESHOLD, step_threshold(6)));
  packet = step_data(6);
  wait_sent(packet);
  ready_mode = READY_BUDGET;
  ready_budget = 2;
  strobe_step(strobe_edge);
  expect_step(6, 2);
  wait_drained();
  reset_block(RESET_EDGES, REG_STEP_COUNT);
  ready_mode = READY_ALWAYS;
  wait_released();
  expect_response(REG_STEP_COUNT, 0);
  wait_drained();
  check_first_access();
  expect_no_output(200);

  // The packet of step 7 waits until the answer queues are full, and tready rises in the cycle
  // before R1, so R1, R2 and R3 each take one of its beats and R4 none. ready_mode is changed
  // between two falling edges, so that the output monitor drives tready from the next one.
  step_name = "reset while a current packet is taken";
  void'(config_write(REG_THRESHOLD, step_threshold(7)));
  packet = step_data(7);
  wait_sent(packet);
  ready_mode = READY_HOLD;
  strobe_step(strobe_edge);
  wait_offer(8000);
  wait_cycles(100);
  expect_step(7, RESET_TAKEN_EDGE);
  @(negedge clk);
  #(period_ns / 8.0);
  ready_mode = READY_ALWAYS;
  reset_block(RESET_EDGES, REG_STEP_COUNT);
  if (reset_beats_out != RESET_TAKEN_EDGE)
    fail($sformatf("%0d current beats taken on the edges R1 to R3 of a reset, expected %0d", reset_beats_out,
                   RESET_TAKEN_EDGE));
  if (!current_taken.exists(7) || current_taken[7] != reset_fall_cycle + RESET_TAKEN_EDGE)
    fail("the cut current packet did not end on R3");
  wait_released();
  expect_response(REG_STEP_COUNT, 0);
  wait_drained();
  check_first_access();
  expect_no_output(200);

  // Step data goes in at full rate when the reset starts, so R1 to R3 take three more of its beats.
  step_name = "reset inside step data";
  packet = step_data(8);
  wait_header(packet);
  wait_cycles(4);
  reset_block(RESET_EDGES, REG_STATUS);
  if (end_edge.exists(packet))
    fail("bench: the step data ended before the reset");
  if (reset_beats_in != RESET_TAKEN_EDGE)
    fail($sformatf("%0d input beats taken on the edges R1 to R3 of a reset, expected %0d", reset_beats_in,
                   RESET_TAKEN_EDGE));
  wait_released();
  expect_response(REG_STATUS, STATUS_COLD);
  wait_drained();
  check_first_access();

  // Rows 60 to 63 of page 0 are written from another image and then back from IMAGE_A, with
  // rst_n falling right after the edge that takes the last beat. The pages keep their contents
  // over a reset, and that beat was taken before the reset, so steps 8 and 9 must still find
  // IMAGE_A there.
  step_name = "reset right after a page write";
  packet = page_write(0, IMAGE_C, 60, 4);
  wait_sent(packet);
  packet = page_write(0, IMAGE_A, 60, 4);
  wait_sent(packet);
  reset_block(RESET_EDGES, REG_STATUS);
  wait_released();
  expect_response(REG_STATUS, STATUS_COLD);
  wait_drained();
  check_first_access();

  step_name = "reset after step data";
  void'(config_write(REG_THRESHOLD, step_threshold(8)));
  packet = step_data(8);
  wait_sent(packet);
  reset_block(RESET_EDGES, REG_STATUS);
  wait_released();
  expect_response(REG_STATUS, STATUS_COLD);
  wait_drained();
  check_first_access();
  strobe_overrun();
  wait_cycles(8);
  read_check(REG_OVERRUN_COUNT, 1);
  void'(config_write(REG_CONTROL, 6));
  read_check(REG_ERRORS, 0);
  solve_step(8);
  solve_step(9);
  read_check(REG_STEP_COUNT, 2);
endtask

// Strobes from the edge E that takes the last beat of complete step data to four edges after it,
// one step each: E is an overrun, E + 1 to E + 4 start the solve. Four situations: step data at
// full rate, right behind a one-row write to another page, right behind a read whose response
// is held, and complete step data followed by a one-row write to its own page, where E is the
// edge that takes the write's last beat and the solve must use the new row.
localparam int WINDOW_OFFSETS = 5;
localparam int WINDOW_SITUATIONS = 4;
localparam int WINDOW_FULL_RATE = 0;
localparam int WINDOW_BEHIND_WRITE = 1;
localparam int WINDOW_BEHIND_READ = 2;
localparam int WINDOW_OWN_PAGE = 3;
localparam int WINDOW_ROWS [WINDOW_OFFSETS] = '{0, 16, 32, 48, 5};

task automatic run_strobe_window();
  string  situations [WINDOW_SITUATIONS] = '{"full rate", "behind a write to another page",
                                             "behind a held read", "after a write to the step's page"};
  longint strobe_edge;
  longint latency;
  int     step;
  int     packet;
  int     overruns;
  logic   accepted;

  start_run(160000);
  void'(page_write(0, IMAGE_A, 0, 64));
  void'(page_write(1, IMAGE_B, 0, 64));
  read_check(REG_STATUS, STATUS_COLD);
  overruns = 0;

  for (int situation = 0; situation < WINDOW_SITUATIONS; situation++) begin
    for (int offset = 0; offset < WINDOW_OFFSETS; offset++) begin
      step = WINDOW_OFFSETS * situation + offset;
      step_name = $sformatf("step %0d, %s, strobe on E + %0d", step, situations[situation], offset);
      void'(config_write(REG_THRESHOLD, step_threshold(step)));
      case (situation)
        WINDOW_BEHIND_WRITE: void'(page_write(1, IMAGE_B, WINDOW_ROWS[offset], 1));
        WINDOW_BEHIND_READ: begin
          ready_mode = READY_HOLD;
          void'(config_read(REG_ID));
          expect_response(REG_ID, BLOCK_ID);
        end
        default: ;
      endcase
      packet = step_data(step);
      if (situation == WINDOW_OWN_PAGE)
        packet = page_write(0, IMAGE_C, WINDOW_ROWS[offset], 1);

      strobe_after_beat(packet, 16, offset, offset > 0, strobe_edge);
      wait_until_cycle(strobe_edge + 2);
      accepted = status_busy === 1'b1;
      if (offset == 0 && accepted)
        fail("a strobe on the edge E was accepted");
      if (offset > 0 && !accepted)
        fail("the strobe was not accepted");
      ready_mode = READY_ALWAYS;

      // A refused strobe counts as an overrun and leaves the step data ready, so a second strobe
      // solves the same step and the reads below check only this step.
      if (!accepted) begin
        overruns++;
        wait_cycles(8);
        strobe_step(strobe_edge);
      end
      await_step(step, strobe_edge, latency);
      read_check(REG_STEP_COUNT, step + 1);
      read_check(REG_OVERRUN_COUNT, overruns);
    end
  end
  read_check(REG_FALLBACK_COUNT, 0);
  read_check(REG_ERRORS, overruns > 0 ? ERROR_OVERRUN : 0);
endtask

// bist_mode raised while a current packet waits and while it is being sent. The vector memories
// then answer the BIST collar, so the currents are not checked, but the packet must still come
// whole with its header, the counters must count the step, and the next steps must run as cold
// starts. A bist_mode pulse that ends while the packet is still held leaves every current correct,
// and a configuration response accepted before bist_mode rose is still sent in its turn.
task automatic run_bist_packet();
  longint strobe_edge;
  longint latency;
  int     packet;
  int     read;
  int     held;

  start_run(80000);
  void'(page_write(0, IMAGE_A, 0, 64));
  solve_step(0);

  step_name = "bist_mode while the current packet waits";
  void'(config_write(REG_THRESHOLD, step_threshold(1)));
  packet = step_data(1);
  wait_sent(packet);
  ready_mode = READY_HOLD;
  strobe_step(strobe_edge);
  wait_offer(8000);
  wait_cycles(100);
  @(negedge clk);
  bist_mode = 1'b1;
  wait_cycles(50);
  check_bit("s_axis_tready with bist_mode 1", s_axis_tready, 1'b0);
  expect_step(1, 17, 1'b1);
  ready_mode = READY_ALWAYS;
  wait_drained(400);
  wait_cycles(20);
  @(negedge clk);
  bist_mode = 1'b0;
  wait_cycles(4);
  read_check(REG_STEP_COUNT, 2);
  read_check(REG_STATUS, STATUS_COLD);

  step_name = "bist_mode while the current packet is sent";
  void'(config_write(REG_THRESHOLD, step_threshold(2)));
  packet = step_data(2);
  wait_sent(packet);
  ready_mode = READY_BUDGET;
  ready_budget = 5;
  strobe_step(strobe_edge);
  expect_step(2, 17, 1'b1);
  wait_offer(8000);
  wait_cycles(40);
  if (expected_beat != 5)
    fail($sformatf("bench: %0d beats taken before bist_mode, not 5", expected_beat));
  @(negedge clk);
  bist_mode = 1'b1;
  wait_cycles(20);
  ready_mode = READY_ALWAYS;
  wait_drained(400);
  wait_cycles(20);
  @(negedge clk);
  bist_mode = 1'b0;
  wait_cycles(4);
  read_check(REG_STATUS, STATUS_COLD);

  solve_step(3);
  solve_step(4);
  step_name = "counters";
  read_check(REG_STEP_COUNT, 5);
  read_check(REG_OVERRUN_COUNT, 0);
  read_check(REG_ERRORS, 0);

  // The pulse comes 100 cycles into the wait, when the packet has read as far ahead as it can, and
  // ends before tready rises. The memories were not written, so every current must be right. The
  // read taken during the wait is answered after the packet. The second pulse comes 40 cycles
  // after the fifth beat was taken.
  step_name = "bist_mode pulse while the current packet waits";
  void'(config_write(REG_THRESHOLD, step_threshold(5)));
  packet = step_data(5);
  wait_sent(packet);
  ready_mode = READY_HOLD;
  strobe_step(strobe_edge);
  wait_offer(8000);
  read = config_read(REG_STEP_COUNT);
  wait_header(read, 100);
  wait_cycles(100);
  @(negedge clk);
  bist_mode = 1'b1;
  wait_cycles(50);
  check_bit("s_axis_tready with bist_mode 1", s_axis_tready, 1'b0);
  @(negedge clk);
  bist_mode = 1'b0;
  wait_cycles(20);
  expect_step(5);
  expect_response(REG_STEP_COUNT, 6);
  ready_mode = READY_ALWAYS;
  wait_drained(400);
  read_check(REG_STATUS, STATUS_COLD);

  step_name = "bist_mode pulse while the current packet is held after five beats";
  void'(config_write(REG_THRESHOLD, step_threshold(6)));
  packet = step_data(6);
  wait_sent(packet);
  ready_mode = READY_BUDGET;
  ready_budget = 5;
  strobe_step(strobe_edge);
  expect_step(6);
  wait_offer(8000);
  arm(100, "five beats of the current packet");
  while (expected_beat < 5)
    @(negedge clk);
  wait_deadline = 0;
  wait_cycles(40);
  @(negedge clk);
  bist_mode = 1'b1;
  wait_cycles(50);
  @(negedge clk);
  bist_mode = 1'b0;
  wait_cycles(20);
  if (expected_beat != 5)
    fail($sformatf("bench: %0d beats taken before tready rose, not 5", expected_beat));
  ready_mode = READY_ALWAYS;
  wait_drained(400);
  read_check(REG_STATUS, STATUS_COLD);

  // A response offered before bist_mode rose must stay offered and is taken while bist_mode is
  // still 1. A read offered after that is held until bist_mode falls.
  step_name = "response taken while bist_mode is 1";
  ready_mode = READY_HOLD;
  void'(config_read(REG_ID));
  expect_response(REG_ID, BLOCK_ID);
  wait_offer(200);
  wait_cycles(20);
  @(negedge clk);
  bist_mode = 1'b1;
  wait_cycles(20);
  ready_mode = READY_ALWAYS;
  wait_drained(100);
  held = config_read(REG_THRESHOLD);
  wait_cycles(50);
  if (header_edge.exists(held))
    fail("a read was taken while bist_mode was 1");
  check_bit("m_axis_tvalid with bist_mode 1 and nothing accepted", m_axis_tvalid, 1'b0);
  @(negedge clk);
  bist_mode = 1'b0;
  expect_response(REG_THRESHOLD, step_threshold(6));
  wait_drained(100);

  step_name = "response taken after a bist_mode pulse";
  ready_mode = READY_HOLD;
  void'(config_read(REG_THRESHOLD));
  expect_response(REG_THRESHOLD, step_threshold(6));
  wait_offer(200);
  wait_cycles(20);
  @(negedge clk);
  bist_mode = 1'b1;
  wait_cycles(50);
  @(negedge clk);
  bist_mode = 1'b0;
  wait_cycles(10);
  ready_mode = READY_ALWAYS;
  wait_drained(100);
  read_check(REG_STATUS, STATUS_COLD);

  // A response queued behind a held current packet follows the packet while bist_mode is 1.
  step_name = "response behind a current packet while bist_mode is 1";
  void'(config_write(REG_THRESHOLD, step_threshold(7)));
  packet = step_data(7);
  wait_sent(packet);
  ready_mode = READY_HOLD;
  strobe_step(strobe_edge);
  wait_offer(8000);
  read = config_read(REG_STEP_COUNT);
  wait_header(read, 100);
  wait_cycles(100);
  @(negedge clk);
  bist_mode = 1'b1;
  wait_cycles(20);
  expect_step(7, 17, 1'b1);
  expect_response(REG_STEP_COUNT, 8);
  ready_mode = READY_ALWAYS;
  wait_drained(400);
  held = config_read(REG_ID);
  wait_cycles(50);
  if (header_edge.exists(held))
    fail("a read was taken while bist_mode was 1");
  @(negedge clk);
  bist_mode = 1'b0;
  expect_response(REG_ID, BLOCK_ID);
  wait_drained(100);
  read_check(REG_STATUS, STATUS_COLD);
  solve_step(8);

  step_name = "counters after the pulses";
  read_check(REG_STEP_COUNT, 9);
  read_check(REG_FALLBACK_COUNT, 0);
  read_check(REG_OVERRUN_COUNT, 0);
  read_check(REG_ERRORS, 0);
endtask


// Counter clears (CONTROL bit 2) swept across the edge on which each counter counts. W is the
// edge that takes the write, S the strobe edge and H the edge after which a step's header is first
// offered. An event counted in the same cycle as the clear is counted after it, and each
// CLEAR_*_EDGE is the last W - S or W - H at which the counter then reads 1. A later clear leaves
// 0. The header carries STEP_COUNT as it stood once its step was counted. Each window runs from
// early to late, so that the counter holds 1 or more before the clear where the two meet, and a
// lost clear reads 2.
localparam int CLEAR_LEAD = 12;
localparam int CLEAR_STEP_FIRST = -4;
localparam int CLEAR_STEP_EDGE = -2;
localparam int CLEAR_END_FIRST = -6;
localparam int CLEAR_END_LAST = -1;
localparam int CLEAR_END_EDGE = -4;
localparam int CLEAR_OVERRUN_FIRST = -4;
localparam int CLEAR_OVERRUN_EDGE = -2;

// A clear on edge S + offset. Up to offset 0 the strobe is placed from the edge that takes the
// write, which the driver sees a cycle ahead. After the strobe the driver cannot tell when tready
// will take the write, so it is offered from S + offset and the step is judged by the edge that
// took it.
task automatic clear_beside_strobe(int offset, longint ready_edge, logic starts, output longint strobe_edge,
                                   output longint write_edge);
  int write;
  if (offset <= 0) begin
    write = config_write_on(REG_CONTROL, 4, ready_edge);
    strobe_after_beat(write, 0, -offset, starts, strobe_edge);
  end else begin
    strobe_edge = ready_edge + CLEAR_LEAD;
    strobe_on(strobe_edge, starts);
    write = config_write_on(REG_CONTROL, 4, strobe_edge + offset);
  end
  wait_sent(write);
  write_edge = header_edge[write];
  if (offset <= 0 ? write_edge - strobe_edge != offset : write_edge - strobe_edge < offset)
    fail($sformatf("bench: the clear was taken on S %0d, not S %0d", write_edge - strobe_edge, offset));
endtask

task automatic run_clear_window();
  longint strobe_edge;
  longint write_edge;
  longint earliest;
  longint alone;
  longint lag;
  int     offset;
  int     step;
  int     packet;
  int     write;
  int     number;
  int     reached;
  logic   after;

  start_run(120000);
  void'(page_write(0, IMAGE_A, 0, 64));
  solve_step(0);
  alone = step_latency;
  number = 1;
  step = 1;

  // around the strobe of a six-sweep step
  for (int target = CLEAR_STEP_FIRST; target <= 1; target++) begin
    step_name = $sformatf("step %0d, clear on S %0d", step, target);
    void'(config_write(REG_THRESHOLD, step_threshold(step)));
    packet = step_data(step);
    wait_sent(packet);
    clear_beside_strobe(target, end_edge[packet] + 1, 1'b1, strobe_edge, write_edge);
    after = write_edge - strobe_edge <= CLEAR_STEP_EDGE;
    number = after ? 1 : number + 1;
    expect_step(step, 17, 1'b0, number);
    wait_drained();
    check_figure("step with a clear at its strobe", current_offer[step] - strobe_edge, alone);
    read_check(REG_STEP_COUNT, after ? 1 : 0);
    read_check(REG_FALLBACK_COUNT, 0);
    read_check(REG_OVERRUN_COUNT, 0);
    number = after ? 1 : 0;
    step++;
  end

  // Around the end of a seven-sweep solve, which takes one sweep more than the steps above. Until
  // the write lands on its target edge, the next step offers it earlier by as many edges as it
  // came late.
  alone += SWEEP_CYCLES;
  lag = 0;
  reached = CLEAR_END_FIRST - 1;
  while (reached < CLEAR_END_LAST) begin
    if (step == record_count)
      stop_run($sformatf("bench: the steps ran out with the clear reached up to H %0d", reached));
    step_name = $sformatf("step %0d, clear on H %0d", step, reached + 1);
    void'(config_write(REG_THRESHOLD, step_threshold(step)));
    packet = step_data(step);
    wait_sent(packet);
    strobe_edge = end_edge[packet] + CLEAR_LEAD;
    strobe_on(strobe_edge, 1'b1);
    earliest = strobe_edge + alone + reached + 1 - lag;
    write = config_write_on(REG_CONTROL, 4, earliest);
    number++;
    expect_step(step, 17, 1'b0, number);
    wait_sent(write);
    wait_drained();
    check_figure("step with a clear at its end", current_offer[step] - strobe_edge, alone);
    write_edge = header_edge[write];
    offset = write_edge - strobe_edge - alone;
    step_name = $sformatf("step %0d, clear on H %0d", step, offset);
    after = offset <= CLEAR_END_EDGE;
    read_check(REG_FALLBACK_COUNT, after ? 1 : 0);
    read_check(REG_STEP_COUNT, 0);
    read_check(REG_OVERRUN_COUNT, 0);
    if (offset == reached + 1)
      reached++;
    lag = write_edge - earliest;
    number = 0;
    step++;
  end

  // around an overrun strobe, with no new step data since the last step
  for (int target = CLEAR_OVERRUN_FIRST; target <= 1; target++) begin
    step_name = $sformatf("overrun, clear on S %0d", target);
    strobe_overrun();
    clear_beside_strobe(target, cycle + 2, 1'b0, strobe_edge, write_edge);
    wait_until_cycle(strobe_edge + CLEAR_LEAD);
    read_check(REG_OVERRUN_COUNT, write_edge - strobe_edge <= CLEAR_OVERRUN_EDGE ? 1 : 0);
    read_check(REG_STEP_COUNT, 0);
  end
  read_check(REG_ERRORS, ERROR_OVERRUN);
endtask

// Strobes under bist_mode (the interface description, The step strobe, Strobes under bist_mode).
// A strobe is judged by bist_mode as sampled on its own edge. With bist_mode first sampled 1 on
// edge R and last sampled 1 on edge F, a refused strobe sampled on R to F is ignored, unless a
// solve is running or its current packet is waiting or being sent, which stays an overrun.
// Strobes on R - 1 or earlier and on F + 1 or later are judged as without bist_mode.
localparam int PULSE_EDGES = 40;
localparam longint MODE_KEPT = -1;
localparam longint MODE_HELD = 0;

// Drives bist_mode and step_strobe edge by edge, from the falling edge at which it is called to the
// last edge named. bist_mode is sampled 1 on the edges from rise to last; with rise at MODE_KEPT it
// is left as it is, and with last at MODE_HELD it stays 1 afterwards. step_strobe is sampled 1 on
// each edge in strobes, so neighbouring edges give a strobe held for several cycles. The strobe on
// accept must start a step. With take above 0, the held output beat is taken on edge take alone.
task automatic drive_edges(longint rise, longint last, longint strobes [$], longint accept = 0, longint take = 0);
  longint final_edge = rise > 0 && last > 0 ? last : 0;
  longint first_edge = rise > 0 ? rise : longint'(1) << 40;
  foreach (strobes[index]) begin
    if (strobes[index] > final_edge) final_edge = strobes[index];
    if (strobes[index] < first_edge) first_edge = strobes[index];
  end
  if (take > final_edge) final_edge = take;
  if (first_edge < cycle + 2 || (take > 0 && take < cycle + 3))
    stop_run("bench: bist_mode or a strobe was planned too late");
  while (cycle < final_edge) begin
    if (rise > 0)
      bist_mode = cycle + 1 >= rise && (last == MODE_HELD || cycle + 1 <= last);
    step_strobe = 1'b0;
    foreach (strobes[index])
      if (strobes[index] == cycle + 1) step_strobe = 1'b1;
    if (accept > 0 && accept == cycle + 1) begin
      busy_state = BUSY_STARTING;
      busy_from = accept + 1;
    end
    if (take > 0 && take == cycle + 2) begin
      #(period_ns / 8.0);
      ready_budget = 1;
    end
    @(negedge clk);
  end
  step_strobe = 1'b0;
  if (rise > 0 && last != MODE_HELD)
    bist_mode = 1'b0;
endtask

// Each case starts with the counters and the error flags cleared and ends with the counts that it
// must leave. Its steps are therefore numbered from 1, and status_error shows its own strobes alone.
task automatic strobe_case(string what);
  step_name = what;
  void'(config_write(REG_CONTROL, 6));
  read_check(REG_ERRORS, 0);
  read_check(REG_OVERRUN_COUNT, 0);
  check_pins(1'b0, 1'b0);
endtask

task automatic strobe_case_end(int overruns, int steps);
  wait_cycles(8);
  error_quiet = 1'b0;
  read_check(REG_OVERRUN_COUNT, overruns);
  read_check(REG_STEP_COUNT, steps);
  read_check(REG_ERRORS, overruns > 0 ? ERROR_OVERRUN : 0);
  check_pins(overruns > 0, 1'b0);
endtask

// The held last beat of a current packet: after the header and 15 data beats are taken, the
// last one is offered and held.
task automatic hold_last_beat();
  ready_mode = READY_BUDGET;
  ready_budget = 16 - expected_beat;
  arm(400, "16 beats of the current packet");
  while (expected_beat < 16)
    @(negedge clk);
  wait_deadline = 0;
  wait_cycles(10);
  if (m_axis_tvalid !== 1'b1 || expected_beat != 16)
    fail("bench: the last beat of the current packet is not offered and held");
endtask

task automatic run_bist_strobe();
  string  names [7] = '{"R - 1", "R", "R + 1", "R + 20", "F", "F + 1", "F + 2"};
  logic   from_last [7] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1};
  int     offsets [7] = '{-1, 0, 1, 20, 0, 1, 2};
  logic   counts [7] = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
  longint strobe_edge;
  longint latency;
  longint rise;
  longint last;
  longint taken;
  longint edges [$];
  int     packet;
  int     page_packet;

  start_run(130000);
  void'(page_write(0, IMAGE_A, 0, 64));
  read_check(REG_STATUS, STATUS_COLD);

  // With bist_mode 0 every refused strobe is an overrun.
  strobe_case("bist_mode 0, strobe with no step data since reset");
  strobe_overrun();
  strobe_case_end(1, 0);

  strobe_case("bist_mode 0, strobes during a solve and while its packet waits");
  void'(config_write(REG_THRESHOLD, step_threshold(0)));
  packet = step_data(0);
  wait_sent(packet);
  strobe_step(strobe_edge);
  wait_cycles(500);
  strobe_overrun();
  ready_mode = READY_HOLD;
  wait_offer(8000);
  wait_cycles(20);
  strobe_overrun();
  wait_cycles(8);
  ready_mode = READY_ALWAYS;
  await_step(0, strobe_edge, latency);
  strobe_case_end(2, 1);

  strobe_case("bist_mode 0, strobe inside a step-data packet");
  void'(config_write(REG_THRESHOLD, step_threshold(1)));
  packet = step_data(1);
  wait_header(packet);
  strobe_overrun();
  if (end_edge.exists(packet))
    fail("bench: the step data ended before the strobe");
  wait_sent(packet);
  strobe_step(strobe_edge);
  await_step(1, strobe_edge, latency);
  strobe_case_end(1, 1);

  // The block idle with no new step data: one strobe for each bist_mode pulse, on the edges of the
  // interface description's example, then one held high from R - 2 to F + 1. bist_mode is sampled
  // 1 on the edges R to F, and a strobe is judged by bist_mode as sampled on its own edge.
  foreach (names[index]) begin
    strobe_case($sformatf("no new step data, strobe on %s", names[index]));
    rise = cycle + 10;
    last = rise + PULSE_EDGES - 1;
    edges = {(from_last[index] ? last : rise) + offsets[index]};
    error_quiet = !counts[index];
    drive_edges(rise, last, edges);
    strobe_case_end(counts[index], 0);
  end
  strobe_case("no new step data, strobe held high from R - 2 to F + 1");
  rise = cycle + 10;
  last = rise + PULSE_EDGES - 1;
  edges = {};
  for (longint edge_number = rise - 2; edge_number <= last + 1; edge_number++)
    edges.push_back(edge_number);
  drive_edges(rise, last, edges);
  strobe_case_end(3, 0);

  // Step data ready before bist_mode rose stays ready, and the strobe on F + 1 starts a cold step.
  strobe_case("step data ready, strobes from R to F and an accepted strobe on F + 1");
  void'(config_write(REG_THRESHOLD, step_threshold(2)));
  packet = step_data(2);
  wait_sent(packet);
  read_check(REG_STATUS, STATUS_READY | STATUS_COLD);
  error_quiet = 1'b1;
  rise = cycle + 10;
  last = rise + PULSE_EDGES - 1;
  drive_edges(rise, last, '{rise, rise + 1, rise + 20, last - 1, last, last + 1}, last + 1);
  await_step(2, last + 1, latency);
  strobe_case_end(0, 1);

  // bist_mode rises while step data is partly received: the rest is held until it falls.
  strobe_case("step data partly received, strobes on R, R + 20 and F");
  void'(config_write(REG_THRESHOLD, step_threshold(3)));
  packet = step_data(3);
  wait_header(packet);
  rise = header_edge[packet] + 6;
  last = rise + PULSE_EDGES - 1;
  error_quiet = 1'b1;
  drive_edges(rise, last, '{rise, rise + 20, last});
  wait_sent(packet);
  if (end_edge[packet] <= last)
    fail("bench: the step data was complete before bist_mode fell");
  read_check(REG_STATUS, STATUS_READY | STATUS_COLD);
  strobe_step(strobe_edge);
  await_step(3, strobe_edge, latency);
  strobe_case_end(0, 1);

  // A write to the step's page in progress across the pulse: ignored under bist_mode, an overrun
  // once bist_mode is 0 again and the write goes on.
  strobe_case("write to the step's page in progress, strobes on R, R + 20, F and F + 2");
  void'(config_write(REG_THRESHOLD, step_threshold(4)));
  packet = step_data(4);
  wait_sent(packet);
  page_packet = page_write(0, IMAGE_A, 0, 8);
  wait_header(page_packet);
  rise = header_edge[page_packet] + 20;
  last = rise + PULSE_EDGES - 1;
  error_quiet = 1'b1;
  drive_edges(rise, last, '{rise, rise + 20, last});
  error_quiet = 1'b0;
  drive_edges(MODE_KEPT, 0, '{last + 2});
  if (end_edge.exists(page_packet))
    fail("bench: the page write ended before the strobe on F + 2");
  wait_sent(page_packet);
  read_check(REG_STATUS, STATUS_READY | STATUS_COLD);
  strobe_step(strobe_edge);
  await_step(4, strobe_edge, latency);
  strobe_case_end(1, 1);

  // bist_mode raised while the current packet waits: strobes while it waits, while it is held
  // after five beats and on the edge before the one that takes its last beat are overruns. Once it
  // has ended, with no new step data, strobes are ignored again. The currents are not compared.
  strobe_case("current packet waiting and sent under bist_mode");
  void'(config_write(REG_THRESHOLD, step_threshold(5)));
  packet = step_data(5);
  wait_sent(packet);
  ready_mode = READY_HOLD;
  strobe_step(strobe_edge);
  expect_step(5, 17, 1'b1);
  wait_offer(8000);
  wait_cycles(100);
  rise = cycle + 4;
  drive_edges(rise, MODE_HELD, '{rise - 1, rise + 10});
  ready_budget = 5;
  ready_mode = READY_BUDGET;
  arm(400, "five beats of the current packet");
  while (expected_beat < 5)
    @(negedge clk);
  wait_deadline = 0;
  wait_cycles(10);
  strobe_overrun();
  hold_last_beat();
  taken = cycle + 6;
  drive_edges(MODE_KEPT, 0, '{taken - 1, taken + 1, taken + 3}, 0, taken);
  if (!current_taken.exists(5) || current_taken[5] != taken)
    fail("bench: the last beat was not taken on the planned edge");
  ready_mode = READY_ALWAYS;
  wait_cycles(20);
  @(negedge clk);
  bist_mode = 1'b0;
  wait_cycles(4);
  read_check(REG_STATUS, STATUS_COLD);
  strobe_case_end(4, 1);

  strobe_case("step after the pulses");
  error_quiet = 1'b1;
  solve_step(6);
  strobe_case_end(0, 1);

  bist_at_step_rate();
endtask

// A strobe under bist_mode sampled on the edge that takes the last beat of a current packet. The
// interface description's table of requests on one resource gives "a strobe until its last beat is
// an overrun", and the strobe is high in the cycle in which that beat is offered, so this run
// expects an overrun. The description does not name the edge on which a packet ends, as it does for
// step data and page writes, so the expectation is a reading of that row.
task automatic run_bist_strobe_last();
  longint strobe_edge;
  longint taken;
  int     packet;

  start_run(40000);
  void'(page_write(0, IMAGE_A, 0, 64));
  solve_step(0);

  // A strobe on the edge that takes the last beat under bist_mode: it arrives while the packet is
  // being sent, so it is an overrun ("a strobe until its last beat is an overrun").
  strobe_case("strobe on the edge that takes the last beat under bist_mode");
  void'(config_write(REG_THRESHOLD, step_threshold(1)));
  packet = step_data(1);
  wait_sent(packet);
  ready_mode = READY_HOLD;
  strobe_step(strobe_edge);
  expect_step(1, 17, 1'b1);
  wait_offer(8000);
  wait_cycles(100);
  @(negedge clk);
  bist_mode = 1'b1;
  wait_cycles(20);
  hold_last_beat();
  taken = cycle + 6;
  drive_edges(MODE_KEPT, 0, '{taken}, 0, taken);
  wait_cycles(2);
  if (!current_taken.exists(1) || current_taken[1] != taken)
    fail("bench: the last beat was not taken on the planned edge");
  ready_mode = READY_ALWAYS;
  wait_cycles(20);
  @(negedge clk);
  bist_mode = 1'b0;
  wait_cycles(4);
  read_check(REG_STATUS, STATUS_COLD);
  strobe_case_end(1, 1);

  strobe_case("step after the pulse");
  error_quiet = 1'b1;
  solve_step(2);
  strobe_case_end(0, 1);
endtask

// The tiles' step data and a strobe every STEP_PERIOD, also through two BIST runs under one
// bist_mode pulse. The step data offered during them waits at its header, each run has one strobe
// inside it, and neither may count or raise status_error. After the pulse the data is taken, the
// page is loaded again, and the next strobe at the step rate starts a cold step.
function automatic int step_data_from(int step, longint earliest);
  int packet = new_packet();
  send(FROM_HEADER, step_header(step_page(step)), 0, 0, 1, 1'b0, 1'b0, 1'b0, packet, 0, NO_PATCH, 0, 32'd0,
       earliest);
  send(FROM_RECORD, 128'd0, 0, step, 16, 1'b1, 1'b1, 1'b0, packet, 1, NO_PATCH, 0, 32'd0, earliest);
  return packet;
endfunction

task automatic bist_at_step_rate();
  longint first;
  longint strobe_edge;
  longint latency;
  longint run_start;
  longint bist_cycles;
  longint mode_fell;
  int     packet;
  int     held;

  strobe_case("step at the step rate");
  error_quiet = 1'b1;
  void'(config_write(REG_THRESHOLD, step_threshold(7)));
  packet = step_data(7);
  wait_sent(packet, 4000);
  strobe_step(first);
  await_step(7, first, latency);
  void'(config_write(REG_THRESHOLD, step_threshold(8)));
  wait_cycles(20);

  for (int round = 1; round <= 2; round++) begin
    step_name = $sformatf("bist run %0d with the tiles' strobes", round);
    if (round == 1) begin
      @(negedge clk);
      bist_mode = 1'b1;
      wait_cycles(4);
      held = step_data_from(8, first + STEP_PERIOD - 100);
    end
    strobe_on(first + STEP_PERIOD * round, 1'b0);
    run_start = cycle + 2;
    march(1'b1, bist_cycles);
    if (first + STEP_PERIOD * round <= run_start || first + STEP_PERIOD * round >= run_start + bist_cycles)
      fail($sformatf("bench: the strobe on edge %0d is not inside the run from %0d to %0d",
                     first + STEP_PERIOD * round, run_start, run_start + bist_cycles));
    check_bit("status_error with bist_mode 1", status_error, 1'b0);
  end
  if (header_edge.exists(held))
    fail("step data was taken while bist_mode was 1");
  @(negedge clk);
  bist_mode = 1'b0;
  mode_fell = cycle + 1;
  wait_cycles(3);
  check_bit("bist_done after bist_mode fell", bist_done, 1'b0);
  check_bit("bist_pass after bist_mode fell", bist_pass, 1'b0);

  step_name = "steps after bist";
  wait_sent(held, 200);
  if (header_edge[held] <= mode_fell)
    fail("the step data held under bist_mode was taken before bist_mode fell");
  void'(page_write(0, IMAGE_A, 0, 64));
  read_check(REG_BIST_FAIL_COEF, 0);
  read_check(REG_BIST_FAIL_VEC, 0);
  read_check(REG_OVERRUN_COUNT, 0);
  read_check(REG_ERRORS, 0);
  read_check(REG_STEP_COUNT, 1);
  read_check(REG_STATUS, STATUS_READY | STATUS_COLD | STATUS_BIST);
  strobe_edge = first + STEP_PERIOD * 3;
  strobe_on(strobe_edge, 1'b1);
  await_step(8, strobe_edge, latency);
  void'(config_write(REG_THRESHOLD, step_threshold(9)));
  packet = step_data(9);
  wait_sent(packet);
  strobe_edge = first + STEP_PERIOD * 4;
  strobe_on(strobe_edge, 1'b1);
  await_step(9, strobe_edge, latency);

  step_name = "counters after the step rate";
  read_check(REG_STEP_COUNT, 3);
  read_check(REG_FALLBACK_COUNT, 0);
  read_check(REG_OVERRUN_COUNT, 0);
  read_check(REG_ERRORS, 0);
  check_pins(1'b0, 1'b0);
  error_quiet = 1'b0;
endtask
