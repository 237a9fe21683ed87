// Page-write words and the edges of a reset, at the ports of lsv

`timescale 1ns/1ps

module lsv_reset_tb;

  localparam int RESET_TAKEN_EDGE = 3;
  localparam int ROWS = 64;
  localparam int ROW_BEATS = 16;
  localparam int PACKET_BEATS = 17;
  localparam int FIRST_ROW = 63;
  localparam int PLACEMENTS = 40;
  localparam int CUT_ROW = 40;
  localparam int EDGE_ROWS = 18;
  localparam int ACTING_EDGE = 2;
  localparam int FIRST_TAKEN_EDGE = 3;
  localparam int STEP_LIMIT = 8000;
  localparam int BIST_LIMIT = 12000;
  localparam int RUN_LIMIT = 100000;
  localparam logic [31:0] BLOCK_ID = 32'h4C535631;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_ERRORS = 8'h04;
  localparam logic [7:0] REG_STEP_COUNT = 8'h05;
  localparam logic [7:0] REG_OVERRUN_COUNT = 8'h07;
  localparam logic [31:0] STATUS_COLD = 32'h00000004;
  localparam logic [31:0] STATUS_BIST_RUN = 32'h00000008;

  // Lines of the data file
  localparam int BASE_LINE = 1;
  localparam int FIRST_ROW_LINE = BASE_LINE + ROWS * ROW_BEATS;
  localparam int PLACEMENT_LINE = FIRST_ROW_LINE + ROW_BEATS;
  localparam int CUT_LINE = PLACEMENT_LINE + PLACEMENTS * ROW_BEATS;
  localparam int VOLTAGE_LINE = CUT_LINE + 2 * ROW_BEATS;
  localparam int FIRST_PACKET_LINE = VOLTAGE_LINE + ROW_BEATS;
  localparam int SECOND_PACKET_LINE = FIRST_PACKET_LINE + PACKET_BEATS;
  localparam int EDGE_LINE = SECOND_PACKET_LINE + PACKET_BEATS;
  localparam int THIRD_PACKET_LINE = EDGE_LINE + EDGE_ROWS * ROW_BEATS;
  localparam int WRITTEN_PACKET_LINE = THIRD_PACKET_LINE + PACKET_BEATS;
  localparam int DATA_LINES = WRITTEN_PACKET_LINE + PACKET_BEATS;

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

  real          period_ns;
  real          high_ns;
  int           failures;
  int           edge_number;
  string        case_name;
  logic [127:0] data [0:DATA_LINES - 1];

  // Options: one case alone, an expected bit flipped, and expectations or drives moved for the
  // runs that must fail
  int           only;
  int           flip_row;
  logic         r3_written;
  int           end_shift;
  int           skew;

  function automatic void fail(string what);
    failures++;
    if (failures <= 60)
      $display("BENCH FAIL reset cycle %0d %s: %s", edge_number, case_name, what);
  endfunction

  task automatic finish_run();
    $display("reset testbench: %0d cycles", edge_number);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL reset: %0d checks failed", failures);
    if (failures > 0)
      $error("reset testbench failed");
    $finish;
  endtask

  // Clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // Edges, the edges of a reset counted from R1, U1, and the edges that sample the pulses
  int low_edges;
  int first_low_edge;
  int first_high_edge;
  int strobe_edge;
  int bist_start_edge;

  always @(posedge clk) begin
    edge_number = edge_number + 1;
    if (rst_n === 1'b0) begin
      low_edges = low_edges + 1;
      if (low_edges == 1)
        first_low_edge = edge_number;
    end else begin
      if (low_edges > 0)
        first_high_edge = edge_number;
      low_edges = 0;
    end
    if (step_strobe === 1'b1)
      strobe_edge = edge_number;
    if (bist_start === 1'b1)
      bist_start_edge = edge_number;
    if (edge_number > RUN_LIMIT) begin
      fail("run limit reached");
      finish_run();
    end
  end

  // Input stream: beats are offered from a queue, with GAP idle cycles after each taken beat.
  // A beat is taken on the rising edge after a falling edge that sees tvalid and tready high.
  logic [127:0] offer_data [$];
  logic         offer_last [$];
  int           gap;
  int           gap_left;
  int           beats_taken;
  int           taken_edge;
  int           previous_taken_edge;
  int           last_beat_edge;
  int           header_edge;
  logic         in_packet;

  always @(negedge clk) begin
    if (rst_n === 1'b0 && low_edges >= RESET_TAKEN_EDGE) begin
      offer_data.delete();
      offer_last.delete();
      gap_left = 0;
      in_packet = 1'b0;
    end
    if (gap_left > 0)
      gap_left--;
    s_axis_tvalid = offer_data.size() > 0 && gap_left == 0;
    s_axis_tdata = s_axis_tvalid ? offer_data[0] : 128'd0;
    s_axis_tlast = s_axis_tvalid ? offer_last[0] : 1'b0;
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      beats_taken++;
      previous_taken_edge = taken_edge;
      taken_edge = edge_number + 1;
      if (!in_packet)
        header_edge = edge_number + 1;
      in_packet = !offer_last[0];
      if (offer_last[0])
        last_beat_edge = edge_number + 1;
      void'(offer_data.pop_front());
      void'(offer_last.pop_front());
      gap_left = gap + 1;
    end
  end

  task automatic offer(logic [127:0] beat, logic last);
    offer_data.push_back(beat);
    offer_last.push_back(last);
  endtask

  // Output stream, always ready
  logic [127:0] out_data [$];
  logic         out_last [$];

  always @(negedge clk)
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      out_data.push_back(m_axis_tdata);
      out_last.push_back(m_axis_tlast);
    end

  task automatic take(output logic [127:0] beat, output logic last, input string what);
    int waited = 0;
    while (out_data.size() == 0 && waited < STEP_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (out_data.size() == 0) begin
      fail($sformatf("no output beat within %0d cycles, waiting for %s", STEP_LIMIT, what));
      finish_run();
    end
    beat = out_data.pop_front();
    last = out_last.pop_front();
  endtask

  // Ports in reset, from the cycle after R3 while rst_n is low
  always @(negedge clk)
    if (rst_n === 1'b0 && low_edges >= RESET_TAKEN_EDGE &&
        {s_axis_tready, m_axis_tvalid, status_busy, status_done, status_fallback, status_error,
         bist_done, bist_pass} !== 8'd0)
      fail($sformatf("on edge R%0d tready %b tvalid %b busy %b done %b fallback %b error %b bist %b%b",
                     low_edges, s_axis_tready, m_axis_tvalid, status_busy, status_done,
                     status_fallback, status_error, bist_done, bist_pass));

  // Outputs seen high after a release, for the cases that start nothing
  logic busy_seen;
  logic bist_done_seen;

  always @(negedge clk) begin
    if (status_busy !== 1'b0)
      busy_seen = 1'b1;
    if (bist_done !== 1'b0)
      bist_done_seen = 1'b1;
  end

  // Packets
  function automatic logic [127:0] page_write_header(int first_row, int count);
    return {8'h02, 97'd0, 7'(count), 2'd0, 6'(first_row), 6'd0, 2'd0};
  endfunction

  task automatic wait_sent();
    while (offer_data.size() > 0)
      @(negedge clk);
  endtask

  task automatic page_write(int first_row, int count, int line);
    offer(page_write_header(first_row, count), 1'b0);
    for (int beat = 0; beat < count * ROW_BEATS; beat++)
      offer(data[line + beat], beat == count * ROW_BEATS - 1);
  endtask

  task automatic read_register(logic [7:0] address, logic [31:0] expected, string what);
    logic [127:0] beat;
    logic         last;
    offer({8'h04, 104'd0, address, 8'd0}, 1'b1);
    take(beat, last, what);
    if (beat !== {8'h84, 56'd0, expected, 16'd0, address, 8'd0} || last !== 1'b1)
      fail($sformatf("%s: response expected %h got %h (tlast %b)", what,
                     {8'h84, 56'd0, expected, 16'd0, address, 8'd0}, beat, last));
  endtask

  // Hold rst_n low to EDGES edges, with a strobe sampled on R4 when STROBE is set
  task automatic hold_reset(int edges, logic strobe);
    while (low_edges < edges) begin
      @(negedge clk);
      step_strobe = strobe && low_edges == RESET_TAKEN_EDGE;
    end
    step_strobe = 1'b0;
  endtask

  // Raise rst_n for U1 on the next edge, with a STATUS read offered in the last cycle with rst_n low
  int release_edge;
  int taken_at_release;

  task automatic release_reset(logic read);
    if (read)
      offer({8'h04, 104'd0, REG_STATUS, 8'd0}, 1'b1);
    taken_at_release = beats_taken;
    release_edge = edge_number + 1;
    rst_n = 1'b1;
    busy_seen = 1'b0;
    bist_done_seen = 1'b0;
  endtask

  // A reset from the falling edge after edge AFTER of the last beat's, EDGES edges long, with a
  // strobe sampled on R4 and a STATUS read offered in the last cycle with rst_n low
  task automatic reset_block(int after, int edges);
    int target = last_beat_edge + after;
    while (edge_number < target - 1)
      @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    if (first_low_edge != last_beat_edge + after)
      fail($sformatf("bench: R1 on edge %0d, expected L + %0d with L %0d", first_low_edge, after,
                     last_beat_edge));
    hold_reset(edges, 1'b1);
    release_reset(1'b1);
    check_status_after_reset();
  endtask

  // The read offered through the reset must be the first beat taken, on U1 + 3, and be answered
  task automatic check_status_after_reset();
    logic [127:0] beat;
    logic         last;
    wait_sent();
    if (beats_taken != taken_at_release + 1)
      fail($sformatf("%0d beats taken after the reset, expected the read alone",
                     beats_taken - taken_at_release));
    else if (header_edge != release_edge + FIRST_TAKEN_EDGE - end_shift)
      fail($sformatf("read through the reset taken on edge %0d (U1 + %0d), expected U1 + %0d",
                     header_edge, header_edge - release_edge, FIRST_TAKEN_EDGE - end_shift));
    take(beat, last, "the STATUS read offered through the reset");
    if (beat !== {8'h84, 56'd0, STATUS_COLD, 16'd0, REG_STATUS, 8'd0} || last !== 1'b1)
      fail($sformatf("STATUS read through the reset: response expected %h got %h",
                     {8'h84, 56'd0, STATUS_COLD, 16'd0, REG_STATUS, 8'd0}, beat));
  endtask

  // Step data for page 0, a strobe, and the current packet against the model's
  task automatic step(int packet_line, int flip_row);
    logic [127:0] beat;
    logic [127:0] expected;
    logic         last;
    int           row;
    offer({8'h01, 118'd0, 2'd0}, 1'b0);
    for (int beat_index = 0; beat_index < ROW_BEATS; beat_index++)
      offer(data[VOLTAGE_LINE + beat_index], beat_index == ROW_BEATS - 1);
    wait_sent();
    @(negedge clk);
    step_strobe = 1'b1;
    @(negedge clk);
    step_strobe = 1'b0;
    for (int beat_index = 0; beat_index < PACKET_BEATS; beat_index++) begin
      take(beat, last, "the current packet");
      expected = data[packet_line + beat_index];
      if (beat_index == 0) begin
        if (beat !== expected)
          fail($sformatf("header expected %h got %h", expected, beat));
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          row = 4 * (beat_index - 1) + lane;
          if (row == flip_row)
            expected[32 * lane] = ~expected[32 * lane];
          if (beat[32 * lane +: 32] !== expected[32 * lane +: 32])
            fail($sformatf("row %0d (%s) current expected %h got %h", row, row_origin(row),
                           expected[32 * lane +: 32], beat[32 * lane +: 32]));
        end
      end
      if (last !== (beat_index == PACKET_BEATS - 1))
        fail($sformatf("beat %0d tlast %b", beat_index, last));
    end
  endtask

  // Placements of the second case: R1 on L + 1 to L + 8 at each reset length, the write's
  // beats offered with two idle cycles after each taken one, then R1 on L + 1 to L + 8 at 4
  // edges with the write at full rate (tvalid held high). Placement P writes row P.
  int placement_after [PLACEMENTS];
  int placement_edges [PLACEMENTS];
  int placement_gap [PLACEMENTS];
  int placements_written;
  logic cut_written;

  function automatic void plan_placements();
    int lengths [4] = '{4, 5, 6, 10};
    for (int placement = 0; placement < PLACEMENTS; placement++) begin
      placement_after[placement] = placement % 8 + 1;
      placement_edges[placement] = placement < 32 ? lengths[placement / 8] : 4;
      placement_gap[placement] = placement < 32 ? 2 : 0;
    end
  endfunction

  // Fourth case: row r has its last beat on R(r mod 3 + 1) of a reset of 4, 5 or 10 edges, rows 0
  // to 8 with two idle cycles a beat and rows 9 to 17 at full rate
  int edge_on [EDGE_ROWS];
  int edge_edges [EDGE_ROWS];
  int edge_gap [EDGE_ROWS];
  int edge_rows_written;
  logic reloaded;

  function automatic void plan_edge_rows();
    int lengths [3] = '{4, 5, 10};
    for (int row = 0; row < EDGE_ROWS; row++) begin
      edge_on[row] = row % 3 + 1;
      edge_edges[row] = lengths[(row / 3) % 3];
      edge_gap[row] = row < 9 ? 2 : 0;
    end
  endfunction

  function automatic string rate_name(int beat_gap);
    return beat_gap == 0 ? "full rate" : "two idle cycles a beat";
  endfunction

  function automatic string row_origin(int row);
    if (row < edge_rows_written)
      return $sformatf("last beat on R%0d, %0d edges, %s, expected %s", edge_on[row], edge_edges[row],
                       rate_name(edge_gap[row]),
                       edge_on[row] < RESET_TAKEN_EDGE || r3_written ? "written" : "left out");
    if (reloaded)
      return "base page";
    if (row == FIRST_ROW)
      return "written, R1 on L + 1, 4 edges";
    if (row < placements_written)
      return $sformatf("written, R1 on L + %0d, %0d edges, %s", placement_after[row],
                       placement_edges[row], rate_name(placement_gap[row]));
    if (row == CUT_ROW && cut_written)
      return "written, R1 on L + 1 inside a two-row write";
    return "not written";
  endfunction

  // A one-row write of ROW whose last beat is taken on edge R<ON> of an EDGES-long reset. The last
  // beat is due one beat spacing after the one before it, so rst_n falls when that one is taken.
  task automatic write_into_reset(int row, int on, int edges);
    int start = beats_taken;
    int target;
    page_write(row, 1, EDGE_LINE + row * ROW_BEATS);
    wait (beats_taken == start + ROW_BEATS);
    target = 2 * taken_edge - previous_taken_edge - (on - 1) + skew;
    if (target <= edge_number)
      fail($sformatf("bench: R1 due on edge %0d, already past", target));
    while (edge_number < target - 1)
      @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    hold_reset(edges, 1'b1);
    gap = 0;
    if (beats_taken != start + ROW_BEATS + 1 || last_beat_edge != first_low_edge + on - 1)
      fail($sformatf("bench: row %0d's last beat on edge %0d, meant R%0d with R1 on edge %0d", row,
                     beats_taken == start + ROW_BEATS + 1 ? last_beat_edge : -1, on, first_low_edge));
    $display("case 4: row %0d written from edge %0d, last beat on edge %0d, R%0d of %0d edges, %s",
             row, header_edge, last_beat_edge, last_beat_edge - first_low_edge + 1, edges,
             rate_name(edge_gap[row]));
    release_reset(1'b1);
    check_status_after_reset();
  endtask

  // U1 must be the edge after the one on which the bench raised rst_n, and the pulse must be
  // sampled OFFSET edges after it
  task automatic check_pulse_edge(string pulse, int pulse_edge, int offset);
    if (first_high_edge != release_edge || pulse_edge != release_edge + offset)
      fail($sformatf("bench: %s sampled on edge %0d with U1 on edge %0d, meant U1 + %0d with U1 on edge %0d",
                     pulse, pulse_edge, first_high_edge, offset, release_edge));
  endtask

  // Fifth case: a 4-edge reset from idle, then one strobe on U1 + OFFSET with no step data
  task automatic strobe_after_reset(int offset);
    logic overrun = offset >= ACTING_EDGE - end_shift;
    case_name = $sformatf("case 5, strobe on U1 + %0d", offset);
    rst_n = 1'b0;
    @(negedge clk);
    hold_reset(4, 1'b0);
    release_reset(1'b1);
    strobe_edge = -1;
    repeat (offset + skew)
      @(negedge clk);
    step_strobe = 1'b1;
    @(negedge clk);
    step_strobe = 1'b0;
    check_pulse_edge("strobe", strobe_edge, offset);
    check_status_after_reset();
    read_register(REG_STEP_COUNT, 32'd0, "STEP_COUNT");
    read_register(REG_OVERRUN_COUNT, 32'(overrun), "OVERRUN_COUNT");
    read_register(REG_ERRORS, 32'(overrun), "ERRORS");
    repeat (50)
      @(negedge clk);
    if (status_error !== overrun)
      fail($sformatf("status_error %b, expected %b", status_error, overrun));
    if (busy_seen)
      fail("status_busy rose after the reset");
    if (out_data.size() != 0)
      fail($sformatf("%0d output beats after the reads, expected none", out_data.size()));
    $display("case 5: U1 on edge %0d, strobe on edge %0d (U1 + %0d), expected %s", first_high_edge,
             strobe_edge, strobe_edge - first_high_edge, overrun ? "an overrun" : "ignored");
  endtask

  // Sixth case: bist_mode held at 1 through a 4-edge reset, then one bist_start on U1 + OFFSET. A
  // run must raise bist_done within its limit. Without one bist_done must stay low for longer than
  // that, and STATUS read after bist_mode falls tells whether a run completed.
  task automatic bist_start_after_reset(int offset);
    logic start = offset >= ACTING_EDGE - end_shift;
    case_name = $sformatf("case 6, bist_start on U1 + %0d", offset);
    bist_mode = 1'b1;
    repeat (4)
      @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    hold_reset(4, 1'b0);
    release_reset(1'b0);
    bist_start_edge = -1;
    repeat (offset + skew)
      @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    check_pulse_edge("bist_start", bist_start_edge, offset);
    if (start) begin
      while (bist_done !== 1'b1 && edge_number - bist_start_edge < BIST_LIMIT)
        @(negedge clk);
      if (bist_done !== 1'b1)
        fail($sformatf("bist_done did not rise within %0d cycles of bist_start", BIST_LIMIT));
      else if (bist_pass !== 1'b1)
        fail($sformatf("bist_pass %b with bist_done", bist_pass));
      $display("case 6: U1 on edge %0d, bist_start on edge %0d (U1 + %0d), %s", first_high_edge,
               bist_start_edge, bist_start_edge - first_high_edge, bist_done === 1'b1 ?
               $sformatf("bist_done after edge %0d (%0d cycles)", edge_number, edge_number - bist_start_edge) :
               $sformatf("bist_done low to edge %0d", edge_number));
      repeat (20)
        @(negedge clk);
    end else begin
      while (edge_number - bist_start_edge < BIST_LIMIT + 100)
        @(negedge clk);
      if (bist_done_seen)
        fail($sformatf("bist_done rose within %0d cycles of bist_start", BIST_LIMIT + 100));
      $display("case 6: U1 on edge %0d, bist_start on edge %0d (U1 + %0d), bist_done low to edge %0d",
               first_high_edge, bist_start_edge, bist_start_edge - first_high_edge, edge_number);
    end
    bist_mode = 1'b0;
    repeat (4)
      @(negedge clk);
    read_register(REG_STATUS, STATUS_COLD | (start ? STATUS_BIST_RUN : 32'd0),
                  "STATUS after bist_mode fell");
  endtask

  int cut_taken;

  initial begin
    string path;

    failures = 0;
    edge_number = 0;
    low_edges = 0;
    first_low_edge = 0;
    gap = 0;
    gap_left = 0;
    beats_taken = 0;
    last_beat_edge = 0;
    header_edge = 0;
    taken_edge = 0;
    previous_taken_edge = 0;
    first_high_edge = 0;
    strobe_edge = -1;
    bist_start_edge = -1;
    busy_seen = 1'b0;
    bist_done_seen = 1'b0;
    in_packet = 1'b0;
    case_name = "load";
    rst_n = 1'b0;
    s_axis_tdata = 128'd0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    step_strobe = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 16'd0;
    bist_mode = 1'b0;
    bist_start = 1'b0;
    plan_placements();
    placements_written = 0;
    cut_written = 1'b0;
    if (!$value$plusargs("only=%d", only))
      only = 0;
    if (!$value$plusargs("flip_row=%d", flip_row))
      flip_row = -1;
    r3_written = $test$plusargs("r3_written");
    end_shift = $test$plusargs("early_end") ? 1 : 0;
    if (!$value$plusargs("skew=%d", skew))
      skew = 0;
    plan_edge_rows();
    edge_rows_written = 0;
    reloaded = 1'b0;
    if (!$value$plusargs("cases=%s", path)) begin
      fail("no +cases=FILE");
      finish_run();
    end
    $readmemh(path, data);
    if (data[0][127:96] !== BLOCK_ID || $isunknown(data[DATA_LINES - 1])) begin
      fail($sformatf("data file %s did not load", path));
      finish_run();
    end

    // Reset at the minimum length from time 0
    case_name = "first reset";
    while (low_edges < 4)
      @(negedge clk);
    release_reset(1'b1);
    check_status_after_reset();

    // First case: page 0 whole, then row 63 at full rate, R1 on L + 1, the minimum length
    if (only == 0 || only == 1) begin
      case_name = "page load";
      page_write(0, ROWS, BASE_LINE);
      wait_sent();
      case_name = "case 1";
      page_write(FIRST_ROW, 1, FIRST_ROW_LINE);
      wait_sent();
      $display("case 1: row %0d written from edge %0d to edge %0d, R1 on L + 1, 4 edges", FIRST_ROW,
               header_edge, last_beat_edge);
      reset_block(1, 4);
      step(FIRST_PACKET_LINE, flip_row);
    end

    // Second case: 40 placements, one row each
    if (only == 0) begin
      case_name = "case 2";
      for (int placement = 0; placement < PLACEMENTS; placement++) begin
        gap = placement_gap[placement];
        page_write(placement, 1, PLACEMENT_LINE + placement * ROW_BEATS);
        wait_sent();
        gap = 0;
        $display("case 2: row %0d written from edge %0d to edge %0d, %s", placement, header_edge,
                 last_beat_edge, row_origin(placement));
        reset_block(placement_after[placement], placement_edges[placement]);
        placements_written++;
      end

      // Third case: a reset inside a two-row write, R1 on the edge after row 40's last beat while
      // row 41 (unchanged words) is still offered. The read through the reset must be taken as a
      // header, the strobe on R4 must be ignored, and the step after it must be a cold start.
      case_name = "case 3";
      page_write(CUT_ROW, 2, CUT_LINE);
      cut_written = 1'b1;
      wait (offer_data.size() == ROW_BEATS);
      last_beat_edge = edge_number + 1;
      cut_taken = beats_taken;
      $display("case 3: row %0d written from edge %0d to edge %0d, R1 on L + 1 inside row %0d", CUT_ROW,
               header_edge, last_beat_edge, CUT_ROW + 1);
      reset_block(1, 4);
      $display("case 3: %0d of row %0d's beats taken on R1 to R3", beats_taken - cut_taken - 1, CUT_ROW + 1);
      read_register(REG_STEP_COUNT, 32'd0, "STEP_COUNT after the strobe in reset");
      read_register(REG_OVERRUN_COUNT, 32'd0, "OVERRUN_COUNT after the strobe in reset");
      case_name = "step after cases 2 and 3";
      step(SECOND_PACKET_LINE, -1);
    end

    // Fourth case: page 0 whole again, then 18 one-row writes with the last beat on R1 to R3
    if (only == 0 || only == 4) begin
      case_name = "case 4 page load";
      page_write(0, ROWS, BASE_LINE);
      wait_sent();
      reloaded = 1'b1;
      case_name = "case 4";
      for (int row = 0; row < EDGE_ROWS; row++) begin
        gap = edge_gap[row];
        write_into_reset(row, edge_on[row], edge_edges[row]);
        edge_rows_written++;
      end
      case_name = "step after case 4";
      step(r3_written ? WRITTEN_PACKET_LINE : THIRD_PACKET_LINE, -1);
    end

    // Fifth case: a strobe on U1, U1 + 1 and U1 + 2, each after its own reset
    if (only == 0 || only == 5)
      for (int offset = 0; offset <= 2; offset++)
        strobe_after_reset(offset);

    // Sixth case: bist_start on U1, U1 + 1 and U1 + 2 under bist_mode, each after its own reset.
    // It runs last, because a completed run clears the coefficient pages.
    if (only == 0 || only == 6)
      for (int offset = 0; offset <= 2; offset++)
        bist_start_after_reset(offset);

    case_name = "end";
    repeat (50) @(negedge clk);
    if (out_data.size() != 0)
      fail($sformatf("%0d output beats that no request asked for", out_data.size()));
    finish_run();
  end

endmodule
