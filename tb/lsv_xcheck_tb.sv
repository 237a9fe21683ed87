// Four-state check: no control output of lsv is unknown after reset or through a cold step

`timescale 1ns/1ps

module lsv_xcheck_tb;

  localparam int RESET_EDGES = 4;
  localparam int RESET_TAKEN_EDGE = 3;
  localparam int PAGE_BEATS = 1024;
  localparam int RECORD_LINES = 34;
  localparam int STEP_LIMIT = 7000;
  localparam logic [31:0] BLOCK_ID = 32'h4C535631;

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
  int           cycle;
  logic         checking;
  logic [127:0] image [0:PAGE_BEATS];
  logic [127:0] records [0:RECORD_LINES * 16];

  task automatic fail(string what);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL xcheck cycle %0d: %s", cycle, what);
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

  always @(posedge clk)
    cycle <= cycle + 1;

  // Unknown control outputs, and unknown data on an offered beat
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, status_busy, status_done, status_fallback, status_error,
                      bist_done, bist_pass}))
        fail($sformatf("unknown control output: tready %b tvalid %b busy %b done %b fallback %b error %b bist %b%b",
                       s_axis_tready, m_axis_tvalid, status_busy, status_done, status_fallback, status_error,
                       bist_done, bist_pass));
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tlast, m_axis_tdata}))
        fail($sformatf("unknown data on an offered beat: tlast %b tdata %h", m_axis_tlast, m_axis_tdata));
    end
  end

  // One beat, offered from a falling edge until a cycle with tready high
  task automatic send_beat(logic [127:0] data, logic last);
    int waited = 0;
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    while (s_axis_tready !== 1'b1 && waited < STEP_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (s_axis_tready !== 1'b1) begin
      fail("input beat not taken");
      finish_run();
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  // One beat taken from the output stream
  task automatic take_beat(output logic [127:0] data, output logic last);
    int waited = 0;
    while (m_axis_tvalid !== 1'b1 && waited < STEP_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (m_axis_tvalid !== 1'b1) begin
      fail("no output beat");
      finish_run();
    end
    data = m_axis_tdata;
    last = m_axis_tlast;
    @(negedge clk);
  endtask

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL xcheck: %0d checks failed", failures);
    if (failures > 0)
      $error("four-state check failed");
    $finish;
  endtask

  // The cases lie in tests/cases beside this file's folder
  function automatic string cases_folder();
    automatic string here = `__FILE__;
    automatic int cut = 0;
    for (int i = 0; i < here.len(); i++) begin
      if (here[i] == "/") cut = i + 1;
    end
    return {here.substr(0, cut - 1), "../tests/cases/"};
  endfunction

  initial begin
    logic [127:0] data;
    logic         last;
    logic [127:0] control;

    failures = 0;
    cycle = 0;
    checking = 1'b0;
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
    $readmemh({cases_folder(), "page_a.hex"}, image);
    $readmemh({cases_folder(), "workload.hex"}, records);
    if (image[PAGE_BEATS][127:96] !== BLOCK_ID || records[0][127:96] !== BLOCK_ID) begin
      fail("test data did not load");
      finish_run();
    end
    control = records[1];

    // reset at the minimum length; outputs are judged from its third edge, which the registers take
    repeat (RESET_TAKEN_EDGE) @(posedge clk);
    @(negedge clk);
    checking = 1'b1;
    repeat (RESET_EDGES - RESET_TAKEN_EDGE) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);

    // page 0, the threshold of the first workload step, its step data and the strobe
    send_beat({8'h02, 97'd0, 7'd64, 2'd0, 6'd0, 6'd0, 2'd0}, 1'b0);
    for (int beat = 0; beat < PAGE_BEATS; beat++)
      send_beat(image[beat], beat == PAGE_BEATS - 1);
    send_beat({8'h03, 56'd0, control[63:32], 16'd0, 8'h02, 8'd0}, 1'b1);
    send_beat({8'h01, 118'd0, control[1:0]}, 1'b0);
    for (int beat = 1; beat <= 16; beat++)
      send_beat(records[1 + beat], beat == 16);
    @(negedge clk);
    step_strobe = 1'b1;
    @(negedge clk);
    step_strobe = 1'b0;

    // the current packet, bit for bit against the model
    for (int beat = 0; beat < 17; beat++) begin
      take_beat(data, last);
      if (data !== records[18 + beat] || last !== (beat == 16))
        fail($sformatf("current beat %0d expected %h got %h", beat, records[18 + beat], data));
    end

    // an ID read after the step
    send_beat({8'h04, 104'd0, 8'h00, 8'd0}, 1'b1);
    take_beat(data, last);
    if (data !== {8'h84, 56'd0, BLOCK_ID, 16'd0, 8'h00, 8'd0})
      fail($sformatf("ID response %h", data));
    repeat (20) @(negedge clk);
    finish_run();
  end

endmodule
