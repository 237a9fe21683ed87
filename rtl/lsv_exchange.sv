// Exchange bus: every row result goes to every lane's vector memory with the same latency.
// The lanes start their sweeps one cycle apart, so at most one result leaves the lanes in any
// cycle. The results are merged into one register in the middle of the die and then copied into
// one register per lane strip, which writes that lane's vector memory. The row changes take the
// same merge to the sequencer's residual check.
module lsv_exchange #(
    parameter int LANES = 4
) (
    input  logic              clk,
    input  logic              reset,

    // Row results from the lanes' output registers
    input  logic [LANES-1:0]  result_valid,
    input  logic [5:0]        result_row [LANES],
    input  logic [LANES-1:0]  result_copy,
    input  logic [31:0]       result_value [LANES],
    input  logic [LANES-1:0]  change_valid,
    input  logic [30:0]       change_magnitude [LANES],

    // Vector memory writes, one register per lane
    output logic [LANES-1:0]  write_valid,
    output logic [5:0]        write_row [LANES],
    output logic [LANES-1:0]  write_copy,
    output logic [31:0]       write_value [LANES],

    // Row changes to the sequencer
    output logic              merged_change_valid,
    output logic [30:0]       merged_change
);

    // Merge
    logic        any_result;
    logic [5:0]  row;
    logic        copy;
    logic [31:0] value;
    logic        any_change;
    logic [30:0] change;

    always_comb begin
        any_result = 1'b0;
        row = '0;
        copy = 1'b0;
        value = '0;
        any_change = 1'b0;
        change = '0;
        for (int l = 0; l < LANES; l++) begin
            any_result = any_result | result_valid[l];
            row = row | ({6{result_valid[l]}} & result_row[l]);
            copy = copy | (result_valid[l] & result_copy[l]);
            value = value | ({32{result_valid[l]}} & result_value[l]);
            any_change = any_change | change_valid[l];
            change = change | ({31{change_valid[l]}} & change_magnitude[l]);
        end
    end

    logic        merged_valid;
    logic [5:0]  merged_row;
    logic        merged_copy;
    logic [31:0] merged_value;

    always_ff @(posedge clk) begin
        if (reset) begin
            merged_valid <= 1'b0;
            merged_change_valid <= 1'b0;
        end else begin
            merged_valid <= any_result;
            merged_change_valid <= any_change;
        end
    end

    always_ff @(posedge clk) begin
        merged_row <= row;
        merged_copy <= copy;
        merged_value <= value;
        merged_change <= change;
    end

    // Copy per lane strip
    always_ff @(posedge clk) begin
        if (reset) begin
            write_valid <= '0;
        end else begin
            write_valid <= {LANES{merged_valid}};
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            write_row[l] <= merged_row;
            write_copy[l] <= merged_copy;
            write_value[l] <= merged_value;
        end
    end

    // The one-cycle lane stagger keeps the results apart. Two in one cycle would be lost in the
    // merge, and would have been two writes in one cycle on every vector memory.
    one_result: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        $onehot0(result_valid));

    one_change: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        $onehot0(change_valid));

    // Every vector memory takes the merged write, and only that one
    same_write: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        write_valid == '0 || write_valid == {LANES{1'b1}});

endmodule
