// Simulation model of the fakeregfile_64x64 macro, from its LEF and Liberty pins

module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output wire [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:63];
  integer    i;

  function [63:0] blot;
    input [63:0] word;
    input [63:0] mask;
    integer b;
    begin
      for (b = 0; b < 64; b = b + 1)
        blot[b] = (mask[b] === 1'b0) ? word[b] : 1'bx;
    end
  endfunction

  // Last access of each port
  reg [63:0] read_word;
  reg        read_valid;
  reg [5:0]  read_address;
  realtime   read_time;
  reg        write_valid;
  reg [5:0]  write_address;
  reg [63:0] write_mask;
  realtime   write_time;

  initial begin
    read_valid = 1'b0;
    read_address = 6'd0;
    read_time = -1.0;
    write_valid = 1'b0;
    write_address = 6'd0;
    write_mask = 64'd0;
    write_time = -2.0;
  end

  // Each port keeps its own record, written only with nonblocking
  // assignments, so a collision is judged on settled values whichever port
  // runs first. The stamps are real time, because $time counts whole
  // nanoseconds and two edges 909 ps apart can share one.

  // Read port
  always @(posedge rclk) begin
    read_valid <= (ren_in === 1'b1) && !$isunknown(raddr_in);
    read_address <= raddr_in;
    read_time <= $realtime;
    if ((ren_in === 1'b1) && !$isunknown(raddr_in))
      read_word <= mem[raddr_in];
    else
      read_word <= {64{1'bx}};
  end

  // Write port
  always @(posedge wclk) begin
    write_valid <= 1'b0;
    write_time <= $realtime;
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_valid <= 1'b1;
      write_address <= waddr_in;
      write_mask <= wmask_in;
    end else if (wen_in !== 1'b0) begin
      for (i = 0; i < 64; i = i + 1)
        mem[i] <= {64{1'bx}};
    end
  end

  // A read and a write of one address on the same edge: the written bits are unknown
  assign rdata_out = (read_valid && write_valid && read_time == write_time && read_address == write_address) ?
                     blot(read_word, write_mask) : read_word;

endmodule
