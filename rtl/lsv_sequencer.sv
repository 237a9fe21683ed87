// Sweep sequencer: accepts the step strobe, starts one sweep every 64 x ROWS cycles and runs the
// residual check. Sweeps 0 to 5 always run. From sweep 6 on, each sweep is started as soon as the
// one before it ends and is cancelled once that one's residual shows it is not needed, which
// happens before its first result is written. The solve ends after the stop has reached every lane.
module lsv_sequencer #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        bist_mode,
    input  logic        strobe,

    // Step data, page writes, packer and configuration
    input  logic        step_ready,
    input  logic [1:0]  step_page,
    input  logic        step_queued,
    input  logic        step_loading,
    input  logic        page_write_active,
    input  logic [1:0]  page_write_page,
    input  logic        packet_busy,
    input  logic        packet_done,
    input  logic [31:0] threshold,
    input  logic        cold_command,

    // Acceptance, events and status
    output logic        strobe_accept,
    output logic        event_step,
    output logic        event_overrun,
    output logic        event_fallback,
    output logic        event_nonfinite,
    output logic        solve_running,
    output logic [1:0]  solve_page,
    output logic        busy,
    output logic        cold_pending,
    output logic        fallback_last,

    // End of the solve and the current packet's header
    output logic        solve_done,
    output logic [3:0]  hdr_sweeps,
    output logic [31:0] hdr_residual,
    output logic        hdr_cold,
    output logic        hdr_nonfinite,
    output logic        hdr_fallback,
    output logic [1:0]  hdr_page,
    output logic        final_copy,

    // Sweep commands to lane 0
    output logic        sweep_start,
    output logic        sweep_stop,
    output logic        sweep_copy,
    output logic        sweep_cold,
    output logic [1:0]  sweep_page,

    // Row changes from the exchange bus
    input  logic        change_valid,
    input  logic [30:0] change_magnitude
);

    localparam int SWEEP_CYCLES = 64 * (64 / LANES);
    localparam int TIMER_BITS = $clog2(SWEEP_CYCLES);
    localparam int FIXED_SWEEPS = 6;
    localparam int MAX_SWEEPS = 10;
    // The stop needs one cycle per lane to cross the lane registers, and a few more until the
    // last lane's read port is free for the packer.
    localparam int DRAIN_CYCLES = LANES + 4;
    localparam logic [30:0] INFINITY = 31'h7F80_0000;

    // Strobe acceptance
    logic solving;
    logic page_conflict;

    assign page_conflict = page_write_active && page_write_page == step_page;
    assign strobe_accept = strobe && !bist_mode && !busy && step_ready && !page_conflict;
    assign event_step = strobe_accept;
    // A strobe refused while bist_mode is 1 is ignored, unless a solve is running or its current
    // packet is waiting or being sent: that strobe would be refused without bist_mode as well, so
    // it stays an overrun. Missing or partial step data under bist_mode is not counted, since
    // bist_mode holds the input stream.
    assign event_overrun = strobe && !strobe_accept && (!bist_mode || busy);

    // The parser sees the solve, and its page, in the cycle of acceptance already, so that a
    // header it takes in that cycle is held like one that comes later.
    logic [1:0] page;

    assign solve_running = solving || strobe_accept;
    assign solve_page = strobe_accept ? step_page : page;

    // Step settings taken at the strobe
    logic [31:0] threshold_taken;
    logic        step_cold;

    always_ff @(posedge clk) begin
        if (strobe_accept) begin
            page <= step_page;
            threshold_taken <= threshold;
            step_cold <= cold_pending;
        end
    end

    assign hdr_cold = step_cold;
    assign hdr_page = page;

    // Busy from the cycle after the strobe until the packet's last beat, and cold start
    //
    // The packer's own packet flag sits at the east edge, and strobe acceptance reaches the
    // parser at the west edge. This copy of the flag is kept here, so that the path across the
    // die runs from the output stream's ready to a register rather than through acceptance.
    logic packet_open;

    always_ff @(posedge clk) begin
        if (reset || packet_done) begin
            packet_open <= 1'b0;
        end else if (solve_done) begin
            packet_open <= 1'b1;
        end
    end

    assign busy = solving || packet_open || solve_done;

    always_ff @(posedge clk) begin
        if (reset) begin
            cold_pending <= 1'b1;
        end else begin
            cold_pending <= cold_command || bist_mode || (cold_pending && !strobe_accept);
        end
    end

    // First sweep
    //
    // The last entries of the step data, or of a write to its page, can still be in the parser's
    // queue at acceptance. The first sweep waits until they have left, so that the lanes hold the
    // whole step before they read it.
    logic start_wait;
    logic first_sweep;

    always_ff @(posedge clk) begin
        if (reset) begin
            start_wait <= 1'b0;
        end else begin
            start_wait <= (strobe_accept && step_queued) || (start_wait && step_loading);
        end
    end

    assign first_sweep = (strobe_accept && !step_queued) || (start_wait && !step_loading);

    // Sweep timing
    logic [TIMER_BITS-1:0] sweep_timer;
    logic [3:0]            sweeps_started;
    logic                  next_sweep;

    assign next_sweep = solving && !start_wait && sweep_timer == TIMER_BITS'(SWEEP_CYCLES - 1) && sweeps_started < 4'(MAX_SWEEPS);

    always_ff @(posedge clk) begin
        if (reset) begin
            sweep_start <= 1'b0;
            sweeps_started <= '0;
            sweep_timer <= '0;
        end else begin
            sweep_start <= first_sweep || next_sweep;
            if (strobe_accept) begin
                sweeps_started <= 4'd1;
                sweep_timer <= '0;
            end else if (solving && !start_wait) begin
                sweeps_started <= sweeps_started + 4'(next_sweep);
                sweep_timer <= sweep_timer + 1'b1;
            end
        end
    end

    // Sweep s writes copy final_copy ^ !s[0] and reads the other one
    always_ff @(posedge clk) begin
        if (strobe_accept) begin
            sweep_copy <= !final_copy;
            sweep_cold <= cold_pending;
            sweep_page <= step_page;
        end else if (next_sweep) begin
            sweep_copy <= !sweep_copy;
            sweep_cold <= 1'b0;
        end
    end

    // Residual of each sweep: the largest change of its 64 rows
    logic [5:0]  change_count;
    logic [30:0] running_max;
    logic [30:0] largest;
    logic        sweep_complete;
    logic [30:0] sweep_residual;
    logic [3:0]  sweeps_done;
    logic        nonfinite;

    assign largest = change_count == 6'd0 || change_magnitude > running_max ? change_magnitude : running_max;

    always_ff @(posedge clk) begin
        if (reset || strobe_accept) begin
            change_count <= '0;
            sweep_complete <= 1'b0;
            sweeps_done <= '0;
            nonfinite <= 1'b0;
        end else begin
            sweep_complete <= change_valid && change_count == 6'd63;
            if (change_valid) begin
                change_count <= change_count + 6'd1;
                sweeps_done <= sweeps_done + 4'(change_count == 6'd63);
                nonfinite <= nonfinite || change_magnitude >= INFINITY;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (change_valid) begin
            running_max <= largest;
        end
        if (change_valid && change_count == 6'd63) begin
            sweep_residual <= largest;
        end
    end

    // Decision after each sweep from the sixth on
    logic above_threshold;
    logic finish;

    assign above_threshold = {1'b0, sweep_residual} > threshold_taken || sweep_residual >= INFINITY;
    assign finish = sweep_complete && sweeps_done >= 4'(FIXED_SWEEPS) && (!above_threshold || sweeps_done == 4'(MAX_SWEEPS));

    logic [3:0] drain;

    always_ff @(posedge clk) begin
        if (reset) begin
            solving <= 1'b0;
            sweep_stop <= 1'b0;
            solve_done <= 1'b0;
            drain <= '0;
            final_copy <= 1'b0;
            fallback_last <= 1'b0;
            event_fallback <= 1'b0;
            event_nonfinite <= 1'b0;
        end else begin
            sweep_stop <= finish;
            solve_done <= drain == 4'd1;
            event_fallback <= drain == 4'd1 && hdr_fallback;
            event_nonfinite <= drain == 4'd1 && hdr_nonfinite;
            if (strobe_accept) begin
                solving <= 1'b1;
            end else if (solve_done) begin
                solving <= 1'b0;
                fallback_last <= hdr_fallback;
            end else if (finish) begin
                drain <= 4'(DRAIN_CYCLES);
                final_copy <= final_copy ^ sweeps_done[0];
            end else if (drain != 4'd0) begin
                drain <= drain - 4'd1;
            end
        end
    end

    // Header of the current packet
    always_ff @(posedge clk) begin
        if (finish) begin
            hdr_sweeps <= sweeps_done;
            hdr_residual <= {1'b0, sweep_residual};
            hdr_nonfinite <= nonfinite;
            hdr_fallback <= sweeps_done > 4'(FIXED_SWEEPS);
        end
    end

    packet_copy: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        (packet_open || solve_done) == packet_busy);

endmodule
