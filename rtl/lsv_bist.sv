// March C- controller for the memory BIST. It tests the macros in four groups,
// one after the other: group g is page g's coefficient macros in every lane
// and lane g's vector macro. It issues one operation a cycle on a registered
// bus that every collar copies, and it gathers the collars' sticky fail flags
// into bist_done and bist_pass once the last compare has landed.

module lsv_bist #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                bist_mode,
  input  logic                bist_start,

  output logic                bist_run,
  output logic [1:0]          bist_group,
  output logic                bist_op,
  output logic                bist_write,
  output logic [7:0]          bist_addr,
  output logic                bist_data,
  output logic                bist_clear,

  input  logic [32+LANES-1:0] fail_flags,
  output logic                bist_done,
  output logic                bist_pass,
  output logic                run_complete
);

  // The last read is on the bus in the first drain cycle, and its fail flag
  // is set three cycles later, in the last one, where the result samples it.
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  logic       active;
  logic [2:0] drain;
  logic       start_previous;
  logic [1:0] group;
  logic [2:0] element;
  logic       second;
  logic [7:0] address;

  // Start on a rising edge of bist_start
  logic start_taken;
  assign start_taken = bist_start & ~start_previous & bist_mode & ~active & (drain == 3'd0);

  // March C- elements: 0 up (w0), 1 up (r0, w1), 2 up (r1, w0),
  // 3 down (r0, w1), 4 down (r1, w0), 5 up (r0)
  logic two_operations;
  logic descending;
  logic write_now;
  logic data_now;
  logic last_operation;
  logic last_address;

  assign two_operations = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign write_now = (element == 3'd0) || second;
  assign data_now = ((element == 3'd1) || (element == 3'd3)) ? second : (((element == 3'd2) || (element == 3'd4)) ? ~second : 1'b0);
  assign last_operation = ~two_operations || second;
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);

  // Sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      start_previous <= 1'b0;
      active <= 1'b0;
      drain <= 3'd0;
      group <= 2'd0;
      element <= 3'd0;
      second <= 1'b0;
      address <= 8'd0;
    end else begin
      start_previous <= bist_start;
      if (!bist_mode) begin
        active <= 1'b0;
        drain <= 3'd0;
      end else if (start_taken) begin
        active <= 1'b1;
        group <= 2'd0;
        element <= 3'd0;
        second <= 1'b0;
        address <= 8'd0;
      end else if (active) begin
        if (!last_operation) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          if (!last_address) begin
            address <= descending ? address - 8'd1 : address + 8'd1;
          end else if (element != 3'd5) begin
            element <= element + 3'd1;
            address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
          end else begin
            element <= 3'd0;
            address <= 8'd0;
            if (group != 2'd3) begin
              group <= group + 2'd1;
            end else begin
              active <= 1'b0;
              drain <= DRAIN_CYCLES;
            end
          end
        end
      end else if (drain != 3'd0) begin
        drain <= drain - 3'd1;
      end
    end
  end

  // Bus registers
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_run <= 1'b0;
      bist_op <= 1'b0;
      bist_clear <= 1'b0;
      bist_group <= 2'd0;
      bist_write <= 1'b0;
      bist_addr <= 8'd0;
      bist_data <= 1'b0;
    end else begin
      bist_run <= active || (drain != 3'd0);
      bist_op <= active;
      bist_clear <= start_taken;
      bist_group <= group;
      bist_write <= write_now;
      bist_addr <= address;
      bist_data <= data_now;
    end
  end

  // Result
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
      run_complete <= 1'b0;
    end else if (!bist_mode || start_taken) begin
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
    end else if (drain == 3'd1) begin
      bist_done <= 1'b1;
      bist_pass <= ~|fail_flags;
      run_complete <= 1'b1;
    end
  end

endmodule
