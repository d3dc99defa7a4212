module drx_resamp_lane (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              load,
    input  logic [5:0]        phase,
    input  logic [7:0][31:0]  taps,
    output logic [31:0]       result
);

    logic [7:0][15:0]        coefficient_q;
    logic [7:0][23:0]        high_re;
    logic [7:0][23:0]        high_im;
    logic [7:0][23:0]        low_re;
    logic [7:0][23:0]        low_im;
    logic signed [34:0]      sum_re;
    logic signed [34:0]      sum_im;
    logic signed [34:0]      total_re;
    logic signed [34:0]      total_im;

    function automatic logic [127:0] coefficients(input logic [5:0] index);
        case (index)
            6'd0: coefficients = {16'h0000, 16'h04f3, 16'hf783, 16'h0b5f, 16'h7056, 16'h0b5f, 16'hf783, 16'h04f3};
            6'd1: coefficients = {16'hfdf7, 16'h0543, 16'hf6be, 16'h0d5a, 16'h7214, 16'h09cb, 16'hf804, 16'h04cb};
            6'd2: coefficients = {16'hfde5, 16'h057d, 16'hf61a, 16'h0f32, 16'h720a, 16'h0814, 16'hf8a6, 16'h048e};
            6'd3: coefficients = {16'hfdd5, 16'h05b7, 16'hf578, 16'h1115, 16'h71e5, 16'h0669, 16'hf948, 16'h0451};
            6'd4: coefficients = {16'hfdc5, 16'h05ef, 16'hf4d6, 16'h1301, 16'h71b1, 16'h04c8, 16'hf9ea, 16'h0412};
            6'd5: coefficients = {16'hfdb5, 16'h0625, 16'hf437, 16'h14f7, 16'h7168, 16'h0332, 16'hfa8b, 16'h03d3};
            6'd6: coefficients = {16'hfda7, 16'h0659, 16'hf399, 16'h16f5, 16'h710c, 16'h01a8, 16'hfb2a, 16'h0394};
            6'd7: coefficients = {16'hfd9a, 16'h068b, 16'hf2fe, 16'h18fc, 16'h7099, 16'h002a, 16'hfbc9, 16'h0355};
            6'd8: coefficients = {16'hfd8d, 16'h06bb, 16'hf266, 16'h1b0a, 16'h7015, 16'hfeb8, 16'hfc66, 16'h0315};
            6'd9: coefficients = {16'hfd82, 16'h06e9, 16'hf1d1, 16'h1d20, 16'h6f7b, 16'hfd52, 16'hfd01, 16'h02d6};
            6'd10: coefficients = {16'hfd78, 16'h0713, 16'hf140, 16'h1f3c, 16'h6ed0, 16'hfbf9, 16'hfd99, 16'h0297};
            6'd11: coefficients = {16'hfd6f, 16'h073b, 16'hf0b2, 16'h215f, 16'h6e11, 16'hfaac, 16'hfe30, 16'h0258};
            6'd12: coefficients = {16'hfd68, 16'h0760, 16'hf02a, 16'h2387, 16'h6d3e, 16'hf96d, 16'hfec3, 16'h0219};
            6'd13: coefficients = {16'hfd62, 16'h0782, 16'hefa6, 16'h25b4, 16'h6c58, 16'hf83b, 16'hff54, 16'h01db};
            6'd14: coefficients = {16'hfd5d, 16'h07a1, 16'hef27, 16'h27e5, 16'h6b61, 16'hf716, 16'hffe1, 16'h019e};
            6'd15: coefficients = {16'hfd5a, 16'h07bc, 16'heeae, 16'h2a1a, 16'h6a56, 16'hf5ff, 16'h006b, 16'h0162};
            6'd16: coefficients = {16'hfd59, 16'h07d3, 16'hee3c, 16'h2c52, 16'h6939, 16'hf4f5, 16'h00f1, 16'h0127};
            6'd17: coefficients = {16'hfd59, 16'h07e7, 16'hedd0, 16'h2e8c, 16'h6809, 16'hf3fa, 16'h0174, 16'h00ed};
            6'd18: coefficients = {16'hfd5b, 16'h07f6, 16'hed6b, 16'h30c8, 16'h66cb, 16'hf30b, 16'h01f2, 16'h00b4};
            6'd19: coefficients = {16'hfd5f, 16'h0802, 16'hed0e, 16'h3305, 16'h6579, 16'hf22b, 16'h026c, 16'h007c};
            6'd20: coefficients = {16'hfd64, 16'h0809, 16'hecb8, 16'h3542, 16'h6418, 16'hf159, 16'h02e2, 16'h0046};
            6'd21: coefficients = {16'hfd6c, 16'h080b, 16'hec6b, 16'h377f, 16'h62a7, 16'hf094, 16'h0353, 16'h0011};
            6'd22: coefficients = {16'hfd75, 16'h080a, 16'hec26, 16'h39bb, 16'h6124, 16'hefde, 16'h03c0, 16'hffde};
            6'd23: coefficients = {16'hfd80, 16'h0803, 16'hebea, 16'h3bf5, 16'h5f94, 16'hef35, 16'h0428, 16'hffad};
            6'd24: coefficients = {16'hfd8e, 16'h07f8, 16'hebb8, 16'h3e2c, 16'h5df4, 16'hee9a, 16'h048b, 16'hff7d};
            6'd25: coefficients = {16'hfd9d, 16'h07e8, 16'heb8f, 16'h4060, 16'h5c48, 16'hee0c, 16'h04e9, 16'hff4f};
            6'd26: coefficients = {16'hfdae, 16'h07d3, 16'heb71, 16'h4290, 16'h5a8d, 16'hed8d, 16'h0542, 16'hff22};
            6'd27: coefficients = {16'hfdc2, 16'h07b9, 16'heb5d, 16'h44bb, 16'h58c5, 16'hed1a, 16'h0596, 16'hfef8};
            6'd28: coefficients = {16'hfdd7, 16'h079a, 16'heb54, 16'h46e0, 16'h56f2, 16'hecb5, 16'h05e4, 16'hfed0};
            6'd29: coefficients = {16'hfdef, 16'h0776, 16'heb56, 16'h4900, 16'h5511, 16'hec5d, 16'h062d, 16'hfeaa};
            6'd30: coefficients = {16'hfe09, 16'h074c, 16'heb64, 16'h4b18, 16'h5327, 16'hec12, 16'h0671, 16'hfe85};
            6'd31: coefficients = {16'hfe25, 16'h071e, 16'heb7d, 16'h4d29, 16'h5130, 16'hebd4, 16'h06b0, 16'hfe63};
            6'd32: coefficients = {16'hfe43, 16'h06e9, 16'heba3, 16'h4f31, 16'h4f31, 16'heba3, 16'h06e9, 16'hfe43};
            6'd33: coefficients = {16'hfe63, 16'h06b0, 16'hebd4, 16'h5130, 16'h4d29, 16'heb7d, 16'h071e, 16'hfe25};
            6'd34: coefficients = {16'hfe85, 16'h0671, 16'hec12, 16'h5327, 16'h4b18, 16'heb64, 16'h074c, 16'hfe09};
            6'd35: coefficients = {16'hfeaa, 16'h062d, 16'hec5d, 16'h5511, 16'h4900, 16'heb56, 16'h0776, 16'hfdef};
            6'd36: coefficients = {16'hfed0, 16'h05e4, 16'hecb5, 16'h56f2, 16'h46e0, 16'heb54, 16'h079a, 16'hfdd7};
            6'd37: coefficients = {16'hfef8, 16'h0596, 16'hed1a, 16'h58c5, 16'h44bb, 16'heb5d, 16'h07b9, 16'hfdc2};
            6'd38: coefficients = {16'hff22, 16'h0542, 16'hed8d, 16'h5a8d, 16'h4290, 16'heb71, 16'h07d3, 16'hfdae};
            6'd39: coefficients = {16'hff4f, 16'h04e9, 16'hee0c, 16'h5c48, 16'h4060, 16'heb8f, 16'h07e8, 16'hfd9d};
            6'd40: coefficients = {16'hff7d, 16'h048b, 16'hee9a, 16'h5df4, 16'h3e2c, 16'hebb8, 16'h07f8, 16'hfd8e};
            6'd41: coefficients = {16'hffad, 16'h0428, 16'hef35, 16'h5f94, 16'h3bf5, 16'hebea, 16'h0803, 16'hfd80};
            6'd42: coefficients = {16'hffde, 16'h03c0, 16'hefde, 16'h6124, 16'h39bb, 16'hec26, 16'h080a, 16'hfd75};
            6'd43: coefficients = {16'h0011, 16'h0353, 16'hf094, 16'h62a7, 16'h377f, 16'hec6b, 16'h080b, 16'hfd6c};
            6'd44: coefficients = {16'h0046, 16'h02e2, 16'hf159, 16'h6418, 16'h3542, 16'hecb8, 16'h0809, 16'hfd64};
            6'd45: coefficients = {16'h007c, 16'h026c, 16'hf22b, 16'h6579, 16'h3305, 16'hed0e, 16'h0802, 16'hfd5f};
            6'd46: coefficients = {16'h00b4, 16'h01f2, 16'hf30b, 16'h66cb, 16'h30c8, 16'hed6b, 16'h07f6, 16'hfd5b};
            6'd47: coefficients = {16'h00ed, 16'h0174, 16'hf3fa, 16'h6809, 16'h2e8c, 16'hedd0, 16'h07e7, 16'hfd59};
            6'd48: coefficients = {16'h0127, 16'h00f1, 16'hf4f5, 16'h6939, 16'h2c52, 16'hee3c, 16'h07d3, 16'hfd59};
            6'd49: coefficients = {16'h0162, 16'h006b, 16'hf5ff, 16'h6a56, 16'h2a1a, 16'heeae, 16'h07bc, 16'hfd5a};
            6'd50: coefficients = {16'h019e, 16'hffe1, 16'hf716, 16'h6b61, 16'h27e5, 16'hef27, 16'h07a1, 16'hfd5d};
            6'd51: coefficients = {16'h01db, 16'hff54, 16'hf83b, 16'h6c58, 16'h25b4, 16'hefa6, 16'h0782, 16'hfd62};
            6'd52: coefficients = {16'h0219, 16'hfec3, 16'hf96d, 16'h6d3e, 16'h2387, 16'hf02a, 16'h0760, 16'hfd68};
            6'd53: coefficients = {16'h0258, 16'hfe30, 16'hfaac, 16'h6e11, 16'h215f, 16'hf0b2, 16'h073b, 16'hfd6f};
            6'd54: coefficients = {16'h0297, 16'hfd99, 16'hfbf9, 16'h6ed0, 16'h1f3c, 16'hf140, 16'h0713, 16'hfd78};
            6'd55: coefficients = {16'h02d6, 16'hfd01, 16'hfd52, 16'h6f7b, 16'h1d20, 16'hf1d1, 16'h06e9, 16'hfd82};
            6'd56: coefficients = {16'h0315, 16'hfc66, 16'hfeb8, 16'h7015, 16'h1b0a, 16'hf266, 16'h06bb, 16'hfd8d};
            6'd57: coefficients = {16'h0355, 16'hfbc9, 16'h002a, 16'h7099, 16'h18fc, 16'hf2fe, 16'h068b, 16'hfd9a};
            6'd58: coefficients = {16'h0394, 16'hfb2a, 16'h01a8, 16'h710c, 16'h16f5, 16'hf399, 16'h0659, 16'hfda7};
            6'd59: coefficients = {16'h03d3, 16'hfa8b, 16'h0332, 16'h7168, 16'h14f7, 16'hf437, 16'h0625, 16'hfdb5};
            6'd60: coefficients = {16'h0412, 16'hf9ea, 16'h04c8, 16'h71b1, 16'h1301, 16'hf4d6, 16'h05ef, 16'hfdc5};
            6'd61: coefficients = {16'h0451, 16'hf948, 16'h0669, 16'h71e5, 16'h1115, 16'hf578, 16'h05b7, 16'hfdd5};
            6'd62: coefficients = {16'h048e, 16'hf8a6, 16'h0814, 16'h720a, 16'h0f32, 16'hf61a, 16'h057d, 16'hfde5};
            6'd63: coefficients = {16'h04cb, 16'hf804, 16'h09cb, 16'h7214, 16'h0d5a, 16'hf6be, 16'h0543, 16'hfdf7};
            default: coefficients = '0;
        endcase
    endfunction

    function automatic logic [15:0] round_saturate(input logic signed [34:0] value);
        logic signed [20:0] rounded;
        rounded = {value[34], value[34:15]} + {20'd0, value[14] & ((|value[13:0]) | value[15])};
        if (rounded > 21'sd32767) begin
            round_saturate = 16'h7fff;
        end else if (rounded < -21'sd32768) begin
            round_saturate = 16'h8000;
        end else begin
            round_saturate = rounded[15:0];
        end
    endfunction

    // coefficients, taken with the loop step
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coefficient_q <= '0;
        end else if (load) begin
            coefficient_q <= coefficients(phase);
        end
    end

    // half products, by the signed high and the unsigned low byte of the coefficient
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            high_re <= '0;
            high_im <= '0;
            low_re <= '0;
            low_im <= '0;
        end else begin
            for (int i = 0; i < 8; i++) begin
                high_re[i] <= 24'($signed(taps[i][31:16]) * $signed(coefficient_q[i][15:8]));
                high_im[i] <= 24'($signed(taps[i][15:0]) * $signed(coefficient_q[i][15:8]));
                low_re[i] <= 24'($signed(taps[i][31:16]) * $signed({1'b0, coefficient_q[i][7:0]}));
                low_im[i] <= 24'($signed(taps[i][15:0]) * $signed({1'b0, coefficient_q[i][7:0]}));
            end
        end
    end

    // sums
    always_comb begin
        total_re = '0;
        total_im = '0;
        for (int i = 0; i < 8; i++) begin
            total_re = total_re + (35'($signed(high_re[i])) <<< 8) + 35'($signed(low_re[i]));
            total_im = total_im + (35'($signed(high_im[i])) <<< 8) + 35'($signed(low_im[i]));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_re <= '0;
            sum_im <= '0;
        end else begin
            sum_re <= total_re;
            sum_im <= total_im;
        end
    end

    // rounding
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result <= '0;
        end else begin
            result <= {round_saturate(sum_re), round_saturate(sum_im)};
        end
    end

endmodule
