// FP32 multiplier, five register stages from the operands to the product.
// Subnormal operands count as zero and every NaN result is 0x7FC00000. The product is rounded to
// nearest even as if the exponent were unbounded, and only then checked for overflow and for a
// magnitude below 2^-126, which is flushed to a zero of the product's sign.
module lsv_fp_mul (
    input  logic        clk,
    input  logic [31:0] a,
    input  logic [31:0] b,
    output logic [31:0] product
);

    localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;
    localparam int GROUPS = 4;
    localparam int GROUP_BITS = 6;
    localparam int PART_BITS = 24 + GROUP_BITS;

    // Operand classes
    logic a_zero;
    logic b_zero;
    logic a_max_exp;
    logic b_max_exp;
    logic a_nan;
    logic b_nan;
    logic a_inf;
    logic b_inf;

    assign a_zero = a[30:23] == 8'd0;
    assign b_zero = b[30:23] == 8'd0;
    assign a_max_exp = a[30:23] == 8'hFF;
    assign b_max_exp = b[30:23] == 8'hFF;
    assign a_nan = a_max_exp && a[22:0] != 23'd0;
    assign b_nan = b_max_exp && b[22:0] != 23'd0;
    assign a_inf = a_max_exp && a[22:0] == 23'd0;
    assign b_inf = b_max_exp && b[22:0] == 23'd0;

    // Stage 1: special cases, exponent sum and one copy of the operands for each partial-product
    // group. The copies keep the fanout of every operand bit to one group of gates.
    logic [23:0] b_significand;

    assign b_significand = {1'b1, b[22:0]};

    logic                  s1_nan;
    logic                  s1_inf;
    logic                  s1_zero;
    logic                  s1_sign;
    logic signed [9:0]     s1_exponent;
    logic [22:0]           s1_a [GROUPS];
    logic [GROUP_BITS-1:0] s1_b [GROUPS];

    always_ff @(posedge clk) begin
        s1_nan <= a_nan || b_nan || (a_zero && b_inf) || (a_inf && b_zero);
        s1_inf <= a_inf || b_inf;
        s1_zero <= a_zero || b_zero;
        s1_sign <= a[31] ^ b[31];
        s1_exponent <= $signed({2'b00, a[30:23]}) + $signed({2'b00, b[30:23]}) - 10'sd127;
        for (int g = 0; g < GROUPS; g++) begin
            s1_a[g] <= a[22:0];
            s1_b[g] <= b_significand[GROUP_BITS * g +: GROUP_BITS];
        end
    end

    // Stage 2: each group's six rows reduced to a sum and a carry word. Every word of a carry-save
    // step is bounded by the exact total, which is below 2^30, so no bit is lost at that width.
    logic [PART_BITS-1:0] group_sum [GROUPS];
    logic [PART_BITS-1:0] group_carry [GROUPS];

    for (genvar g = 0; g < GROUPS; g++) begin : group
        logic [PART_BITS-1:0] row [GROUP_BITS];
        logic [PART_BITS-1:0] low_sum;
        logic [PART_BITS-1:0] low_carry;
        logic [PART_BITS-1:0] high_sum;
        logic [PART_BITS-1:0] high_carry;
        logic [PART_BITS-1:0] third_sum;
        logic [PART_BITS-1:0] third_carry;

        for (genvar r = 0; r < GROUP_BITS; r++) begin : bit_row
            assign row[r] = s1_b[g][r] ? PART_BITS'({1'b1, s1_a[g]}) << r : '0;
        end

        assign low_sum = row[0] ^ row[1] ^ row[2];
        assign low_carry = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
        assign high_sum = row[3] ^ row[4] ^ row[5];
        assign high_carry = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
        assign third_sum = low_sum ^ low_carry ^ high_sum;
        assign third_carry = ((low_sum & low_carry) | (low_sum & high_sum) | (low_carry & high_sum)) << 1;
        assign group_sum[g] = third_sum ^ third_carry ^ high_carry;
        assign group_carry[g] = ((third_sum & third_carry) | (third_sum & high_carry) | (third_carry & high_carry)) << 1;
    end

    logic                 s2_nan;
    logic                 s2_inf;
    logic                 s2_zero;
    logic                 s2_sign;
    logic signed [9:0]    s2_exponent;
    logic [PART_BITS-1:0] s2_sum [GROUPS];
    // Carry words drop their bit 0, which is always zero. Their registers count from bit 0, so that
    // register bits are named alike in the RTL and the netlist.
    logic [PART_BITS-2:0] s2_carry [GROUPS];

    always_ff @(posedge clk) begin
        s2_nan <= s1_nan;
        s2_inf <= s1_inf;
        s2_zero <= s1_zero;
        s2_sign <= s1_sign;
        s2_exponent <= s1_exponent;
        for (int g = 0; g < GROUPS; g++) begin
            s2_sum[g] <= group_sum[g];
            s2_carry[g] <= group_carry[g][PART_BITS-1:1];
        end
    end

    // Stage 3: the eight words of the groups reduced to two 48-bit words
    logic [47:0] word [2 * GROUPS];
    logic [47:0] first_sum [2];
    logic [47:0] first_carry [2];
    logic [47:0] second_sum;
    logic [47:0] second_carry;
    logic [47:0] third_sum;
    logic [47:0] third_carry;
    logic [47:0] final_sum;
    logic [47:0] final_carry;

    for (genvar g = 0; g < GROUPS; g++) begin : place
        assign word[2 * g] = 48'(s2_sum[g]) << (GROUP_BITS * g);
        assign word[2 * g + 1] = 48'({s2_carry[g], 1'b0}) << (GROUP_BITS * g);
    end

    for (genvar i = 0; i < 2; i++) begin : first_level
        assign first_sum[i] = word[3 * i] ^ word[3 * i + 1] ^ word[3 * i + 2];
        assign first_carry[i] = ((word[3 * i] & word[3 * i + 1]) | (word[3 * i] & word[3 * i + 2]) | (word[3 * i + 1] & word[3 * i + 2])) << 1;
    end

    assign second_sum = first_sum[0] ^ first_carry[0] ^ first_sum[1];
    assign second_carry = ((first_sum[0] & first_carry[0]) | (first_sum[0] & first_sum[1]) | (first_carry[0] & first_sum[1])) << 1;
    assign third_sum = first_carry[1] ^ word[6] ^ word[7];
    assign third_carry = ((first_carry[1] & word[6]) | (first_carry[1] & word[7]) | (word[6] & word[7])) << 1;

    logic [47:0] fourth_sum;
    logic [47:0] fourth_carry;

    assign fourth_sum = second_sum ^ second_carry ^ third_sum;
    assign fourth_carry = ((second_sum & second_carry) | (second_sum & third_sum) | (second_carry & third_sum)) << 1;
    assign final_sum = fourth_sum ^ fourth_carry ^ third_carry;
    assign final_carry = ((fourth_sum & fourth_carry) | (fourth_sum & third_carry) | (fourth_carry & third_carry)) << 1;

    logic              s3_nan;
    logic              s3_inf;
    logic              s3_zero;
    logic              s3_sign;
    logic signed [9:0] s3_exponent;
    logic [47:0]       s3_sum;
    logic [46:0]       s3_carry;

    always_ff @(posedge clk) begin
        s3_nan <= s2_nan;
        s3_inf <= s2_inf;
        s3_zero <= s2_zero;
        s3_sign <= s2_sign;
        s3_exponent <= s2_exponent;
        s3_sum <= final_sum;
        s3_carry <= final_carry[47:1];
    end

    // Stage 4: the 48-bit significand product. The bits below the guard positions are kept only
    // as a flag, and the three exponents that rounding can give are formed here. The flag comes
    // from the two words without the carry chain. The product's lowest set bit is where its
    // lowest partial product starts, so bits 21:0 of the product are zero exactly when every
    // partial product, and so both words, are zero there.
    logic [47:0] significand;

    assign significand = s3_sum + {s3_carry, 1'b0};

    logic              s4_nan;
    logic              s4_inf;
    logic              s4_zero;
    logic              s4_sign;
    logic [47:22]      s4_significand;
    logic              s4_low_sticky;
    logic signed [9:0] s4_exponent [3];

    always_ff @(posedge clk) begin
        s4_nan <= s3_nan;
        s4_inf <= s3_inf;
        s4_zero <= s3_zero;
        s4_sign <= s3_sign;
        s4_significand <= significand[47:22];
        s4_low_sticky <= s3_sum[21:0] != 22'd0 || s3_carry[20:0] != 21'd0;
        s4_exponent[0] <= s3_exponent;
        s4_exponent[1] <= s3_exponent + 10'sd1;
        s4_exponent[2] <= s3_exponent + 10'sd2;
    end

    // Stage 5: normalize, round to nearest even, range check and pack. Only the fraction is kept,
    // so a carry out of it means the significand rounded up to 2.
    logic              top_bit;
    logic [22:0]       kept;
    logic              guard;
    logic              sticky;
    logic              round_up;
    logic [23:0]       rounded;
    logic signed [9:0] exponent;

    assign top_bit = s4_significand[47];
    assign kept = top_bit ? s4_significand[46:24] : s4_significand[45:23];
    assign guard = top_bit ? s4_significand[23] : s4_significand[22];
    assign sticky = s4_low_sticky || (top_bit && s4_significand[22]);
    assign round_up = guard && (sticky || kept[0]);
    assign rounded = {1'b0, kept} + {23'd0, round_up};
    assign exponent = s4_exponent[2'(top_bit) + 2'(rounded[23])];

    always_ff @(posedge clk) begin
        if (s4_nan) begin
            product <= CANONICAL_NAN;
        end else if (s4_inf || exponent >= 10'sd255) begin
            product <= {s4_sign, 8'hFF, 23'd0};
        end else if (s4_zero || exponent <= 10'sd0) begin
            product <= {s4_sign, 31'd0};
        end else begin
            product <= {s4_sign, exponent[7:0], rounded[22:0]};
        end
    end

endmodule
