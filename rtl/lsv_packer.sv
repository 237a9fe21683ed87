// The packer sends each current packet and each configuration response on the
// output stream. After a solve it sends the header at once and reads the
// final currents out of the lanes' vector memories, issuing a read only when
// every lane has room to queue its answer, so no answer is ever lost to
// back-pressure. Each beat is built into a beat register and leaves through a
// two-entry register slice, so the port registers load from registers only.
module lsv_packer #(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          solve_done,
  input  logic [3:0]                    hdr_sweeps,
  input  logic [31:0]                   hdr_residual,
  input  logic                          hdr_cold,
  input  logic                          hdr_nonfinite,
  input  logic                          hdr_fallback,
  input  logic [1:0]                    hdr_page,
  input  logic                          final_copy,
  input  logic [31:0]                   step_count,
  input  logic                          step_counted,

  output logic                          pack_read_valid,
  output logic [$clog2(64/LANES)-1:0]   pack_read_beat,
  output logic                          pack_read_copy,
  input  logic [LANES-1:0]              pack_data_valid,
  input  logic [32*LANES-1:0]           pack_data,

  input  logic                          resp_valid,
  input  logic [7:0]                    resp_addr,
  input  logic [31:0]                   resp_data,
  output logic                          resp_taken,

  output logic [127:0]                  m_axis_tdata,
  output logic                          m_axis_tvalid,
  output logic                          m_axis_tlast,
  input  logic                          m_axis_tready,

  output logic                          packet_busy,
  output logic                          packet_done
);

  localparam int READS = 64 / LANES;
  localparam int READ_BITS = $clog2(READS);
  localparam int READS_PER_BEAT = 4 / LANES;
  localparam int DEPTH = 4;

  localparam logic [7:0] TYPE_CURRENTS = 8'h81;
  localparam logic [7:0] TYPE_RESPONSE = 8'h84;

  // Packet state
  logic              packet_open;
  logic              header_sent;
  logic [4:0]        beats_sent;
  logic [READ_BITS:0] reads_issued;
  logic [2:0]        reads_outstanding;
  logic              response_sent;
  logic [31:0]       step_number;
  logic              build_ready;

  logic              packet_starting;
  logic              body_open;
  logic              beat_available;
  logic              send_header;
  logic              send_beat;
  logic              send_response;
  logic              issue_read;

  assign packet_starting = packet_open | solve_done;
  assign body_open = packet_open & header_sent & (beats_sent != 5'd16);
  assign send_header = build_ready & packet_starting & ~header_sent;
  assign send_beat = build_ready & body_open & beat_available;
  assign send_response = build_ready & resp_valid & ~response_sent & ~body_open & ~(packet_starting & ~header_sent);

  // Reads to the lanes
  logic [2:0] reads_returned;

  assign reads_returned = send_beat ? 3'(READS_PER_BEAT) : 3'd0;
  assign issue_read = packet_starting & (reads_issued != (READ_BITS + 1)'(READS)) & ((reads_outstanding - reads_returned) < 3'(DEPTH));

  always_ff @(posedge clk) begin
    if (reset) begin
      pack_read_valid <= 1'b0;
    end else begin
      pack_read_valid <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      pack_read_beat <= reads_issued[READ_BITS-1:0];
      pack_read_copy <= final_copy;
    end
  end

  // The step's own number, taken in the cycle after its strobe was counted, so that a clear of
  // the counters during the solve leaves the header alone
  logic step_count_updated;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_count_updated <= 1'b0;
    end else begin
      step_count_updated <= step_counted;
    end
  end

  always_ff @(posedge clk) begin
    if (step_count_updated) begin
      step_number <= step_count;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || packet_done) begin
      packet_open <= 1'b0;
      header_sent <= 1'b0;
      beats_sent <= 5'd0;
      reads_issued <= '0;
      reads_outstanding <= 3'd0;
    end else begin
      if (solve_done) begin
        packet_open <= 1'b1;
      end
      if (send_header) begin
        header_sent <= 1'b1;
      end
      if (send_beat) begin
        beats_sent <= beats_sent + 5'd1;
      end
      if (issue_read) begin
        reads_issued <= reads_issued + 1'b1;
      end
      reads_outstanding <= reads_outstanding + 3'(issue_read) - reads_returned;
    end
  end

  // The configuration block drops its response the cycle after resp_taken,
  // so the flag keeps the same response from being sent twice.
  always_ff @(posedge clk) begin
    if (reset) begin
      response_sent <= 1'b0;
    end else if (send_response) begin
      response_sent <= 1'b1;
    end else if (resp_taken) begin
      response_sent <= 1'b0;
    end
  end

  assign packet_busy = packet_starting;

  // Answer queues, one a lane
  logic [31:0]  answer_data [LANES][DEPTH];
  logic [1:0]   answer_write [LANES];
  logic [1:0]   answer_read [LANES];
  logic [2:0]   answer_count [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : queue
    for (genvar entry = 0; entry < DEPTH; entry++) begin : slot
      logic entry_clk;

      lsv_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (pack_data_valid[lane] && answer_write[lane] == 2'(entry)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [31:0] value;

      always_ff @(posedge entry_clk) begin
        value <= pack_data[32*lane +: 32];
      end

      assign answer_data[lane][entry] = value;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int lane = 0; lane < LANES; lane++) begin
        answer_write[lane] <= 2'd0;
        answer_read[lane] <= 2'd0;
        answer_count[lane] <= 3'd0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (pack_data_valid[lane]) begin
          answer_write[lane] <= answer_write[lane] + 2'd1;
        end
        if (send_beat) begin
          answer_read[lane] <= answer_read[lane] + 2'(READS_PER_BEAT);
        end
        answer_count[lane] <= answer_count[lane] + 3'(pack_data_valid[lane]) - reads_returned;
      end
    end
  end

  logic answer_overflow;

  always_comb begin
    beat_available = 1'b1;
    answer_overflow = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (answer_count[lane] < 3'(READS_PER_BEAT)) begin
        beat_available = 1'b0;
      end
      if (pack_data_valid[lane] && answer_count[lane] == 3'(DEPTH)) begin
        answer_overflow = 1'b1;
      end
    end
  end

  // Beat contents
  logic [127:0] header_beat;
  logic [127:0] current_beat;
  logic [127:0] response_beat;

  assign header_beat = {TYPE_CURRENTS, 24'd0, step_number, hdr_residual, 20'd0, hdr_sweeps, 3'd0, hdr_cold, hdr_nonfinite, hdr_fallback, hdr_page};
  assign response_beat = {TYPE_RESPONSE, 56'd0, resp_data, 16'd0, resp_addr, 8'd0};

  // Element 4t + s comes from lane s mod LANES, read s div LANES of the beat.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      current_beat[32*slot +: 32] = answer_data[slot % LANES][2'(answer_read[slot % LANES] + 2'(slot / LANES))];
    end
  end

  logic [127:0] offer_data;
  logic         offer_last;
  logic         offer_final;
  logic         offer_response;
  logic         offer_valid;

  assign offer_valid = send_header | send_beat | send_response;
  assign offer_data = send_header ? header_beat : send_beat ? current_beat : response_beat;
  assign offer_last = send_response | (send_beat & (beats_sent == 5'd15));
  assign offer_final = send_beat & (beats_sent == 5'd15);
  assign offer_response = send_response;

  // Beat register
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_final;
  logic         beat_response;
  logic         beat_valid;
  logic         beat_move;
  logic         spare_valid;

  assign beat_move = beat_valid & ~spare_valid;
  assign build_ready = ~beat_valid | ~spare_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else if (offer_valid) begin
      beat_valid <= 1'b1;
    end else if (beat_move) begin
      beat_valid <= 1'b0;
    end
  end

  logic beat_clk;

  lsv_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (offer_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= offer_data;
    beat_last <= offer_last;
    beat_final <= offer_final;
    beat_response <= offer_response;
  end

  // Output register slice
  //
  // m_axis_tready only selects what the output registers load, because a taken
  // beat has to be replaced on the very next edge. The spare register copies
  // every beat that leaves the beat register, so its own load never waits for
  // tready.
  logic [127:0] spare_data;
  logic         spare_last;
  logic         spare_final;
  logic         spare_response;
  logic         out_final;
  logic         out_response;
  logic         out_free;
  logic         out_load;

  assign out_free = ~m_axis_tvalid | m_axis_tready;
  assign out_load = (spare_valid | beat_valid) & out_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tvalid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_free) begin
      m_axis_tvalid <= spare_valid | beat_valid;
      spare_valid <= 1'b0;
    end else if (beat_move) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      m_axis_tdata <= spare_valid ? spare_data : beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tlast <= 1'b0;
      out_final <= 1'b0;
      out_response <= 1'b0;
    end else if (out_free) begin
      m_axis_tlast <= spare_valid ? spare_last : beat_valid & beat_last;
      out_final <= spare_valid ? spare_final : beat_valid & beat_final;
      out_response <= spare_valid ? spare_response : beat_valid & beat_response;
    end
  end

  logic spare_clk;

  lsv_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (beat_move),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= beat_data;
    spare_last <= beat_last;
    spare_final <= beat_final;
    spare_response <= beat_response;
  end

  // out_final and out_response are only set together with m_axis_tvalid
  assign packet_done = out_final & m_axis_tready;

  always_ff @(posedge clk) begin
    if (reset) begin
      resp_taken <= 1'b0;
    end else begin
      resp_taken <= out_response & m_axis_tready;
    end
  end

  // Checks
  one_packet: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(solve_done && packet_open));

  answer_room: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !answer_overflow);

endmodule
