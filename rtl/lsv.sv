// Lampasas-LSV link solver, top level
module lsv #(
    parameter int LANES = 4
) (
    input  logic         clk,
    input  logic         rst_n,

    // Input stream, west edge
    input  logic [127:0] s_axis_tdata,
    input  logic         s_axis_tvalid,
    input  logic         s_axis_tlast,
    output logic         s_axis_tready,

    // Output stream, east edge
    output logic [127:0] m_axis_tdata,
    output logic         m_axis_tvalid,
    output logic         m_axis_tlast,
    input  logic         m_axis_tready,

    // Step strobe and status, north edge
    input  logic         step_strobe,
    output logic         status_busy,
    output logic         status_done,
    output logic         status_fallback,
    output logic         status_error,

    // Scan and memory BIST, south edge
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,
    input  logic         bist_mode,
    input  logic         bist_start,
    output logic         bist_done,
    output logic         bist_pass
);

    localparam int ROWS = 64 / LANES;
    localparam int ROW_BITS = $clog2(ROWS);
    localparam int LANE_BITS = $clog2(LANES);
    localparam int PAGE_MACROS = ROWS / 8;
    localparam int HALF_BITS = $clog2(PAGE_MACROS);
    localparam int MACROS = 4 * PAGE_MACROS;
    // Lane output register, merge register and lane write register
    localparam int EXCHANGE_LATENCY = 3;

    // Scan chains are stitched into the netlist after placement
    assign scan_out = '0;

    // Reset
    logic rst_sync_n;
    logic reset;

    lsv_sync u_sync (
        .clk(clk),
        .rst_n(rst_n),
        .scan_mode(scan_mode),
        .rst_sync_n(rst_sync_n)
    );

    assign reset = !rst_sync_n;

    // Edge registers
    logic strobe;
    logic bist_start_taken;
    logic bist_mode_taken;

    always_ff @(posedge clk) begin
        if (reset) begin
            strobe <= 1'b0;
            bist_start_taken <= 1'b0;
        end else begin
            strobe <= step_strobe;
            bist_start_taken <= bist_start;
        end
    end

    // Every register that acts on bist_mode, and the memory collars, take it from this one
    // register, so that a change near an edge reaches them all on the same edge. It keeps the
    // pin's value through a reset.
    always_ff @(posedge clk) begin
        bist_mode_taken <= bist_mode;
    end

    logic strobe_accept;
    logic busy;
    logic packet_done;
    logic fallback_last;
    logic error_any;

    always_ff @(posedge clk) begin
        if (reset) begin
            status_busy <= 1'b0;
            status_done <= 1'b0;
            status_fallback <= 1'b0;
            status_error <= 1'b0;
        end else begin
            // busy one cycle ahead, so that the output follows the accepting cycle and the
            // packet's last beat by its own register only
            status_busy <= strobe_accept || (busy && !packet_done);
            status_done <= packet_done;
            status_fallback <= fallback_last;
            status_error <= error_any;
        end
    end

    // Input parser
    logic                 load_valid;
    logic                 load_kind;
    logic [LANE_BITS-1:0] load_lane;
    logic [1:0]           load_page;
    logic [HALF_BITS-1:0] load_half;
    logic [7:0]           load_addr;
    logic [127:0]         load_data;
    logic                 step_ready;
    logic [1:0]           step_page;
    logic                 step_queued;
    logic                 step_loading;
    logic                 page_write_active;
    logic [1:0]           page_write_page;
    logic                 solve_running;
    logic [1:0]           solve_page;
    logic                 cfg_write;
    logic                 cfg_read;
    logic [7:0]           cfg_addr;
    logic [31:0]          cfg_wdata;
    logic                 resp_valid;
    logic                 event_packet_error;

    lsv_parser #(
        .LANES(LANES)
    ) u_parser (
        .clk(clk),
        .reset(reset),
        .bist_mode(bist_mode_taken),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tready(s_axis_tready),
        .load_valid(load_valid),
        .load_kind(load_kind),
        .load_lane(load_lane),
        .load_page(load_page),
        .load_half(load_half),
        .load_addr(load_addr),
        .load_data(load_data),
        .step_ready(step_ready),
        .step_page(step_page),
        .step_queued(step_queued),
        .step_loading(step_loading),
        .page_write_active(page_write_active),
        .page_write_page(page_write_page),
        .strobe_accept(strobe_accept),
        .solve_running(solve_running),
        .solve_page(solve_page),
        .cfg_write(cfg_write),
        .cfg_read(cfg_read),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_read_busy(resp_valid),
        .event_packet_error(event_packet_error)
    );

    // Configuration registers
    logic [7:0]  resp_addr;
    logic [31:0] resp_data;
    logic        resp_taken;
    logic [31:0] threshold;
    logic        cold_command;
    logic [31:0] step_count;
    logic        event_step;
    logic        event_fallback;
    logic        event_overrun;
    logic        event_nonfinite;
    logic        cold_pending;
    logic        run_complete;
    logic [32+LANES-1:0] fail_flags;

    lsv_config u_config (
        .clk(clk),
        .reset(reset),
        .cfg_write(cfg_write),
        .cfg_read(cfg_read),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .resp_valid(resp_valid),
        .resp_addr(resp_addr),
        .resp_data(resp_data),
        .resp_taken(resp_taken),
        .threshold(threshold),
        .cold_command(cold_command),
        .step_count(step_count),
        .event_step(event_step),
        .event_fallback(event_fallback),
        .event_overrun(event_overrun),
        .event_nonfinite(event_nonfinite),
        .event_packet_error(event_packet_error),
        .busy(busy),
        .step_ready(step_ready),
        .cold_pending(cold_pending),
        .bist_complete(run_complete),
        .bist_fail(36'(fail_flags)),
        .error_any(error_any)
    );

    // Sweep sequencer
    logic        packet_busy;
    logic        solve_done;
    logic [3:0]  hdr_sweeps;
    logic [31:0] hdr_residual;
    logic        hdr_cold;
    logic        hdr_nonfinite;
    logic        hdr_fallback;
    logic [1:0]  hdr_page;
    logic        final_copy;
    logic        change_valid;
    logic [30:0] change_magnitude;

    logic       sweep_start [LANES + 1];
    logic       sweep_stop [LANES + 1];
    logic       sweep_copy [LANES + 1];
    logic       sweep_cold [LANES + 1];
    logic [1:0] sweep_page [LANES + 1];

    lsv_sequencer #(
        .LANES(LANES)
    ) u_sequencer (
        .clk(clk),
        .reset(reset),
        .bist_mode(bist_mode_taken),
        .strobe(strobe),
        .step_ready(step_ready),
        .step_page(step_page),
        .step_queued(step_queued),
        .step_loading(step_loading),
        .page_write_active(page_write_active),
        .page_write_page(page_write_page),
        .packet_busy(packet_busy),
        .packet_done(packet_done),
        .threshold(threshold),
        .cold_command(cold_command),
        .strobe_accept(strobe_accept),
        .event_step(event_step),
        .event_overrun(event_overrun),
        .event_fallback(event_fallback),
        .event_nonfinite(event_nonfinite),
        .solve_running(solve_running),
        .solve_page(solve_page),
        .busy(busy),
        .cold_pending(cold_pending),
        .fallback_last(fallback_last),
        .solve_done(solve_done),
        .hdr_sweeps(hdr_sweeps),
        .hdr_residual(hdr_residual),
        .hdr_cold(hdr_cold),
        .hdr_nonfinite(hdr_nonfinite),
        .hdr_fallback(hdr_fallback),
        .hdr_page(hdr_page),
        .final_copy(final_copy),
        .sweep_start(sweep_start[0]),
        .sweep_stop(sweep_stop[0]),
        .sweep_copy(sweep_copy[0]),
        .sweep_cold(sweep_cold[0]),
        .sweep_page(sweep_page[0]),
        .change_valid(change_valid),
        .change_magnitude(change_magnitude)
    );

    // Memory BIST controller
    logic       bist_run;
    logic [1:0] bist_group;
    logic       bist_op;
    logic       bist_write;
    logic [7:0] bist_addr;
    logic       bist_data;
    logic       bist_clear;

    lsv_bist #(
        .LANES(LANES)
    ) u_bist (
        .clk(clk),
        .reset(reset),
        .bist_mode(bist_mode_taken),
        .bist_start(bist_start_taken),
        .bist_run(bist_run),
        .bist_group(bist_group),
        .bist_op(bist_op),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_clear(bist_clear),
        .fail_flags(fail_flags),
        .bist_done(bist_done),
        .bist_pass(bist_pass),
        .run_complete(run_complete)
    );

    // Lanes, chained west to east by the load bus and the sweep commands
    logic                 load_chain_valid [LANES + 1];
    logic                 load_chain_kind [LANES + 1];
    logic [LANE_BITS-1:0] load_chain_lane [LANES + 1];
    logic [1:0]           load_chain_page [LANES + 1];
    logic [HALF_BITS-1:0] load_chain_half [LANES + 1];
    logic [7:0]           load_chain_addr [LANES + 1];
    logic [127:0]         load_chain_data [LANES + 1];

    assign load_chain_valid[0] = load_valid;
    assign load_chain_kind[0] = load_kind;
    assign load_chain_lane[0] = load_lane;
    assign load_chain_page[0] = load_page;
    assign load_chain_half[0] = load_half;
    assign load_chain_addr[0] = load_addr;
    assign load_chain_data[0] = load_data;

    logic [LANES-1:0]    result_valid;
    logic [5:0]          result_row [LANES];
    logic [LANES-1:0]    result_copy;
    logic [31:0]         result_value [LANES];
    logic [LANES-1:0]    lane_change_valid;
    logic [30:0]         lane_change_magnitude [LANES];
    logic [LANES-1:0]    write_valid;
    logic [5:0]          write_row [LANES];
    logic [LANES-1:0]    write_copy;
    logic [31:0]         write_value [LANES];
    logic                pack_read_valid;
    logic [ROW_BITS-1:0] pack_read_beat;
    logic                pack_read_copy;
    logic [LANES-1:0]    pack_data_valid;
    logic [32*LANES-1:0] pack_data;

    for (genvar l = 0; l < LANES; l++) begin : lane
        logic [MACROS:0] lane_fail;

        lsv_lane #(
            .LANES(LANES),
            .LANE(l),
            .EXCHANGE_LATENCY(EXCHANGE_LATENCY)
        ) u_lane (
            .clk(clk),
            .reset(reset),
            .scan_en(scan_en),
            .bist_mode(bist_mode_taken),
            .sweep_start_in(sweep_start[l]),
            .sweep_stop_in(sweep_stop[l]),
            .sweep_copy_in(sweep_copy[l]),
            .sweep_cold_in(sweep_cold[l]),
            .sweep_page_in(sweep_page[l]),
            .sweep_start_out(sweep_start[l + 1]),
            .sweep_stop_out(sweep_stop[l + 1]),
            .sweep_copy_out(sweep_copy[l + 1]),
            .sweep_cold_out(sweep_cold[l + 1]),
            .sweep_page_out(sweep_page[l + 1]),
            .load_valid_in(load_chain_valid[l]),
            .load_kind_in(load_chain_kind[l]),
            .load_lane_in(load_chain_lane[l]),
            .load_page_in(load_chain_page[l]),
            .load_half_in(load_chain_half[l]),
            .load_addr_in(load_chain_addr[l]),
            .load_data_in(load_chain_data[l]),
            .load_valid_out(load_chain_valid[l + 1]),
            .load_kind_out(load_chain_kind[l + 1]),
            .load_lane_out(load_chain_lane[l + 1]),
            .load_page_out(load_chain_page[l + 1]),
            .load_half_out(load_chain_half[l + 1]),
            .load_addr_out(load_chain_addr[l + 1]),
            .load_data_out(load_chain_data[l + 1]),
            .result_valid(result_valid[l]),
            .result_row(result_row[l]),
            .result_copy(result_copy[l]),
            .result_value(result_value[l]),
            .change_valid(lane_change_valid[l]),
            .change_magnitude(lane_change_magnitude[l]),
            .write_valid(write_valid[l]),
            .write_row(write_row[l]),
            .write_copy(write_copy[l]),
            .write_value(write_value[l]),
            .pack_read_valid(pack_read_valid),
            .pack_read_beat(pack_read_beat),
            .pack_read_copy(pack_read_copy),
            .pack_data_valid(pack_data_valid[l]),
            .pack_data(pack_data[32 * l +: 32]),
            .bist_run(bist_run),
            .bist_group(bist_group),
            .bist_op(bist_op),
            .bist_write(bist_write),
            .bist_addr(bist_addr),
            .bist_data(bist_data),
            .bist_clear(bist_clear),
            .fail(lane_fail)
        );

        // Coefficient macro m of lane l at MACROS * l + m, the vector macro of lane l at 32 + l
        assign fail_flags[MACROS * l +: MACROS] = lane_fail[MACROS-1:0];
        assign fail_flags[32 + l] = lane_fail[MACROS];
    end

    // Exchange bus
    lsv_exchange #(
        .LANES(LANES)
    ) u_exchange (
        .clk(clk),
        .reset(reset),
        .result_valid(result_valid),
        .result_row(result_row),
        .result_copy(result_copy),
        .result_value(result_value),
        .change_valid(lane_change_valid),
        .change_magnitude(lane_change_magnitude),
        .write_valid(write_valid),
        .write_row(write_row),
        .write_copy(write_copy),
        .write_value(write_value),
        .merged_change_valid(change_valid),
        .merged_change(change_magnitude)
    );

    // Output packer
    lsv_packer #(
        .LANES(LANES)
    ) u_packer (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .solve_done(solve_done),
        .hdr_sweeps(hdr_sweeps),
        .hdr_residual(hdr_residual),
        .hdr_cold(hdr_cold),
        .hdr_nonfinite(hdr_nonfinite),
        .hdr_fallback(hdr_fallback),
        .hdr_page(hdr_page),
        .final_copy(final_copy),
        .step_count(step_count),
        .step_counted(event_step),
        .pack_read_valid(pack_read_valid),
        .pack_read_beat(pack_read_beat),
        .pack_read_copy(pack_read_copy),
        .pack_data_valid(pack_data_valid),
        .pack_data(pack_data),
        .resp_valid(resp_valid),
        .resp_addr(resp_addr),
        .resp_data(resp_data),
        .resp_taken(resp_taken),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tlast(m_axis_tlast),
        .m_axis_tready(m_axis_tready),
        .packet_busy(packet_busy),
        .packet_done(packet_done)
    );

endmodule
