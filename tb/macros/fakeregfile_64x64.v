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

  // Optional stuck-at-1 bit, for the BIST fault run
  // +fakeregfile_fault=L picks the macro whose instance path holds the number L (its lane). Only
  // the numbers are compared, so RTL and netlist names match alike. Without the plusarg the model
  // has no fault.
  localparam [5:0] FAULT_WORD = 6'd45;
  localparam       FAULT_BIT = 50;

  reg [63:0]      fault_mask;
  reg [8*256-1:0] instance_path;
  reg [8*32-1:0]  fault_key;

  function [8*32-1:0] path_numbers;
    input [8*256-1:0] path;
    integer           c;
    reg [7:0]         character;
    reg               in_number;
    begin
      path_numbers = 0;
      in_number = 1'b0;
      for (c = 255; c >= 0; c = c - 1) begin
        character = path[8*c +: 8];
        if (character >= "0" && character <= "9") begin
          if (!in_number && path_numbers != 0)
            path_numbers = {path_numbers[8*31-1:0], "."};
          path_numbers = {path_numbers[8*31-1:0], character};
          in_number = 1'b1;
        end else begin
          in_number = 1'b0;
        end
      end
    end
  endfunction

  initial begin
    fault_mask = 64'd0;
    fault_key = 0;
    $sformat(instance_path, "%m");
    if ($value$plusargs("fakeregfile_fault=%s", fault_key) && fault_key == path_numbers(instance_path))
      fault_mask[FAULT_BIT] = 1'b1;
  end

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
      read_word <= (raddr_in == FAULT_WORD) ? (mem[raddr_in] | fault_mask) : mem[raddr_in];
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
