// Unit testbench of the memory BIST: controller, all 36 collars and the macro models

module lsv_bist_tb;

  localparam int LANES = 4;
  localparam int MACROS = 32 + LANES;
  localparam int CYCLE_LIMIT = 12000;
  localparam int WATCHDOG = 60000;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_mode = 1'b0;
  logic rst_sync_n;
  logic reset;
  logic bist_mode;
  logic bist_start;
  logic scan_en = 1'b0;

  // Clock at the block's period unless a run names another
  real period_ns;
  real high_ns;

  initial begin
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

  lsv_sync u_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n)
  );

  assign reset = ~rst_sync_n;

  // BIST bus
  logic       bist_run;
  logic [1:0] bist_group;
  logic       bist_op;
  logic       bist_write;
  logic [7:0] bist_addr;
  logic       bist_data;
  logic       bist_clear;
  logic       bist_done;
  logic       bist_pass;
  logic       run_complete;

  logic [MACROS-1:0] fail_flags;

  lsv_bist #(.LANES(LANES)) u_bist (
    .clk          (clk),
    .reset        (reset),
    .bist_mode    (bist_mode),
    .bist_start   (bist_start),
    .bist_run     (bist_run),
    .bist_group   (bist_group),
    .bist_op      (bist_op),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .fail_flags   (fail_flags),
    .bist_done    (bist_done),
    .bist_pass    (bist_pass),
    .run_complete (run_complete)
  );

  // Functional side of every collar
  logic [LANES-1:0][7:0]        coef_ce;
  logic [LANES-1:0][7:0]        coef_we;
  logic [LANES-1:0][7:0][7:0]   coef_addr;
  logic [LANES-1:0][7:0][63:0]  coef_wdata;
  logic [LANES-1:0][7:0][63:0]  coef_rdata;
  logic [LANES-1:0][7:0]        coef_request;
  logic [LANES-1:0][7:0]        coef_fail;
  logic [LANES-1:0][7:0]        macro_clk;

  logic [LANES-1:0]             vec_ren;
  logic [LANES-1:0][5:0]        vec_raddr;
  logic [LANES-1:0][63:0]       vec_rdata;
  logic [LANES-1:0]             vec_wen;
  logic [LANES-1:0][5:0]        vec_waddr;
  logic [LANES-1:0][63:0]       vec_wdata;
  logic [LANES-1:0][63:0]       vec_wmask;
  logic [LANES-1:0]             vec_fail;

  assign fail_flags = {vec_fail, coef_fail};

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes

    // One clock gate a macro, as a lane has them
    for (genvar macro = 0; macro < 8; macro++) begin : coefs
      lsv_clock_gate u_gate (
        .clk         (clk),
        .enable      (coef_ce[lane][macro] | coef_request[lane][macro]),
        .test_enable (scan_en),
        .gated_clk   (macro_clk[lane][macro])
      );

      lsv_coef_ram #(.GROUP(macro / 2)) u_coef (
        .clk                (clk),
        .macro_clk          (macro_clk[lane][macro]),
        .reset              (reset),
        .bist_mode          (bist_mode),
        .ce                 (coef_ce[lane][macro]),
        .we                 (coef_we[lane][macro]),
        .addr               (coef_addr[lane][macro]),
        .wdata              (coef_wdata[lane][macro]),
        .rdata              (coef_rdata[lane][macro]),
        .bist_run           (bist_run),
        .bist_group         (bist_group),
        .bist_op            (bist_op),
        .bist_write         (bist_write),
        .bist_addr          (bist_addr),
        .bist_data          (bist_data),
        .bist_clear         (bist_clear),
        .bist_clock_request (coef_request[lane][macro]),
        .fail               (coef_fail[lane][macro])
      );
    end

    lsv_vec_ram #(.GROUP(lane)) u_vec (
      .clk        (clk),
      .scan_en    (scan_en),
      .reset      (reset),
      .bist_mode  (bist_mode),
      .ren        (vec_ren[lane]),
      .raddr      (vec_raddr[lane]),
      .rdata      (vec_rdata[lane]),
      .wen        (vec_wen[lane]),
      .waddr      (vec_waddr[lane]),
      .wdata      (vec_wdata[lane]),
      .wmask      (vec_wmask[lane]),
      .bist_run   (bist_run),
      .bist_group (bist_group),
      .bist_op    (bist_op),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_clear (bist_clear),
      .fail       (vec_fail[lane])
    );
  end

  // Standalone models for the four-state model checks
  logic        model_ce;
  logic        model_we;
  logic [7:0]  model_addr;
  logic [63:0] model_wd;
  logic [63:0] model_rd;
  logic        model_ren;
  logic [5:0]  model_raddr;
  logic [63:0] model_rdata;
  logic        model_wen;
  logic [5:0]  model_waddr;
  logic [63:0] model_wdata;
  logic [63:0] model_wmask;
  logic        model_wclk;

  fakeram_256x64 u_model_ram (
    .clk     (clk),
    .ce_in   (model_ce),
    .we_in   (model_we),
    .addr_in (model_addr),
    .wd_in   (model_wd),
    .rd_out  (model_rd)
  );

  lsv_clock_gate u_model_gate (
    .clk         (clk),
    .enable      (model_wen),
    .test_enable (scan_en),
    .gated_clk   (model_wclk)
  );

  fakeregfile_64x64 u_model_regfile (
    .rclk      (clk),
    .ren_in    (model_ren),
    .raddr_in  (model_raddr),
    .rdata_out (model_rdata),
    .wclk      (model_wclk),
    .wen_in    (model_wen),
    .waddr_in  (model_waddr),
    .wdata_in  (model_wdata),
    .wmask_in  (model_wmask)
  );

  // Cycle counter and monitors
  int cycle = 0;
  int errors = 0;
  int most_accessed = 0;
  int most_clocked = 0;
  int operations = 0;
  int coef_accesses [LANES][8];
  int vec_accesses [LANES];
  int vec_read_clocks [LANES];
  int vec_write_clocks [LANES];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $fatal(1, "watchdog");
    end
  end

  // Macro activity, as the macros see it
  logic [LANES-1:0][7:0] coef_accessing;
  logic [LANES-1:0]      vec_accessing;
  logic [LANES-1:0]      vec_read_clk;
  logic [LANES-1:0]      vec_write_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : taps
    for (genvar macro = 0; macro < 8; macro++) begin : coef_taps
      assign coef_accessing[lane][macro] = lanes[lane].coefs[macro].u_coef.u_macro.ce_in === 1'b1;
    end
    assign vec_accessing[lane] = lanes[lane].u_vec.u_macro.ren_in === 1'b1 || lanes[lane].u_vec.u_macro.wen_in === 1'b1;
    assign vec_read_clk[lane] = lanes[lane].u_vec.u_macro.rclk;
    assign vec_write_clk[lane] = lanes[lane].u_vec.u_macro.wclk;

    always @(posedge vec_read_clk[lane])
      vec_read_clocks[lane]++;

    always @(posedge vec_write_clk[lane])
      vec_write_clocks[lane]++;
  end

  always @(posedge clk) begin
    int accessed;
    accessed = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int macro = 0; macro < 8; macro++) begin
        if (coef_accessing[lane][macro]) begin
          coef_accesses[lane][macro]++;
          accessed++;
        end
      end
      if (vec_accessing[lane]) begin
        vec_accesses[lane]++;
        accessed++;
      end
    end
    if (accessed > most_accessed)
      most_accessed = accessed;
  end

  // Gated macro clocks are high just after an edge that they pass
  always @(posedge clk) begin
    int clocked;
    #0.1;
    clocked = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int macro = 0; macro < 8; macro++) begin
        if (macro_clk[lane][macro] === 1'b1)
          clocked += 1;
      end
      if (vec_read_clk[lane] === 1'b1 || vec_write_clk[lane] === 1'b1)
        clocked += 1;
    end
    if (clocked > most_clocked)
      most_clocked = clocked;
    if (bist_op === 1'b1)
      operations++;
  end

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR at cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic idle_functional;
    coef_ce = '0;
    coef_we = '0;
    coef_addr = '0;
    coef_wdata = '0;
    vec_ren = '0;
    vec_raddr = '0;
    vec_wen = '0;
    vec_waddr = '0;
    vec_wdata = '0;
    vec_wmask = '0;
    model_ce = 1'b0;
    model_we = 1'b0;
    model_addr = '0;
    model_wd = '0;
    model_ren = 1'b0;
    model_raddr = '0;
    model_wen = 1'b0;
    model_waddr = '0;
    model_wdata = '0;
    model_wmask = '0;
  endtask

  task automatic clear_counts;
    most_accessed = 0;
    most_clocked = 0;
    operations = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      vec_accesses[lane] = 0;
      vec_read_clocks[lane] = 0;
      vec_write_clocks[lane] = 0;
      for (int macro = 0; macro < 8; macro++)
        coef_accesses[lane][macro] = 0;
    end
  endtask

  // One BIST run from a start pulse, returning the cycles to bist_done
  task automatic run_bist(output int cycles);
    int start_cycle;
    clear_counts();
    @(negedge clk);
    bist_start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    bist_start = 1'b0;
    @(negedge clk);
    check(bist_done === 1'b0 && bist_pass === 1'b0, "result not cleared by the start");
    while (bist_done !== 1'b1) begin
      @(negedge clk);
      if (cycle - start_cycle > 2 * CYCLE_LIMIT)
        break;
    end
    cycles = cycle - start_cycle;
  endtask

  task automatic check_coverage;
    for (int lane = 0; lane < LANES; lane++) begin
      check(vec_accesses[lane] == 640, $sformatf("vector macro of lane %0d took %0d accesses, not 640", lane, vec_accesses[lane]));
      check(vec_read_clocks[lane] == 320 && vec_write_clocks[lane] == 320,
            $sformatf("vector macro of lane %0d got %0d read and %0d write clock edges, not 320 each", lane,
                      vec_read_clocks[lane], vec_write_clocks[lane]));
      for (int macro = 0; macro < 8; macro++)
        check(coef_accesses[lane][macro] == 2560, $sformatf("coefficient macro %0d of lane %0d took %0d accesses, not 2560", macro, lane, coef_accesses[lane][macro]));
    end
    check(operations == 10240, $sformatf("%0d operations on the bus, not 10240", operations));
    check(most_accessed <= 9, $sformatf("%0d macros accessed at once", most_accessed));
    check(most_clocked <= 9, $sformatf("%0d macro clocks gated on at once", most_clocked));
  endtask

  // Functional round trip through one coefficient and one vector collar
  task automatic functional_round_trip;
    @(negedge clk);
    coef_ce[0][1] = 1'b1;
    coef_we[0][1] = 1'b1;
    coef_addr[0][1] = 8'd77;
    coef_wdata[0][1] = 64'h0123_4567_89ab_cdef;
    vec_wen[2] = 1'b1;
    vec_waddr[2] = 6'd9;
    vec_wdata[2] = 64'hfedc_ba98_7654_3210;
    vec_wmask[2] = 64'hffff_ffff_ffff_ffff;
    @(negedge clk);
    coef_we[0][1] = 1'b0;
    vec_wen[2] = 1'b1;
    vec_wdata[2] = 64'h1111_2222_3333_4444;
    vec_wmask[2] = 64'h0000_0000_ffff_ffff;
    @(negedge clk);
    vec_wen[2] = 1'b0;
    vec_ren[2] = 1'b1;
    vec_raddr[2] = 6'd9;
    check(coef_rdata[0][1] === 64'h0123_4567_89ab_cdef, "functional coefficient read");
    coef_ce[0][1] = 1'b0;
    @(negedge clk);
    vec_ren[2] = 1'b0;
    check(vec_rdata[2] === 64'hfedc_ba98_3333_4444, "functional vector read through the mask");
  endtask

  // X behaviour of the models, which only a four-state simulator shows
  task automatic model_checks;
    // Synchronizer bypass
    scan_mode = 1'b1;
    rst_n = 1'b0;
    #0.1;
    check(reset === 1'b1, "scan_mode does not pass rst_n straight through");
    rst_n = 1'b1;
    #0.1;
    check(reset === 1'b0, "scan_mode does not pass rst_n straight through");
    scan_mode = 1'b0;

    @(negedge clk);
    model_ce = 1'b1;
    model_we = 1'b1;
    model_addr = 8'd5;
    model_wd = 64'h5555_aaaa_5555_aaaa;
    @(negedge clk);
    check(model_rd === {64{1'bx}}, "fakeram output unknown after a write");
    model_we = 1'b0;
    @(negedge clk);
    check(model_rd === 64'h5555_aaaa_5555_aaaa, "fakeram read");
    model_ce = 1'b0;
    @(negedge clk);
    check(model_rd[0] === 1'bx, "fakeram output unknown while idle");
    model_ce = 1'b1;
    model_we = 1'b1;
    model_addr = 8'bxxxx_0000;
    @(negedge clk);
    model_we = 1'b0;
    model_addr = 8'd200;
    @(negedge clk);
    check(model_rd[31] === 1'bx, "unknown address corrupts the fakeram array");
    model_ce = 1'b0;

    // Same-address read and write in one cycle, write clock gated
    model_wen = 1'b1;
    model_waddr = 6'd3;
    model_wdata = 64'h0;
    model_wmask = 64'hffff_ffff_ffff_ffff;
    @(negedge clk);
    model_wdata = 64'hffff_ffff_ffff_ffff;
    model_wmask = 64'h0000_0000_0000_ff00;
    model_ren = 1'b1;
    model_raddr = 6'd3;
    @(negedge clk);
    model_wen = 1'b0;
    check(model_rdata[7:0] === 8'h00 && model_rdata[63:16] === 48'h0, "regfile collision keeps the unwritten bits");
    check(model_rdata[15:8] === 8'hxx, "regfile collision blots the written bits");
    @(negedge clk);
    check(model_rdata === 64'h0000_0000_0000_ff00, "regfile read after the collision");
    model_ren = 1'b0;
    @(negedge clk);
    check(model_rdata[0] === 1'bx, "regfile output unknown while idle");
    model_edges();
  endtask

  // Accesses on neighbouring edges are not collisions. Over 24 edges at
  // 909 ps, some two edges fall within the same whole nanosecond.
  task automatic model_edges;
    model_wmask = 64'hffff_ffff_ffff_ffff;
    for (int address = 0; address <= 24; address++) begin
      model_wen = address < 24;
      model_waddr = 6'(address);
      model_wdata = {2{26'd0, 6'(address)}};
      model_ren = address > 0;
      model_raddr = 6'(address - 1);
      @(negedge clk);
      if (address > 0)
        check(model_rdata === {2{26'd0, 6'(address - 1)}},
              $sformatf("regfile read of address %0d, written on the edge before: %h", address - 1, model_rdata));
    end
    for (int address = 0; address <= 24; address++) begin
      model_wen = address > 0;
      model_waddr = 6'(address - 1);
      model_wdata = {2{26'd1, 6'(address - 1)}};
      model_ren = address < 24;
      model_raddr = 6'(address);
      @(negedge clk);
      if (address < 24)
        check(model_rdata === {2{26'd0, 6'(address)}},
              $sformatf("regfile read of address %0d beside a write of the one read before: %h", address, model_rdata));
    end
    for (int address = 0; address < 24; address++) begin
      model_wen = 1'b1;
      model_waddr = 6'(address);
      model_wdata = {2{26'd2, 6'(address)}};
      model_ren = 1'b0;
      @(negedge clk);
      model_wen = 1'b0;
      model_ren = 1'b1;
      model_raddr = 6'(address);
      @(negedge clk);
      check(model_rdata === {2{26'd2, 6'(address)}},
            $sformatf("regfile read of address %0d alone, written alone on the edge before: %h", address, model_rdata));
    end
    model_ren = 1'b0;
  endtask

  // Test selection
  string test;
  string expect_result;
  int    expected_flag;
  int    cycles;
  int    second_cycles;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "pass";
    if (!$value$plusargs("expect=%s", expect_result))
      expect_result = (test == "pass" || test == "models" || test == "edges") ? "pass" : "fail";
    expected_flag = -1;

    rst_n = 1'b0;
    bist_mode = 1'b0;
    bist_start = 1'b0;
    idle_functional();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(reset === 1'b1, "reset released after one edge");
    @(negedge clk);
    check(reset === 1'b0, "reset still held after two edges");
    repeat (2) @(negedge clk);

    if (test == "models") begin
      model_checks();
    end else if (test == "edges") begin
      model_edges();
    end else begin
      // No start outside the BIST mode
      clear_counts();
      bist_start = 1'b1;
      repeat (3) @(negedge clk);
      bist_start = 1'b0;
      repeat (8) @(negedge clk);
      check(operations == 0 && bist_run === 1'b0, "start taken with bist_mode low");
      for (int lane = 0; lane < LANES; lane++)
        check(vec_read_clocks[lane] == 0 && vec_write_clocks[lane] == 0,
              $sformatf("idle vector macro of lane %0d clocked", lane));

      if (test == "coef") begin
        force lanes[2].coefs[5].u_coef.u_macro.rd_out[17] = 1'b0;
        expected_flag = 8 * 2 + 5;
      end else if (test == "vec") begin
        force lanes[1].u_vec.u_macro.rdata_out[40] = 1'b1;
        expected_flag = 32 + 1;
      end else if (test == "late") begin
        expected_flag = 8 * 3 + 7;
        fork
          begin
            // The last read is on the bus as operation 10240, and its data
            // returns two cycles later.
            wait (operations == 10240);
            @(posedge clk);
            @(posedge clk);
            #0.1;
            force lanes[3].coefs[7].u_coef.u_macro.rd_out[63] = 1'b1;
          end
        join_none
      end

      check(run_complete === 1'b0, "run_complete high before any run");
      bist_mode = 1'b1;
      repeat (2) @(negedge clk);
      run_bist(cycles);
      $display("bist cycles %0d (from the registered start to bist_done)", cycles);
      $display("most macros accessed at once %0d, most macro clocks on at once %0d", most_accessed, most_clocked);
      check(bist_done === 1'b1, "bist_done never rose");
      check(cycles <= CYCLE_LIMIT, $sformatf("run took %0d cycles", cycles));
      check(run_complete === 1'b1, "run_complete low after the run");
      check_coverage();

      if (expect_result == "pass") begin
        check(bist_pass === 1'b1, "bist_pass low");
        check(fail_flags === '0, $sformatf("fail flags %h", fail_flags));
      end else begin
        check(bist_pass === 1'b0, "bist_pass high with a fault");
        for (int flag = 0; flag < MACROS; flag++)
          check(fail_flags[flag] === (flag == expected_flag), $sformatf("fail flag %0d is %b", flag, fail_flags[flag]));
      end

      // Results outlive the BIST mode
      @(negedge clk);
      bist_mode = 1'b0;
      repeat (2) @(negedge clk);
      check(bist_done === 1'b0 && bist_pass === 1'b0, "bist_done or bist_pass high after bist_mode fell");
      check(run_complete === 1'b1, "run_complete lost with bist_mode");
      if (expect_result != "pass")
        check(fail_flags[expected_flag] === 1'b1, "fail flag lost with bist_mode");
      functional_round_trip();

      // A second run with the fault gone clears the flags
      if (expect_result != "pass") begin
        release lanes[2].coefs[5].u_coef.u_macro.rd_out[17];
        release lanes[1].u_vec.u_macro.rdata_out[40];
        release lanes[3].coefs[7].u_coef.u_macro.rd_out[63];
        bist_mode = 1'b1;
        repeat (2) @(negedge clk);
        run_bist(second_cycles);
        check(second_cycles == cycles, "second run length differs");
        check(bist_pass === 1'b1 && fail_flags === '0, "second run without the fault did not pass");
        check(run_complete === 1'b1, "run_complete low after the second run");
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
