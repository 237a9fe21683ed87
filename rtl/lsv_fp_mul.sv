// FP32 multiplier, three register stages from the operands to the product.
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

    // Stage 1: special cases, exponent sum and four 24 x 6 partial products
    logic [23:0] a_significand;
    logic [23:0] b_significand;

    assign a_significand = {1'b1, a[22:0]};
    assign b_significand = {1'b1, b[22:0]};

    logic              s1_nan;
    logic              s1_inf;
    logic              s1_zero;
    logic              s1_sign;
    logic signed [9:0] s1_exponent;
    logic [29:0]       s1_part [4];

    always_ff @(posedge clk) begin
        s1_nan <= a_nan || b_nan || (a_zero && b_inf) || (a_inf && b_zero);
        s1_inf <= a_inf || b_inf;
        s1_zero <= a_zero || b_zero;
        s1_sign <= a[31] ^ b[31];
        s1_exponent <= $signed({2'b00, a[30:23]}) + $signed({2'b00, b[30:23]}) - 10'sd127;
        for (int i = 0; i < 4; i++) begin
            s1_part[i] <= a_significand * b_significand[6 * i +: 6];
        end
    end

    // Stage 2: carry-save sum of the partial products and the 48-bit significand product
    logic [47:0] row [4];
    logic [47:0] first_sum;
    logic [47:0] first_carry;
    logic [47:0] second_sum;
    logic [47:0] second_carry;

    assign row[0] = {18'd0, s1_part[0]};
    assign row[1] = {12'd0, s1_part[1], 6'd0};
    assign row[2] = {6'd0, s1_part[2], 12'd0};
    assign row[3] = {s1_part[3], 18'd0};
    assign first_sum = row[0] ^ row[1] ^ row[2];
    assign first_carry = {(row[0][46:0] & row[1][46:0]) | (row[0][46:0] & row[2][46:0]) | (row[1][46:0] & row[2][46:0]), 1'b0};
    assign second_sum = first_sum ^ first_carry ^ row[3];
    assign second_carry = {(first_sum[46:0] & first_carry[46:0]) | (first_sum[46:0] & row[3][46:0]) | (first_carry[46:0] & row[3][46:0]), 1'b0};

    logic              s2_nan;
    logic              s2_inf;
    logic              s2_zero;
    logic              s2_sign;
    logic signed [9:0] s2_exponent;
    logic [47:0]       s2_significand;

    always_ff @(posedge clk) begin
        s2_nan <= s1_nan;
        s2_inf <= s1_inf;
        s2_zero <= s1_zero;
        s2_sign <= s1_sign;
        s2_exponent <= s1_exponent;
        s2_significand <= second_sum + second_carry;
    end

    // Stage 3: normalize, round to nearest even, range check and pack. Only the fraction is kept,
    // so a carry out of it means the significand rounded up to 2.
    logic              top_bit;
    logic [22:0]       kept;
    logic              guard;
    logic              sticky;
    logic              round_up;
    logic [23:0]       rounded;
    logic signed [9:0] exponent;

    assign top_bit = s2_significand[47];
    assign kept = top_bit ? s2_significand[46:24] : s2_significand[45:23];
    assign guard = top_bit ? s2_significand[23] : s2_significand[22];
    assign sticky = s2_significand[21:0] != 22'd0 || (top_bit && s2_significand[22]);
    assign round_up = guard && (sticky || kept[0]);
    assign rounded = {1'b0, kept} + {23'd0, round_up};
    assign exponent = s2_exponent + $signed({8'd0, top_bit}) + $signed({8'd0, rounded[23]});

    always_ff @(posedge clk) begin
        if (s2_nan) begin
            product <= CANONICAL_NAN;
        end else if (s2_inf || exponent >= 10'sd255) begin
            product <= {s2_sign, 8'hFF, 23'd0};
        end else if (s2_zero || exponent <= 10'sd0) begin
            product <= {s2_sign, 31'd0};
        end else begin
            product <= {s2_sign, exponent[7:0], rounded[22:0]};
        end
    end

endmodule
