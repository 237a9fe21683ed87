// Configuration registers, counters, sticky error flags and the read port
module lsv_config (
  input  logic        clk,
  input  logic        reset,

  input  logic        cfg_write,
  input  logic        cfg_read,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,

  output logic        resp_valid,
  output logic [7:0]  resp_addr,
  output logic [31:0] resp_data,
  input  logic        resp_taken,

  output logic [31:0] threshold,
  output logic        cold_command,
  output logic [31:0] step_count,

  input  logic        event_step,
  input  logic        event_fallback,
  input  logic        event_overrun,
  input  logic        event_nonfinite,
  input  logic        event_packet_error,
  input  logic        busy,
  input  logic        step_ready,
  input  logic        cold_pending,
  input  logic        bist_complete,
  input  logic [35:0] bist_fail,

  output logic        error_any
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_ERRORS = 8'h04;
  localparam logic [7:0] ADDR_STEP_COUNT = 8'h05;
  localparam logic [7:0] ADDR_FALLBACK_COUNT = 8'h06;
  localparam logic [7:0] ADDR_OVERRUN_COUNT = 8'h07;
  localparam logic [7:0] ADDR_BIST_FAIL_COEF = 8'h10;
  localparam logic [7:0] ADDR_BIST_FAIL_VEC = 8'h11;

  localparam logic [31:0] BLOCK_ID = 32'h4C53_5631;
  localparam logic [30:0] THRESHOLD_RESET = 31'h3586_37BD;

  logic control_write;
  logic clear_errors;
  logic clear_counters;

  assign control_write = cfg_write & (cfg_addr == ADDR_CONTROL);
  assign clear_errors = control_write & cfg_wdata[1];
  assign clear_counters = control_write & cfg_wdata[2];

  // Threshold
  logic [30:0] threshold_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      threshold_value <= THRESHOLD_RESET;
    end else if (cfg_write && cfg_addr == ADDR_THRESHOLD) begin
      threshold_value <= cfg_wdata[30:0];
    end
  end

  assign threshold = {1'b0, threshold_value};

  always_ff @(posedge clk) begin
    if (reset) begin
      cold_command <= 1'b0;
    end else begin
      cold_command <= control_write & cfg_wdata[0];
    end
  end

  // Sticky flags
  //
  // An event in the cycle of a clear is kept, so no error is lost.
  logic       flag_overrun;
  logic       flag_nonfinite;
  logic       flag_packet;
  logic [2:0] flags_next;

  assign flags_next[0] = event_overrun | (flag_overrun & ~clear_errors);
  assign flags_next[1] = event_nonfinite | (flag_nonfinite & ~clear_errors);
  assign flags_next[2] = event_packet_error | (flag_packet & ~clear_errors);

  always_ff @(posedge clk) begin
    if (reset) begin
      flag_overrun <= 1'b0;
      flag_nonfinite <= 1'b0;
      flag_packet <= 1'b0;
      error_any <= 1'b0;
    end else begin
      flag_overrun <= flags_next[0];
      flag_nonfinite <= flags_next[1];
      flag_packet <= flags_next[2];
      error_any <= |flags_next;
    end
  end

  // Counters
  //
  // A step counted in the cycle of a clear is counted after the clear.
  logic [31:0] fallback_count;
  logic [31:0] overrun_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_count <= 32'd0;
      fallback_count <= 32'd0;
      overrun_count <= 32'd0;
    end else begin
      step_count <= (clear_counters ? 32'd0 : step_count) + 32'(event_step);
      fallback_count <= (clear_counters ? 32'd0 : fallback_count) + 32'(event_fallback);
      overrun_count <= (clear_counters ? 32'd0 : overrun_count) + 32'(event_overrun);
    end
  end

  // Read port
  logic [31:0] read_value;

  always_comb begin
    case (cfg_addr)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_THRESHOLD: read_value = threshold;
      ADDR_STATUS: read_value = {28'd0, bist_complete, cold_pending, step_ready, busy};
      ADDR_ERRORS: read_value = {29'd0, flag_packet, flag_nonfinite, flag_overrun};
      ADDR_STEP_COUNT: read_value = step_count;
      ADDR_FALLBACK_COUNT: read_value = fallback_count;
      ADDR_OVERRUN_COUNT: read_value = overrun_count;
      ADDR_BIST_FAIL_COEF: read_value = bist_fail[31:0];
      ADDR_BIST_FAIL_VEC: read_value = {28'd0, bist_fail[35:32]};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      resp_valid <= 1'b0;
    end else if (cfg_read) begin
      resp_valid <= 1'b1;
    end else if (resp_taken) begin
      resp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_read) begin
      resp_addr <= cfg_addr;
      resp_data <= read_value;
    end
  end

  // Checks
  one_response: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(cfg_read && resp_valid));

endmodule
