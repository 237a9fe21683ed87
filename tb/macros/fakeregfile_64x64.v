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

  // Last read and last write
  reg [63:0] read_word;
  reg        read_valid;
  reg [5:0]  read_address;
  time       read_time;
  reg [5:0]  write_address;
  reg [63:0] write_mask;
  time       write_time;

  // Bits blotted by a write that came after a read in the same time step
  reg [63:0] late_mask;
  time       late_time;

  initial begin
    read_valid = 1'b0;
    read_time = 0;
    write_time = 0;
    late_time = 0;
    write_address = 6'd0;
    write_mask = 64'd0;
    late_mask = 64'd0;
  end

  // The write clock may be a gated copy of the read clock, so a collision is
  // found by comparing time stamps. They are blocking so that the other port
  // sees them in the same time step, whichever port runs first.

  // Read port
  always @(posedge rclk) begin
    read_valid = (ren_in === 1'b1) && !$isunknown(raddr_in);
    read_address = raddr_in;
    read_time = $time;
    if (!read_valid)
      read_word <= {64{1'bx}};
    else if (write_time == $time && write_address == raddr_in)
      read_word <= blot(mem[raddr_in], write_mask);
    else
      read_word <= mem[raddr_in];
  end

  // Write port
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_address = waddr_in;
      write_mask = wmask_in;
      write_time = $time;
      if (read_valid && read_time == $time && read_address == waddr_in) begin
        late_mask <= wmask_in;
        late_time <= $time;
      end
    end else if (wen_in !== 1'b0) begin
      for (i = 0; i < 64; i = i + 1)
        mem[i] <= {64{1'bx}};
    end
  end

  assign rdata_out = (late_time == read_time) ? blot(read_word, late_mask) : read_word;

endmodule
