// Vector macro with its BIST collar and its read and write clock gates

module lsv_vec_ram #(
  parameter int GROUP = 0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        bist_mode,

  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,

  input  logic        bist_run,
  input  logic [1:0]  bist_group,
  input  logic        bist_op,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        fail
);

  // Bus copy, for the lower 64 addresses only
  logic       selected;
  logic       read_access;
  logic       write_access;
  logic [5:0] address;
  logic       data;
  logic       clear;

  assign selected = bist_run && bist_op && (bist_group == 2'(GROUP)) && (bist_addr[7:6] == 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_access <= 1'b0;
      write_access <= 1'b0;
      clear <= 1'b0;
    end else begin
      read_access <= selected && !bist_write;
      write_access <= selected && bist_write;
      clear <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    address <= bist_addr[5:0];
    data <= bist_data;
  end

  // Read and write clocks run only for accesses
  logic read_enable;
  logic read_clk;
  logic write_enable;
  logic write_clk;

  assign read_enable = bist_mode ? read_access : ren;
  assign write_enable = bist_mode ? write_access : wen;

  lsv_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  lsv_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Macro with one test mux on each input
  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (bist_mode ? address : raddr),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (bist_mode ? address : waddr),
    .wdata_in  (bist_mode ? {64{data}} : wdata),
    .wmask_in  (bist_mode ? {64{1'b1}} : wmask)
  );

  // Compare, one cycle after the access
  logic read_pending;
  logic expected;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_access;
    end
  end

  always_ff @(posedge clk) begin
    expected <= data;
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      fail <= 1'b0;
    end else begin
      fail <= fail | (read_pending & (|(rdata ^ {64{expected}})));
    end
  end

endmodule
