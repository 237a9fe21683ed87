// Unit testbench of the output packer: packet contents, order, back-pressure and the lane read handshake

`timescale 1ns/1ps

module packer_tb #(
  parameter int LANES = 4
);

  localparam int MOST_LATENCY = 12;
  localparam logic [7:0] TYPE_CURRENTS = 8'h81;
  localparam logic [7:0] TYPE_RESPONSE = 8'h84;

  // Ports
  logic               clk;
  logic               reset;
  logic               scan_en = 1'b0;
  logic               solve_done;
  logic [3:0]         hdr_sweeps;
  logic [31:0]        hdr_residual;
  logic               hdr_cold;
  logic               hdr_nonfinite;
  logic               hdr_fallback;
  logic [1:0]         hdr_page;
  logic               final_copy;
  logic [31:0]        step_count;
  logic               step_counted;
  logic               pack_read_valid;
  logic [$clog2(64/LANES)-1:0] pack_read_beat;
  logic               pack_read_copy;
  logic [LANES-1:0]   pack_data_valid;
  logic [32*LANES-1:0] pack_data;
  logic               resp_valid;
  logic [7:0]         resp_addr;
  logic [31:0]        resp_data;
  logic               resp_taken;
  logic [127:0]       m_axis_tdata;
  logic               m_axis_tvalid;
  logic               m_axis_tlast;
  logic               m_axis_tready;
  logic               packet_busy;
  logic               packet_done;

  lsv_packer #(.LANES(LANES)) dut (.*);

  string  test;
  int     failures;
  longint cycle;

  function automatic void fail(string what);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL cycle %0d: %s", cycle, what);
  endfunction

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 200000) begin
      fail("watchdog");
      $finish;
    end
  end

  // Vector memories of the lanes: two copies of 64 currents, answered after a fixed latency per lane
  logic [31:0] currents [2][64];
  int          latency [LANES];
  logic        pipe_valid [LANES][MOST_LATENCY];
  logic [31:0] pipe_data [LANES][MOST_LATENCY];
  int          reads_seen;

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int stage = MOST_LATENCY - 1; stage > 0; stage--) begin
        if (reset)
          pipe_valid[lane][stage] <= 1'b0;
        else
          pipe_valid[lane][stage] <= pipe_valid[lane][stage - 1] && stage < latency[lane];
        pipe_data[lane][stage] <= pipe_data[lane][stage - 1];
      end
      pipe_valid[lane][0] <= !reset && pack_read_valid;
      pipe_data[lane][0] <= currents[pack_read_copy][LANES * pack_read_beat + lane];
    end
    if (!reset && pack_read_valid) begin
      reads_seen++;
      if (!packet_busy)
        fail("read issued with no current packet");
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pack_data_valid[lane] = pipe_valid[lane][latency[lane] - 1];
      pack_data[32 * lane +: 32] = pipe_data[lane][latency[lane] - 1];
    end
  end

  // Sequencer and configuration stand-in. The step is counted in one cycle, and step_count takes
  // the step's number on the next edge. During the solve the counters may be cleared or written,
  // but the header must carry the step's own number. Header fields are held from solve_done until
  // packet_done.
  logic [127:0] expected_header;
  logic         expected_copy;
  logic         packet_open;
  logic         response_pending;
  logic [127:0] expected_response;
  logic         taken_response_seen;
  int           packets_checked;
  int           responses_checked;
  int           ready_percent;
  logic         response_first_wanted;

  task automatic start_solve();
    logic [31:0] number;
    @(negedge clk);
    number = $urandom;
    step_counted = 1'b1;
    @(negedge clk);
    step_counted = 1'b0;
    step_count = number;
    wait_cycles(int'($urandom_range(8, 1)));
    step_count = $urandom_range(1) == 0 ? 32'd0 : $urandom;
    wait_cycles(int'($urandom_range(8)));
    hdr_sweeps = 4'($urandom_range(10, 6));
    hdr_residual = $urandom;
    hdr_cold = 1'($urandom);
    hdr_nonfinite = 1'($urandom);
    hdr_fallback = 1'($urandom);
    hdr_page = 2'($urandom);
    final_copy = 1'($urandom);
    for (int element = 0; element < 64; element++) begin
      currents[0][element] = $urandom;
      currents[1][element] = $urandom;
    end
    expected_header = {TYPE_CURRENTS, 24'd0, number, hdr_residual, 20'd0, hdr_sweeps, 3'd0,
                       hdr_cold, hdr_nonfinite, hdr_fallback, hdr_page};
    expected_copy = final_copy;
    solve_done = 1'b1;
    @(negedge clk);
    solve_done = 1'b0;
    step_count = $urandom;
  endtask

  // Configuration stand-in: one response at a time, dropped the cycle after resp_taken.
  task automatic raise_response();
    @(negedge clk);
    while (resp_valid || response_pending)
      @(negedge clk);
    resp_addr = 8'($urandom);
    resp_data = $urandom;
    resp_valid = 1'b1;
    response_pending = 1'b1;
    expected_response = {TYPE_RESPONSE, 56'd0, resp_data, 16'd0, resp_addr, 8'd0};
  endtask

  always @(posedge clk) begin
    if (!reset && resp_taken)
      resp_valid <= 1'b0;
  end

  // Output stream consumer and checks, sampled at the rising edge
  int           beat_index;
  logic         in_currents;
  longint       solve_since;
  longint       response_since;
  logic         response_seen;
  longint       first_offer;
  logic         offered;
  logic [127:0] offered_data;
  logic         offered_last;

  always @(posedge clk) begin
    logic taken;
    logic ended;
    logic [127:0] want;

    taken = !reset && m_axis_tvalid && m_axis_tready;
    ended = 1'b0;

    if (!reset) begin
      // AXI: an offered beat stays until it is taken
      if (offered && !m_axis_tvalid)
        fail("m_axis_tvalid fell before the beat was taken");
      if (offered && m_axis_tvalid && (m_axis_tdata !== offered_data || m_axis_tlast !== offered_last))
        fail("offered beat changed before it was taken");

      if (resp_taken !== taken_response_seen)
        fail($sformatf("resp_taken %b, expected %b", resp_taken, taken_response_seen));

      if (solve_done) begin
        if (packet_open)
          fail("solve_done during a packet");
        packet_open = 1'b1;
        solve_since = cycle;
      end
      if (resp_valid && !response_seen)
        response_since = cycle;
      response_seen = resp_valid;
      if (m_axis_tvalid && m_axis_tdata[127:120] == TYPE_CURRENTS && !offered && first_offer < solve_since)
        first_offer = cycle;
      if (packet_busy !== packet_open)
        fail($sformatf("packet_busy %b, expected %b", packet_busy, packet_open));
    end

    taken_response_seen = 1'b0;
    if (taken) begin
      if (beat_index == 0) begin
        if (m_axis_tdata[127:120] == TYPE_CURRENTS) begin
          if (response_first_wanted && response_pending)
            fail("current packet sent ahead of a response that was waiting first");
          if (m_axis_tdata !== expected_header)
            fail($sformatf("header %h, expected %h", m_axis_tdata, expected_header));
          if (m_axis_tlast)
            fail("tlast on a current header");
          in_currents = 1'b1;
          beat_index = 1;
        end else if (m_axis_tdata[127:120] == TYPE_RESPONSE) begin
          if (!response_pending)
            fail("response with no read");
          else if (m_axis_tdata !== expected_response)
            fail($sformatf("response %h, expected %h", m_axis_tdata, expected_response));
          if (!m_axis_tlast)
            fail("no tlast on a response");
          if (packet_open && response_since >= solve_since)
            fail("response sent ahead of a current packet that was waiting as long");
          response_pending = 1'b0;
          taken_response_seen = 1'b1;
          responses_checked++;
        end else begin
          fail($sformatf("beat of unknown type %h", m_axis_tdata));
        end
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          want[32 * lane +: 32] = currents[expected_copy][4 * (beat_index - 1) + lane];
        end
        if (m_axis_tdata !== want)
          fail($sformatf("current beat %0d is %h, expected %h", beat_index, m_axis_tdata, want));
        if (m_axis_tlast !== (beat_index == 16))
          fail($sformatf("tlast %b on current beat %0d", m_axis_tlast, beat_index));
        if (beat_index == 16) begin
          ended = 1'b1;
          beat_index = 0;
          in_currents = 1'b0;
          packets_checked++;
        end else begin
          beat_index++;
        end
      end
    end

    if (!reset && packet_done !== ended)
      fail($sformatf("packet_done %b, expected %b", packet_done, ended));
    if (ended)
      packet_open = 1'b0;

    offered = !reset && m_axis_tvalid && !taken;
    offered_data = m_axis_tdata;
    offered_last = m_axis_tlast;
  end

  // tready, set from the falling edge
  always @(negedge clk) begin
    m_axis_tready = $urandom_range(99) < ready_percent;
  end

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_quiet();
    longint deadline = cycle + 20000;
    while ((packet_open || response_pending || m_axis_tvalid) && cycle < deadline)
      @(negedge clk);
    if (packet_open || response_pending || m_axis_tvalid)
      fail("output did not drain");
  endtask

  // Runs
  task automatic run_basic();
    ready_percent = 100;
    for (int lane = 0; lane < LANES; lane++)
      latency[lane] = 2;
    raise_response();
    wait_quiet();
    start_solve();
    wait_quiet();
    $display("solve_done to header offered: %0d cycles, to last beat taken: %0d cycles", first_offer - solve_since, cycle - 1 - solve_since);
    raise_response();
    wait_quiet();
  endtask

  task automatic run_order();
    ready_percent = 100;
    for (int lane = 0; lane < LANES; lane++)
      latency[lane] = 3 + lane;

    // a response that turns up during a current packet waits for its last beat
    start_solve();
    wait_cycles(5);
    raise_response();
    wait_quiet();

    // both waiting at a packet boundary: the current packet first
    fork
      start_solve();
      raise_response();
    join
    wait_quiet();

    // a response offered first stays first
    ready_percent = 0;
    raise_response();
    wait_cycles(4);
    response_first_wanted = 1'b1;
    start_solve();
    wait_cycles(20);
    ready_percent = 100;
    wait_quiet();
    response_first_wanted = 1'b0;
  endtask

  task automatic run_backpressure();
    for (int round = 0; round < 60; round++) begin
      ready_percent = int'($urandom_range(100, 5));
      for (int lane = 0; lane < LANES; lane++)
        latency[lane] = int'($urandom_range(MOST_LATENCY, 1));
      fork
        start_solve();
        begin
          wait_cycles(int'($urandom_range(40)));
          raise_response();
        end
      join
      if ($urandom_range(3) == 0) begin
        ready_percent = 0;
        wait_cycles(int'($urandom_range(50, 1)));
        ready_percent = int'($urandom_range(100, 5));
      end
      wait_quiet();
      wait_cycles(int'($urandom_range(5)));
    end
  endtask

  task automatic run_reset();
    for (int round = 0; round < 20; round++) begin
      ready_percent = int'($urandom_range(100, 20));
      for (int lane = 0; lane < LANES; lane++)
        latency[lane] = int'($urandom_range(6, 1));
      fork
        start_solve();
        raise_response();
      join
      wait_cycles(int'($urandom_range(20, 1)));
      @(negedge clk);
      reset = 1'b1;
      wait_cycles(4);
      if (m_axis_tvalid !== 1'b0 || packet_busy !== 1'b0)
        fail("m_axis_tvalid or packet_busy high in reset");
      resp_valid = 1'b0;
      response_pending = 1'b0;
      packet_open = 1'b0;
      beat_index = 0;
      in_currents = 1'b0;
      offered = 1'b0;
      taken_response_seen = 1'b0;
      reset = 1'b0;
      wait_cycles(MOST_LATENCY);
      start_solve();
      raise_response();
      wait_quiet();
    end
  endtask

  initial begin
    reset = 1'b1;
    solve_done = 1'b0;
    hdr_sweeps = 4'd0;
    hdr_residual = 32'd0;
    hdr_cold = 1'b0;
    hdr_nonfinite = 1'b0;
    hdr_fallback = 1'b0;
    hdr_page = 2'd0;
    final_copy = 1'b0;
    step_count = 32'd0;
    step_counted = 1'b0;
    resp_valid = 1'b0;
    resp_addr = 8'd0;
    resp_data = 32'd0;
    m_axis_tready = 1'b0;
    cycle = 0;
    failures = 0;
    packet_open = 1'b0;
    response_pending = 1'b0;
    response_first_wanted = 1'b0;
    taken_response_seen = 1'b0;
    beat_index = 0;
    in_currents = 1'b0;
    offered = 1'b0;
    ready_percent = 100;
    reads_seen = 0;
    packets_checked = 0;
    responses_checked = 0;
    solve_since = 0;
    response_since = 0;
    response_seen = 1'b0;
    first_offer = 0;
    for (int lane = 0; lane < LANES; lane++)
      latency[lane] = 2;
    if (!$value$plusargs("test=%s", test))
      test = "basic";
    wait_cycles(4);
    reset = 1'b0;
    case (test)
      "basic": run_basic();
      "order": run_order();
      "backpressure": run_backpressure();
      "reset": run_reset();
      default: fail({"unknown test ", test});
    endcase
    wait_cycles(20);
    if (m_axis_tvalid)
      fail("beat left on the output");
    $display("packer %s: %0d cycles, %0d current packets, %0d responses", test, cycle, packets_checked, responses_checked);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
