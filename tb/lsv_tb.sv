// Self-checking top-level testbench of the link solver, one scenario per +test run

`timescale 1ns/1ps

module lsv_tb;

  // Packet and register codes
  localparam logic [7:0] TYPE_STEP = 8'h01;
  localparam logic [7:0] TYPE_PAGE = 8'h02;
  localparam logic [7:0] TYPE_WRITE = 8'h03;
  localparam logic [7:0] TYPE_READ = 8'h04;
  localparam logic [7:0] TYPE_CURRENTS = 8'h81;
  localparam logic [7:0] TYPE_RESPONSE = 8'h84;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_THRESHOLD = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_ERRORS = 8'h04;
  localparam logic [7:0] REG_STEP_COUNT = 8'h05;
  localparam logic [7:0] REG_FALLBACK_COUNT = 8'h06;
  localparam logic [7:0] REG_OVERRUN_COUNT = 8'h07;
  localparam logic [7:0] REG_BIST_FAIL_COEF = 8'h10;
  localparam logic [7:0] REG_BIST_FAIL_VEC = 8'h11;

  localparam logic [31:0] BLOCK_ID = 32'h4C535631;
  localparam logic [31:0] THRESHOLD_RESET = 32'h358637BD;

  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_READY = 32'h2;
  localparam logic [31:0] STATUS_COLD = 32'h4;
  localparam logic [31:0] STATUS_BIST = 32'h8;

  localparam logic [31:0] ERROR_OVERRUN = 32'h1;
  localparam logic [31:0] ERROR_NONFINITE = 32'h2;
  localparam logic [31:0] ERROR_PACKET = 32'h4;

  localparam int RESET_EDGES = 4;
  localparam int RESET_TAKEN_EDGE = 3;
  localparam int RESET_RELEASE_EDGES = 5;
  localparam int SWEEP_CYCLES = 1024;
  localparam int STEP_PERIOD = 11000;
  localparam int RECORD_LINES = 34;
  localparam int MOST_RECORDS = 24;
  localparam int PAGE_BEATS = 1024;
  localparam int IMAGES = 6;
  localparam int MOST_PRINTED = 40;

  localparam int IMAGE_A = 0;
  localparam int IMAGE_B = 1;
  localparam int IMAGE_C = 2;
  localparam int IMAGE_D = 3;
  localparam int IMAGE_E = 4;
  localparam int IMAGE_F = 5;

  // Ports
  logic         clk;
  logic         rst_n;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic         step_strobe;
  logic         status_busy;
  logic         status_done;
  logic         status_fallback;
  logic         status_error;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         bist_mode;
  logic         bist_start;
  logic         bist_done;
  logic         bist_pass;

  lsv dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .step_strobe    (step_strobe),
    .status_busy    (status_busy),
    .status_done    (status_done),
    .status_fallback(status_fallback),
    .status_error   (status_error),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass)
  );

  // Run selection and results
  string   test;
  string   step_name;
  real     period_ns;
  int      failures;
  int      printed;
  longint  cycle;
  longint  cycle_limit;

  function automatic void fail(string what);
    failures++;
    if (printed < MOST_PRINTED) begin
      printed++;
      $display("BENCH FAIL %s cycle %0d %s: %s", test, cycle, step_name, what);
    end
  endfunction

  function automatic void check_word(string what, logic [127:0] actual, logic [127:0] expected);
    if (actual !== expected)
      fail($sformatf("%s expected %h got %h", what, expected, actual));
  endfunction

  function automatic void check_bit(string what, logic actual, logic expected);
    if (actual !== expected)
      fail($sformatf("%s expected %b got %b", what, expected, actual));
  endfunction

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d checks failed", test, failures);
    $finish;
  endtask

  task automatic stop_run(string what);
    fail(what);
    finish_run();
  endtask

  // Clock
  // The high phase is rounded to the picosecond and the low phase takes the rest, so the period is exact.
  real high_ns;
  real low_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle_limit > 0 && cycle > cycle_limit)
      stop_run("watchdog: the run did not finish in time");
  end

  // Test data
  logic [127:0] records [0:RECORD_LINES*MOST_RECORDS];
  logic [127:0] image_a [0:PAGE_BEATS];
  logic [127:0] image_b [0:PAGE_BEATS];
  logic [127:0] image_c [0:PAGE_BEATS];
  logic [127:0] image_d [0:PAGE_BEATS];
  logic [127:0] image_e [0:PAGE_BEATS];
  logic [127:0] image_f [0:PAGE_BEATS];
  int           record_count;

  function automatic logic [127:0] image_beat(int image, int index);
    case (image)
      IMAGE_A: return image_a[index];
      IMAGE_B: return image_b[index];
      IMAGE_C: return image_c[index];
      IMAGE_D: return image_d[index];
      IMAGE_E: return image_e[index];
      default: return image_f[index];
    endcase
  endfunction

  // The cases lie in tests/cases beside this file's folder, so that a copy of the
  // sources elsewhere reads its own.
  function automatic string cases_folder();
    automatic string here = `__FILE__;
    automatic int cut = 0;
    for (int i = 0; i < here.len(); i++) begin
      if (here[i] == "/") cut = i + 1;
    end
    return {here.substr(0, cut - 1), "../tests/cases/"};
  endfunction

  // A marking line (the last of a page image, the first of a run's file) shows that a file loaded whole.
  task automatic load_data();
    logic [127:0] mark;
    automatic string cases = cases_folder();
    $readmemh({cases, "page_a.hex"}, image_a);
    $readmemh({cases, "page_b.hex"}, image_b);
    $readmemh({cases, "page_c.hex"}, image_c);
    $readmemh({cases, "page_d.hex"}, image_d);
    $readmemh({cases, "page_e.hex"}, image_e);
    $readmemh({cases, "page_f.hex"}, image_f);
    $readmemh({cases, test, ".hex"}, records);
    for (int image = 0; image < IMAGES; image++) begin
      mark = image_beat(image, PAGE_BEATS);
      if (mark[127:96] !== BLOCK_ID || mark[31:0] !== 32'(image))
        stop_run($sformatf("page image %0d did not load", image));
    end
    mark = records[0];
    if (mark[127:96] !== BLOCK_ID || mark[31:0] > MOST_RECORDS)
      stop_run({cases, test, ".hex did not load"});
    record_count = int'(mark[31:0]);
  endtask

  function automatic logic [127:0] record_line(int step, int line);
    return records[1 + RECORD_LINES * step + line];
  endfunction

  function automatic logic [1:0] step_page(int step);
    logic [127:0] control = record_line(step, 0);
    return control[1:0];
  endfunction

  function automatic logic [31:0] step_threshold(int step);
    logic [127:0] control = record_line(step, 0);
    return control[63:32];
  endfunction

  function automatic int step_sweeps(int step);
    logic [127:0] control = record_line(step, 0);
    return int'(control[11:8]);
  endfunction

  // Status expectations
  localparam int BUSY_IDLE = 0;
  localparam int BUSY_STARTING = 1;
  localparam int BUSY_HIGH = 2;
  localparam int BUSY_UNKNOWN = 3;

  int           busy_state;
  longint       busy_from;

  // Input stream driver
  // The scenario queues requests, each a header beat or a run of data beats from a page image or
  // a step record, and the driver turns them into beats one at a time. Beats are offered on the
  // falling edge and taken on the rising edge when tready was high through the cycle, so at each
  // falling edge the driver knows what the last rising edge took.
  localparam logic [1:0] FROM_HEADER = 2'd0;
  localparam logic [1:0] FROM_IMAGE = 2'd1;
  localparam logic [1:0] FROM_RECORD = 2'd2;
  localparam logic [15:0] NO_PATCH = 16'hFFFF;

  typedef struct packed {
    logic [1:0]   source;
    logic [127:0] header;
    logic [3:0]   image;
    logic [15:0]  start;
    logic [15:0]  count;
    logic         tlast;
    logic         ends;
    logic         page_data;
    logic [15:0]  patch_beat;
    logic [1:0]   patch_lane;
    logic [31:0]  patch;
    logic [31:0]  packet;
    logic [15:0]  index;
    logic [31:0]  earliest;
  } request_t;

  request_t     requests [$];
  request_t     in_request;
  int           in_request_beat;
  logic         in_offering;
  logic         in_offered_final;
  logic         in_offered_page_data;
  logic [15:0]  in_offered_index;
  int           in_offered_packet;
  logic         in_ready_seen;
  int           in_gap_left;
  int           in_gap_percent;
  int           packet_count;
  int           in_beats_taken;
  longint       header_edge [int];
  longint       end_edge [int];
  longint       last_page_data_edge;
  int           bist_mode_cycles;
  int           mode_packet;
  int           mode_cycles;
  longint       mode_until;
  int           strobe_packet;
  int           strobe_index;
  int           strobe_offset;
  logic         strobe_starts;
  longint       strobe_planned;
  longint       strobe_planned_edge;

  always @(negedge clk) begin
    logic [127:0] data;

    // beat taken on the last rising edge
    if (in_offering && in_ready_seen) begin
      if (in_offered_index == 0)
        header_edge[in_offered_packet] = cycle;
      if (in_offered_final)
        end_edge[in_offered_packet] = cycle;
      if (in_offered_page_data) begin
        if (last_page_data_edge == cycle - 1)
          fail("page-write data beats taken in consecutive cycles");
        last_page_data_edge = cycle;
      end
      if (bist_mode_cycles > 2)
        fail("an input beat was taken while bist_mode was 1");
      in_beats_taken++;
      in_offering = 1'b0;
      in_request_beat++;
      if (in_request_beat == int'(requests[0].count)) begin
        void'(requests.pop_front());
        in_request_beat = 0;
      end
    end

    // next beat, after a random gap when gaps are on, and not before the request's earliest edge
    if (!in_offering && requests.size() > 0 && cycle + 1 >= longint'(requests[0].earliest)) begin
      if (in_gap_left < 0)
        in_gap_left = (in_gap_percent > 0 && $urandom_range(99) < in_gap_percent) ? int'($urandom_range(4, 1)) : 0;
      if (in_gap_left > 0) begin
        in_gap_left--;
      end else begin
        in_gap_left = -1;
        in_request = requests[0];
        case (in_request.source)
          FROM_HEADER: data = in_request.header;
          FROM_IMAGE: data = image_beat(int'(in_request.image), int'(in_request.start) + in_request_beat);
          default: data = record_line(int'(in_request.start), 1 + in_request_beat);
        endcase
        if (in_request.source == FROM_IMAGE && int'(in_request.start) + in_request_beat == int'(in_request.patch_beat))
          data[32 * in_request.patch_lane +: 32] = in_request.patch;
        in_offering = 1'b1;
        in_offered_final = in_request.ends && in_request_beat == int'(in_request.count) - 1;
        in_offered_page_data = in_request.page_data;
        in_offered_index = in_request.index + 16'(in_request_beat);
        in_offered_packet = int'(in_request.packet);
        s_axis_tdata = data;
        s_axis_tlast = in_request.tlast && in_request_beat == int'(in_request.count) - 1;
      end
    end
    s_axis_tvalid = in_offering;
    if (!in_offering) begin
      s_axis_tdata = 128'd0;
      s_axis_tlast = 1'b0;
    end
    in_ready_seen = s_axis_tready === 1'b1;

    // bist_mode raised for a set number of cycles from the cycle whose edge takes a chosen header
    if (in_offering && in_ready_seen && in_offered_index == 0 && in_offered_packet == mode_packet) begin
      bist_mode = 1'b1;
      mode_until = cycle + mode_cycles;
      mode_packet = 0;
    end else if (mode_until > 0 && cycle >= mode_until) begin
      bist_mode = 1'b0;
      mode_until = 0;
    end
    bist_mode_cycles = bist_mode ? bist_mode_cycles + 1 : 0;

    // a strobe sampled a set number of edges after the edge that takes a chosen beat
    if (in_offering && in_ready_seen && in_offered_packet == strobe_packet && in_offered_index == 16'(strobe_index)) begin
      strobe_planned = cycle + 1 + strobe_offset;
      strobe_planned_edge = strobe_planned;
      strobe_packet = 0;
      if (strobe_starts) begin
        busy_state = BUSY_STARTING;
        busy_from = strobe_planned + 1;
      end
    end
    if (strobe_planned == cycle + 1) begin
      step_strobe = 1'b1;
    end else if (strobe_planned == cycle) begin
      step_strobe = 1'b0;
      strobe_planned = 0;
    end
  end

  // Drop what is queued or offered, as a reset abandons the packet in progress.
  task automatic abandon_input();
    requests.delete();
    in_offering = 1'b0;
    in_request_beat = 0;
    in_gap_left = -1;
    s_axis_tvalid = 1'b0;
  endtask

  function automatic int new_packet();
    packet_count++;
    return packet_count;
  endfunction

  function automatic void send(logic [1:0] source, logic [127:0] header, int image, int start, int count,
                               logic tlast, logic ends, logic page_data, int packet, int index,
                               int patch_beat = NO_PATCH, int patch_lane = 0, logic [31:0] patch = 32'd0,
                               longint earliest = 0);
    request_t request;
    request.source = source;
    request.header = header;
    request.image = 4'(image);
    request.start = 16'(start);
    request.count = 16'(count);
    request.tlast = tlast;
    request.ends = ends;
    request.page_data = page_data;
    request.patch_beat = 16'(patch_beat);
    request.patch_lane = 2'(patch_lane);
    request.patch = patch;
    request.packet = 32'(packet);
    request.index = 16'(index);
    request.earliest = 32'(earliest);
    requests.push_back(request);
  endfunction

  function automatic logic [127:0] write_header(logic [7:0] address, logic [31:0] data);
    return {TYPE_WRITE, 56'd0, data, 16'd0, address, 8'd0};
  endfunction

  function automatic logic [127:0] read_header(logic [7:0] address);
    return {TYPE_READ, 104'd0, address, 8'd0};
  endfunction

  function automatic logic [127:0] page_header(logic [1:0] page, int first, int count);
    return {TYPE_PAGE, 97'd0, 7'(count), 2'd0, 6'(first), 6'd0, page};
  endfunction

  function automatic logic [127:0] step_header(logic [1:0] page);
    return {TYPE_STEP, 118'd0, page};
  endfunction

  // One header beat, a packet of its own unless a packet number is given
  function automatic int send_header(logic [127:0] header, logic tlast, logic ends, int packet = 0);
    int number = packet > 0 ? packet : new_packet();
    send(FROM_HEADER, header, 0, 0, 1, tlast, ends, 1'b0, number, 0);
    return number;
  endfunction

  function automatic int config_write(logic [7:0] address, logic [31:0] data);
    return send_header(write_header(address, data), 1'b1, 1'b1);
  endfunction

  // A write whose beat is offered so that the edge given is the first that can take it
  function automatic int config_write_on(logic [7:0] address, logic [31:0] data, longint edge_number);
    int packet = new_packet();
    send(FROM_HEADER, write_header(address, data), 0, 0, 1, 1'b1, 1'b1, 1'b0, packet, 0, NO_PATCH, 0, 32'd0,
         edge_number);
    return packet;
  endfunction

  function automatic int config_read(logic [7:0] address);
    return send_header(read_header(address), 1'b1, 1'b1);
  endfunction

  function automatic int step_data(int step);
    int packet = send_header(step_header(step_page(step)), 1'b0, 1'b0);
    send(FROM_RECORD, 128'd0, 0, step, 16, 1'b1, 1'b1, 1'b0, packet, 1);
    return packet;
  endfunction

  // Rows first to first + count - 1 of an image; the diagonal of patch_row is replaced when it is 0 or more.
  function automatic int page_write(logic [1:0] page, int image, int first, int count,
                                    int patch_row = -1, logic [31:0] patch = 32'd0);
    int packet = send_header(page_header(page, first, count), 1'b0, 1'b0);
    send(FROM_IMAGE, 128'd0, image, 16 * first, 16 * count, 1'b1, 1'b1, 1'b1, packet, 1,
         patch_row >= 0 ? 16 * patch_row + patch_row / 4 : NO_PATCH, patch_row % 4, patch);
    return packet;
  endfunction

  // Output stream monitor and scoreboard
  // Every beat taken is compared with the head of the expectation queue: a current packet of a
  // record (header and currents, or only its first beats when a reset cuts it) or a response.
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD = 2;
  localparam int READY_BUDGET = 3;

  localparam logic EXPECT_CURRENTS = 1'b0;
  localparam logic EXPECT_RESPONSE = 1'b1;

  typedef struct packed {
    logic         kind;
    logic         loose;
    logic [15:0]  step;
    logic [7:0]   beats;
    logic [7:0]   address;
    logic [31:0]  data;
    logic [31:0]  number;
  } expect_t;

  expect_t      expected [$];
  int           expected_beat;
  longint       current_offer [int];
  longint       current_taken [int];
  longint       response_taken;
  longint       response_offer;
  longint       step_latency;
  int           ready_mode;
  int           ready_percent;
  int           ready_budget;
  logic         out_ready;
  logic         out_valid_seen;
  logic [127:0] out_data_seen;
  logic         out_last_seen;
  longint       out_offer_seen;
  logic         out_first_beat;
  logic         out_in_currents;
  logic         out_live;
  int           out_beats_taken;

  int           reset_low_edges;
  int           since_release;
  logic         reset_released;

  function automatic void compare_beat(logic [127:0] data, logic last);
    expect_t      head;
    logic [127:0] want;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected output beat %h", data));
      return;
    end
    head = expected[0];
    if (head.kind == EXPECT_RESPONSE) begin
      check_word($sformatf("response to a read of register %h", head.address), data,
                 {TYPE_RESPONSE, 56'd0, head.data, 16'd0, head.address, 8'd0});
      check_bit("tlast of a response", last, 1'b1);
      response_taken = cycle;
      response_offer = out_offer_seen;
      void'(expected.pop_front());
      return;
    end
    want = record_line(int'(head.step), 17 + expected_beat);
    if (expected_beat == 0 && head.number != 0)
      want[95:64] = head.number;
    check_bit($sformatf("tlast of current beat %0d of step %0d", expected_beat, head.step), last, expected_beat == 16);
    if (expected_beat == 0) begin
      current_offer[int'(head.step)] = out_offer_seen;
      check_word($sformatf("header of step %0d", head.step), data, want);
    end else if (!head.loose) begin
      for (int lane = 0; lane < 4; lane++)
        if (data[32 * lane +: 32] !== want[32 * lane +: 32])
          fail($sformatf("step %0d current of row %0d expected %h got %h", head.step,
                         4 * (expected_beat - 1) + lane, want[32 * lane +: 32], data[32 * lane +: 32]));
    end
    expected_beat++;
    if (expected_beat == int'(head.beats)) begin
      current_taken[int'(head.step)] = cycle;
      expected_beat = 0;
      void'(expected.pop_front());
    end
  endfunction

  always @(negedge clk) begin
    logic taken;
    logic current_ended;
    string busy_what;

    // beat taken on the last rising edge
    taken = out_ready && out_valid_seen;
    current_ended = 1'b0;
    if (taken) begin
      out_beats_taken++;
      if (out_first_beat)
        out_in_currents = out_data_seen[127:120] == TYPE_CURRENTS;
      if (out_last_seen && out_in_currents)
        current_ended = 1'b1;
      out_first_beat = out_last_seen;
      compare_beat(out_data_seen, out_last_seen);
    end
    // A reset takes effect on its third edge, so beats taken up to that edge still count.
    if (!rst_n && reset_low_edges >= RESET_TAKEN_EDGE)
      out_live = 1'b0;
    else if (rst_n && reset_released)
      out_live = 1'b1;
    if (!out_live) begin
      out_first_beat = 1'b1;
      out_in_currents = 1'b0;
    end

    // a beat offered and not taken must stay as it is
    if (rst_n && reset_released && out_valid_seen && !taken) begin
      if (m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid fell before its beat was taken");
      else if (m_axis_tdata !== out_data_seen || m_axis_tlast !== out_last_seen)
        fail("m_axis_tdata or tlast changed before the beat was taken");
    end

    // status_done and status_busy
    // After a wrong status_busy the step is not checked further, so that one fault gives one line.
    if (rst_n && reset_released) begin
      check_bit(current_ended ? "status_done after the last current beat" : "status_done", status_done, current_ended);
      if (busy_state == BUSY_STARTING && cycle >= busy_from)
        busy_state = BUSY_HIGH;
      if (current_ended)
        busy_state = BUSY_IDLE;
      case (busy_state)
        BUSY_IDLE: busy_what = "status_busy while idle";
        BUSY_STARTING: busy_what = "status_busy before the first edge after the strobe edge";
        BUSY_HIGH: busy_what = "status_busy during a step";
        default: busy_what = "";
      endcase
      if (busy_what != "" && status_busy !== (busy_state == BUSY_HIGH)) begin
        check_bit(busy_what, status_busy, busy_state == BUSY_HIGH);
        busy_state = BUSY_UNKNOWN;
      end
    end

    // tready for this cycle
    case (ready_mode)
      READY_ALWAYS: out_ready = 1'b1;
      READY_RANDOM: out_ready = $urandom_range(99) < ready_percent;
      READY_BUDGET: out_ready = ready_budget > 0;
      default: out_ready = 1'b0;
    endcase
    if (out_ready && m_axis_tvalid === 1'b1 && ready_budget > 0)
      ready_budget--;
    m_axis_tready = out_ready;

    if (m_axis_tvalid === 1'b1 && !(out_valid_seen && !taken))
      out_offer_seen = cycle;
    out_valid_seen = m_axis_tvalid === 1'b1 && out_live;
    out_data_seen = m_axis_tdata;
    out_last_seen = m_axis_tlast;
  end

  // Reset monitor
  // The registers take the reset on R3, the third rising edge with rst_n low. On R1 and R2 the
  // block runs on, so its status outputs keep the values they had before rst_n fell, and from R3
  // on every output shows its reset value. The block leaves reset at most three cycles after
  // rst_n rises, and its registered outputs follow one edge later, so the checks of a running
  // block start RESET_RELEASE_EDGES edges after the rise, or earlier once s_axis_tready is high.
  logic         status_kept;
  logic [2:0]   status_before;

  always @(negedge clk) begin
    if (!rst_n) begin
      since_release = 0;
      reset_released = 1'b0;
      busy_state = BUSY_UNKNOWN;
      if (status_kept && reset_low_edges < RESET_TAKEN_EDGE && {status_busy, status_error, status_fallback} !== status_before)
        fail($sformatf("busy, error and fallback on edge %0d of a reset expected %b got %b", reset_low_edges,
                       status_before, {status_busy, status_error, status_fallback}));
      if (reset_low_edges >= RESET_TAKEN_EDGE) begin
        status_kept = 1'b0;
        check_bit("s_axis_tready in reset", s_axis_tready, 1'b0);
        check_bit("m_axis_tvalid in reset", m_axis_tvalid, 1'b0);
        check_bit("status_busy in reset", status_busy, 1'b0);
        check_bit("status_done in reset", status_done, 1'b0);
        check_bit("status_fallback in reset", status_fallback, 1'b0);
        check_bit("status_error in reset", status_error, 1'b0);
        check_bit("bist_done in reset", bist_done, 1'b0);
        check_bit("bist_pass in reset", bist_pass, 1'b0);
      end
    end else if (reset_released) begin
      status_kept = 1'b1;
      status_before = {status_busy, status_error, status_fallback};
    end else begin
      since_release++;
      if (busy_state == BUSY_UNKNOWN)
        busy_state = BUSY_IDLE;
      check_bit("m_axis_tvalid after reset", m_axis_tvalid, 1'b0);
      check_bit("status_busy after reset", status_busy, 1'b0);
      check_bit("status_error after reset", status_error, 1'b0);
      check_bit("status_fallback after reset", status_fallback, 1'b0);
      if (s_axis_tready === 1'b1 || since_release >= RESET_RELEASE_EDGES)
        reset_released = 1'b1;
    end
  end

  always @(posedge clk)
    reset_low_edges <= rst_n ? 0 : reset_low_edges + 1;

  // Waiting
  // A wait sets one deadline, which the watchdog checks every cycle.
  longint       wait_deadline;
  string        wait_what;

  always @(posedge clk)
    if (wait_deadline > 0 && cycle > wait_deadline)
      stop_run({"timed out waiting for ", wait_what});

  function automatic void arm(int limit, string what);
    wait_deadline = cycle + longint'(limit);
    wait_what = what;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  task automatic wait_sent(int packet, int limit = 12000);
    arm(limit, "an input packet to be taken");
    while (!end_edge.exists(packet))
      @(negedge clk);
    wait_deadline = 0;
  endtask

  task automatic wait_header(int packet, int limit = 12000);
    arm(limit, "an input header to be taken");
    while (!header_edge.exists(packet))
      @(negedge clk);
    wait_deadline = 0;
  endtask

  task automatic wait_offer(int limit);
    arm(limit, "an output beat to be offered");
    while (m_axis_tvalid !== 1'b1)
      @(negedge clk);
    wait_deadline = 0;
  endtask

  // Strobe and expectations
  // The strobe is driven for one cycle from a falling edge; the rising edge that follows samples it.
  task automatic strobe_overrun();
    @(negedge clk);
    step_strobe = 1'b1;
    @(negedge clk);
    step_strobe = 1'b0;
  endtask

  // status_busy may rise on the edge that samples the strobe or on the next, and must be high from then on.
  task automatic strobe_step(output longint edge_number);
    @(negedge clk);
    busy_state = BUSY_STARTING;
    busy_from = cycle + 2;
    step_strobe = 1'b1;
    edge_number = cycle + 1;
    @(negedge clk);
    step_strobe = 1'b0;
  endtask

  // A strobe sampled offset edges after the edge that takes beat number index of a packet. With
  // starts set it must start a step, and status_busy is checked from the edge after it.
  task automatic strobe_after_beat(int packet, int index, int offset, logic starts, output longint edge_number);
    strobe_index = index;
    strobe_offset = offset;
    strobe_starts = starts;
    strobe_packet = packet;
    arm(12000, "the input beat chosen for a strobe");
    while (strobe_packet != 0)
      @(negedge clk);
    wait_deadline = 0;
    edge_number = strobe_planned_edge;
    strobe_index = 0;
    strobe_offset = 0;
    strobe_starts = 1'b0;
    wait_until_cycle(edge_number + 1);
  endtask

  task automatic strobe_step_on_beat(int packet, int index, output longint edge_number);
    strobe_after_beat(packet, index, 0, 1'b1, edge_number);
  endtask

  // A strobe sampled on a given edge, planned at least two edges ahead so that the driver raises it
  task automatic strobe_on(longint edge_number, logic starts);
    if (edge_number < cycle + 2)
      stop_run("bench: a strobe was planned too late");
    strobe_planned = edge_number;
    strobe_planned_edge = edge_number;
    if (starts) begin
      busy_state = BUSY_STARTING;
      busy_from = edge_number + 1;
    end
  endtask

  // A loose packet is checked in its header, length and tlast, but not in its currents. A number
  // other than 0 replaces the record's step number in the header.
  function automatic void expect_step(int step, int beats = 17, logic loose = 1'b0, int number = 0);
    expect_t entry;
    entry.kind = EXPECT_CURRENTS;
    entry.loose = loose;
    entry.step = 16'(step);
    entry.beats = 8'(beats);
    entry.address = 8'd0;
    entry.data = 32'd0;
    entry.number = 32'(number);
    expected.push_back(entry);
  endfunction

  function automatic void expect_response(logic [7:0] address, logic [31:0] data);
    expect_t entry;
    entry.kind = EXPECT_RESPONSE;
    entry.loose = 1'b0;
    entry.step = 16'd0;
    entry.beats = 8'd1;
    entry.address = address;
    entry.data = data;
    entry.number = 32'd0;
    expected.push_back(entry);
  endfunction

  task automatic wait_drained(int limit = 12000);
    arm(limit, "expected output packets");
    while (expected.size() > 0)
      @(negedge clk);
    wait_deadline = 0;
  endtask

  task automatic read_check(logic [7:0] address, logic [31:0] data);
    void'(config_read(address));
    expect_response(address, data);
    wait_drained();
  endtask

  task automatic expect_no_output(int count);
    repeat (count) begin
      @(negedge clk);
      if (m_axis_tvalid === 1'b1) begin
        fail("unexpected output beat offered");
        return;
      end
    end
  endtask

  task automatic check_pins(logic error, logic fallback);
    check_bit("status_error", status_error, error);
    check_bit("status_fallback", status_fallback, fallback);
  endtask

  // While error_quiet is set, status_error must stay low in every cycle, also while bist_mode holds
  // the input stream and no register can be read. One failure clears it.
  logic         error_quiet;

  always @(negedge clk)
    if (error_quiet && rst_n && reset_released && status_error !== 1'b0) begin
      fail("status_error rose where nothing may set an error flag");
      error_quiet = 1'b0;
    end

  // Reset
  // rst_n changes a quarter period after the falling edge, so every monitor sees one level in a cycle.
  // The input stream goes on until the block takes the reset on R3 and is then abandoned, and the
  // beats taken on R1 to R3 on either stream are counted. A strobe is pulsed inside the reset. A
  // read can be offered from the last cycle of the reset, when the block must already be in reset,
  // so that it is the first beat taken afterwards.
  int           reset_read;
  longint       release_cycle;
  longint       reset_fall_cycle;
  int           reset_beats_in;
  int           reset_beats_out;

  task automatic reset_block(int edges, int read_address = -1);
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    reset_fall_cycle = cycle;
    reset_beats_in = in_beats_taken;
    reset_beats_out = out_beats_taken;
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      @(negedge clk);
      step_strobe = edge_number == 2;
      if (edge_number == RESET_TAKEN_EDGE) begin
        #(period_ns / 4.0);
        abandon_input();
        reset_beats_in = in_beats_taken - reset_beats_in;
        reset_beats_out = out_beats_taken - reset_beats_out;
      end
    end
    reset_read = read_address >= 0 ? config_read(8'(read_address)) : 0;
    #(period_ns / 4.0);
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  // The read offered through the reset must be the first beat taken, soon after the reset ends.
  function automatic void check_first_access();
    if (!header_edge.exists(reset_read))
      fail("the read offered through the reset was not taken");
    else if (header_edge[reset_read] > release_cycle + RESET_RELEASE_EDGES + 3)
      fail($sformatf("the read offered through the reset was taken %0d edges after rst_n rose",
                     header_edge[reset_read] - release_cycle));
  endfunction

  task automatic wait_released(int limit = 16);
    arm(limit, "the end of reset");
    while (!reset_released)
      @(negedge clk);
    wait_deadline = 0;
  endtask

  // A step's packet: wait for it and give the strobe-to-first-beat figure
  task automatic await_step(int step, longint strobe_edge, output longint latency, input int limit = 12000);
    expect_step(step);
    wait_drained(limit);
    latency = current_offer[step] - strobe_edge;
    step_latency = latency;
  endtask

  // Full step: threshold, step data and strobe, then its packet
  task automatic solve_step(int step);
    longint strobe_edge;
    longint latency;
    int     packet;
    step_name = $sformatf("step %0d", step);
    void'(config_write(REG_THRESHOLD, step_threshold(step)));
    packet = step_data(step);
    wait_sent(packet);
    strobe_step(strobe_edge);
    await_step(step, strobe_edge, latency);
    check_bit("status_fallback after the step", status_fallback, step_sweeps(step) > 6);
  endtask

  task automatic check_hold(string what, int packet, longint strobe_edge, int step);
    longint solve_end = strobe_edge + SWEEP_CYCLES * step_sweeps(step);
    if (!header_edge.exists(packet))
      fail($sformatf("%s: header never taken", what));
    else if (header_edge[packet] < solve_end)
      fail($sformatf("%s: header taken at edge %0d, before the solve could end at %0d", what, header_edge[packet], solve_end));
  endtask

  function automatic void check_figure(string what, longint figure, longint reference);
    if (figure != reference)
      fail($sformatf("%s: strobe to first beat %0d cycles, the same step alone took %0d", what, figure, reference));
  endfunction

  // Runs
  `include "lsv_tb_runs.svh"

  initial begin
    rst_n = 1'b0;
    s_axis_tdata = 128'd0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    step_strobe = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 16'd0;
    bist_mode = 1'b0;
    bist_start = 1'b0;
    cycle = 0;
    cycle_limit = 0;
    failures = 0;
    printed = 0;
    packet_count = 0;
    requests.delete();
    in_request_beat = 0;
    in_offering = 1'b0;
    in_ready_seen = 1'b0;
    in_gap_left = -1;
    in_gap_percent = 0;
    wait_deadline = 0;
    strobe_packet = 0;
    strobe_index = 0;
    strobe_offset = 0;
    strobe_starts = 1'b0;
    strobe_planned = 0;
    strobe_planned_edge = 0;
    last_page_data_edge = -10;
    bist_mode_cycles = 0;
    error_quiet = 1'b0;
    mode_packet = 0;
    mode_cycles = 0;
    mode_until = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    ready_budget = 0;
    out_ready = 1'b0;
    out_valid_seen = 1'b0;
    out_first_beat = 1'b1;
    out_in_currents = 1'b0;
    out_live = 1'b0;
    expected.delete();
    expected_beat = 0;
    response_taken = -1;
    response_offer = -1;
    step_latency = 0;
    out_beats_taken = 0;
    busy_state = BUSY_UNKNOWN;
    busy_from = 0;
    reset_low_edges = 0;
    since_release = 0;
    reset_released = 1'b0;
    reset_read = 0;
    release_cycle = 0;
    reset_fall_cycle = 0;
    reset_beats_in = 0;
    reset_beats_out = 0;
    status_kept = 1'b0;
    status_before = 3'd0;
    in_beats_taken = 0;
    step_name = "setup";
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    load_data();
    case (test)
      "workload": run_workload();
      "bist": run_bist();
      "overrun": run_overrun();
      "cold": run_cold();
      "config": run_config();
      "backpressure": run_backpressure();
      "reset": run_reset();
      "bist_fault": run_bist_fault();
      "strobe_window": run_strobe_window();
      "bist_packet": run_bist_packet();
      "clear_window": run_clear_window();
      "bist_strobe": run_bist_strobe();
      "bist_strobe_last": run_bist_strobe_last();
      default: stop_run({"unknown test ", test});
    endcase

    // nothing left over on either stream
    step_name = "end";
    wait_cycles(40);
    if (requests.size() > 0 || in_offering)
      fail("input beats left untaken at the end");
    if (expected.size() > 0)
      fail($sformatf("%0d expected output packets never came", expected.size()));
    if (m_axis_tvalid === 1'b1)
      fail("an output beat is still offered at the end");
    finish_run();
  end

endmodule
