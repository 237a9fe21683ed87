// The parser registers the input stream at the pins, frames each packet and
// sends its contents to the lanes over the load bus and to the configuration
// block. A header that has to wait (step data or a page write against the
// running solve, a second configuration read, anything in BIST mode) is seen
// while it is still offered and held there with s_axis_tready low. A short
// queue between the framing and the load bus absorbs the two-cycle page-write
// beats and holds a header again if it was taken before its hold could be seen.
module lsv_parser #(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          bist_mode,

  input  logic [127:0]                  s_axis_tdata,
  input  logic                          s_axis_tvalid,
  input  logic                          s_axis_tlast,
  output logic                          s_axis_tready,

  output logic                          load_valid,
  output logic                          load_kind,
  output logic [$clog2(LANES)-1:0]      load_lane,
  output logic [1:0]                    load_page,
  output logic [$clog2(8/LANES)-1:0]    load_half,
  output logic [7:0]                    load_addr,
  output logic [127:0]                  load_data,

  output logic                          step_ready,
  output logic [1:0]                    step_page,
  output logic                          step_queued,
  output logic                          step_loading,
  output logic                          page_write_active,
  output logic [1:0]                    page_write_page,
  input  logic                          strobe_accept,
  input  logic                          solve_running,
  input  logic [1:0]                    solve_page,

  output logic                          cfg_write,
  output logic                          cfg_read,
  output logic [7:0]                    cfg_addr,
  output logic [31:0]                   cfg_wdata,
  input  logic                          cfg_read_busy,

  output logic                          event_packet_error
);

  localparam int ROWS = 64 / LANES;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int QUAD_BITS = $clog2(ROWS / 4);
  localparam int DEPTH = 3;

  localparam logic [7:0] TYPE_STEP = 8'h01;
  localparam logic [7:0] TYPE_PAGE = 8'h02;
  localparam logic [7:0] TYPE_WRITE = 8'h03;
  localparam logic [7:0] TYPE_READ = 8'h04;

  localparam logic [1:0] FRAME_HEADER = 2'd0;
  localparam logic [1:0] FRAME_BODY = 2'd1;
  localparam logic [1:0] FRAME_DROP = 2'd2;

  localparam logic [2:0] ENTRY_VOLTAGE = 3'd0;
  localparam logic [2:0] ENTRY_COEFFICIENT = 3'd1;
  localparam logic [2:0] ENTRY_STEP = 3'd2;
  localparam logic [2:0] ENTRY_PAGE = 3'd3;
  localparam logic [2:0] ENTRY_WRITE = 3'd4;
  localparam logic [2:0] ENTRY_READ = 3'd5;
  localparam logic [2:0] ENTRY_BLANK = 3'd6;

  // Header decode at the pins
  logic [7:0] pin_type;
  logic [7:0] pin_row_end;
  logic       pin_page_good;
  logic       pin_header;

  assign pin_type = s_axis_tdata[127:120];
  assign pin_row_end = {2'b00, s_axis_tdata[13:8]} + {1'b0, s_axis_tdata[22:16]};
  assign pin_page_good = (pin_type == TYPE_PAGE) & (s_axis_tdata[22:16] != 7'd0) & (pin_row_end <= 8'd64);

  // Pin registers
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_valid;
  logic         beat_ready;
  logic         type_step;
  logic         type_page;
  logic         type_write;
  logic         type_read;
  logic         page_good;
  logic         step_header_taken;
  logic         page_header_taken;

  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
    beat_last <= s_axis_tlast;
    type_step <= pin_type == TYPE_STEP;
    type_page <= pin_type == TYPE_PAGE;
    type_write <= pin_type == TYPE_WRITE;
    type_read <= pin_type == TYPE_READ;
    page_good <= pin_page_good;
  end

  // A strobe sampled on the edge that takes a header reaches the sequencer one cycle later, when
  // the header is only just being framed. These two flags mark a step-data header and a good
  // page-write header taken on that edge, so the sequencer sees them through one gate.
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_ready <= 1'b0;
      step_header_taken <= 1'b0;
      page_header_taken <= 1'b0;
    end else begin
      beat_valid <= s_axis_tvalid;
      beat_ready <= s_axis_tready;
      step_header_taken <= pin_header & (pin_type == TYPE_STEP);
      page_header_taken <= pin_header & pin_page_good & ~s_axis_tlast;
    end
  end

  // A beat that was offered but not taken is still on the pins, unchanged.
  logic beat_taken;
  logic beat_offered;

  assign beat_taken = beat_valid & beat_ready;
  assign beat_offered = beat_valid & ~beat_ready;

  // Header fields
  logic [1:0] header_page;
  logic [6:0] header_row_count;

  assign header_page = beat_data[1:0];
  assign header_row_count = beat_data[22:16];

  // Framing
  logic [1:0]  frame_state;
  logic        frame_page;
  logic [10:0] frame_remaining;
  logic [1:0]  frame_state_next;
  logic        frame_page_next;
  logic [10:0] frame_remaining_next;
  logic        frame_error;
  logic        body_end;
  logic        entry_push;
  logic [2:0]  entry_kind;
  logic        entry_final;
  logic        entry_good;

  assign body_end = frame_remaining == 11'd1;
  assign pin_header = s_axis_tvalid & s_axis_tready & (frame_state_next == FRAME_HEADER);

  always_comb begin
    frame_state_next = frame_state;
    frame_page_next = frame_page;
    frame_remaining_next = frame_remaining;
    frame_error = 1'b0;
    entry_push = 1'b0;
    entry_kind = ENTRY_VOLTAGE;
    entry_final = 1'b0;
    entry_good = 1'b0;

    if (beat_taken) begin
      case (frame_state)
        FRAME_HEADER: begin
          if (type_step) begin
            entry_push = 1'b1;
            entry_kind = ENTRY_STEP;
            entry_final = beat_last;
            frame_error = beat_last;
            frame_page_next = 1'b0;
            frame_remaining_next = 11'd16;
            if (!beat_last) begin
              frame_state_next = FRAME_BODY;
            end
          end else if (page_good) begin
            entry_push = ~beat_last;
            entry_kind = ENTRY_PAGE;
            frame_error = beat_last;
            frame_page_next = 1'b1;
            frame_remaining_next = {header_row_count, 4'b0000};
            if (!beat_last) begin
              frame_state_next = FRAME_BODY;
            end
          end else if (type_write | type_read) begin
            entry_push = beat_last;
            entry_kind = type_write ? ENTRY_WRITE : ENTRY_READ;
            entry_final = 1'b1;
            entry_good = 1'b1;
            frame_error = ~beat_last;
            if (!beat_last) begin
              frame_state_next = FRAME_DROP;
            end
          end else begin
            frame_error = 1'b1;
            if (!beat_last) begin
              frame_state_next = FRAME_DROP;
            end
          end
        end

        FRAME_BODY: begin
          entry_push = 1'b1;
          entry_kind = frame_page ? ENTRY_COEFFICIENT : ENTRY_VOLTAGE;
          entry_final = body_end | beat_last;
          entry_good = body_end & beat_last;
          frame_error = body_end ^ beat_last;
          frame_remaining_next = frame_remaining - 11'd1;
          if (body_end & ~beat_last) begin
            frame_state_next = FRAME_DROP;
          end else if (beat_last) begin
            frame_state_next = FRAME_HEADER;
          end
        end

        default: begin
          if (beat_last) begin
            frame_state_next = FRAME_HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_state <= FRAME_HEADER;
      frame_page <= 1'b0;
      frame_remaining <= 11'd0;
      event_packet_error <= 1'b0;
    end else begin
      frame_state <= frame_state_next;
      frame_page <= frame_page_next;
      frame_remaining <= frame_remaining_next;
      event_packet_error <= frame_error;
    end
  end

  logic step_header_framed;
  logic page_header_framed;
  logic read_header_framed;

  assign step_header_framed = entry_push & (entry_kind == ENTRY_STEP);
  assign page_header_framed = entry_push & (entry_kind == ENTRY_PAGE);
  assign read_header_framed = entry_push & (entry_kind == ENTRY_READ);

  // Queue
  logic [1:0]   page_write_page_held;
  logic [127:0] queue_data [DEPTH];
  logic [2:0]   queue_kind [DEPTH];
  logic [1:0]   queue_page [DEPTH];
  logic         queue_valid [DEPTH];
  logic [1:0]   queue_write_slot;
  logic [1:0]   queue_read_slot;
  logic [1:0]   queue_count;
  logic         queue_pop;

  // Reset of the queue
  //
  // Page-write words taken before a reset must still reach the macros, so the reset leaves the
  // page-write headers and words in the queue and turns every other entry into a blank that leaves
  // without effect. The queue goes on emptying through the reset and after it. It is cleared on the
  // edge that frames the first beat taken after the reset, two edges after the reset ends, when
  // even at the minimum reset length the three entries that it can hold have left. Until then
  // s_axis_tready is not held by the queue's count, which is at most one by then.
  logic [1:0] reset_exit;
  logic       queue_old;
  logic       queue_clear;
  logic [1:0] queue_write_at;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_exit <= 2'd2;
    end else if (reset_exit != 2'd0) begin
      reset_exit <= reset_exit - 2'd1;
    end
    queue_old <= reset | (queue_old & ~queue_clear);
  end

  assign queue_clear = queue_old & ~reset & (reset_exit == 2'd0);
  assign queue_write_at = queue_clear ? 2'd0 : queue_write_slot;

  function automatic logic [2:0] kept_kind(logic [2:0] kind);
    return (kind == ENTRY_PAGE || kind == ENTRY_COEFFICIENT) ? kind : ENTRY_BLANK;
  endfunction

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (entry_push && queue_write_at == 2'(slot)) begin
        queue_data[slot] <= beat_data;
        queue_kind[slot] <= reset ? kept_kind(entry_kind) : entry_kind;
        queue_page[slot] <= page_write_page_held;
      end else if (reset) begin
        queue_kind[slot] <= kept_kind(queue_kind[slot]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_clear) begin
      queue_write_slot <= 2'(entry_push);
      queue_read_slot <= 2'd0;
      queue_count <= 2'(entry_push);
      for (int slot = 0; slot < DEPTH; slot++) begin
        queue_valid[slot] <= entry_push && slot == 0;
      end
    end else begin
      if (entry_push) begin
        queue_write_slot <= (queue_write_slot == 2'(DEPTH - 1)) ? 2'd0 : queue_write_slot + 2'd1;
      end
      if (queue_pop) begin
        queue_read_slot <= (queue_read_slot == 2'(DEPTH - 1)) ? 2'd0 : queue_read_slot + 2'd1;
      end
      queue_count <= queue_count + 2'(entry_push) - 2'(queue_pop);
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (entry_push && queue_write_slot == 2'(slot)) begin
          queue_valid[slot] <= 1'b1;
        end else if (queue_pop && queue_read_slot == 2'(slot)) begin
          queue_valid[slot] <= 1'b0;
        end
      end
    end
  end

  logic read_header_queued;

  always_comb begin
    read_header_queued = 1'b0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (queue_valid[slot] && queue_kind[slot] == ENTRY_READ && !queue_old) begin
        read_header_queued = 1'b1;
      end
    end
  end

  // Queue head
  logic [127:0] head_data;
  logic [2:0]   head_kind;
  logic         head_valid;

  always_comb begin
    head_data = queue_data[0];
    head_kind = queue_kind[0];
    head_valid = queue_valid[0];
    for (int slot = 1; slot < DEPTH; slot++) begin
      if (queue_read_slot == 2'(slot)) begin
        head_data = queue_data[slot];
        head_kind = queue_kind[slot];
        head_valid = queue_valid[slot];
      end
    end
  end

  // Holding rules at the head
  logic [1:0] write_page;
  logic       word_phase;
  logic       step_conflict;
  logic       page_header_conflict;
  logic       read_conflict;
  logic       head_conflict;
  logic       head_allowed;

  assign step_conflict = solve_running | strobe_accept;
  assign page_header_conflict = (solve_running & (head_data[1:0] == solve_page)) | (strobe_accept & (head_data[1:0] == step_page));
  assign read_conflict = cfg_read_busy | cfg_read;

  always_comb begin
    case (head_kind)
      ENTRY_VOLTAGE: head_conflict = 1'b0;
      ENTRY_STEP: head_conflict = step_conflict;
      ENTRY_COEFFICIENT: head_conflict = 1'b0;
      ENTRY_PAGE: head_conflict = page_header_conflict;
      ENTRY_READ: head_conflict = read_conflict;
      default: head_conflict = 1'b0;
    endcase
  end

  assign head_allowed = head_valid & ~bist_mode & ~head_conflict;
  assign queue_pop = head_allowed & ((head_kind != ENTRY_COEFFICIENT) | word_phase);

  logic send_voltage;
  logic send_coefficient;
  logic pop_step;
  logic pop_page;

  assign send_voltage = head_allowed & (head_kind == ENTRY_VOLTAGE) & ~queue_old;
  assign send_coefficient = head_allowed & (head_kind == ENTRY_COEFFICIENT);
  assign pop_step = queue_pop & (head_kind == ENTRY_STEP) & ~queue_old;
  assign pop_page = queue_pop & (head_kind == ENTRY_PAGE);

  // Packet positions
  logic [3:0] quad_index;
  logic [5:0] write_row;
  logic [3:0] write_beat;
  logic [1:0] step_page_loaded;

  always_ff @(posedge clk) begin
    if (reset) begin
      quad_index <= 4'd0;
      step_page_loaded <= 2'd0;
    end else if (pop_step) begin
      quad_index <= 4'd0;
      step_page_loaded <= head_data[1:0];
    end else if (send_voltage) begin
      quad_index <= quad_index + 4'd1;
    end
  end

  // Page-write positions and the load bus go on through a reset, with the words queued before it
  always_ff @(posedge clk) begin
    if (pop_page) begin
      write_row <= head_data[13:8];
      write_beat <= 4'd0;
      word_phase <= 1'b0;
      write_page <= head_data[1:0];
    end else if (send_coefficient) begin
      word_phase <= ~word_phase;
      if (word_phase) begin
        write_beat <= write_beat + 4'd1;
      end
      if (word_phase && write_beat == 4'd15) begin
        write_row <= write_row + 6'd1;
      end
    end
  end

  // Load bus
  always_ff @(posedge clk) begin
    load_valid <= send_voltage | send_coefficient;
  end

  always_ff @(posedge clk) begin
    if (send_voltage) begin
      load_kind <= 1'b1;
      load_lane <= quad_index[3:QUAD_BITS];
      load_page <= step_page_loaded;
      load_half <= '0;
      load_addr <= 8'(quad_index[QUAD_BITS-1:0]);
      load_data <= head_data;
    end else if (send_coefficient) begin
      load_kind <= 1'b0;
      load_lane <= write_row[5:ROW_BITS];
      load_page <= write_page;
      load_half <= write_row[ROW_BITS-1:3];
      load_addr <= {write_row[2:0], write_beat, word_phase};
      load_data[63:0] <= word_phase ? head_data[127:64] : head_data[63:0];
      load_data[127:64] <= head_data[127:64];
    end
  end

  // Step data and page-write state seen by the sequencer
  //
  // Both follow the framing, so a strobe is accepted from the edge after the one that takes the
  // last beat of the step data, or of a write to the step's page. Up to three entries of that
  // packet can then still be queued, and the sequencer starts the first sweep once they have
  // left.
  logic       last_voltage_framed;
  logic       last_coefficient_framed;
  logic       step_ready_held;
  logic [1:0] frame_step_page;
  logic       page_write_held;

  assign last_voltage_framed = entry_push & (entry_kind == ENTRY_VOLTAGE) & entry_final & entry_good;
  assign last_coefficient_framed = entry_push & (entry_kind == ENTRY_COEFFICIENT) & entry_final;

  always_ff @(posedge clk) begin
    if (step_header_framed) begin
      frame_step_page <= header_page;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step_ready_held <= 1'b0;
      step_page <= 2'd0;
    end else if (step_header_framed || strobe_accept) begin
      step_ready_held <= 1'b0;
    end else if (last_voltage_framed) begin
      step_ready_held <= 1'b1;
      step_page <= frame_step_page;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      page_write_held <= 1'b0;
      page_write_page_held <= 2'd0;
    end else if (page_header_framed) begin
      page_write_held <= 1'b1;
      page_write_page_held <= header_page;
    end else if (last_coefficient_framed) begin
      page_write_held <= 1'b0;
    end
  end

  // Entries queued at acceptance are marked, so that the next step's data,
  // which can follow its header into the queue while that header waits there,
  // never holds up the first sweep.
  logic queue_accepted [DEPTH];
  logic queue_step_entry [DEPTH];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        queue_accepted[slot] <= 1'b0;
      end
    end else begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (entry_push && queue_write_slot == 2'(slot)) begin
          queue_accepted[slot] <= 1'b0;
        end else if (strobe_accept) begin
          queue_accepted[slot] <= queue_valid[slot];
        end
      end
    end
  end

  always_comb begin
    step_queued = 1'b0;
    step_loading = 1'b0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      queue_step_entry[slot] = queue_valid[slot] && (queue_kind[slot] == ENTRY_VOLTAGE
          || (queue_kind[slot] == ENTRY_COEFFICIENT && queue_page[slot] == step_page));
      if (queue_step_entry[slot] && !queue_old) begin
        step_queued = 1'b1;
      end
      if (queue_step_entry[slot] && queue_accepted[slot] && !queue_old) begin
        step_loading = 1'b1;
      end
    end
  end

  // seen from the cycle after the header's edge
  assign step_ready = step_ready_held & ~step_header_taken;
  assign page_write_active = page_write_held | page_header_taken;
  assign page_write_page = page_header_taken ? header_page : page_write_page_held;

  // Configuration port
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_write <= 1'b0;
      cfg_read <= 1'b0;
    end else begin
      cfg_write <= queue_pop & (head_kind == ENTRY_WRITE) & ~queue_old;
      cfg_read <= queue_pop & (head_kind == ENTRY_READ) & ~queue_old;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop && (head_kind == ENTRY_WRITE || head_kind == ENTRY_READ)) begin
      cfg_addr <= head_data[15:8];
      cfg_wdata <= head_data[63:32];
    end
  end

  // Input ready
  //
  // Ready rises for a header only after the header has been seen on the pins
  // and found free to go. A header that must wait is still taken in two
  // cases, and the queue holds it with at most two beats behind it: on the
  // edge after a strobe edge, since the strobe reaches us only through its
  // pin register, and as the beat right after the tlast of a dropped packet,
  // which is taken unseen. With no header in
  // sight and nothing that could hold one, ready rises every second cycle,
  // because a beat taken unseen may be a read that the next beat must wait
  // for. Page-write data beats are taken every second cycle at most, the rate
  // at which their words leave.
  logic read_pending;
  logic hold_possible;
  logic header_clear;
  logic stream_open;
  logic [2:0] queue_count_next;
  logic credit;

  assign read_pending = cfg_read_busy | cfg_read | read_header_queued | read_header_framed;
  assign hold_possible = solve_running | strobe_accept | page_write_active | read_pending;

  always_comb begin
    if (type_step) begin
      header_clear = ~step_conflict;
    end else if (type_page) begin
      header_clear = ~page_write_active & ~(solve_running & (header_page == solve_page)) & ~(strobe_accept & (header_page == step_page));
    end else if (type_read) begin
      header_clear = ~read_pending;
    end else begin
      header_clear = 1'b1;
    end
  end

  always_comb begin
    case (frame_state_next)
      FRAME_BODY: stream_open = ~s_axis_tready | (~frame_page_next & (frame_remaining_next > 11'd1));
      FRAME_DROP: stream_open = 1'b1;
      default: begin
        if (beat_offered) begin
          stream_open = s_axis_tready ? ~beat_last : header_clear;
        end else begin
          stream_open = ~hold_possible & ~s_axis_tready;
        end
      end
    endcase
  end

  assign queue_count_next = 3'(queue_count) + 3'(entry_push) - 3'(queue_pop);
  assign credit = queue_old | ((queue_count_next + 3'(s_axis_tready)) < 3'(DEPTH));

  always_ff @(posedge clk) begin
    if (reset) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ~bist_mode & credit & stream_open;
    end
  end

  // Checks
  //
  // The last quad of the step data, or the last word of a write to its page, can still be on the
  // load bus in the cycle that accepts the strobe. The lanes take it before the solve reads it.
  no_coefficient_to_solve: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(load_valid && !load_kind && solve_running && !strobe_accept && load_page == solve_page
      && !$past(step_loading || strobe_accept)));

  no_voltage_in_solve: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(load_valid && load_kind && solve_running && !strobe_accept && !$past(step_loading || strobe_accept)));

  one_response: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(cfg_read && cfg_read_busy));

  header_flags_framed: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (step_header_taken == step_header_framed) && (page_header_taken == page_header_framed));

  // The clear after a reset empties the queue on the edge of its first push
  queue_room: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(entry_push && queue_count == 2'(DEPTH) && !queue_pop && !queue_clear));

endmodule
