// Solver lane: owns rows ROWS * LANE to ROWS * LANE + ROWS - 1 and updates one row every 64 cycles.
// Each cycle it reads one coefficient and one current in the specification's column order,
// multiplies them and adds the product into one of eight interleaved partial sums. At the row end
// a second adder runs the fixed tree, subtracts the sum from the row's voltage and, after the
// multiplication by the stored reciprocal, forms the change against the previous sweep's value.
module lsv_lane #(
    parameter int LANES = 4,
    parameter int LANE = 0,
    parameter int EXCHANGE_LATENCY = 3,
    localparam int ROWS = 64 / LANES,
    localparam int ROW_BITS = $clog2(ROWS),
    localparam int LANE_BITS = $clog2(LANES),
    localparam int PAGE_MACROS = ROWS / 8,
    localparam int HALF_BITS = $clog2(PAGE_MACROS),
    localparam int MACROS = 4 * PAGE_MACROS
) (
    input  logic                      clk,
    input  logic                      reset,
    input  logic                      scan_en,
    input  logic                      bist_mode,

    // Sweep commands, one register per lane
    input  logic                      sweep_start_in,
    input  logic                      sweep_stop_in,
    input  logic                      sweep_copy_in,
    input  logic                      sweep_cold_in,
    input  logic [1:0]                sweep_page_in,
    output logic                      sweep_start_out,
    output logic                      sweep_stop_out,
    output logic                      sweep_copy_out,
    output logic                      sweep_cold_out,
    output logic [1:0]                sweep_page_out,

    // Load bus, one register per lane
    input  logic                      load_valid_in,
    input  logic                      load_kind_in,
    input  logic [LANE_BITS-1:0]      load_lane_in,
    input  logic [1:0]                load_page_in,
    input  logic [HALF_BITS-1:0]      load_half_in,
    input  logic [7:0]                load_addr_in,
    input  logic [127:0]              load_data_in,
    output logic                      load_valid_out,
    output logic                      load_kind_out,
    output logic [LANE_BITS-1:0]      load_lane_out,
    output logic [1:0]                load_page_out,
    output logic [HALF_BITS-1:0]      load_half_out,
    output logic [7:0]                load_addr_out,
    output logic [127:0]              load_data_out,

    // Row results to the exchange bus
    output logic                      result_valid,
    output logic [5:0]                result_row,
    output logic                      result_copy,
    output logic [31:0]               result_value,
    output logic                      change_valid,
    output logic [30:0]               change_magnitude,

    // Vector memory writes from the exchange bus
    input  logic                      write_valid,
    input  logic [5:0]                write_row,
    input  logic                      write_copy,
    input  logic [31:0]               write_value,

    // Packer reads
    input  logic                      pack_read_valid,
    input  logic [ROW_BITS-1:0]       pack_read_beat,
    input  logic                      pack_read_copy,
    output logic                      pack_data_valid,
    output logic [31:0]               pack_data,

    // Memory BIST
    input  logic                      bist_run,
    input  logic [1:0]                bist_group,
    input  logic                      bist_op,
    input  logic                      bist_write,
    input  logic [7:0]                bist_addr,
    input  logic                      bist_data,
    input  logic                      bist_clear,
    output logic [MACROS:0]           fail
);

    localparam int MACRO_BITS = $clog2(MACROS);
    localparam int QUADS = ROWS / 4;
    localparam logic [LANE_BITS-1:0] OWN_LANE = LANE_BITS'(LANE);
    localparam logic [LANE_BITS-1:0] NEXT_LANE = LANE_BITS'((LANE + 1) % LANES);

    // Pipeline depths. A row's position n is issued at step n, counted from its position 0.
    localparam int READ_LATENCY = 3;
    localparam int MUL_LATENCY = 5;
    localparam int ADD_LATENCY = 5;
    localparam int PRODUCT_STEP = READ_LATENCY + MUL_LATENCY;
    localparam int SUM_STEP = PRODUCT_STEP + ADD_LATENCY;

    // Row-end schedule on the second adder, from the issue of position 63 on. Partial sum i ends
    // with the product of position 56 + i, except p7, whose last product is position 55, since
    // position 63 is the diagonal.
    localparam int DIAGONAL_STEP = 63 + READ_LATENCY;
    localparam int P7_STEP = 55 + SUM_STEP;
    localparam int PAIR01_STEP = 57 + SUM_STEP;
    localparam int PAIR23_STEP = 59 + SUM_STEP;
    localparam int PAIR45_STEP = 61 + SUM_STEP;
    localparam int PAIR67_STEP = 62 + SUM_STEP;
    localparam int LOW_HALF_STEP = PAIR23_STEP + ADD_LATENCY;
    localparam int HIGH_HALF_STEP = PAIR67_STEP + ADD_LATENCY;
    localparam int TOTAL_STEP = HIGH_HALF_STEP + ADD_LATENCY;
    localparam int VOLTAGE_STEP = TOTAL_STEP + ADD_LATENCY;
    localparam int SCALE_STEP = VOLTAGE_STEP + ADD_LATENCY;
    localparam int RESULT_STEP = SCALE_STEP + MUL_LATENCY;
    localparam int CHANGE_STEP = RESULT_STEP + ADD_LATENCY;

    // Sweep command register
    logic       command_start;
    logic       command_stop;
    logic       command_copy;
    logic       command_cold;
    logic [1:0] command_page;

    always_ff @(posedge clk) begin
        if (reset) begin
            command_start <= 1'b0;
            command_stop <= 1'b0;
        end else begin
            command_start <= sweep_start_in;
            command_stop <= sweep_stop_in;
        end
    end

    always_ff @(posedge clk) begin
        command_copy <= sweep_copy_in;
        command_cold <= sweep_cold_in;
        command_page <= sweep_page_in;
    end

    assign sweep_start_out = command_start;
    assign sweep_stop_out = command_stop;
    assign sweep_copy_out = command_copy;
    assign sweep_cold_out = command_cold;
    assign sweep_page_out = command_page;

    // Load bus register
    logic                 load_valid;
    logic                 load_kind;
    logic [LANE_BITS-1:0] load_lane;
    logic [1:0]           load_page;
    logic [HALF_BITS-1:0] load_half;
    logic [7:0]           load_addr;
    logic [127:0]         load_data;
    logic                 load_data_clk;

    // Words on the load bus at a reset are still written, so the bus has no reset
    always_ff @(posedge clk) begin
        load_valid <= load_valid_in;
        load_kind <= load_kind_in;
        load_lane <= load_lane_in;
        load_page <= load_page_in;
        load_half <= load_half_in;
        load_addr <= load_addr_in;
    end

    lsv_clock_gate u_load_gate (
        .clk(clk),
        .enable(load_valid_in),
        .test_enable(scan_en),
        .gated_clk(load_data_clk)
    );

    always_ff @(posedge load_data_clk) begin
        load_data <= load_data_in;
    end

    assign load_valid_out = load_valid;
    assign load_kind_out = load_kind;
    assign load_lane_out = load_lane;
    assign load_page_out = load_page;
    assign load_half_out = load_half;
    assign load_addr_out = load_addr;
    assign load_data_out = load_data;

    logic load_here;
    logic coef_load;
    logic voltage_load;

    assign load_here = load_valid && load_lane == OWN_LANE;
    assign coef_load = load_here && !load_kind;
    assign voltage_load = load_here && load_kind;

    // Voltage registers, one clock gate per quad of rows
    logic [31:0] voltage [ROWS];

    for (genvar q = 0; q < QUADS; q++) begin : quad
        logic        quad_clk;
        logic [31:0] quad_voltage [4];

        lsv_clock_gate u_voltage_gate (
            .clk(clk),
            .enable(voltage_load && load_addr[$clog2(QUADS)-1:0] == $clog2(QUADS)'(q)),
            .test_enable(scan_en),
            .gated_clk(quad_clk)
        );

        always_ff @(posedge quad_clk) begin
            for (int i = 0; i < 4; i++) begin
                quad_voltage[i] <= load_data[32 * i +: 32];
            end
        end

        for (genvar i = 0; i < 4; i++) begin : row
            assign voltage[4 * q + i] = quad_voltage[i];
        end
    end

    // Issue counters: row, position and the column read at that position
    logic                issue_active;
    logic [ROW_BITS-1:0] issue_row;
    logic [5:0]          issue_position;
    logic [LANE_BITS-1:0] column_lane;
    logic [ROW_BITS-1:0] column_row;
    logic                sweep_copy;
    logic                sweep_cold;
    logic [1:0]          sweep_page;

    logic group_end;
    logic row_end;
    logic sweep_end;

    assign group_end = column_lane == OWN_LANE || issue_position == 6'(LANES - 2);
    assign row_end = issue_position == 6'd63;
    assign sweep_end = row_end && issue_row == ROW_BITS'(ROWS - 1);

    always_ff @(posedge clk) begin
        if (reset) begin
            issue_active <= 1'b0;
        end else if (command_stop) begin
            issue_active <= 1'b0;
        end else if (command_start) begin
            issue_active <= 1'b1;
        end else if (sweep_end) begin
            issue_active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (command_start) begin
            issue_row <= '0;
            issue_position <= '0;
            column_lane <= NEXT_LANE;
            column_row <= '0;
            sweep_copy <= command_copy;
            sweep_cold <= command_cold;
            sweep_page <= command_page;
        end else if (issue_active) begin
            issue_position <= issue_position + 6'd1;
            if (row_end) begin
                issue_row <= issue_row + 1'b1;
                column_lane <= NEXT_LANE;
                column_row <= issue_row + 1'b1;
            end else if (issue_position == 6'd62) begin
                column_lane <= OWN_LANE;
                column_row <= issue_row;
            end else if (group_end) begin
                column_lane <= NEXT_LANE;
                column_row <= column_row + 1'b1;
            end else begin
                column_lane <= column_lane + 1'b1;
            end
        end
    end

    // What the issued position reads
    logic [5:0] column;
    logic       use_current;
    logic       read_copy;
    logic       read_zero;
    logic [7:0] coef_word;
    logic [MACRO_BITS-1:0] coef_macro;

    assign column = {column_lane, column_row};
    assign use_current = column_lane == OWN_LANE && column_row < issue_row;
    assign read_copy = use_current ? sweep_copy : !sweep_copy;
    assign read_zero = sweep_cold && !use_current;
    assign coef_word = {issue_row[2:0], column[5:1]};
    assign coef_macro = {sweep_page, issue_row[ROW_BITS-1:3]};

    // Word reuse. A coefficient word holds an even column and the odd one after it. In the
    // column order the odd column of a lane's word comes one group (three or four positions)
    // after the even one, so the read of the even column keeps the odd half in that lane's
    // reuse register and the odd column reads no macro. Two cases read their word again: the
    // first group of an odd row, whose even partners come in its last group, and the own
    // lane's odd column in the second group of an even row, whose partner is the diagonal at
    // position 63. The diagonal of an odd row follows its partner at position 62 directly; it
    // takes the other half of the word that the macro still holds, since its clock stops.
    logic reuse;
    logic reuse_near;

    assign reuse = column_row[0] && (column_row != issue_row || column_lane == OWN_LANE)
        && !(column_lane == OWN_LANE && column_row == issue_row + 1'b1);
    assign reuse_near = column_lane == OWN_LANE && column_row == issue_row;

    // Packer read requests
    logic       pack_request;
    logic [ROW_BITS-1:0] pack_request_beat;
    logic       pack_request_copy;

    always_ff @(posedge clk) begin
        if (reset) begin
            pack_request <= 1'b0;
        end else begin
            pack_request <= pack_read_valid;
        end
    end

    always_ff @(posedge clk) begin
        pack_request_beat <= pack_read_beat;
        pack_request_copy <= pack_read_copy;
    end

    // Macro address stage
    logic [MACROS-1:0] coef_enable;
    logic [3:0]        coef_write;
    logic [7:0]        coef_addr [4];
    logic [63:0]       coef_wdata;
    logic              coef_wdata_clk;
    logic [MACRO_BITS-1:0] write_macro;

    assign write_macro = {load_page, load_half};

    always_ff @(posedge clk) begin
        for (int m = 0; m < MACROS; m++) begin
            coef_enable[m] <= (issue_active && !reuse && coef_macro == MACRO_BITS'(m)) || (coef_load && write_macro == MACRO_BITS'(m));
        end
        for (int p = 0; p < 4; p++) begin
            coef_write[p] <= coef_load && load_page == 2'(p);
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            if (coef_load && load_page == 2'(p)) begin
                coef_addr[p] <= load_addr;
            end else begin
                coef_addr[p] <= coef_word;
            end
        end
    end

    lsv_clock_gate u_coef_wdata_gate (
        .clk(clk),
        .enable(coef_load),
        .test_enable(scan_en),
        .gated_clk(coef_wdata_clk)
    );

    always_ff @(posedge coef_wdata_clk) begin
        coef_wdata <= load_data[63:0];
    end

    logic       vec_read;
    logic [5:0] vec_raddr;

    always_ff @(posedge clk) begin
        if (reset) begin
            vec_read <= 1'b0;
        end else begin
            vec_read <= issue_active || pack_request;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_active) begin
            vec_raddr <= column;
        end else begin
            vec_raddr <= {pack_request_beat, OWN_LANE};
        end
    end

    // Read selects, one stage behind the addresses so that they change with the read data
    logic                  address_pack;
    logic [MACRO_BITS-1:0] address_macro;
    logic                  address_half;
    logic                  address_copy;
    logic                  address_zero;
    logic                  address_read;
    logic                  address_held;
    logic                  address_keep;
    logic [LANE_BITS-1:0]  address_lane;

    always_ff @(posedge clk) begin
        if (reset) begin
            address_pack <= 1'b0;
        end else begin
            address_pack <= pack_request;
        end
    end

    always_ff @(posedge clk) begin
        address_macro <= coef_macro;
        address_half <= column[0];
        address_copy <= issue_active ? read_copy : pack_request_copy;
        address_zero <= issue_active && read_zero;
        address_read <= issue_active && (!reuse || reuse_near);
        address_held <= issue_active && reuse && !reuse_near;
        address_keep <= issue_active && !reuse && !column[0];
        address_lane <= column_lane;
    end

    logic [2*MACROS-1:0] coef_select;
    logic [1:0]          vec_select;
    logic                data_pack;
    logic                capture_pack;

    always_ff @(posedge clk) begin
        for (int m = 0; m < MACROS; m++) begin
            coef_select[2 * m] <= address_read && address_macro == MACRO_BITS'(m) && !address_half;
            coef_select[2 * m + 1] <= address_read && address_macro == MACRO_BITS'(m) && address_half;
        end
        vec_select[0] <= !address_zero && !address_copy;
        vec_select[1] <= !address_zero && address_copy;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            data_pack <= 1'b0;
            capture_pack <= 1'b0;
        end else begin
            data_pack <= address_pack;
            capture_pack <= data_pack;
        end
    end

    // Coefficient memories, each clocked only in a cycle in which it is read, written or under
    // BIST
    logic [63:0]       coef_rdata [MACROS];
    logic [MACROS-1:0] bist_clock_request;
    logic [MACROS-1:0] macro_clk;

    for (genvar m = 0; m < MACROS; m++) begin : coef
        lsv_clock_gate u_macro_gate (
            .clk(clk),
            .enable(coef_enable[m] || bist_clock_request[m]),
            .test_enable(scan_en),
            .gated_clk(macro_clk[m])
        );

        lsv_coef_ram #(
            .GROUP(m / PAGE_MACROS)
        ) u_coef_ram (
            .clk(clk),
            .macro_clk(macro_clk[m]),
            .reset(reset),
            .bist_mode(bist_mode),
            .ce(coef_enable[m]),
            .we(coef_write[m / PAGE_MACROS]),
            .addr(coef_addr[m / PAGE_MACROS]),
            .wdata(coef_wdata),
            .rdata(coef_rdata[m]),
            .bist_run(bist_run),
            .bist_group(bist_group),
            .bist_op(bist_op),
            .bist_write(bist_write),
            .bist_addr(bist_addr),
            .bist_data(bist_data),
            .bist_clear(bist_clear),
            .bist_clock_request(bist_clock_request[m]),
            .fail(fail[m])
        );
    end

    // Vector memory
    logic [63:0] vec_rdata;

    lsv_vec_ram #(
        .GROUP(LANE)
    ) u_vec_ram (
        .clk(clk),
        .scan_en(scan_en),
        .reset(reset),
        .bist_mode(bist_mode),
        .ren(vec_read),
        .raddr(vec_raddr),
        .rdata(vec_rdata),
        .wen(write_valid),
        .waddr(write_row),
        .wdata({write_value, write_value}),
        .wmask({{32{write_copy}}, {32{!write_copy}}}),
        .bist_run(bist_run),
        .bist_group(bist_group),
        .bist_op(bist_op),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_clear(bist_clear),
        .fail(fail[MACROS])
    );

    // Row-end schedule counter
    logic                finish_valid;
    logic [6:0]          finish_step;
    logic [ROW_BITS-1:0] finish_row;
    logic                finish_copy;

    always_ff @(posedge clk) begin
        if (reset) begin
            finish_valid <= 1'b0;
        end else if (issue_active && row_end) begin
            finish_valid <= 1'b1;
        end else if (finish_step == 7'(CHANGE_STEP)) begin
            finish_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_active && row_end) begin
            finish_step <= 7'd64;
            finish_row <= issue_row;
            finish_copy <= sweep_copy;
        end else if (finish_valid) begin
            finish_step <= finish_step + 7'd1;
        end
    end

    logic at_diagonal;
    logic at_seven;
    logic at_tree_hold;

    assign at_diagonal = finish_valid && finish_step == 7'(DIAGONAL_STEP);
    assign at_seven = finish_valid && finish_step == 7'(P7_STEP);
    assign at_tree_hold = finish_valid && (finish_step == 7'(PAIR01_STEP + ADD_LATENCY) || finish_step == 7'(PAIR45_STEP + ADD_LATENCY) || finish_step == 7'(LOW_HALF_STEP + ADD_LATENCY));

    // Datapath clock, on while the lane issues, finishes a row or answers the packer
    logic datapath_clk;

    lsv_clock_gate u_datapath_gate (
        .clk(clk),
        .enable(issue_active || finish_valid || data_pack),
        .test_enable(scan_en),
        .gated_clk(datapath_clk)
    );

    // Reuse registers, one per lane of a column group. The read of an even column keeps the
    // word's odd half in the register of the column's lane, and one stage ahead of the capture
    // the odd column's half is taken from there, so that the capture register sees it straight
    // from a register.
    logic [MACROS-1:0] keep_select;
    logic              keep;
    logic [LANE_BITS-1:0] keep_lane;
    logic [31:0]       kept [LANES];
    logic [31:0]       kept_half;
    logic [31:0]       held_half;

    always_ff @(posedge clk) begin
        if (reset) begin
            keep <= 1'b0;
        end else begin
            keep <= address_keep;
        end
    end

    always_ff @(posedge clk) begin
        for (int m = 0; m < MACROS; m++) begin
            keep_select[m] <= address_keep && address_macro == MACRO_BITS'(m);
        end
        keep_lane <= address_lane;
    end

    always_comb begin
        kept_half = '0;
        for (int m = 0; m < MACROS; m++) begin
            kept_half = kept_half | ({32{keep_select[m]}} & coef_rdata[m][63:32]);
        end
    end

    for (genvar i = 0; i < LANES; i++) begin : reuse_register
        logic        kept_clk;
        logic [31:0] value;

        lsv_clock_gate u_kept_gate (
            .clk(clk),
            .enable(keep && keep_lane == LANE_BITS'(i)),
            .test_enable(scan_en),
            .gated_clk(kept_clk)
        );

        always_ff @(posedge kept_clk) begin
            value <= kept_half;
        end

        assign kept[i] = value;
    end

    // Capture registers, right behind the page select
    logic [31:0] coef_selected;
    logic [31:0] coefficient;
    logic [31:0] current;

    always_ff @(posedge datapath_clk) begin
        held_half <= address_held ? kept[address_lane] : '0;
    end

    always_comb begin
        coef_selected = held_half;
        for (int m = 0; m < MACROS; m++) begin
            coef_selected = coef_selected | ({32{coef_select[2 * m]}} & coef_rdata[m][31:0]);
            coef_selected = coef_selected | ({32{coef_select[2 * m + 1]}} & coef_rdata[m][63:32]);
        end
    end

    always_ff @(posedge datapath_clk) begin
        coefficient <= coef_selected;
        current <= ({32{vec_select[0]}} & vec_rdata[31:0]) | ({32{vec_select[1]}} & vec_rdata[63:32]);
    end

    // Products
    logic [31:0] product;

    lsv_fp_mul u_product (
        .clk(datapath_clk),
        .a(coefficient),
        .b(current),
        .product(product)
    );

    // A product of positions 0 to 7 starts its partial sum from +0
    logic [PRODUCT_STEP-2:0] first_pipe;

    always_ff @(posedge datapath_clk) begin
        first_pipe <= {first_pipe[PRODUCT_STEP-3:0], issue_position < 6'd8};
    end

    // Accumulator: the adder, a ring of delay registers and the adder's operand register hold the
    // eight partial sums. The operand register loads +0 in place of the sum for the first product
    // of a partial sum, so that the adder's operand comes straight from a register.
    localparam int RING = 8 - ADD_LATENCY;

    logic [31:0] partial;
    logic [31:0] partial_previous;
    logic [31:0] ring_last;
    logic [31:0] sum_operand;

    lsv_fp_add u_accumulate (
        .clk(datapath_clk),
        .a(product),
        .b(sum_operand),
        .sum(partial)
    );

    if (RING == 1) begin : short_ring
        assign ring_last = partial;
    end else begin : long_ring
        logic [31:0] ring [RING - 1];

        always_ff @(posedge datapath_clk) begin
            ring[0] <= partial;
            for (int i = 1; i < RING - 1; i++) begin
                ring[i] <= ring[i - 1];
            end
        end

        assign ring_last = ring[RING - 2];
    end

    always_ff @(posedge datapath_clk) begin
        sum_operand <= first_pipe[PRODUCT_STEP-2] ? 32'd0 : ring_last;
        partial_previous <= partial;
    end

    // Row holds: the diagonal's reciprocal and old current, the voltage, and p7
    logic        hold_clk;
    logic        seven_clk;
    logic [31:0] reciprocal;
    logic [31:0] current_old;
    logic [31:0] row_voltage;
    logic [31:0] partial_seven;

    lsv_clock_gate u_hold_gate (
        .clk(clk),
        .enable(at_diagonal),
        .test_enable(scan_en),
        .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        reciprocal <= coefficient;
        current_old <= current;
        row_voltage <= voltage[finish_row];
    end

    lsv_clock_gate u_seven_gate (
        .clk(clk),
        .enable(at_seven),
        .test_enable(scan_en),
        .gated_clk(seven_clk)
    );

    always_ff @(posedge seven_clk) begin
        partial_seven <= partial;
    end

    // Second adder: tree, voltage minus sum, and the change
    logic [31:0] row_a;
    logic [31:0] row_b;
    logic [31:0] row_sum;
    logic [31:0] tree_hold;
    logic        tree_clk;
    logic [31:0] current_new;

    // Operand selects, decoded a cycle ahead from the schedule counter
    logic select_seven;
    logic select_tree;
    logic select_voltage;
    logic select_change;

    always_ff @(posedge clk) begin
        select_seven <= finish_valid && finish_step == 7'(PAIR67_STEP - 1);
        select_tree <= finish_valid && (finish_step == 7'(LOW_HALF_STEP - 1) || finish_step == 7'(HIGH_HALF_STEP - 1) || finish_step == 7'(TOTAL_STEP - 1));
        select_voltage <= finish_valid && finish_step == 7'(VOLTAGE_STEP - 1);
        select_change <= finish_valid && finish_step == 7'(RESULT_STEP - 1);
    end

    always_comb begin
        if (select_seven) begin
            row_a = partial;
            row_b = partial_seven;
        end else if (select_tree) begin
            row_a = row_sum;
            row_b = tree_hold;
        end else if (select_voltage) begin
            row_a = row_voltage;
            row_b = {!row_sum[31], row_sum[30:0]};
        end else if (select_change) begin
            row_a = current_new;
            row_b = {!current_old[31], current_old[30:0]};
        end else begin
            row_a = partial;
            row_b = partial_previous;
        end
    end

    lsv_fp_add u_row_add (
        .clk(datapath_clk),
        .a(row_a),
        .b(row_b),
        .sum(row_sum)
    );

    lsv_clock_gate u_tree_gate (
        .clk(clk),
        .enable(at_tree_hold),
        .test_enable(scan_en),
        .gated_clk(tree_clk)
    );

    always_ff @(posedge tree_clk) begin
        tree_hold <= row_sum;
    end

    // New current: the scaled row result
    lsv_fp_mul u_scale (
        .clk(datapath_clk),
        .a(row_sum),
        .b(reciprocal),
        .product(current_new)
    );

    // Results
    always_ff @(posedge clk) begin
        if (reset) begin
            result_valid <= 1'b0;
            change_valid <= 1'b0;
        end else begin
            result_valid <= finish_valid && finish_step == 7'(RESULT_STEP - 1);
            change_valid <= finish_valid && finish_step == 7'(CHANGE_STEP - 1);
        end
    end

    assign result_row = {OWN_LANE, finish_row};
    assign result_copy = finish_copy;
    assign result_value = current_new;
    assign change_magnitude = row_sum[30:0];

    // Packer answers
    logic pack_clk;

    lsv_clock_gate u_pack_gate (
        .clk(clk),
        .enable(capture_pack),
        .test_enable(scan_en),
        .gated_clk(pack_clk)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            pack_data_valid <= 1'b0;
        end else begin
            pack_data_valid <= capture_pack;
        end
    end

    always_ff @(posedge pack_clk) begin
        pack_data <= current;
    end

    // Row-result latency: from the read of position 63, one cycle after its issue, until the new
    // current can be read in every vector memory. It must stay at 48 cycles or less.
    localparam int ROW_LATENCY = RESULT_STEP - 64 + EXCHANGE_LATENCY;

    row_latency: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        result_valid |-> ROW_LATENCY <= 48 && $past(issue_active && row_end, RESULT_STEP - 63));

    pack_while_idle: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        pack_request |-> !issue_active);

    // A stop cancels a sweep before any of its rows reaches the row end, and comes after the last
    // row of the sweep before it has left the lane.
    stop_between_rows: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        command_stop |-> !finish_valid);

    write_beside_read: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        coef_load && issue_active |-> load_page != sweep_page);

endmodule
