// Scan shift of the lsv netlist from a stimulus file, recording scan_out

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int MaxCycles = 65536;

  logic        clk;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  logic [15:0] stimulus [MaxCycles];
  int          cycles;
  int          out_file;
  string       stimulus_path;
  string       out_path;

  // Unused outputs
  wire [127:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         s_axis_tready;
  wire         status_busy;
  wire         status_done;
  wire         status_fallback;
  wire         status_error;
  wire         bist_done;
  wire         bist_pass;

  // Shift mode, with reset released and the functional inputs idle
  lsv dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .bist_mode       (1'b0),
    .bist_start      (1'b0),
    .step_strobe     (1'b0),
    .s_axis_tdata    (128'd0),
    .s_axis_tvalid   (1'b0),
    .s_axis_tlast    (1'b0),
    .s_axis_tready   (s_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (1'b0),
    .status_busy     (status_busy),
    .status_done     (status_done),
    .status_fallback (status_fallback),
    .status_error    (status_error),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // 100 MHz shift clock
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("out=%s", out_path)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_flush_tb: +stimulus=, +out= and +cycles= are required");
    end
    if (cycles < 1 || cycles > MaxCycles) begin
      $fatal(1, "scan_flush_tb: +cycles=%0d is out of range", cycles);
    end
    $readmemb(stimulus_path, stimulus, 0, cycles - 1);
    out_file = $fopen(out_path, "w");
    if (out_file == 0) begin
      $fatal(1, "scan_flush_tb: cannot write %s", out_path);
    end

    // Sample and drive at the falling edge
    // Line k is read once word k-1 is clocked in, so a chain of n flops shows word k-n there.
    scan_in = 16'd0;
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      $fdisplay(out_file, "%b", scan_out);
      if ($isunknown(stimulus[k])) begin
        $fatal(1, "scan_flush_tb: stimulus word %0d is unknown", k);
      end
      scan_in = stimulus[k];
    end

    $fclose(out_file);
    $display("scan_flush_tb: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
