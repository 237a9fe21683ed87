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
  // The two arms are kept as separate nets. As one mux, synthesis added the
  // consensus term of rst_n and the last stage, which no scan_mode value
  // blocks, so the raw pin reached every register past the synchronizer.
  (* keep *) logic pin_reset_n;
  (* keep *) logic synced_reset_n;
  assign pin_reset_n = scan_mode & rst_n;
  assign synced_reset_n = !scan_mode & stages[1];
  assign rst_sync_n = pin_reset_n | synced_reset_n;

endmodule
