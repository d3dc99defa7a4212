module drx_fft_butterfly (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [31:0]        top,
    input  logic signed [32:0] bottom_re,
    input  logic signed [32:0] bottom_im,
    input  logic               halve,
    output logic [31:0]        sum,
    output logic [31:0]        difference
);

    function automatic logic [15:0] narrow(input logic signed [33:0] value, input logic halve_value);
        logic signed [18:0] quotient;
        logic signed [19:0] rounded;
        logic               round_up;
        if (halve_value) begin
            quotient = {value[33], value[33:16]};
            round_up = value[15] & ((|value[14:0]) | value[16]);
        end else begin
            quotient = value[33:15];
            round_up = value[14] & ((|value[13:0]) | value[15]);
        end
        rounded = quotient + 20'($signed({1'b0, round_up}));
        if (rounded > 20'sd32767) begin
            narrow = 16'h7fff;
        end else if (rounded < -20'sd32768) begin
            narrow = 16'h8000;
        end else begin
            narrow = rounded[15:0];
        end
    endfunction

    // 2^15 a +- p
    logic signed [15:0] top_re;
    logic signed [15:0] top_im;
    logic signed [33:0] scaled_re;
    logic signed [33:0] scaled_im;

    assign top_re = top[31:16];
    assign top_im = top[15:0];
    assign scaled_re = 34'(top_re) <<< 15;
    assign scaled_im = 34'(top_im) <<< 15;

    logic signed [33:0] sum_re;
    logic signed [33:0] sum_im;
    logic signed [33:0] difference_re;
    logic signed [33:0] difference_im;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_re <= '0;
            sum_im <= '0;
            difference_re <= '0;
            difference_im <= '0;
        end else begin
            sum_re <= scaled_re + 34'(bottom_re);
            sum_im <= scaled_im + 34'(bottom_im);
            difference_re <= scaled_re - 34'(bottom_re);
            difference_im <= scaled_im - 34'(bottom_im);
        end
    end

    // rounding, registered by the write request
    assign sum = {narrow(sum_re, halve), narrow(sum_im, halve)};
    assign difference = {narrow(difference_re, halve), narrow(difference_im, halve)};

endmodule
