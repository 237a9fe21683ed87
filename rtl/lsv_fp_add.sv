// FP32 adder, five register stages from the operands to the sum.
// The operands are ordered by magnitude, the smaller one is aligned with guard, round and sticky
// bits, and the sum is normalized and rounded to nearest even with an unbounded exponent. The
// special cases follow the multiplier: subnormals are zero, NaN is 0x7FC00000, and an exact zero
// is +0 unless both operands are -0.
module lsv_fp_add (
    input  logic        clk,
    input  logic [31:0] a,
    input  logic [31:0] b,
    output logic [31:0] sum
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

    // Flushed magnitudes, their order and both exponent gaps
    logic [30:0] a_magnitude;
    logic [30:0] b_magnitude;
    logic [7:0]  a_minus_b;
    logic [7:0]  b_minus_a;

    assign a_magnitude = a_zero ? 31'd0 : a[30:0];
    assign b_magnitude = b_zero ? 31'd0 : b[30:0];
    assign a_minus_b = a_magnitude[30:23] - b_magnitude[30:23];
    assign b_minus_a = b_magnitude[30:23] - a_magnitude[30:23];

    // Trailing zeros of each significand, for the sticky bit
    logic [4:0] a_trailing;
    logic [4:0] b_trailing;

    always_comb begin
        a_trailing = 5'd23;
        for (int i = 22; i >= 0; i--) begin
            if (a[i]) begin
                a_trailing = 5'(i);
            end
        end
    end

    always_comb begin
        b_trailing = 5'd23;
        for (int i = 22; i >= 0; i--) begin
            if (b[i]) begin
                b_trailing = 5'(i);
            end
        end
    end

    // Stage 1: classify and compare magnitudes
    logic        s1_nan;
    logic        s1_inf;
    logic        s1_inf_sign;
    logic        s1_zero_sign;
    logic        s1_subtract;
    logic        s1_swap;
    logic        s1_a_sign;
    logic        s1_b_sign;
    logic [30:0] s1_a_magnitude;
    logic [30:0] s1_b_magnitude;
    logic [4:0]  s1_a_shift;
    logic [4:0]  s1_b_shift;
    logic [4:0]  s1_a_trailing;
    logic [4:0]  s1_b_trailing;

    always_ff @(posedge clk) begin
        s1_nan <= a_nan || b_nan || (a_inf && b_inf && a[31] != b[31]);
        s1_inf <= a_inf || b_inf;
        s1_inf_sign <= a_inf ? a[31] : b[31];
        s1_zero_sign <= a[31] && b[31];
        s1_subtract <= a[31] ^ b[31];
        s1_swap <= b_magnitude > a_magnitude;
        s1_a_sign <= a[31];
        s1_b_sign <= b[31];
        s1_a_magnitude <= a_magnitude;
        s1_b_magnitude <= b_magnitude;
        s1_a_shift <= b_minus_a > 8'd31 ? 5'd31 : b_minus_a[4:0];
        s1_b_shift <= a_minus_b > 8'd31 ? 5'd31 : a_minus_b[4:0];
        s1_a_trailing <= a_trailing;
        s1_b_trailing <= b_trailing;
    end

    // Stage 2: order the operands and align the smaller one
    logic [30:0] big_magnitude;
    logic [30:0] small_magnitude;
    logic [23:0] small_significand;
    logic [4:0]  shift;
    logic [4:0]  small_trailing;
    logic [26:0] shifted;
    logic        sticky;

    assign big_magnitude = s1_swap ? s1_b_magnitude : s1_a_magnitude;
    assign small_magnitude = s1_swap ? s1_a_magnitude : s1_b_magnitude;
    assign small_significand = {small_magnitude[30:23] != 8'd0, small_magnitude[22:0]};
    assign shift = s1_swap ? s1_a_shift : s1_b_shift;
    assign small_trailing = s1_swap ? s1_a_trailing : s1_b_trailing;
    assign shifted = {small_significand, 3'b000} >> shift;
    assign sticky = small_significand[23] && ({1'b0, shift} > {1'b0, small_trailing} + 6'd3);

    logic        s2_nan;
    logic        s2_inf;
    logic        s2_inf_sign;
    logic        s2_zero_sign;
    logic        s2_subtract;
    logic        s2_sign;
    logic [7:0]  s2_exponent;
    logic [23:0] s2_big;
    logic [26:0] s2_small;

    always_ff @(posedge clk) begin
        s2_nan <= s1_nan;
        s2_inf <= s1_inf;
        s2_inf_sign <= s1_inf_sign;
        s2_zero_sign <= s1_zero_sign;
        s2_subtract <= s1_subtract;
        s2_sign <= s1_swap ? s1_b_sign : s1_a_sign;
        s2_exponent <= big_magnitude[30:23];
        s2_big <= {big_magnitude[30:23] != 8'd0, big_magnitude[22:0]};
        s2_small <= {shifted[26:1], shifted[0] | sticky};
    end

    // Stage 3: add or subtract with guard, round and sticky bits
    logic [27:0] big_extended;
    logic [27:0] small_extended;

    assign big_extended = {1'b0, s2_big, 3'b000};
    assign small_extended = {1'b0, s2_small};

    logic        s3_nan;
    logic        s3_inf;
    logic        s3_inf_sign;
    logic        s3_zero_sign;
    logic        s3_sign;
    logic [7:0]  s3_exponent;
    logic [27:0] s3_total;

    always_ff @(posedge clk) begin
        s3_nan <= s2_nan;
        s3_inf <= s2_inf;
        s3_inf_sign <= s2_inf_sign;
        s3_zero_sign <= s2_zero_sign;
        s3_sign <= s2_sign;
        s3_exponent <= s2_exponent;
        if (s2_subtract) begin
            s3_total <= big_extended - small_extended;
        end else begin
            s3_total <= big_extended + small_extended;
        end
    end

    // Stage 4: normalize
    logic [4:0]  leading;
    logic [25:0] left_shifted;

    always_comb begin
        leading = 5'd27;
        for (int i = 0; i <= 26; i++) begin
            if (s3_total[i]) begin
                leading = 5'(26 - i);
            end
        end
    end

    assign left_shifted = s3_total[25:0] << leading;

    logic              s4_nan;
    logic              s4_inf;
    logic              s4_inf_sign;
    logic              s4_zero_sign;
    logic              s4_sign;
    logic              s4_exact_zero;
    logic signed [9:0] s4_exponent;
    logic [25:0]       s4_normal;

    always_ff @(posedge clk) begin
        s4_nan <= s3_nan;
        s4_inf <= s3_inf;
        s4_inf_sign <= s3_inf_sign;
        s4_zero_sign <= s3_zero_sign;
        s4_sign <= s3_sign;
        s4_exact_zero <= s3_total == 28'd0;
        if (s3_total[27]) begin
            s4_exponent <= $signed({2'b00, s3_exponent}) + 10'sd1;
            s4_normal <= {s3_total[26:2], s3_total[1] | s3_total[0]};
        end else begin
            s4_exponent <= $signed({2'b00, s3_exponent}) - $signed({5'd0, leading});
            s4_normal <= left_shifted;
        end
    end

    // Stage 5: round to nearest even, range check and pack. The normalized value is held without
    // its leading one, so a carry out of the fraction means the significand rounded up to 2.
    logic              round_up;
    logic [23:0]       rounded;
    logic signed [9:0] exponent;

    assign round_up = s4_normal[2] && (s4_normal[1] || s4_normal[0] || s4_normal[3]);
    assign rounded = {1'b0, s4_normal[25:3]} + {23'd0, round_up};
    assign exponent = s4_exponent + $signed({9'd0, rounded[23]});

    always_ff @(posedge clk) begin
        if (s4_nan) begin
            sum <= CANONICAL_NAN;
        end else if (s4_inf) begin
            sum <= {s4_inf_sign, 8'hFF, 23'd0};
        end else if (s4_exact_zero) begin
            sum <= {s4_zero_sign, 31'd0};
        end else if (exponent >= 10'sd255) begin
            sum <= {s4_sign, 8'hFF, 23'd0};
        end else if (exponent <= 10'sd0) begin
            sum <= {s4_sign, 31'd0};
        end else begin
            sum <= {s4_sign, exponent[7:0], rounded[22:0]};
        end
    end

endmodule
