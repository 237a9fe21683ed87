// Switching activity of the final netlist over the power windows of the workload
`timescale 1ns/1ps

module power_window (
  input wire clk,
  input wire step_strobe,
  input wire status_busy,
  input wire s_axis_tvalid,
  input wire s_axis_tready,
  input wire m_axis_tvalid,
  input wire m_axis_tready
);
  string dump_file;
  real   dump_from_ns;
  real   dump_to_ns;
  real   quiet_from_ns;
  real   quiet_to_ns;
  real   last_busy_ns = -1.0;
  real   first_busy_ns = -1.0;
  longint edges = 0;
  longint busy_edges = 0;

  initial begin
    if (!$value$plusargs("power_vcd=%s", dump_file) ||
        !$value$plusargs("power_dump_from_ns=%f", dump_from_ns) ||
        !$value$plusargs("power_dump_to_ns=%f", dump_to_ns) ||
        !$value$plusargs("power_quiet_from_ns=%f", quiet_from_ns) ||
        !$value$plusargs("power_quiet_to_ns=%f", quiet_to_ns)) begin
      $display("POWER FAIL the window plusargs are not all given");
      $finish;
    end
    #(dump_from_ns);
    $dumpfile(dump_file);
    $dumpvars(1, lsv_tb.dut);
    $display("POWER dump from %0.3f ns", $realtime);
    #(dump_to_ns - dump_from_ns);
    $dumpflush;
    $display("POWER dump to %0.3f ns", $realtime);
    $display("POWER quiet window %0d edges, %0d with a transfer, strobe or busy", edges, busy_edges);
    $display("POWER last activity before the quiet window %0.3f ns", last_busy_ns);
    $display("POWER first activity in or after the quiet window %0.3f ns", first_busy_ns);
    $finish;
  end

  // Port activity around the quiet window
  wire active = step_strobe || status_busy || (s_axis_tvalid && s_axis_tready) ||
                (m_axis_tvalid && m_axis_tready) || m_axis_tvalid;

  always @(posedge clk) begin
    if ($realtime < quiet_from_ns) begin
      if (active === 1'b1) last_busy_ns = $realtime;
    end else if ($realtime <= quiet_to_ns) begin
      edges++;
      if (active !== 1'b0) begin
        busy_edges++;
        if (first_busy_ns < 0) first_busy_ns = $realtime;
      end
    end
  end
endmodule

bind lsv power_window power_window_probe (
  .clk(clk),
  .step_strobe(step_strobe),
  .status_busy(status_busy),
  .s_axis_tvalid(s_axis_tvalid),
  .s_axis_tready(s_axis_tready),
  .m_axis_tvalid(m_axis_tvalid),
  .m_axis_tready(m_axis_tready)
);
