// Reset synchronizer

module lsv_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic [1:0] stages;

  // Plain flops, because no ASAP7 scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    stages <= {stages[0], rst_n};
  end

  // Test takes reset straight from the pin
  assign rst_sync_n = scan_mode ? rst_n : stages[1];

endmodule
