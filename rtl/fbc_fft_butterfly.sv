// Radix-2^2 butterfly of the refresh transforms with one shared complex twiddle multiplier.
module fbc_fft_butterfly (
    input  logic        clk,
    input  logic        scale,        // tap update: top = point_x * conj(twiddle_a)
    input  logic [1:0]  phase,        // frame phase of the coming edge
    input  logic        inverse,      // decimation in time
    input  logic        single,       // radix-2 pass
    input  logic [31:0] point_x,      // read data of the bank that holds x0
    input  logic [31:0] point_y,
    input  logic [31:0] twiddle_a,    // first-stage twiddle word
    input  logic        rotate_a,
    input  logic [31:0] twiddle_b,    // second-stage twiddle word
    input  logic        rotate_b,
    output logic [31:0] top,
    output logic [31:0] bottom
);

    // INPUT HOLD
    logic [31:0] hold_p0;
    logic [31:0] hold_p1;
    logic [31:0] hold_p2;
    logic [31:0] hold_p3;

    // In the tap update the phase stays 0 and the inverse path runs with a = 0 and c = point_x.
    always_ff @(posedge clk) begin
        if (scale) begin
            hold_p0 <= 32'd0;
            hold_p1 <= point_x;
        end else if (phase == 2'd3) begin
            hold_p0 <= point_x;
            hold_p1 <= point_y;
        end
        if (phase == 2'd0) begin
            hold_p3 <= point_x;
            hold_p2 <= point_y;
        end
    end

    // FIRST-STAGE RESULTS
    logic [31:0] first_top;
    logic [31:0] first_bottom;
    logic [31:0] second_top;
    logic [31:0] second_bottom;

    always_ff @(posedge clk) begin
        if (single) begin
            if (phase == 2'd3) begin
                first_top <= hold_p0;
                first_bottom <= hold_p2;
                second_top <= hold_p1;
                second_bottom <= hold_p3;
            end
        end else begin
            if (phase == 2'd0) begin
                first_top <= top;
                first_bottom <= bottom;
            end
            if (phase == 2'd1) begin
                second_top <= top;
                second_bottom <= bottom;
            end
        end
    end

    // OPERAND SELECT
    logic [31:0] operand_a;
    logic [31:0] operand_c;
    logic [31:0] twiddle;
    logic        rotate;

    always_comb begin
        case (phase)
            2'd0: begin
                operand_a = hold_p0;
                operand_c = inverse ? hold_p1 : point_y;
                twiddle = twiddle_a;
                rotate = rotate_a;
            end
            2'd1: begin
                operand_a = inverse ? hold_p2 : hold_p1;
                operand_c = hold_p3;
                twiddle = twiddle_a;
                rotate = rotate_a | ~inverse;
            end
            2'd2: begin
                operand_a = first_top;
                operand_c = second_top;
                twiddle = twiddle_b;
                rotate = rotate_b;
            end
            default: begin
                operand_a = first_bottom;
                operand_c = second_bottom;
                twiddle = twiddle_b;
                rotate = rotate_b | (inverse & ~single);
            end
        endcase
    end

    logic signed [15:0] a_re;
    logic signed [15:0] a_im;
    logic signed [15:0] c_re;
    logic signed [15:0] c_im;
    logic [15:0]        half_sum_re;
    logic [15:0]        half_sum_im;
    logic signed [16:0] difference_re;
    logic signed [16:0] difference_im;

    assign a_re = operand_a[31:16];
    assign a_im = operand_a[15:0];
    assign c_re = operand_c[31:16];
    assign c_im = operand_c[15:0];
    assign half_sum_re = 16'((17'(a_re) + 17'(c_re) + 17'sd1) >>> 1);
    assign half_sum_im = 16'((17'(a_im) + 17'(c_im) + 17'sd1) >>> 1);
    assign difference_re = a_re - c_re;
    assign difference_im = a_im - c_im;

    // OPERAND REGISTERS
    // Twiddles of index 128 and up and the conjugate of the inverse are formed by swapping the
    // twiddle parts and choosing which product is subtracted. No operand is negated.
    logic signed [16:0] u_re;
    logic signed [16:0] u_im;
    logic signed [15:0] w_one;
    logic signed [15:0] w_two;
    logic               negate_imag;
    logic [31:0]        carry_0;

    always_ff @(posedge clk) begin
        u_re <= inverse ? 17'(c_re) : difference_re;
        u_im <= inverse ? 17'(c_im) : difference_im;
        w_one <= rotate ? twiddle[15:0] : twiddle[31:16];
        w_two <= rotate ? twiddle[31:16] : twiddle[15:0];
        negate_imag <= inverse ^ rotate;
        carry_0 <= inverse ? operand_a : {half_sum_re, half_sum_im};
    end

    // PARTIAL PRODUCTS
    logic signed [8:0]  w_one_low;
    logic signed [7:0]  w_one_high;
    logic signed [8:0]  w_two_low;
    logic signed [7:0]  w_two_high;
    logic signed [25:0] product_a_low;
    logic signed [25:0] product_a_high;
    logic signed [25:0] product_b_low;
    logic signed [25:0] product_b_high;
    logic signed [25:0] product_c_low;
    logic signed [25:0] product_c_high;
    logic signed [25:0] product_d_low;
    logic signed [25:0] product_d_high;

    assign w_one_low = {1'b0, w_one[7:0]};
    assign w_one_high = w_one[15:8];
    assign w_two_low = {1'b0, w_two[7:0]};
    assign w_two_high = w_two[15:8];

    assign product_a_low = u_re * w_one_low;
    assign product_a_high = u_re * w_one_high;
    assign product_b_low = u_im * w_two_low;
    assign product_b_high = u_im * w_two_high;
    assign product_c_low = u_re * w_two_low;
    assign product_c_high = u_re * w_two_high;
    assign product_d_low = u_im * w_one_low;
    assign product_d_high = u_im * w_one_high;

    // Exactly one of the products b and c is subtracted. Its partial products are stored
    // inverted, and the missing 257 (one for each part, shifted and not) is added in the sum.
    logic signed [25:0] m1_a_low;
    logic signed [25:0] m1_a_high;
    logic signed [25:0] m1_b_low;
    logic signed [25:0] m1_b_high;
    logic signed [25:0] m1_c_low;
    logic signed [25:0] m1_c_high;
    logic signed [25:0] m1_d_low;
    logic signed [25:0] m1_d_high;
    logic               m1_negate_imag;
    logic [31:0]        carry_1;

    always_ff @(posedge clk) begin
        m1_a_low <= product_a_low;
        m1_a_high <= product_a_high;
        m1_b_low <= negate_imag ? product_b_low : ~product_b_low;
        m1_b_high <= negate_imag ? product_b_high : ~product_b_high;
        m1_c_low <= negate_imag ? ~product_c_low : product_c_low;
        m1_c_high <= negate_imag ? ~product_c_high : product_c_high;
        m1_d_low <= product_d_low;
        m1_d_high <= product_d_high;
        m1_negate_imag <= negate_imag;
        carry_1 <= carry_0;
    end

    // PRODUCT SUMS
    logic signed [35:0] correction_re;
    logic signed [35:0] correction_im;
    logic signed [35:0] m2_re;
    logic signed [35:0] m2_im;
    logic [31:0]        carry_2;
    logic signed [16:0] base_high_re;
    logic signed [16:0] base_high_im;

    assign correction_re = m1_negate_imag ? 36'sd0 : 36'sd257;
    assign correction_im = m1_negate_imag ? 36'sd257 : 36'sd0;

    always_ff @(posedge clk) begin
        m2_re <= (36'(m1_a_high) <<< 8) + 36'(m1_a_low) + (36'(m1_b_high) <<< 8) + 36'(m1_b_low)
                 + correction_re;
        m2_im <= (36'(m1_d_high) <<< 8) + 36'(m1_d_low) + (36'(m1_c_high) <<< 8) + 36'(m1_c_low)
                 + correction_im;
        carry_2 <= carry_1;
        base_high_re <= inverse ? 17'($signed(carry_1[31:16])) + 17'sd1 : 17'sd1;
        base_high_im <= inverse ? 17'($signed(carry_1[15:0])) + 17'sd1 : 17'sd1;
    end

    // ROUND AND SATURATE
    // The base is a 2^14 + 2^14, formed one stage early as (a + 1) 2^14 to keep the increment off this path.
    logic signed [36:0] base_re;
    logic signed [36:0] base_im;
    logic signed [36:0] plus_re;
    logic signed [36:0] plus_im;
    logic signed [36:0] minus_re;
    logic signed [36:0] minus_im;
    logic [15:0]        plus_re_word;
    logic [15:0]        plus_im_word;
    logic [15:0]        minus_re_word;
    logic [15:0]        minus_im_word;

    function automatic logic [15:0] saturate(input logic signed [36:0] value);
        logic signed [21:0] shifted;
        shifted = 22'(value >>> 15);
        if (shifted > 22'sd32767) begin
            saturate = 16'h7fff;
        end else if (shifted < -22'sd32768) begin
            saturate = 16'h8000;
        end else begin
            saturate = shifted[15:0];
        end
    endfunction

    assign base_re = {{6{base_high_re[16]}}, base_high_re, 14'd0};
    assign base_im = {{6{base_high_im[16]}}, base_high_im, 14'd0};
    assign plus_re = base_re + 37'(m2_re);
    assign plus_im = base_im + 37'(m2_im);
    assign minus_re = base_re - 37'(m2_re);
    assign minus_im = base_im - 37'(m2_im);
    assign plus_re_word = saturate(plus_re);
    assign plus_im_word = saturate(plus_im);
    assign minus_re_word = saturate(minus_re);
    assign minus_im_word = saturate(minus_im);

    always_ff @(posedge clk) begin
        top <= inverse ? {plus_re_word, plus_im_word} : carry_2;
        bottom <= inverse ? {minus_re_word, minus_im_word} : {plus_re_word, plus_im_word};
    end

endmodule
