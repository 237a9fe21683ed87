// Simulation model of the fakeram_256x64 macro, from its LEF and Liberty pins

module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];
  integer    i;

  // Optional stuck-at-1 bit, for the BIST fault run
  // +fakeram_fault=L.M picks the macro whose instance path holds the numbers L and M in that order
  // (lane L, coefficient macro M). Only the numbers are compared, so RTL and netlist names match
  // alike. Without the plusarg the model has no fault.
  localparam [7:0] FAULT_WORD = 8'd90;
  localparam       FAULT_BIT = 17;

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
    if ($value$plusargs("fakeram_fault=%s", fault_key) && fault_key == path_numbers(instance_path))
      fault_mask[FAULT_BIT] = 1'b1;
  end

  // The output holds nothing: writes and idle edges leave it unknown.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {64{1'bx}};
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= (addr_in == FAULT_WORD) ? (mem[addr_in] | fault_mask) : mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      mem[addr_in] <= wd_in;
      rd_out <= {64{1'bx}};
    end else begin
      for (i = 0; i < 256; i = i + 1)
        mem[i] <= {64{1'bx}};
      rd_out <= {64{1'bx}};
    end
  end

endmodule
