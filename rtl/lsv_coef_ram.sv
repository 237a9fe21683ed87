// Coefficient macro with its BIST collar

module lsv_coef_ram #(
  parameter int GROUP = 0
) (
  input  logic        clk,
  input  logic        macro_clk,
  input  logic        reset,
  input  logic        bist_mode,

  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  input  logic        bist_run,
  input  logic [1:0]  bist_group,
  input  logic        bist_op,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_clock_request,
  output logic        fail
);

  // Bus copy
  logic       access;
  logic       write;
  logic [7:0] address;
  logic       data;
  logic       clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      access <= 1'b0;
      clear <= 1'b0;
    end else begin
      access <= bist_run && bist_op && (bist_group == 2'(GROUP));
      clear <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    write <= bist_write;
    address <= bist_addr;
    data <= bist_data;
  end

  // The macro's clock gate passes the edge that ends the cycle in which the
  // request is high, which is the edge that takes this access.
  assign bist_clock_request = access;

  // Macro with one test mux on each input
  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (bist_mode ? access : ce),
    .we_in   (bist_mode ? write : we),
    .addr_in (bist_mode ? address : addr),
    .wd_in   (bist_mode ? {64{data}} : wdata),
    .rd_out  (rdata)
  );

  // Compare, one cycle after the access. It only taps the read data, which
  // goes on to the lane's capture register untouched.
  logic read_pending;
  logic expected;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= access && !write;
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
