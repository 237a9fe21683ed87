// Copy rule of the vector memories, bound into every lane

module lsv_copy_check #(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input logic        clk,
  input logic        reset,
  input logic        bist_mode,
  input logic        sweep_start,
  input logic        sweep_stop,
  input logic        sweep_cold,
  input logic        read_enable,
  input logic [5:0]  read_address,
  input logic [1:0]  read_select,
  input logic        write_enable,
  input logic [5:0]  write_address,
  input logic [63:0] write_mask
);

  localparam int ROWS = 64 / LANES;
  localparam int SWEEP_READS = 64 * ROWS;
  localparam int MOST_LATENCY = 48;
  localparam int MOST_PRINTED = 20;
  localparam logic [63:0] MASK_COPY0 = {32'd0, {32{1'b1}}};
  localparam logic [63:0] MASK_COPY1 = {{32{1'b1}}, 32'd0};

  longint cycle;
  int     failures;
  bit     fault;

  function automatic void fail(string what);
    failures++;
    if (failures <= MOST_PRINTED)
      $display("BENCH FAIL copy lane %0d cycle %0d: %s", LANE, cycle, what);
  endfunction

  // With +copy_check_fault=L, lane L expects the other copy on every read
  initial begin
    int fault_lane;
    cycle = 0;
    failures = 0;
    fault = 1'b0;
    if ($value$plusargs("copy_check_fault=%d", fault_lane))
      fault = fault_lane == LANE;
  end

  final begin
    if (failures > 0)
      $display("BENCH FAIL copy lane %0d: %0d checks failed", LANE, failures);
  end

  function automatic string holder(int number);
    if (number == 0)
      return "nothing written since reset or BIST";
    return $sformatf("the result of sweep %0d", number);
  endfunction

  // Column at position n of local row k, in the specification's order
  function automatic int column_at(int k, int n);
    int m;
    int i;
    int g;
    if (n == 63)
      return ROWS * LANE + k;
    if (n < LANES - 1)
      return ROWS * ((LANE + 1 + n) % LANES) + k;
    m = (n - (LANES - 1)) / LANES;
    i = (n - (LANES - 1)) % LANES;
    g = (k + 1 + m) % ROWS;
    if (i < LANES - 1)
      return ROWS * ((LANE + 1 + i) % LANES) + g;
    return ROWS * LANE + g;
  endfunction

  // Sweeps are numbered from 1 since time 0, so that a number names one sweep for the whole run.
  // A copy of -1 means not known yet. A cold sweep may write either copy, and its first result fixes it.
  typedef struct packed {
    int     number;
    int     index;
    int     copy;
    bit     cold;
    bit     cancelled;
    longint first_read;
    int     reads;
  } sweep_t;

  sweep_t sweep [2];
  bit     active;
  int     sweep_count;

  bit     pending;
  bit     pending_cold;
  longint start_cycle;
  int     start_index;

  bit     done_valid;
  int     done_number;
  int     done_copy;

  int     written_by [64][2];

  bit          select_pending;
  logic [1:0]  select_expected;
  string       select_read;

  function automatic void clear_all();
    active = 1'b0;
    pending = 1'b0;
    done_valid = 1'b0;
    select_pending = 1'b0;
    start_cycle = -1;
    start_index = 0;
    sweep[0].number = 0;
    sweep[1].number = 0;
    for (int j = 0; j < 64; j++) begin
      written_by[j][0] = 0;
      written_by[j][1] = 0;
    end
  endfunction

  initial begin
    sweep_count = 0;
    clear_all();
  end

  // Sweep reads: address, copy and the sweep whose results they must return
  function automatic void sweep_read();
    int     i = sweep[0].reads;
    int     k = i / 64;
    int     n = i % 64;
    int     column = column_at(k, n);
    int     owner = column / ROWS;
    int     group = column % ROWS;
    bit     present = owner == LANE && group < k;
    int     copy;
    int     source;
    string  where;

    where = $sformatf("sweep %0d (%0d of its step), row %0d, position %0d", sweep[0].number, sweep[0].index,
                      ROWS * LANE + k, n);
    if (read_address !== 6'(column))
      fail($sformatf("%s reads element %0d, the column order names %0d", where, read_address, column));

    if (present) begin
      copy = sweep[0].copy;
      source = sweep[0].number;
    end else if (sweep[0].cold) begin
      copy = -1;
      source = 0;
    end else begin
      copy = done_valid ? done_copy : -1;
      source = done_valid ? done_number : 0;
    end

    if (!present && sweep[0].cold) begin
      select_expected = 2'b00;
      select_pending = 1'b1;
    end else if (copy < 0) begin
      fail($sformatf("%s: element %0d needs the copy of the %s sweep, and none is known", where, column,
                     present ? "present" : "previous"));
    end else begin
      copy = copy ^ int'(fault);
      select_expected = copy == 1 ? 2'b10 : 2'b01;
      select_pending = 1'b1;
      if (written_by[column][copy] != source)
        fail($sformatf("%s: copy %0d of element %0d holds %s, not the result of sweep %0d",
                       where, copy, column, holder(written_by[column][copy]), source));
    end
    select_read = where;

    sweep[0].reads++;
    if (sweep[0].reads == SWEEP_READS) begin
      active = 1'b0;
      if (!sweep[0].cancelled) begin
        done_valid = 1'b1;
        done_number = sweep[0].number;
        done_copy = sweep[0].copy;
      end
    end
  endfunction

  // Packer reads, between solves, return the last completed sweep
  function automatic void pack_read();
    int copy;
    string where = $sformatf("packer read of element %0d", read_address);
    if (!done_valid) begin
      fail($sformatf("%s with no completed sweep since reset or BIST", where));
      return;
    end
    copy = done_copy ^ int'(fault);
    select_expected = copy == 1 ? 2'b10 : 2'b01;
    select_read = where;
    select_pending = 1'b1;
    if (written_by[read_address][copy] != done_number)
      fail($sformatf("%s: copy %0d holds %s, not the result of sweep %0d, the last completed",
                     where, copy, holder(written_by[read_address][copy]), done_number));
  endfunction

  // A sweep's first read
  function automatic void first_read();
    sweep[1] = sweep[0];
    sweep[0].number = ++sweep_count;
    sweep[0].index = start_index;
    sweep[0].cold = pending_cold;
    sweep[0].cancelled = 1'b0;
    sweep[0].first_read = cycle;
    sweep[0].reads = 0;
    if (pending_cold) begin
      sweep[0].copy = -1;
    end else if (done_valid) begin
      sweep[0].copy = 1 - done_copy;
    end else begin
      sweep[0].copy = -1;
      fail("warm sweep with no completed sweep since reset or BIST");
    end
    pending = 1'b0;
    active = 1'b1;
  endfunction

  // Results
  // The sweep that made a result is the latest one whose last read of its row lies before the write.
  // The other lanes read in the same order as this one, offset by their lane number.
  function automatic void result_write();
    int     row = write_address;
    int     owner = row / ROWS;
    int     k = row % ROWS;
    int     copy;
    int     pick = -1;
    longint last_read;
    longint latency;

    if (write_mask === MASK_COPY0) begin
      copy = 0;
    end else if (write_mask === MASK_COPY1) begin
      copy = 1;
    end else begin
      fail($sformatf("write of element %0d with mask %h, which is neither copy", row, write_mask));
      return;
    end

    for (int h = 1; h >= 0; h--) begin
      last_read = sweep[h].first_read + 64 * k + 63 + (owner - LANE);
      if (sweep[h].number != 0 && last_read < cycle) begin
        pick = h;
        latency = cycle + 1 - last_read;
      end
    end

    if (pick < 0) begin
      fail($sformatf("write of element %0d into copy %0d comes from no sweep", row, copy));
    end else if (sweep[pick].cancelled) begin
      fail($sformatf("write of element %0d into copy %0d comes from sweep %0d, which was cancelled",
                     row, copy, sweep[pick].number));
    end else begin
      if (latency > MOST_LATENCY)
        fail($sformatf("element %0d of sweep %0d is readable %0d cycles after its last read, more than %0d",
                       row, sweep[pick].number, latency, MOST_LATENCY));
      if (sweep[pick].copy < 0)
        sweep[pick].copy = copy;
      else if (sweep[pick].copy != copy)
        fail($sformatf("element %0d of sweep %0d written into copy %0d, its sweep writes copy %0d",
                       row, sweep[pick].number, copy, sweep[pick].copy));
      written_by[row][copy] = sweep[pick].number;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;

    if (reset !== 1'b0 || bist_mode !== 1'b0) begin
      clear_all();
    end else begin
      // Copy captured from the read one edge before
      if (select_pending && read_select !== select_expected)
        fail($sformatf("%s: the lane takes copy bits %b, the rule names %b", select_read, read_select, select_expected));
      select_pending = 1'b0;

      if (sweep_stop === 1'b1 && active)
        sweep[0].cancelled = 1'b1;

      // Reads see the writes of earlier edges only
      if (read_enable === 1'b1) begin
        if (active)
          sweep_read();
        else if (pending) begin
          first_read();
          sweep_read();
        end else
          pack_read();
      end else if (read_enable !== 1'b0) begin
        fail($sformatf("read enable is %b", read_enable));
      end else if (active) begin
        if (!sweep[0].cancelled)
          fail($sformatf("sweep %0d of its step stops reading after %0d of %0d reads", sweep[0].index,
                         sweep[0].reads, SWEEP_READS));
        active = 1'b0;
      end

      if (write_enable === 1'b1)
        result_write();
      else if (write_enable !== 1'b0)
        fail($sformatf("write enable is %b", write_enable));

      // Sweep command
      if (sweep_start === 1'b1) begin
        if (cycle - start_cycle == SWEEP_READS) begin
          start_index++;
          if (sweep_cold === 1'b1)
            fail($sformatf("sweep %0d of its step starts cold", start_index));
        end else begin
          start_index = 0;
        end
        start_cycle = cycle;
        pending = 1'b1;
        pending_cold = sweep_cold === 1'b1;
      end
    end
  end

endmodule

bind lsv_lane lsv_copy_check #(
  .LANES(LANES),
  .LANE(LANE)
) u_copy_check (
  .clk          (clk),
  .reset        (reset),
  .bist_mode    (bist_mode),
  .sweep_start  (sweep_start_out),
  .sweep_stop   (sweep_stop_out),
  .sweep_cold   (sweep_cold_out),
  .read_enable  (u_vec_ram.ren),
  .read_address (u_vec_ram.raddr),
  .read_select  (vec_select),
  .write_enable (u_vec_ram.wen),
  .write_address(u_vec_ram.waddr),
  .write_mask   (u_vec_ram.wmask)
);
