module drx_fft_lane (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [10:0]        index,
    input  logic [31:0]        sample,
    output logic signed [32:0] product_re,
    output logic signed [32:0] product_im,
    output logic [33:0]        turned,
    output logic [31:0]        rotated
);

    // a rotated half never exceeds 2^15 sqrt(2), so 17 bits hold it unsaturated
    function automatic logic [16:0] round_15(input logic signed [32:0] value);
        logic signed [17:0] quotient;
        logic signed [17:0] rounded;
        logic               round_up;
        quotient = value[32:15];
        round_up = value[14] & ((|value[13:0]) | value[15]);
        rounded = quotient + 18'($signed({1'b0, round_up}));
        round_15 = rounded[16:0];
    endfunction

    function automatic logic [15:0] saturate_16(input logic signed [16:0] value);
        if (value > 17'sd32767) begin
            saturate_16 = 16'h7fff;
        end else if (value < -17'sd32768) begin
            saturate_16 = 16'h8000;
        end else begin
            saturate_16 = value[15:0];
        end
    endfunction

    // table lookup
    logic [2:0]  octant;
    logic [8:0]  entry;
    logic [15:0] table_cosine;
    logic [15:0] table_sine;

    assign octant = index[10:8];
    assign entry = octant[0] ? 9'd256 - {1'b0, index[7:0]} : {1'b0, index[7:0]};

    drx_fft_table u_table (
        .entry  (entry),
        .cosine (table_cosine),
        .sine   (table_sine)
    );

    logic [15:0] raw_cosine;
    logic [15:0] raw_sine;
    logic        swap;
    logic        negate_cosine;
    logic        negate_sine;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            raw_cosine <= '0;
            raw_sine <= '0;
            swap <= 1'b0;
            negate_cosine <= 1'b0;
            negate_sine <= 1'b0;
        end else begin
            raw_cosine <= table_cosine;
            raw_sine <= table_sine;
            swap <= octant[0] ^ octant[1];
            negate_cosine <= octant[2] ^ octant[1];
            negate_sine <= octant[2];
        end
    end

    // octant fold, with the sums for a three-product multiply
    logic signed [16:0] cosine_magnitude;
    logic signed [16:0] sine_magnitude;
    logic signed [16:0] cosine_signed;
    logic signed [16:0] sine_signed;
    logic signed [16:0] cosine;
    logic signed [17:0] cosine_plus_sine;
    logic signed [17:0] cosine_minus_sine;

    assign cosine_magnitude = swap ? {1'b0, raw_sine} : {1'b0, raw_cosine};
    assign sine_magnitude = swap ? {1'b0, raw_cosine} : {1'b0, raw_sine};
    assign cosine_signed = negate_cosine ? -cosine_magnitude : cosine_magnitude;
    assign sine_signed = negate_sine ? -sine_magnitude : sine_magnitude;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cosine <= '0;
            cosine_plus_sine <= '0;
            cosine_minus_sine <= '0;
        end else begin
            cosine <= cosine_signed;
            cosine_plus_sine <= 18'(cosine_signed) + 18'(sine_signed);
            cosine_minus_sine <= 18'(cosine_signed) - 18'(sine_signed);
        end
    end

    // re = c (x + y) - y (c - s), im = c (x + y) - x (c + s)
    logic signed [15:0] sample_re;
    logic signed [15:0] sample_im;
    logic signed [16:0] sample_sum;
    logic signed [33:0] common;
    logic signed [33:0] im_term;
    logic signed [33:0] re_term;

    assign sample_re = sample[31:16];
    assign sample_im = sample[15:0];
    assign sample_sum = 17'(sample_re) + 17'(sample_im);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            common <= '0;
            im_term <= '0;
            re_term <= '0;
        end else begin
            common <= cosine * sample_sum;
            im_term <= sample_im * cosine_minus_sine;
            re_term <= sample_re * cosine_plus_sine;
        end
    end

    logic signed [32:0] sum_re;
    logic signed [32:0] sum_im;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_re <= '0;
            sum_im <= '0;
        end else begin
            sum_re <= 33'(common - im_term);
            sum_im <= 33'(common - re_term);
        end
    end

    // rounding, saturated after the register for the search and the transform
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turned <= '0;
            product_re <= '0;
            product_im <= '0;
        end else begin
            turned <= {round_15(sum_re), round_15(sum_im)};
            product_re <= sum_re;
            product_im <= sum_im;
        end
    end

    assign rotated = {saturate_16(turned[33:17]), saturate_16(turned[16:0])};

endmodule
