// Scan capture of the lsv netlist beside its synthesized netlist, which gives the expected response

`timescale 1ns/1ps

module capture_tb;

  `include "capture_sizes.svh"

  localparam int InputBits = 134;
  localparam int OutputBits = 137;
  localparam int MaxPatterns = 512;
  localparam int MaxCycles = 524288;

  logic         clk;
  logic         reference_clk;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  wire  [15:0]  reference_scan_out;
  logic         rst_n;
  logic         bist_start;
  logic         step_strobe;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         m_axis_tready;
  logic [127:0] s_axis_tdata;

  // Outputs compared at the capture edge, s_axis_tready in bit 0
  wire [OutputBits-1:0] final_outputs;
  wire [OutputBits-1:0] reference_outputs;

  // The reference flops take reference_state through SI while reference_load is high
  logic              reference_load;
  logic [Flops-1:0]  reference_state;
  logic [63:0]       read_data [Macros];
  logic [Flops-1:0]  loaded;
  logic [Flops-1:0]  reference_loaded;
  logic [Flops-1:0]  expected;
  logic [Gates-1:0]  enables;

  logic [15:0]           load_words [MaxCycles];
  logic [Flops-1:0]      states [MaxPatterns];
  logic [InputBits-1:0]  inputs [MaxPatterns];
  int                    patterns;
  int                    shift;
  int                    cycles;
  int                    unload_file;
  int                    capture_file;
  string                 work;

  lsv dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (1'b1),
    .scan_en         (scan_en),
    .bist_mode       (1'b0),
    .bist_start      (bist_start),
    .step_strobe     (step_strobe),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (final_outputs[0]),
    .m_axis_tdata    (final_outputs[136:9]),
    .m_axis_tvalid   (final_outputs[1]),
    .m_axis_tlast    (final_outputs[2]),
    .m_axis_tready   (m_axis_tready),
    .status_busy     (final_outputs[3]),
    .status_done     (final_outputs[4]),
    .status_fallback (final_outputs[5]),
    .status_error    (final_outputs[6]),
    .bist_done       (final_outputs[7]),
    .bist_pass       (final_outputs[8]),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Clocked at the capture edge alone
  lsv_reference reference (
    .clk             (reference_clk),
    .rst_n           (rst_n),
    .scan_mode       (1'b1),
    .scan_en         (scan_en),
    .bist_mode       (1'b0),
    .bist_start      (bist_start),
    .step_strobe     (step_strobe),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (reference_outputs[0]),
    .m_axis_tdata    (reference_outputs[136:9]),
    .m_axis_tvalid   (reference_outputs[1]),
    .m_axis_tlast    (reference_outputs[2]),
    .m_axis_tready   (m_axis_tready),
    .status_busy     (reference_outputs[3]),
    .status_done     (reference_outputs[4]),
    .status_fallback (reference_outputs[5]),
    .status_error    (reference_outputs[6]),
    .bist_done       (reference_outputs[7]),
    .bist_pass       (reference_outputs[8]),
    .scan_in         (scan_in),
    .scan_out        (reference_scan_out)
  );

  task automatic idle_inputs();
    {s_axis_tdata, m_axis_tready, s_axis_tlast, s_axis_tvalid, step_strobe, bist_start, rst_n} = InputBits'(1);
  endtask

  // One rising edge of clk, 5 ns after the call
  task automatic shift_edge();
    #5 clk = 1'b1;
    #5 clk = 1'b0;
  endtask

  // The reference takes the pattern at an edge of its own clock while
  // scan_en still opens every clock gate. Then scan_en falls with the
  // pattern's inputs, 13 ns before the capture edge, and rises 15 ns before
  // the next shift edge, far beyond the settling time of its tree. No clk
  // edge falls between.
  task automatic capture(input int pattern);
    reference_state = states[pattern];
    reference_load = 1'b1;
    #1 reference_clk = 1'b1;
    #1 reference_clk = 1'b0;
    reference_load = 1'b0;
    scan_en = 1'b0;
    {s_axis_tdata, m_axis_tready, s_axis_tlast, s_axis_tvalid, step_strobe, bist_start, rst_n} = inputs[pattern];
    #8;
    sample_loaded();
    sample_read_data();
    #1;
    sample_enables();
    $fdisplay(capture_file, "pattern %0d", pattern);
    $fdisplay(capture_file, "loaded %b", loaded);
    $fdisplay(capture_file, "reference_loaded %b", reference_loaded);
    $fdisplay(capture_file, "enables %b", enables);
    $fdisplay(capture_file, "final %b", final_outputs);
    $fdisplay(capture_file, "reference %b", reference_outputs);
    for (int m = 0; m < Macros; m++) begin
      $fdisplay(capture_file, "read %0d %b", m, read_data[m]);
    end

    // Capture edge
    #4 clk = 1'b1;
    reference_clk = 1'b1;
    #5 clk = 1'b0;
    reference_clk = 1'b0;
    sample_expected();
    $fdisplay(capture_file, "expected %b", expected);
    scan_en = 1'b1;
    idle_inputs();
    #10;
  endtask

  initial begin
    if (!$value$plusargs("work=%s", work) || !$value$plusargs("patterns=%d", patterns)
        || !$value$plusargs("shift=%d", shift)) begin
      $fatal(1, "capture_tb: +work=, +patterns= and +shift= are required");
    end
    cycles = (patterns + 1) * shift;
    if (patterns < 1 || patterns > MaxPatterns || shift < 1 || cycles > MaxCycles) begin
      $fatal(1, "capture_tb: %0d patterns of %0d shift cycles are out of range", patterns, shift);
    end
    $readmemb({work, "/load.mem"}, load_words, 0, cycles - 1);
    $readmemb({work, "/states.mem"}, states, 0, patterns - 1);
    $readmemb({work, "/inputs.mem"}, inputs, 0, patterns - 1);
    unload_file = $fopen({work, "/unload.txt"}, "w");
    capture_file = $fopen({work, "/capture.txt"}, "w");
    if (unload_file == 0 || capture_file == 0) begin
      $fatal(1, "capture_tb: cannot write in %s", work);
    end

    clk = 1'b0;
    reference_clk = 1'b0;
    reference_load = 1'b0;
    scan_en = 1'b1;
    scan_in = 16'd0;
    idle_inputs();

    // Unload of each pattern while the next one loads
    // scan_out is read and scan_in set half a period before each shift edge.
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      for (int k = 0; k < shift; k++) begin
        $fdisplay(unload_file, "%b", scan_out);
        if ($isunknown(load_words[pattern * shift + k])) begin
          $fatal(1, "capture_tb: load word %0d is unknown", pattern * shift + k);
        end
        scan_in = load_words[pattern * shift + k];
        shift_edge();
      end
      if (pattern < patterns) begin
        capture(pattern);
      end
    end

    $fclose(unload_file);
    $fclose(capture_file);
    $display("capture_tb: %0d patterns captured in %0d shift cycles", patterns, cycles);
    $finish;
  end

  `include "capture_probes.svh"

endmodule

// Macro stubs of the reference, with the read data that the netlist's macros show
module capture_ram #(
  parameter int INDEX = 0
) (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [63:0] wd_in,
  output [63:0] rd_out
);

  assign rd_out = capture_tb.read_data[INDEX];

endmodule

module capture_regfile #(
  parameter int INDEX = 0
) (
  input         rclk,
  input         ren_in,
  input  [5:0]  raddr_in,
  output [63:0] rdata_out,
  input         wclk,
  input         wen_in,
  input  [5:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  assign rdata_out = capture_tb.read_data[INDEX];

endmodule
