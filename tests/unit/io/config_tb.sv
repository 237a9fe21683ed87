// Unit testbench of the configuration block against the register map of the interface description

`timescale 1ns/1ps

module config_tb;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_ERRORS = 8'h04;
  localparam logic [7:0] ADDR_STEP_COUNT = 8'h05;
  localparam logic [7:0] ADDR_FALLBACK_COUNT = 8'h06;
  localparam logic [7:0] ADDR_OVERRUN_COUNT = 8'h07;
  localparam logic [7:0] ADDR_BIST_FAIL_COEF = 8'h10;
  localparam logic [7:0] ADDR_BIST_FAIL_VEC = 8'h11;

  logic        clk;
  logic        reset;
  logic        cfg_write;
  logic        cfg_read;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        resp_valid;
  logic [7:0]  resp_addr;
  logic [31:0] resp_data;
  logic        resp_taken;
  logic [31:0] threshold;
  logic        cold_command;
  logic [31:0] step_count;
  logic        event_step;
  logic        event_fallback;
  logic        event_overrun;
  logic        event_nonfinite;
  logic        event_packet_error;
  logic        busy;
  logic        step_ready;
  logic        cold_pending;
  logic        bist_complete;
  logic [35:0] bist_fail;
  logic        error_any;

  lsv_config dut (.*);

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

  always @(posedge clk)
    cycle <= cycle + 1;

  // Model of the registers
  logic [31:0] model_threshold;
  logic [2:0]  model_errors;
  logic [31:0] model_steps;
  logic [31:0] model_fallbacks;
  logic [31:0] model_overruns;
  int          cold_commands;
  int          cold_seen;

  task automatic model_reset();
    model_threshold = 32'h3586_37BD;
    model_errors = 3'd0;
    model_steps = 32'd0;
    model_fallbacks = 32'd0;
    model_overruns = 32'd0;
  endtask

  function automatic logic [31:0] model_read(logic [7:0] addr);
    case (addr)
      ADDR_ID: return 32'h4C53_5631;
      ADDR_THRESHOLD: return model_threshold;
      ADDR_STATUS: return {28'd0, bist_complete, cold_pending, step_ready, busy};
      ADDR_ERRORS: return {29'd0, model_errors};
      ADDR_STEP_COUNT: return model_steps;
      ADDR_FALLBACK_COUNT: return model_fallbacks;
      ADDR_OVERRUN_COUNT: return model_overruns;
      ADDR_BIST_FAIL_COEF: return bist_fail[31:0];
      ADDR_BIST_FAIL_VEC: return {28'd0, bist_fail[35:32]};
      default: return 32'd0;
    endcase
  endfunction

  // Every cycle: events and writes as the model sees them, and the outputs checked
  always @(posedge clk) begin
    if (!reset) begin
      if (cold_command)
        cold_seen++;
      if (threshold !== model_threshold)
        fail($sformatf("threshold %h, expected %h", threshold, model_threshold));
      if (step_count !== model_steps)
        fail($sformatf("step_count %0d, expected %0d", step_count, model_steps));
      if (error_any !== (|model_errors))
        fail($sformatf("error_any %b with flags %b", error_any, model_errors));

      if (cfg_write && cfg_addr == ADDR_THRESHOLD)
        model_threshold = {1'b0, cfg_wdata[30:0]};
      if (cfg_write && cfg_addr == ADDR_CONTROL && cfg_wdata[0])
        cold_commands++;
      if (cfg_write && cfg_addr == ADDR_CONTROL && cfg_wdata[1])
        model_errors = 3'd0;
      if (cfg_write && cfg_addr == ADDR_CONTROL && cfg_wdata[2]) begin
        model_steps = 32'd0;
        model_fallbacks = 32'd0;
        model_overruns = 32'd0;
      end
      model_steps += 32'(event_step);
      model_fallbacks += 32'(event_fallback);
      model_overruns += 32'(event_overrun);
      model_errors |= {event_packet_error, event_nonfinite, event_overrun};
    end
  end

  // Accesses, driven from the falling edge for one cycle
  task automatic write_register(logic [7:0] addr, logic [31:0] data);
    @(negedge clk);
    cfg_write = 1'b1;
    cfg_addr = addr;
    cfg_wdata = data;
    @(negedge clk);
    cfg_write = 1'b0;
    cfg_addr = 8'($urandom);
    cfg_wdata = $urandom;
  endtask

  // The response must appear on the next cycle, stay until resp_taken and drop after it.
  task automatic read_register(logic [7:0] addr, int hold = 0);
    logic [31:0] expected;
    @(negedge clk);
    cfg_read = 1'b1;
    cfg_addr = addr;
    @(posedge clk);
    expected = model_read(addr);
    @(negedge clk);
    cfg_read = 1'b0;
    cfg_addr = 8'($urandom);
    if (resp_valid !== 1'b1)
      fail("no response the cycle after the read");
    if (resp_addr !== addr || resp_data !== expected)
      fail($sformatf("read of %h gave %h at %h, expected %h", addr, resp_data, resp_addr, expected));
    repeat (hold) begin
      @(negedge clk);
      if (resp_valid !== 1'b1 || resp_addr !== addr || resp_data !== expected)
        fail("response changed before it was taken");
    end
    resp_taken = 1'b1;
    @(negedge clk);
    resp_taken = 1'b0;
    if (resp_valid !== 1'b0)
      fail("response still valid after resp_taken");
  endtask

  task automatic pulse_events(logic step, logic fallback, logic overrun, logic nonfinite, logic packet_error);
    @(negedge clk);
    event_step = step;
    event_fallback = fallback;
    event_overrun = overrun;
    event_nonfinite = nonfinite;
    event_packet_error = packet_error;
    @(negedge clk);
    event_step = 1'b0;
    event_fallback = 1'b0;
    event_overrun = 1'b0;
    event_nonfinite = 1'b0;
    event_packet_error = 1'b0;
  endtask

  task automatic read_all();
    for (int addr = 0; addr < 8; addr++)
      read_register(8'(addr), int'($urandom_range(3)));
    read_register(ADDR_BIST_FAIL_COEF);
    read_register(ADDR_BIST_FAIL_VEC);
  endtask

  initial begin
    reset = 1'b1;
    cfg_write = 1'b0;
    cfg_read = 1'b0;
    cfg_addr = 8'd0;
    cfg_wdata = 32'd0;
    resp_taken = 1'b0;
    event_step = 1'b0;
    event_fallback = 1'b0;
    event_overrun = 1'b0;
    event_nonfinite = 1'b0;
    event_packet_error = 1'b0;
    busy = 1'b0;
    step_ready = 1'b0;
    cold_pending = 1'b1;
    bist_complete = 1'b0;
    bist_fail = 36'd0;
    cycle = 0;
    failures = 0;
    cold_commands = 0;
    cold_seen = 0;
    model_reset();
    repeat (4) @(negedge clk);
    reset = 1'b0;

    // reset values
    read_all();
    read_register(ADDR_STATUS);

    // threshold, with bit 31 held at zero
    write_register(ADDR_THRESHOLD, 32'hBF80_0000);
    read_register(ADDR_THRESHOLD);
    write_register(ADDR_THRESHOLD, 32'h0000_0001);
    read_register(ADDR_THRESHOLD);

    // read-only registers ignore writes, unlisted addresses read zero
    for (int addr = 0; addr < 256; addr++) begin
      if (addr != ADDR_THRESHOLD && addr != ADDR_CONTROL)
        write_register(8'(addr), $urandom);
    end
    read_all();
    for (int round = 0; round < 40; round++)
      read_register(8'($urandom_range(255, 8)));

    // counters and sticky flags
    repeat (5) pulse_events(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    repeat (3) pulse_events(1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
    repeat (2) pulse_events(1'b0, 1'b0, 1'b1, 1'b0, 1'b0);
    read_all();
    pulse_events(1'b0, 1'b0, 1'b0, 1'b1, 1'b0);
    read_register(ADDR_ERRORS);
    pulse_events(1'b0, 1'b0, 1'b0, 1'b0, 1'b1);
    read_register(ADDR_ERRORS);
    write_register(ADDR_CONTROL, 32'h0000_0002);
    read_all();
    write_register(ADDR_CONTROL, 32'h0000_0004);
    read_all();

    // cold-start command, alone and with the clears
    write_register(ADDR_CONTROL, 32'h0000_0001);
    write_register(ADDR_CONTROL, 32'hFFFF_FFF8);
    write_register(ADDR_CONTROL, 32'h0000_0007);
    read_register(ADDR_CONTROL);

    // an event in the cycle of a clear is kept
    fork
      write_register(ADDR_CONTROL, 32'h0000_0006);
      pulse_events(1'b1, 1'b1, 1'b1, 1'b1, 1'b1);
    join
    read_all();

    // status and BIST results follow their inputs
    for (int round = 0; round < 16; round++) begin
      {bist_complete, cold_pending, step_ready, busy} = 4'(round);
      bist_fail = {4'($urandom), $urandom};
      read_register(ADDR_STATUS);
      read_register(ADDR_BIST_FAIL_COEF);
      read_register(ADDR_BIST_FAIL_VEC);
    end

    // random traffic
    for (int round = 0; round < 400; round++) begin
      case ($urandom_range(3))
        0: write_register(8'($urandom_range(8)), $urandom);
        1: read_register(8'($urandom_range(17)), int'($urandom_range(4)));
        default: pulse_events(1'($urandom), 1'($urandom), 1'($urandom), 1'($urandom_range(9) == 0), 1'($urandom_range(9) == 0));
      endcase
    end

    // reset returns every register to its reset value
    @(negedge clk);
    reset = 1'b1;
    repeat (3) @(negedge clk);
    if (resp_valid !== 1'b0 || error_any !== 1'b0 || cold_command !== 1'b0)
      fail("outputs not cleared by reset");
    model_reset();
    reset = 1'b0;
    read_all();

    @(negedge clk);
    if (cold_seen != cold_commands)
      fail($sformatf("%0d cold-start pulses, expected %0d", cold_seen, cold_commands));
    $display("config: %0d cycles, %0d cold-start commands", cycle, cold_commands);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
