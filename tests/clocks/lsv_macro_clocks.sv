// Coefficient macro clocks and reads, bound into lsv
//
// Every coefficient macro must get a clock edge only when it is accessed, every solve row must
// read its own macro at exactly the positions and words that the column order and the memory
// map give, and under BIST the macros must run in page groups. The monitor watches the macro
// pins only, so it holds for any gating or reuse scheme that meets the specification.

`timescale 1ns/1ps

module lsv_macro_clocks #(
  parameter int LANES = 4
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic bist_mode
);

  localparam int MACROS = 8;
  localparam int ROWS = 16;
  localparam int POSITIONS = 64;
  localparam int MOST_PRINTED = 5;
  localparam int MOST_SWEEPS = 10;
  localparam int LEAST_SWEEPS = 6;

  // Row 17 in the specification's example, positions 0 to 10 and 59 to 62
  localparam int EXAMPLE [15] = '{33, 49, 1, 34, 50, 2, 18, 35, 51, 3, 19, 32, 48, 0, 16};

  typedef enum int {
    IDLE_EDGE, UNKNOWN_EDGE, READ_ORDER, READ_COUNT, ROW_ORDER, BIST_GROUP, VECTOR_IDLE_EDGE, KINDS
  } fault_kind_t;

  string kind_names [KINDS] = '{
    "idle edge", "unknown edge", "read order", "read count", "row order", "bist group",
    "vector idle edge"
  };

  longint cycle;
  int     faults [KINDS];

  function automatic void fail(fault_kind_t kind, string what);
    faults[kind]++;
    if (faults[kind] <= MOST_PRINTED)
      $display("BENCH FAIL macro clocks %s: cycle %0d (%0.3f ns): %s", kind_names[kind], cycle,
               $realtime, what);
  endfunction

  // Column order and memory map
  function automatic int column_at(int lane, int row, int position);
    int group;
    int slot;
    if (position < 3)
      return 16 * ((lane + 1 + position) % 4) + row;
    if (position == POSITIONS - 1)
      return 16 * lane + row;
    group = (row + 1 + (position - 3) / 4) % 16;
    slot = (position - 3) % 4;
    if (slot < 3)
      return 16 * ((lane + 1 + slot) % 4) + group;
    return 16 * lane + group;
  endfunction

  // An even column always reads its word. An odd column reads it only when its even partner
  // comes later in the row, else it takes the half kept from the partner's read.
  bit expected_read [LANES][ROWS][POSITIONS];
  int expected_word [LANES][ROWS][POSITIONS];
  int expected_reads [LANES][ROWS];

  initial begin
    int column;
    int partner;

    for (int kind = 0; kind < KINDS; kind++)
      faults[kind] = 0;
    cycle = 0;

    for (int lane = 0; lane < LANES; lane++) begin
      for (int row = 0; row < ROWS; row++) begin
        expected_reads[lane][row] = 0;
        for (int position = 0; position < POSITIONS; position++) begin
          column = column_at(lane, row, position);
          expected_word[lane][row][position] = (row % 8) * 32 + column / 2;
          expected_read[lane][row][position] = 1'b1;
          if (column % 2 == 1) begin
            for (int earlier = 0; earlier < position; earlier++) begin
              partner = column_at(lane, row, earlier);
              if (partner == column - 1)
                expected_read[lane][row][position] = 1'b0;
            end
          end
          if (expected_read[lane][row][position])
            expected_reads[lane][row]++;
        end
        if (expected_reads[lane][row] != (row % 2 == 1 ? 35 : 33))
          fail(READ_COUNT, $sformatf("own table gives %0d reads for lane %0d row %0d",
                                     expected_reads[lane][row], lane, row));
      end
    end

    // The specification's example, row 17
    for (int position = 0; position < 11; position++)
      if (column_at(1, 1, position) != EXAMPLE[position])
        fail(READ_ORDER, $sformatf("own table gives column %0d at position %0d of row 17",
                                   column_at(1, 1, position), position));
    for (int position = 59; position < 64; position++)
      if (column_at(1, 1, position) != (position == 63 ? 17 : EXAMPLE[position - 48]))
        fail(READ_ORDER, $sformatf("own table gives column %0d at position %0d of row 17",
                                   column_at(1, 1, position), position));
  end

  // Macro pins
  logic [MACROS-1:0] macro_clk [LANES];
  logic [MACROS-1:0] macro_ce [LANES];
  logic [MACROS-1:0] macro_we [LANES];
  logic [7:0]        macro_addr [LANES][MACROS];
  logic [LANES-1:0]  vector_read_clk;
  logic [LANES-1:0]  vector_read_enable;
  logic [LANES-1:0]  vector_write_clk;
  logic [LANES-1:0]  vector_write_enable;

  // Edges of the cycle, taken at the macro's own clock edge as the macro takes its inputs
  bit         edge_seen [LANES][MACROS];
  logic       edge_ce [LANES][MACROS];
  logic       edge_we [LANES][MACROS];
  logic [7:0] edge_addr [LANES][MACROS];
  bit         edge_unknown [LANES][MACROS];
  bit         vector_read_seen [LANES];
  logic       vector_read_state [LANES];
  bit         vector_write_seen [LANES];
  logic       vector_write_state [LANES];

  for (genvar l = 0; l < LANES; l++) begin : lane_pins
    for (genvar m = 0; m < MACROS; m++) begin : macro_pins
      assign macro_clk[l][m] = lane[l].u_lane.coef[m].u_coef_ram.u_macro.clk;
      assign macro_ce[l][m] = lane[l].u_lane.coef[m].u_coef_ram.u_macro.ce_in;
      assign macro_we[l][m] = lane[l].u_lane.coef[m].u_coef_ram.u_macro.we_in;
      assign macro_addr[l][m] = lane[l].u_lane.coef[m].u_coef_ram.u_macro.addr_in;

      always @(posedge macro_clk[l][m]) begin
        edge_seen[l][m] = 1'b1;
        edge_unknown[l][m] = macro_clk[l][m] !== 1'b1;
        edge_ce[l][m] = macro_ce[l][m];
        edge_we[l][m] = macro_we[l][m];
        edge_addr[l][m] = macro_addr[l][m];
      end
    end

    assign vector_read_clk[l] = lane[l].u_lane.u_vec_ram.u_macro.rclk;
    assign vector_read_enable[l] = lane[l].u_lane.u_vec_ram.u_macro.ren_in;
    assign vector_write_clk[l] = lane[l].u_lane.u_vec_ram.u_macro.wclk;
    assign vector_write_enable[l] = lane[l].u_lane.u_vec_ram.u_macro.wen_in;

    always @(posedge vector_read_clk[l]) begin
      vector_read_seen[l] = 1'b1;
      vector_read_state[l] = vector_read_enable[l];
    end

    always @(posedge vector_write_clk[l]) begin
      vector_write_seen[l] = 1'b1;
      vector_write_state[l] = vector_write_enable[l];
    end
  end

  // Mode of the edge
  logic reset_seen;
  logic armed;
  logic edge_scan;
  logic edge_bist;
  logic edge_reset;

  // The coefficient write path has no reset, so that words taken before a reset still reach
  // the macros. After the first reset it still holds the unknown words of power-up until they
  // have left: the block leaves reset at most three edges after rst_n rises, the parser's queue
  // is cleared two edges later, and a word then needs the load bus register, one register a
  // lane, the write register and the macro's edge, so the monitor starts RELEASE_EDGES edges
  // after the first edge that samples rst_n high. Every later reset is checked whole.
  localparam int RELEASE_EDGES = 3 + 2 + 1 + LANES + 1 + 1;
  int released;

  initial begin
    reset_seen = 1'b0;
    armed = 1'b0;
    released = 0;
  end

  always @(posedge clk) begin
    edge_scan = scan_en;
    edge_bist = bist_mode;
    edge_reset = !rst_n;
    if (rst_n === 1'b0)
      reset_seen = 1'b1;
    else if (rst_n === 1'b1 && reset_seen && !armed) begin
      released++;
      if (released >= RELEASE_EDGES)
        armed = 1'b1;
    end
  end

  // Figures
  longint read_edges;
  longint write_edges;
  longint idle_edges;
  longint bist_edges;
  longint unchecked_edges;
  longint vector_edges [2][2];
  longint vector_bist_edges;
  longint group_cycles [4];
  longint rows [2];
  int     row_reads_least [2];
  int     row_reads_most [2];
  longint words_once;
  longint words_twice;
  longint words_more;
  longint solves;
  longint sweeps;
  longint cancelled_rows;
  longint reset_rows;

  initial begin
    read_edges = 0;
    write_edges = 0;
    idle_edges = 0;
    bist_edges = 0;
    unchecked_edges = 0;
    vector_edges = '{'{0, 0}, '{0, 0}};
    vector_bist_edges = 0;
    group_cycles = '{0, 0, 0, 0};
    rows = '{0, 0};
    row_reads_least = '{POSITIONS + 1, POSITIONS + 1};
    row_reads_most = '{0, 0};
    words_once = 0;
    words_twice = 0;
    words_more = 0;
    solves = 0;
    sweeps = 0;
    cancelled_rows = 0;
    reset_rows = 0;
  end

  // Open row of each lane
  bit     row_open [LANES];
  longint row_start [LANES];
  int     row_local [LANES];
  int     row_page [LANES];
  int     row_reads [LANES];
  int     row_missing [LANES];
  bit     row_read_after_missing [LANES];
  int     word_reads [LANES][32];
  int     solve_rows [LANES];
  int     solve_page [LANES];

  initial begin
    for (int l = 0; l < LANES; l++) begin
      row_open[l] = 1'b0;
      solve_rows[l] = 0;
    end
  end

  function automatic void open_row(int l, int page, int local_row);
    row_open[l] = 1'b1;
    row_start[l] = cycle;
    row_local[l] = local_row;
    row_page[l] = page;
    row_reads[l] = 0;
    row_missing[l] = 0;
    row_read_after_missing[l] = 1'b0;
    for (int word = 0; word < 32; word++)
      word_reads[l][word] = 0;
  endfunction

  // A row cut short is a cancelled sweep when only its tail is missing, it is local row 0 or 1,
  // and the lane reads nothing after it. The decision to cancel lands before the sweep's first
  // result, so no later row can be cut.
  function automatic void close_row(int l, bit run_ends);
    int parity = row_local[l] % 2;
    bit cancelled = row_missing[l] > 0 && !row_read_after_missing[l] && row_local[l] <= 1
        && run_ends;

    row_open[l] = 1'b0;
    if (cancelled) begin
      cancelled_rows++;
    end else begin
      if (row_missing[l] > 0)
        fail(READ_ORDER, $sformatf("lane %0d row %0d page %0d misses %0d reads", l,
                                   row_local[l], row_page[l], row_missing[l]));
      if (row_reads[l] != expected_reads[l][row_local[l]])
        fail(READ_COUNT, $sformatf("lane %0d row %0d page %0d reads its macro %0d times, not %0d",
                                   l, row_local[l], row_page[l], row_reads[l],
                                   expected_reads[l][row_local[l]]));
      rows[parity]++;
      if (row_reads[l] < row_reads_least[parity])
        row_reads_least[parity] = row_reads[l];
      if (row_reads[l] > row_reads_most[parity])
        row_reads_most[parity] = row_reads[l];
      for (int word = 0; word < 32; word++) begin
        if (word_reads[l][word] == 1)
          words_once++;
        else if (word_reads[l][word] == 2)
          words_twice++;
        else if (word_reads[l][word] > 2)
          words_more++;
      end
      solve_rows[l]++;
    end

    if (run_ends) begin
      if (!cancelled && row_local[l] != ROWS - 1 && row_local[l] > 1)
        fail(ROW_ORDER, $sformatf("lane %0d stops reading after row %0d", l, row_local[l]));
      if (l == 0) begin
        solves++;
        sweeps += solve_rows[l] / ROWS;
      end
      if (solve_rows[l] / ROWS < LEAST_SWEEPS || solve_rows[l] / ROWS > MOST_SWEEPS)
        fail(ROW_ORDER, $sformatf("lane %0d solve on page %0d runs %0d whole sweeps", l,
                                  solve_page[l], solve_rows[l] / ROWS));
      solve_rows[l] = 0;
    end
  endfunction

  // One cycle of a lane's reads. A row starts with its read at position 0, and the next row
  // of the solve follows 64 cycles later.
  function automatic void lane_reads(int l);
    int count = 0;
    int macro = 0;
    int position;
    int local_row;

    for (int m = 0; m < MACROS; m++) begin
      if (edge_seen[l][m] && edge_ce[l][m] === 1'b1 && edge_we[l][m] === 1'b0) begin
        count++;
        macro = m;
      end
    end

    if (row_open[l] && cycle - row_start[l] == POSITIONS)
      close_row(l, count == 0);

    if (!row_open[l]) begin
      if (count == 0)
        return;
      local_row = 8 * (macro % 2) + edge_addr[l][macro][7:5];
      if (solve_rows[l] == 0) begin
        solve_page[l] = macro / 2;
        if (local_row != 0)
          fail(ROW_ORDER, $sformatf("lane %0d starts a solve at row %0d", l, local_row));
      end else if (macro / 2 != solve_page[l] || local_row != (row_local[l] + 1) % ROWS) begin
        fail(ROW_ORDER, $sformatf("lane %0d reads row %0d of page %0d after row %0d of page %0d",
                                  l, local_row, macro / 2, row_local[l], solve_page[l]));
      end
      open_row(l, macro / 2, local_row);
    end

    position = int'(cycle - row_start[l]);
    local_row = row_local[l];

    if (expected_read[l][local_row][position]) begin
      if (count == 0) begin
        row_missing[l]++;
        return;
      end
      if (row_missing[l] > 0)
        row_read_after_missing[l] = 1'b1;
    end

    for (int m = 0; m < MACROS; m++) begin
      if (!(edge_seen[l][m] && edge_ce[l][m] === 1'b1 && edge_we[l][m] === 1'b0))
        continue;
      if (m != 2 * row_page[l] + local_row / 8) begin
        fail(READ_ORDER, $sformatf("lane %0d row %0d page %0d position %0d reads macro %0d",
                                   l, local_row, row_page[l], position, m));
      end else if (!expected_read[l][local_row][position]) begin
        fail(READ_ORDER, $sformatf("lane %0d row %0d page %0d reads word %0d at position %0d, which keeps its half",
                                   l, local_row, row_page[l], edge_addr[l][m], position));
        row_reads[l]++;
        word_reads[l][edge_addr[l][m][4:0]]++;
      end else begin
        if (edge_addr[l][m] !== 8'(expected_word[l][local_row][position]))
          fail(READ_ORDER, $sformatf("lane %0d row %0d page %0d reads word %0d at position %0d, not %0d",
                                     l, local_row, row_page[l], edge_addr[l][m], position,
                                     expected_word[l][local_row][position]));
        row_reads[l]++;
        word_reads[l][edge_addr[l][m][4:0]]++;
      end
    end
  endfunction

  // Every edge of the cycle is judged at the falling edge, after all gated clocks have risen
  always @(negedge clk) begin
    bit [LANES*MACROS-1:0] clocked;
    bit [LANES*MACROS-1:0] group_pattern;
    int group;

    group = -1;
    clocked = '0;
    for (int l = 0; l < LANES; l++)
      for (int m = 0; m < MACROS; m++)
        clocked[MACROS * l + m] = edge_seen[l][m];

    if (armed) begin
      if (edge_scan !== 1'b0) begin
        unchecked_edges += $countones(clocked);
      end else if (edge_bist === 1'b1) begin
        bist_edges += $countones(clocked);
        for (int l = 0; l < LANES; l++) begin
          if (row_open[l]) begin
            fail(ROW_ORDER, $sformatf("lane %0d row %0d is cut by BIST mode", l, row_local[l]));
            row_open[l] = 1'b0;
            solve_rows[l] = 0;
          end
          vector_bist_edges += vector_read_seen[l] + vector_write_seen[l];
        end
        if (clocked != '0) begin
          for (int g = 0; g < 4; g++) begin
            group_pattern = '0;
            for (int l = 0; l < LANES; l++) begin
              group_pattern[MACROS * l + 2 * g] = 1'b1;
              group_pattern[MACROS * l + 2 * g + 1] = 1'b1;
            end
            if (clocked == group_pattern)
              group = g;
          end
          if (group < 0)
            fail(BIST_GROUP, $sformatf("clocked macros %h are not one page group in every lane",
                                       clocked));
          else
            group_cycles[group]++;
        end
      end else if (edge_bist === 1'b0) begin
        for (int l = 0; l < LANES; l++) begin
          for (int m = 0; m < MACROS; m++) begin
            if (!edge_seen[l][m])
              continue;
            if (edge_unknown[l][m] || $isunknown({edge_ce[l][m], edge_we[l][m]})) begin
              fail(UNKNOWN_EDGE, $sformatf("lane %0d macro %0d has ce_in %b, we_in %b", l, m,
                                           edge_ce[l][m], edge_we[l][m]));
            end else if (!edge_ce[l][m]) begin
              idle_edges++;
              fail(IDLE_EDGE, $sformatf("lane %0d macro %0d is clocked with ce low", l, m));
            end else if (edge_we[l][m]) begin
              write_edges++;
            end else begin
              read_edges++;
            end
          end

          if (vector_read_seen[l]) begin
            vector_edges[0][vector_read_state[l] === 1'b1]++;
            if (vector_read_state[l] !== 1'b1)
              fail(VECTOR_IDLE_EDGE, $sformatf("lane %0d read clock with ren %b", l,
                                               vector_read_state[l]));
          end
          if (vector_write_seen[l]) begin
            vector_edges[1][vector_write_state[l] === 1'b1]++;
            if (vector_write_state[l] !== 1'b1)
              fail(VECTOR_IDLE_EDGE, $sformatf("lane %0d write clock with wen %b", l,
                                               vector_write_state[l]));
          end

          if (edge_reset === 1'b1 && row_open[l]) begin
            reset_rows++;
            row_open[l] = 1'b0;
            solve_rows[l] = 0;
          end
          lane_reads(l);
        end
      end else begin
        fail(UNKNOWN_EDGE, $sformatf("bist_mode is %b", edge_bist));
      end
    end

    for (int l = 0; l < LANES; l++) begin
      for (int m = 0; m < MACROS; m++)
        edge_seen[l][m] = 1'b0;
      vector_read_seen[l] = 1'b0;
      vector_write_seen[l] = 1'b0;
    end
    cycle++;
  end

  // Results
  function automatic string reads_range(int parity);
    if (row_reads_least[parity] == row_reads_most[parity])
      return $sformatf("%0d", row_reads_least[parity]);
    return $sformatf("%0d to %0d", row_reads_least[parity], row_reads_most[parity]);
  endfunction

  final begin
    string test;
    string summary;
    int    groups_seen;

    groups_seen = 0;
    for (int l = 0; l < LANES; l++)
      if (row_open[l])
        close_row(l, 1'b1);
    for (int g = 0; g < 4; g++)
      if (group_cycles[g] > 0)
        groups_seen++;

    if (!armed)
      $display("BENCH FAIL macro clocks: no reset seen, nothing checked");
    if (rows[0] + rows[1] == 0)
      $display("BENCH FAIL macro clocks: no solve row seen");
    if ($value$plusargs("test=%s", test) && test == "bist" && groups_seen < 4)
      $display("BENCH FAIL macro clocks: %0d of 4 BIST groups seen", groups_seen);
    for (int kind = 0; kind < KINDS; kind++)
      if (faults[kind] > 0)
        $display("BENCH FAIL macro clocks %s: %0d faults", kind_names[kind], faults[kind]);

    summary = $sformatf("MACRO CLOCKS coefficient edges: read %0d, write %0d, idle %0d, BIST %0d, scan %0d;",
                        read_edges, write_edges, idle_edges, bist_edges, unchecked_edges);
    summary = {summary, $sformatf(" vector edges: read clock %0d (idle %0d), write clock %0d (idle %0d), BIST %0d;",
                                  vector_edges[0][1], vector_edges[0][0], vector_edges[1][1],
                                  vector_edges[1][0], vector_bist_edges)};
    summary = {summary, $sformatf(" solves %0d, sweeps %0d; even rows %0d with %s reads, odd rows %0d with %s reads,",
                                  solves, sweeps, rows[0], reads_range(0), rows[1], reads_range(1))};
    summary = {summary, $sformatf(" cancelled rows %0d, rows cut by reset %0d;", cancelled_rows,
                                  reset_rows)};
    summary = {summary, $sformatf(" words read once %0d, twice %0d, more %0d;", words_once,
                                  words_twice, words_more)};
    summary = {summary, $sformatf(" BIST cycles by group %0d %0d %0d %0d", group_cycles[0],
                                  group_cycles[1], group_cycles[2], group_cycles[3])};
    $display("%s", summary);
  end

endmodule

bind lsv lsv_macro_clocks #(
  .LANES(LANES)
) u_macro_clocks (
  .clk      (clk),
  .rst_n    (rst_n),
  .scan_en  (scan_en),
  .bist_mode(bist_mode)
);
