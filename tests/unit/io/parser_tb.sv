// Unit testbench of the input parser, checked against the packet rules of the interface description

`timescale 1ns/1ps

module parser_tb;

  localparam logic [7:0] TYPE_STEP = 8'h01;
  localparam logic [7:0] TYPE_PAGE = 8'h02;
  localparam logic [7:0] TYPE_WRITE = 8'h03;
  localparam logic [7:0] TYPE_READ = 8'h04;

  localparam int MODEL_HEADER = 0;
  localparam int MODEL_STEP = 1;
  localparam int MODEL_PAGE = 2;
  localparam int MODEL_DROP = 3;

  // Ports
  logic         clk;
  logic         reset;
  logic         bist_mode;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic         load_valid;
  logic         load_kind;
  logic [1:0]   load_lane;
  logic [1:0]   load_page;
  logic [0:0]   load_half;
  logic [7:0]   load_addr;
  logic [127:0] load_data;
  logic         step_ready;
  logic [1:0]   step_page;
  logic         step_queued;
  logic         step_loading;
  logic         page_write_active;
  logic [1:0]   page_write_page;
  logic         strobe_accept;
  logic         solve_running;
  logic [1:0]   solve_page;
  logic         cfg_write;
  logic         cfg_read;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_read_busy;
  logic         event_packet_error;

  lsv_parser #(.LANES(4)) dut (.*);

  // Run state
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
    if (cycle > 400000) begin
      fail("watchdog");
      $finish;
    end
  end

  // Sequencer stand-in: accepts a strobe by the interface's rules and runs a solve of fixed length.
  // Like the sequencer, it shows the solve and its page in the accepting cycle already, and it
  // starts the first sweep only once the step's last entries have left the queue: step_queued
  // tells in the accepting cycle, step_loading after it.
  logic       strobe;
  logic       solving;
  logic       sweeping;
  logic [1:0] solving_page;
  int         solve_length;
  int         solve_left;
  int         strobes_accepted;
  int         loads_owed;
  int         owed_at_acceptance;
  int         wait_cycles_seen;
  int         longest_wait;

  assign strobe_accept = strobe & ~bist_mode & ~solving & step_ready & ~(page_write_active & (page_write_page == step_page));
  assign solve_running = solving | strobe_accept;
  assign solve_page = strobe_accept ? step_page : solving_page;

  // Configuration stand-in: a response is sent some cycles after the read.
  int response_left;
  int response_delay;
  int reads_outstanding;

  // Model of the interface description, fed with every beat taken at the port
  typedef struct packed {
    logic         kind;
    logic [1:0]   lane;
    logic [1:0]   page;
    logic         half;
    logic [7:0]   addr;
    logic [127:0] data;
  } load_t;

  typedef struct packed {
    logic        read;
    logic [7:0]  addr;
    logic [31:0] data;
  } config_t;

  load_t       expected_loads [$];
  config_t     expected_configs [$];
  int          model_state;
  int          model_left;
  int          model_beat;
  logic [1:0]  model_page;
  int          model_row;
  logic        model_clean;
  logic        model_ready;
  logic [1:0]  model_ready_page;
  logic [31:0] packet_voltages [64];
  logic [31:0] ready_voltages [64];
  logic [31:0] lane_voltages [64];
  int          model_errors;
  int          seen_errors;
  longint      last_page_beat;

  task automatic model_reset();
    model_state = MODEL_HEADER;
    model_left = 0;
    model_clean = 1'b1;
    model_ready = 1'b0;
    expected_loads.delete();
    expected_configs.delete();
    reads_outstanding = 0;
    loads_owed = 0;
  endtask

  function automatic void expect_voltages(int beat, logic [127:0] data);
    load_t load;
    load.kind = 1'b1;
    load.lane = 2'((beat - 1) / 4);
    load.page = 2'd0;
    load.half = 1'b0;
    load.addr = 8'((beat - 1) % 4);
    load.data = data;
    expected_loads.push_back(load);
    for (int lane = 0; lane < 4; lane++)
      packet_voltages[4 * (beat - 1) + lane] = data[32 * lane +: 32];
  endfunction

  // Row r = 16 l + k, column c: macro 2p + k div 8, word (k mod 8) x 32 + c div 2
  function automatic void expect_coefficients(int row, int beat, logic [127:0] data);
    load_t load;
    int column;
    for (int word = 0; word < 2; word++) begin
      column = 4 * beat + 2 * word;
      load.kind = 1'b0;
      load.lane = 2'(row / 16);
      load.page = model_page;
      load.half = 1'((row % 16) / 8);
      load.addr = 8'((row % 8) * 32 + column / 2);
      load.data = {64'd0, data[32 * (column % 4) + 32 +: 32], data[32 * (column % 4) +: 32]};
      expected_loads.push_back(load);
    end
  endfunction

  function automatic void model_take(logic [127:0] data, logic last, logic was_running, logic [1:0] running_page,
                                     logic busy_before, int bist_cycles);
    config_t operation;
    logic [7:0] packet_type = data[127:120];
    int first = int'(data[13:8]);
    int count = int'(data[22:16]);

    if (bist_cycles > 1)
      fail("beat taken in BIST mode");

    case (model_state)
      MODEL_HEADER: begin
        // holding rules, where the previous packet ended as expected
        if (model_clean && was_running && packet_type == TYPE_STEP)
          fail("step-data header taken during a solve");
        if (model_clean && was_running && packet_type == TYPE_PAGE && data[1:0] == running_page)
          fail("page-write header to the solve's page taken during the solve");
        if (model_clean && busy_before && packet_type == TYPE_READ)
          fail("configuration read taken while a response was waiting");
        model_clean = 1'b1;
        case (packet_type)
          TYPE_STEP: begin
            model_ready = 1'b0;
            model_page = data[1:0];
            if (last) begin
              model_errors++;
            end else begin
              model_state = MODEL_STEP;
              model_left = 16;
              model_beat = 0;
            end
          end
          TYPE_PAGE: begin
            if (count == 0 || first + count > 64 || last) begin
              model_errors++;
              if (!last)
                model_state = MODEL_DROP;
              model_clean = 1'b0;
            end else begin
              model_state = MODEL_PAGE;
              model_left = 16 * count;
              model_beat = 0;
              model_row = first;
              model_page = data[1:0];
            end
          end
          TYPE_WRITE, TYPE_READ: begin
            if (last) begin
              operation.read = packet_type == TYPE_READ;
              operation.addr = data[15:8];
              operation.data = operation.read ? 32'd0 : data[63:32];
              expected_configs.push_back(operation);
              if (operation.read)
                reads_outstanding++;
            end else begin
              model_errors++;
              model_state = MODEL_DROP;
              model_clean = 1'b0;
            end
          end
          default: begin
            model_errors++;
            model_clean = 1'b0;
            if (!last)
              model_state = MODEL_DROP;
          end
        endcase
      end

      MODEL_STEP, MODEL_PAGE: begin
        model_left--;
        if (model_state == MODEL_STEP) begin
          model_beat++;
          expect_voltages(model_beat, data);
        end else begin
          if (last_page_beat == cycle - 1)
            fail("page-write data beats taken in consecutive cycles");
          last_page_beat = cycle;
          expect_coefficients(model_row, model_beat, data);
          model_beat++;
          if (model_beat == 16) begin
            model_beat = 0;
            model_row++;
          end
        end
        if (model_left == 0 || last) begin
          if (model_left == 0 && last && model_state == MODEL_STEP) begin
            model_ready = 1'b1;
            model_ready_page = model_page;
            ready_voltages = packet_voltages;
          end
          if (model_left != 0 || !last) begin
            model_errors++;
            model_clean = 1'b0;
          end
          model_state = (model_left == 0 && !last) ? MODEL_DROP : MODEL_HEADER;
        end
      end

      default: begin
        if (last)
          model_state = MODEL_HEADER;
      end
    endcase
  endfunction

  // Input driver: a beat is offered from a falling edge and stays until a rising edge takes it.
  typedef struct packed {
    logic [127:0] data;
    logic         last;
    logic [7:0]   gap;
  } beat_t;

  beat_t  source [$];
  beat_t  offered;
  logic   offering;
  logic   ready_seen;
  int     gap_waited;
  int     gap_percent;
  logic   running_seen;
  logic [1:0] running_page_seen;
  logic   busy_seen;
  int     bist_cycles;

  always @(negedge clk) begin
    if (reset) begin
      offering = 1'b0;
      gap_waited = 0;
    end else if (offering && ready_seen) begin
      model_take(offered.data, offered.last, running_seen, running_page_seen, busy_seen, bist_cycles);
      offering = 1'b0;
      void'(source.pop_front());
    end
    if (!reset && !offering && source.size() > 0) begin
      if (gap_waited < int'(source[0].gap)) begin
        gap_waited++;
      end else begin
        gap_waited = 0;
        offered = source[0];
        offering = 1'b1;
      end
    end
    s_axis_tvalid = offering;
    s_axis_tdata = offering ? offered.data : {$urandom, $urandom, $urandom, $urandom};
    s_axis_tlast = offering ? offered.last : 1'($urandom);
    ready_seen = s_axis_tready === 1'b1;
    running_seen = solving;
    running_page_seen = solving_page;
    busy_seen = reads_outstanding > 0;
    bist_cycles = bist_mode ? bist_cycles + 1 : 0;
  end

  // Output monitor
  logic reset_seen;

  always @(negedge clk) begin
    load_t   load;
    load_t   want;
    config_t operation;
    config_t expected;

    if (!reset && load_valid === 1'b1) begin
      load.kind = load_kind;
      load.lane = load_lane;
      load.page = load_kind ? 2'd0 : load_page;
      load.half = load_kind ? 1'b0 : load_half;
      load.addr = load_addr;
      load.data = load_kind ? load_data : {64'd0, load_data[63:0]};
      if (load_kind && sweeping)
        fail("voltage quad sent during a solve");
      if (!load_kind && sweeping && load_page == solving_page)
        fail("coefficient word sent to the page of the running solve");
      if (bist_cycles > 2)
        fail("load bus active in BIST mode");
      if (expected_loads.size() == 0) begin
        fail($sformatf("unexpected load %p", load));
      end else begin
        want = expected_loads.pop_front();
        if (loads_owed > 0)
          loads_owed--;
        if (load !== want)
          fail($sformatf("load %p, expected %p", load, want));
      end
      if (load_kind) begin
        for (int lane = 0; lane < 4; lane++)
          lane_voltages[16 * load_lane + 4 * load_addr + lane] = load_data[32 * lane +: 32];
      end
    end

    if (!reset && (cfg_write === 1'b1 || cfg_read === 1'b1)) begin
      operation.read = cfg_read;
      operation.addr = cfg_addr;
      operation.data = cfg_read ? 32'd0 : cfg_wdata;
      if (cfg_write && cfg_read)
        fail("configuration write and read together");
      if (expected_configs.size() == 0) begin
        fail($sformatf("unexpected configuration access %p", operation));
      end else begin
        expected = expected_configs.pop_front();
        if (operation !== expected)
          fail($sformatf("configuration access %p, expected %p", operation, expected));
      end
    end

    if (!reset && event_packet_error === 1'b1)
      seen_errors++;

    if (reset && reset_seen && s_axis_tready !== 1'b0)
      fail("s_axis_tready high in reset");
    reset_seen = reset;
  end

  // The lanes must hold the whole step when the first sweep starts.
  function automatic void check_voltages();
    for (int row = 0; row < 64; row++) begin
      if (lane_voltages[row] !== ready_voltages[row]) begin
        fail($sformatf("voltage of row %0d at the first sweep is %h, expected %h", row, lane_voltages[row],
                       ready_voltages[row]));
        break;
      end
    end
  endfunction

  // Loads that the first sweep must wait for: every voltage quad and every word for the step's
  // page still to be sent, and whatever is ahead of the last of them on the load bus
  function automatic int step_loads_owed();
    int owed = 0;
    foreach (expected_loads[index])
      if (expected_loads[index].kind || expected_loads[index].page == step_page)
        owed = index + 1;
    return owed;
  endfunction

  // Stand-ins for the sequencer and the configuration block
  always @(posedge clk) begin
    if (reset) begin
      solving <= 1'b0;
      sweeping <= 1'b0;
      solve_left <= 0;
      cfg_read_busy <= 1'b0;
      response_left <= 0;
    end else begin
      if (strobe_accept) begin
        strobes_accepted++;
        if (!model_ready)
          fail("strobe accepted without new step data");
        if (model_state == MODEL_PAGE && model_page == step_page)
          fail("strobe accepted during a write to the step's page");
        solving <= 1'b1;
        sweeping <= !step_queued;
        solving_page <= step_page;
        solve_left <= solve_length;
        loads_owed = step_loads_owed();
        owed_at_acceptance = loads_owed;
        wait_cycles_seen = 0;
        if (step_queued !== (loads_owed > 0))
          fail($sformatf("step_queued %b at acceptance with %0d loads of the step to send", step_queued, loads_owed));
        if (step_page !== model_ready_page)
          fail($sformatf("solve on page %0d, the step data named page %0d", step_page, model_ready_page));
        if (!step_queued)
          check_voltages();
      end else if (solving && !sweeping) begin
        if (step_loading !== (loads_owed > 0))
          fail($sformatf("step_loading %b with %0d loads of the step to send", step_loading, loads_owed));
        if (step_loading) begin
          wait_cycles_seen++;
          if (wait_cycles_seen > longest_wait)
            longest_wait = wait_cycles_seen;
        end else begin
          sweeping <= 1'b1;
          check_voltages();
        end
      end else if (solving) begin
        solve_left <= solve_left - 1;
        if (solve_left == 1) begin
          solving <= 1'b0;
          sweeping <= 1'b0;
        end
      end
      if (cfg_read) begin
        cfg_read_busy <= 1'b1;
        response_left <= response_delay;
      end else if (cfg_read_busy) begin
        response_left <= response_left - 1;
        if (response_left == 1) begin
          cfg_read_busy <= 1'b0;
          reads_outstanding--;
        end
      end
    end
  end

  // Packets
  function automatic int gap();
    if (gap_percent > 0 && $urandom_range(99) < gap_percent)
      return int'($urandom_range(3, 1));
    return 0;
  endfunction

  function automatic void queue_beat(logic [127:0] data, logic last);
    beat_t beat;
    beat.data = data;
    beat.last = last;
    beat.gap = 8'(gap());
    source.push_back(beat);
  endfunction

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // body_beats below 16 ends early with tlast; extra beats after beat 16 run on without it.
  function automatic void send_step(logic [1:0] page, int body_beats = 16, int extra = 0, logic header_last = 1'b0);
    queue_beat({TYPE_STEP, 88'(random_beat()), 30'd0, page}, header_last);
    if (header_last)
      return;
    for (int beat = 1; beat <= body_beats + extra; beat++)
      queue_beat(random_beat(), beat == body_beats + extra);
  endfunction

  function automatic void send_page(logic [1:0] page, int first, int count, int body_beats = -1, int extra = 0);
    int beats = (body_beats < 0) ? 16 * count : body_beats;
    queue_beat({TYPE_PAGE, 97'd0, 7'(count), 2'd0, 6'(first), 6'd0, page}, beats + extra == 0);
    for (int beat = 1; beat <= beats + extra; beat++)
      queue_beat(random_beat(), beat == beats + extra);
  endfunction

  function automatic void send_config(logic [7:0] packet_type, logic [7:0] addr, logic [31:0] data, int extra = 0);
    queue_beat({packet_type, 56'(random_beat()), data, 16'(random_beat()), addr, 8'(random_beat())}, extra == 0);
    for (int beat = 1; beat <= extra; beat++)
      queue_beat(random_beat(), beat == extra);
  endfunction

  function automatic void send_unknown(logic [7:0] packet_type, int beats);
    queue_beat({packet_type, 120'(random_beat())}, beats == 0);
    for (int beat = 1; beat <= beats; beat++)
      queue_beat(random_beat(), beat == beats);
  endfunction

  // Waiting and checks
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain();
    int quiet = 0;
    longint deadline = cycle + 40000;
    while (quiet < 12 && cycle < deadline) begin
      @(negedge clk);
      if (source.size() > 0 || offering || load_valid || cfg_write || cfg_read || cfg_read_busy)
        quiet = 0;
      else
        quiet++;
    end
    if (quiet < 12)
      fail("input did not drain");
    if (expected_loads.size() != 0)
      fail($sformatf("%0d loads never sent", expected_loads.size()));
    if (expected_configs.size() != 0)
      fail($sformatf("%0d configuration accesses never made", expected_configs.size()));
    if (seen_errors != model_errors)
      fail($sformatf("%0d packet errors, expected %0d", seen_errors, model_errors));
    if (step_ready !== model_ready)
      fail($sformatf("step_ready %b, expected %b", step_ready, model_ready));
    if (model_ready && step_page !== model_ready_page)
      fail($sformatf("step_page %0d, expected %0d", step_page, model_ready_page));
    if (page_write_active !== 1'b0)
      fail("page_write_active still high");
  endtask

  task automatic wait_solve_end();
    while (solving)
      @(negedge clk);
  endtask

  // A strobe from a falling edge; accepted says whether the stand-in took it.
  task automatic pulse_strobe(output logic accepted);
    int accepted_before = strobes_accepted;
    @(negedge clk);
    strobe = 1'b1;
    @(negedge clk);
    strobe = 1'b0;
    accepted = strobes_accepted != accepted_before;
    if (accepted)
      model_ready = 1'b0;
  endtask

  // A strobe from this falling edge, for a cycle that the caller has waited for
  task automatic strobe_now(logic accept, string what);
    int accepted_before = strobes_accepted;
    strobe = 1'b1;
    @(negedge clk);
    strobe = 1'b0;
    if ((strobes_accepted != accepted_before) !== accept)
      fail($sformatf("%s: strobe %s", what, accept ? "refused" : "accepted"));
    if (strobes_accepted != accepted_before)
      model_ready = 1'b0;
  endtask

  // Returns at the falling edge before the rising edge that takes the header of this type and
  // page, after the driver has offered it.
  task automatic wait_header_offer(logic [7:0] packet_type, logic [1:0] page);
    do begin
      @(negedge clk);
      #1;
    end while (!(offering && ready_seen && model_state == MODEL_HEADER &&
                 offered.data[127:120] == packet_type && offered.data[1:0] == page));
  endtask

  // Returns at the falling edge before the rising edge that takes the last beat of the step data
  // or page write being received, after the driver has offered it.
  task automatic wait_last_offer(int state);
    do begin
      @(negedge clk);
      #1;
    end while (!(offering && ready_seen && offered.last && model_state == state && model_left == 1));
  endtask

  // A strobe sampled offset edges after the edge that takes the last beat of a step-data packet
  // or page write, by the top's input register as below
  task automatic strobe_at_last(int state, int offset, logic accept, string what);
    wait_last_offer(state);
    repeat (offset + 1)
      @(negedge clk);
    strobe_now(accept, what);
  endtask

  // A strobe in the cycle after the edge that takes the header is the one that the top's input
  // register samples on that edge (offset 0). Offset -1 is sampled one edge earlier.
  task automatic strobe_at_header(logic [7:0] packet_type, logic [1:0] page, int offset, logic accept, string what);
    wait_header_offer(packet_type, page);
    repeat (offset + 1)
      @(negedge clk);
    strobe_now(accept, what);
  endtask

  task automatic expect_strobe(logic accept, string what);
    logic accepted;
    pulse_strobe(accepted);
    if (accepted !== accept)
      fail($sformatf("%s: strobe %s", what, accepted ? "accepted" : "refused"));
  endtask

  // Runs
  task automatic run_basic();
    send_config(TYPE_WRITE, 8'h02, 32'h3f80_0000);
    send_config(TYPE_READ, 8'h00, 32'd0);
    send_config(TYPE_READ, 8'h03, 32'd0);
    send_config(TYPE_READ, 8'h05, 32'd0);
    send_step(2'd1);
    drain();
    expect_strobe(1'b1, "complete step data");
    wait_solve_end();
    expect_strobe(1'b0, "no new step data");
    send_page(2'd3, 0, 64);
    drain();
    send_page(2'd0, 17, 3);
    send_page(2'd2, 63, 1);
    send_step(2'd2);
    send_step(2'd0);
    drain();
    expect_strobe(1'b1, "second of two step packets");
  endtask

  task automatic run_errors();
    send_step(2'd0);
    drain();
    send_unknown(8'h00, 3);
    send_unknown(8'h81, 0);
    send_page(2'd1, 0, 0);
    send_page(2'd1, 60, 5);
    send_page(2'd1, 10, 2, 20);
    send_page(2'd1, 10, 1, 16, 2);
    send_page(2'd1, 10, 1, 0);
    send_config(TYPE_WRITE, 8'h02, 32'h1234, 2);
    send_config(TYPE_READ, 8'h02, 32'd0, 1);
    send_config(TYPE_WRITE, 8'h02, 32'h5678);
    drain();
    expect_strobe(1'b1, "step data before the bad packets");
    wait_solve_end();
    send_step(2'd1, 5);
    drain();
    expect_strobe(1'b0, "step data that ended early");
    send_step(2'd1, 16, 3);
    drain();
    expect_strobe(1'b0, "step data without tlast on its last beat");
    send_step(2'd1, 16, 0, 1'b1);
    drain();
    expect_strobe(1'b0, "step header with tlast");
    send_step(2'd3);
    drain();
    expect_strobe(1'b1, "good step data after the bad ones");
    wait_solve_end();
    send_step(2'd2);
    send_step(2'd2, 9);
    drain();
    expect_strobe(1'b0, "a bad step packet after a good one");
  endtask

  task automatic run_holds();
    logic accepted;

    // a solve on page 2, with traffic for it and beside it
    send_step(2'd2);
    drain();
    solve_length = 600;
    expect_strobe(1'b1, "step data for page 2");
    send_config(TYPE_WRITE, 8'h02, 32'h0000_0001);
    send_config(TYPE_READ, 8'h02, 32'd0);
    send_config(TYPE_READ, 8'h04, 32'd0);
    send_page(2'd1, 4, 2);
    send_page(2'd2, 0, 1);
    send_config(TYPE_READ, 8'h05, 32'd0);
    send_step(2'd0);
    wait_cycles(200);
    if (!solving)
      fail("solve ended too early for the test");
    if (source.size() == 0)
      fail("the page write to the solve's page was not held");
    drain();
    expect_strobe(1'b1, "step data held through the solve");
    send_step(2'd3);
    wait_cycles(100);
    if (!solving || source.size() == 0)
      fail("step data not held during the solve");
    drain();
    expect_strobe(1'b1, "step data sent during the solve");
    wait_solve_end();

    // a strobe against a page write to the step's page is an overrun, beside it is accepted
    solve_length = 300;
    send_step(2'd1);
    drain();
    send_page(2'd1, 0, 8);
    wait_cycles(100);
    if (!page_write_active)
      fail("page_write_active low during a page write");
    expect_strobe(1'b0, "page write to the step's page in progress");
    drain();
    send_page(2'd3, 0, 8);
    wait_cycles(60);
    expect_strobe(1'b1, "page write to another page in progress");
    drain();
    wait_solve_end();

    // a strobe inside a step packet is an overrun
    send_step(2'd0);
    wait_cycles(10);
    expect_strobe(1'b0, "inside a step-data packet");
    drain();
    expect_strobe(1'b1, "after the step-data packet");
    wait_solve_end();

    // The last quad, or the last word of a write to the step's page, may still be queued in the
    // cycle that accepts the strobe, and the first sweep then waits for it.
    send_step(2'd1);
    while (step_ready !== 1'b1)
      @(negedge clk);
    if (step_queued !== 1'b1)
      fail("bench: no step data left in the queue as step_ready rises");
    strobe_now(1'b1, "the last quad still queued");
    wait_solve_end();
    send_step(2'd2);
    drain();
    send_page(2'd2, 40, 1);
    while (page_write_active !== 1'b1)
      @(negedge clk);
    while (page_write_active !== 1'b0)
      @(negedge clk);
    if (step_queued !== 1'b1)
      fail("bench: no word of the write left in the queue as page_write_active falls");
    strobe_now(1'b1, "the last word of a write to the step's page still queued");
    drain();
    wait_solve_end();

    // BIST mode holds everything
    send_step(2'd3);
    send_page(2'd0, 0, 2);
    wait_cycles(12);
    bist_mode = 1'b1;
    wait_cycles(300);
    expect_strobe(1'b0, "BIST mode");
    bist_mode = 1'b0;
    drain();
    expect_strobe(1'b1, "after BIST mode");
    wait_solve_end();
  endtask

  task automatic run_edge();
    solve_length = 40;

    // step-data header
    send_step(2'd1);
    drain();
    for (int offset = 0; offset < 2; offset++) begin
      send_step(2'd2);
      strobe_at_header(TYPE_STEP, 2'd2, offset, 1'b0, $sformatf("%0d edges after the edge that takes a step-data header", offset));
      drain();
    end
    send_step(2'd3);
    strobe_at_header(TYPE_STEP, 2'd3, -1, 1'b1, "one edge before the edge that takes a step-data header");
    drain();
    wait_solve_end();
    expect_strobe(1'b1, "step data taken as a solve started");
    wait_solve_end();

    // header of a write to the step's page, and to another page
    send_step(2'd1);
    drain();
    for (int offset = 0; offset < 2; offset++) begin
      send_page(2'd1, 8 * offset, 2);
      strobe_at_header(TYPE_PAGE, 2'd1, offset, 1'b0, $sformatf("%0d edges after the edge that takes the header of a write to the step's page", offset));
      drain();
    end
    send_page(2'd1, 20, 2);
    strobe_at_header(TYPE_PAGE, 2'd1, -1, 1'b1, "one edge before the edge that takes the header of a write to the step's page");
    drain();
    wait_solve_end();
    send_step(2'd1);
    drain();
    send_page(2'd2, 0, 2);
    strobe_at_header(TYPE_PAGE, 2'd2, 0, 1'b1, "on the edge that takes the header of a write to another page");
    drain();
    wait_solve_end();
    send_step(2'd3);
    drain();
    send_page(2'd3, 60, 5);
    strobe_at_header(TYPE_PAGE, 2'd3, 0, 1'b1, "on the edge that takes a page-write header with a bad row range");
    drain();
    wait_solve_end();

    // headers taken right after a packet that ended early or lacked its tlast, while that
    // packet's entries can still be queued
    send_step(2'd0);
    drain();
    send_page(2'd2, 0, 2, 5);
    send_step(2'd1);
    strobe_at_header(TYPE_STEP, 2'd1, 0, 1'b0, "on the edge that takes a step-data header after a page write that ended early");
    drain();
    send_page(2'd2, 0, 1, 16, 2);
    send_step(2'd2);
    strobe_at_header(TYPE_STEP, 2'd2, 0, 1'b0, "on the edge that takes a step-data header after a page write without tlast");
    drain();
    send_config(TYPE_WRITE, 8'h02, 32'h0000_0003, 2);
    send_page(2'd2, 4, 1);
    strobe_at_header(TYPE_PAGE, 2'd2, 0, 1'b0, "on the edge that takes the header of a write to the step's page after a dropped packet");
    drain();
    send_page(2'd0, 0, 1, 16, 1);
    send_page(2'd2, 6, 1);
    strobe_at_header(TYPE_PAGE, 2'd2, 0, 1'b0, "on the edge that takes the header of a write to the step's page after a page write without tlast");
    drain();
    expect_strobe(1'b1, "after the page writes");
    wait_solve_end();

    // The last beat of step data, and of a write to the step's page after it, each complete only
    // after the edge that takes them. A strobe on that edge is refused and leaves the step data
    // ready, and one on any of the four edges after it is accepted.
    for (int offset = 0; offset < 5; offset++) begin
      send_step(2'(offset));
      strobe_at_last(MODEL_STEP, offset, offset > 0,
                     $sformatf("%0d edges after the edge that takes the last step-data beat", offset));
      if (offset == 0)
        expect_strobe(1'b1, "after a strobe on the edge that takes the last step-data beat");
      drain();
      wait_solve_end();
    end
    for (int offset = 0; offset < 5; offset++) begin
      send_step(2'(offset));
      send_page(2'(offset), 8 * offset, 1);
      strobe_at_last(MODEL_PAGE, offset, offset > 0,
                     $sformatf("%0d edges after the edge that takes the last beat of a write to the step's page", offset));
      if (offset == 0)
        expect_strobe(1'b1, "after a strobe on the edge that takes the last beat of a write to the step's page");
      drain();
      wait_solve_end();
    end
  endtask

  // Entries of the step still queued at acceptance, from the first edge on which the strobe is
  // accepted. The first sweep must wait for them, and for no more than six cycles.
  task automatic expect_owed(int least_loads, int least_wait, string what);
    if (owed_at_acceptance < least_loads)
      fail($sformatf("bench: %s left %0d loads at acceptance, expected %0d or more", what, owed_at_acceptance, least_loads));
    if (wait_cycles_seen < least_wait || wait_cycles_seen > 6)
      fail($sformatf("%s: first sweep waited %0d cycles, expected %0d to 6", what, wait_cycles_seen, least_wait));
  endtask

  task automatic run_queued();
    solve_length = 40;

    // last voltage quad
    send_step(2'd1);
    strobe_at_last(MODEL_STEP, 1, 1'b1, "one edge after the edge that takes the last step-data beat");
    wait_solve_end();
    expect_owed(1, 0, "step data");

    // both words of the last beat of a write to the step's page
    send_step(2'd0);
    send_page(2'd0, 16, 1);
    strobe_at_last(MODEL_PAGE, 1, 1'b1, "one edge after the edge that takes the last beat of a write to the step's page");
    wait_solve_end();
    expect_owed(2, 1, "write to the step's page");

    // BIST mode in the last beats of a write to the step's page holds the queue, and three words
    // are still to be sent at acceptance
    send_step(2'd2);
    drain();
    send_page(2'd2, 32, 1);
    while (!(model_state == MODEL_PAGE && model_left < 6))
      @(negedge clk);
    bist_mode = 1'b1;
    wait_cycles(20);
    bist_mode = 1'b0;
    strobe_at_last(MODEL_PAGE, 1, 1'b1, "one edge after the edge that takes the last beat of a write held by BIST mode");
    wait_solve_end();
    expect_owed(3, 2, "write to the step's page held by BIST mode");
  endtask

  task automatic run_random();
    int choice;
    logic accepted;
    gap_percent = 30;
    for (int packet = 0; packet < 400; packet++) begin
      choice = int'($urandom_range(99));
      response_delay = int'($urandom_range(20, 1));
      solve_length = int'($urandom_range(200, 20));
      if (choice < 30)
        send_step(2'($urandom), ($urandom_range(9) == 0) ? int'($urandom_range(15, 1)) : 16,
                  ($urandom_range(9) == 0) ? int'($urandom_range(3, 1)) : 0);
      else if (choice < 50)
        send_page(2'($urandom), int'($urandom_range(60)), int'($urandom_range(3, 1)));
      else if (choice < 65)
        send_config(TYPE_WRITE, 8'($urandom), $urandom, ($urandom_range(19) == 0) ? 1 : 0);
      else if (choice < 85)
        send_config(TYPE_READ, 8'($urandom), 32'd0, ($urandom_range(19) == 0) ? 2 : 0);
      else if (choice < 90)
        send_page(2'($urandom), int'($urandom_range(63)), int'($urandom_range(70)), int'($urandom_range(20)));
      else if (choice < 93)
        send_unknown(8'($urandom_range(255, 5)), int'($urandom_range(4)));
      else
        pulse_strobe(accepted);
      while (source.size() > 40)
        @(negedge clk);
      if ($urandom_range(9) == 0)
        pulse_strobe(accepted);
    end
    drain();
    wait_solve_end();
  endtask

  task automatic run_reset();
    logic accepted;
    for (int round = 0; round < 20; round++) begin
      send_step(2'($urandom));
      send_page(2'($urandom), 0, 2);
      send_config(TYPE_READ, 8'h00, 32'd0);
      wait_cycles(int'($urandom_range(60, 1)));
      @(negedge clk);
      reset = 1'b1;
      source.delete();
      offering = 1'b0;
      s_axis_tvalid = 1'b0;
      wait_cycles(4);
      model_reset();
      reset = 1'b0;
      // the first beat offered after reset is a header
      send_config(TYPE_WRITE, 8'h02, 32'h0000_0002);
      send_step(2'd1);
      wait_cycles(1);
      if (s_axis_tready !== 1'b1)
        fail("s_axis_tready low in the first cycle after reset");
      drain();
      expect_strobe(1'b1, "step data after reset");
      wait_solve_end();
    end
  endtask

  initial begin
    reset = 1'b1;
    bist_mode = 1'b0;
    strobe = 1'b0;
    solving_page = 2'd0;
    solve_length = 100;
    response_delay = 5;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 128'd0;
    s_axis_tlast = 1'b0;
    cycle = 0;
    failures = 0;
    offering = 1'b0;
    ready_seen = 1'b0;
    gap_waited = 0;
    gap_percent = 0;
    bist_cycles = 0;
    model_errors = 0;
    seen_errors = 0;
    strobes_accepted = 0;
    owed_at_acceptance = 0;
    wait_cycles_seen = 0;
    longest_wait = 0;
    last_page_beat = -10;
    model_ready_page = 2'd0;
    for (int row = 0; row < 64; row++) begin
      ready_voltages[row] = 32'd0;
      lane_voltages[row] = 32'd0;
    end
    model_reset();
    if (!$value$plusargs("test=%s", test))
      test = "basic";
    wait_cycles(4);
    reset = 1'b0;
    case (test)
      "basic": run_basic();
      "errors": run_errors();
      "holds": run_holds();
      "edge": run_edge();
      "queued": run_queued();
      "random": run_random();
      "reset": run_reset();
      default: fail({"unknown test ", test});
    endcase
    drain();
    $display("parser %s: %0d cycles, %0d strobes accepted, %0d packet errors, first sweep waited up to %0d cycles", test, cycle,
             strobes_accepted, seen_errors, longest_wait);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
