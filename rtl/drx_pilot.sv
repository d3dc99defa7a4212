module drx_pilot #(
    parameter int ICI_STAGES = 3
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    input  logic        first,
    input  logic        final_block,
    output logic        fd1_free,
    output logic        done,
    output logic [3:0]  block_exp,

    output logic        fd1_a_men,
    output logic        fd1_a_wen,
    output logic [8:0]  fd1_a_addr,
    output logic [31:0] fd1_a_wdata,
    input  logic [31:0] fd1_a_rdata,

    output logic        fd1_b_men,
    output logic        fd1_b_wen,
    output logic [8:0]  fd1_b_addr,
    output logic [31:0] fd1_b_wdata,
    input  logic [31:0] fd1_b_rdata,

    output logic        ch0_men,
    output logic        ch0_wen,
    output logic [7:0]  ch0_addr,
    output logic [63:0] ch0_wdata,
    input  logic [63:0] ch0_rdata,
    output logic        ch1_men,
    output logic        ch1_wen,
    output logic [7:0]  ch1_addr,
    output logic [63:0] ch1_wdata,
    input  logic [63:0] ch1_rdata,

    input  logic        advance,

    output logic        out_valid,
    output logic [8:0]  out_k,
    output logic [1:0]  out_kind,
    output logic        out_ext,
    output logic        out_last,
    output logic        out_final,
    output logic [3:0]  out_exp,
    output logic [31:0] out_y,
    output logic [31:0] out_h,
    output logic [31:0] out_g,
    output logic [3:0]  out_d
);

    localparam int WRAP = 3 * ICI_STAGES;
    localparam int ITEMS = 512 + 2 * WRAP;
    localparam int SLOTS = 5;

    localparam logic [1:0] KIND_DATA = 2'd0;
    localparam logic [1:0] KIND_PILOT = 2'd1;
    localparam logic [1:0] KIND_NULL = 2'd2;

    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] LINEAR = 3'd1;
    localparam logic [2:0] STREAM = 3'd2;
    localparam logic [2:0] MEASURE = 3'd3;
    localparam logic [2:0] WIDE = 3'd4;

    localparam logic [9:0] MEASURE_LAST = 10'd205;
    localparam logic [9:0] LINEAR_LAST = 10'd522;
    localparam logic [7:0] WIDE_LAST_FRAME = 8'd129;
    localparam logic [3:0] WIDE_LAST_BEAT = 4'd8;

    localparam logic signed [15:0] EIGHTH = 16'sd23170;

    logic [2:0]  state;
    logic [9:0]  count;
    logic [95:0] slot [SLOTS];
    logic [7:0]  frame;
    logic [3:0]  beat;
    logic        first_q;
    logic        final_q;

    // pilot signs {re negative, im negative} of p_i
    function automatic logic [1:0] pilot_sign(input logic [6:0] index);
        case (index)
            7'd6, 7'd9, 7'd12, 7'd13, 7'd15, 7'd18, 7'd20, 7'd21, 7'd23, 7'd25,
            7'd26, 7'd33, 7'd36, 7'd39, 7'd42, 7'd43, 7'd47, 7'd51, 7'd58, 7'd60,
            7'd61, 7'd62, 7'd63, 7'd91, 7'd94, 7'd101, 7'd104, 7'd108, 7'd113, 7'd116,
            7'd117, 7'd119: pilot_sign = 2'b01;
            7'd3, 7'd10, 7'd17, 7'd22, 7'd30, 7'd31, 7'd38, 7'd40, 7'd44, 7'd48,
            7'd53, 7'd55, 7'd57, 7'd59, 7'd70, 7'd76, 7'd77, 7'd82, 7'd84, 7'd88,
            7'd89, 7'd90, 7'd98, 7'd100, 7'd105, 7'd106, 7'd110, 7'd114, 7'd115, 7'd124,
            7'd125, 7'd126: pilot_sign = 2'b10;
            7'd0, 7'd1, 7'd2, 7'd16, 7'd24, 7'd28, 7'd29, 7'd34, 7'd41, 7'd45,
            7'd46, 7'd50, 7'd54, 7'd56, 7'd64, 7'd65, 7'd66, 7'd73, 7'd79, 7'd80,
            7'd85, 7'd87, 7'd92, 7'd93, 7'd97, 7'd103, 7'd107, 7'd109, 7'd111, 7'd118,
            7'd120, 7'd122, 7'd127: pilot_sign = 2'b11;
            default: pilot_sign = 2'b00;
        endcase
    endfunction

    function automatic logic [1:0] kind_of(input logic [3:0] k);
        if (k[1:0] == 2'd0) begin
            kind_of = KIND_PILOT;
        end else if (k == 4'd2) begin
            kind_of = KIND_NULL;
        end else begin
            kind_of = KIND_DATA;
        end
    endfunction

    function automatic logic signed [17:0] signed_part(input logic [15:0] value, input logic negative);
        logic signed [17:0] wide;
        wide = {{2{value[15]}}, value};
        signed_part = negative ? -wide : wide;
    endfunction

    function automatic logic [15:0] halve(input logic signed [17:0] value);
        logic signed [17:0] rounded;
        rounded = value >>> 1;
        rounded = rounded + {17'd0, value[0] & value[1]};
        halve = rounded > 18'sd32767 ? 16'h7fff : rounded[15:0];
    endfunction

    function automatic logic [31:0] pilot_value(input logic [31:0] word, input logic [1:0] sign);
        pilot_value[31:16] = halve(signed_part(word[31:16], sign[1]) + signed_part(word[15:0], sign[0]));
        pilot_value[15:0] = halve(signed_part(word[15:0], sign[1]) - signed_part(word[31:16], sign[0]));
    endfunction

    function automatic logic [15:0] interpolate(input logic [15:0] low, input logic [15:0] high, input logic [1:0] r);
        logic signed [17:0] a;
        logic signed [17:0] b;
        logic signed [17:0] sum;
        logic               up;
        a = {{2{low[15]}}, low};
        b = {{2{high[15]}}, high};
        case (r)
            2'd0:    sum = a <<< 2;
            2'd1:    sum = (a <<< 1) + a + b;
            2'd2:    sum = (a <<< 1) + (b <<< 1);
            default: sum = a + (b <<< 1) + b;
        endcase
        up = sum[1] & (sum[0] | sum[2]);
        interpolate = sum[17:2] + 16'(up);
    endfunction

    function automatic logic [15:0] difference(input logic [15:0] current, input logic [15:0] previous);
        logic signed [16:0] diff;
        diff = {current[15], current} - {previous[15], previous};
        if (diff > 17'sd32767) begin
            difference = 16'h7fff;
        end else if (diff < -17'sd32768) begin
            difference = 16'h8000;
        end else begin
            difference = diff[15:0];
        end
    endfunction

    function automatic logic [3:0] exponent(input logic [38:0] sum);
        exponent = 4'd0;
        for (int i = 19; i < 34; i++) begin
            if (sum[i]) begin
                exponent = 4'(i - 18);
            end
        end
        if (sum[38:34] != '0) begin
            exponent = 4'd15;
        end
    endfunction

    function automatic logic sum_negative(input logic signed [31:0] a, input logic signed [31:0] b, input logic subtract);
        sum_negative = subtract ? 33'(a) < 33'(b) : 33'(a) < -33'(b);
    endfunction

    function automatic logic [1:0] sign_code(input logic negative);
        sign_code = negative ? 2'b11 : 2'b01;
    endfunction

    // quarter turns of pilot i, (3 i mod 8) / 2
    function automatic logic [1:0] quarters(input logic [2:0] index);
        logic [2:0] eighths;
        eighths = 3'(index * 3'd3);
        quarters = eighths[2:1];
    endfunction

    function automatic logic [33:0] quarter_turn(input logic [31:0] value, input logic [1:0] turns);
        logic signed [16:0] re;
        logic signed [16:0] im;
        re = 17'($signed(value[31:16]));
        im = 17'($signed(value[15:0]));
        case (turns)
            2'd0:    quarter_turn = {re, im};
            2'd1:    quarter_turn = {-im, re};
            2'd2:    quarter_turn = {-re, -im};
            default: quarter_turn = {im, -re};
        endcase
    endfunction

    function automatic logic signed [16:0] narrow_turn(input logic signed [35:0] value);
        logic signed [21:0] quotient;
        logic               up;
        up = value[14] & ((|value[13:0]) | value[15]);
        quotient = 22'(value >>> 15) + 22'(up);
        if (quotient > 22'sd65535) begin
            narrow_turn = 17'sd65535;
        end else if (quotient < -22'sd65536) begin
            narrow_turn = -17'sd65536;
        end else begin
            narrow_turn = quotient[16:0];
        end
    endfunction

    function automatic logic signed [19:0] narrow_weighted(input logic signed [39:0] value);
        logic signed [27:0] quotient;
        logic               up;
        up = value[12] & ((|value[11:0]) | value[13]);
        quotient = 28'(value >>> 13) + 28'(up);
        if (quotient > 28'sd524287) begin
            narrow_weighted = 20'sd524287;
        end else if (quotient < -28'sd524288) begin
            narrow_weighted = -20'sd524288;
        end else begin
            narrow_weighted = quotient[19:0];
        end
    endfunction

    function automatic logic [15:0] narrow_channel(input logic signed [36:0] value);
        logic signed [20:0] quotient;
        logic               up;
        up = value[16] & ((|value[15:0]) | value[17]);
        quotient = 21'(value >>> 17) + 21'(up);
        if (quotient > 21'sd32767) begin
            narrow_channel = 16'h7fff;
        end else if (quotient < -21'sd32768) begin
            narrow_channel = 16'h8000;
        end else begin
            narrow_channel = quotient[15:0];
        end
    endfunction

    // weights of taps p and 7 - p, phase 1 plus and minus phase 3, and phase 2
    function automatic logic signed [15:0] weight_sum(input logic [1:0] pair);
        case (pair)
            2'd0:    weight_sum = -16'sd781;
            2'd1:    weight_sum = 16'sd1885;
            2'd2:    weight_sum = -16'sd4335;
            default: weight_sum = 16'sd19398;
        endcase
    endfunction

    function automatic logic signed [15:0] weight_difference(input logic [1:0] pair);
        case (pair)
            2'd0:    weight_difference = -16'sd7;
            2'd1:    weight_difference = 16'sd117;
            2'd2:    weight_difference = -16'sd633;
            default: weight_difference = 16'sd9600;
        endcase
    endfunction

    function automatic logic signed [15:0] weight_middle(input logic [1:0] pair);
        case (pair)
            2'd0:    weight_middle = -16'sd548;
            2'd1:    weight_middle = 16'sd1314;
            2'd2:    weight_middle = -16'sd2968;
            default: weight_middle = 16'sd10244;
        endcase
    endfunction

    // cos and sin of 2 pi m / 32 with 15 fraction bits; the turn back never
    // uses a multiple of 8, where the table would need 2^15
    function automatic logic signed [15:0] cosine(input logic [4:0] m);
        logic [2:0] offset;
        logic signed [15:0] magnitude;
        offset = m[3] ? 3'(4'd8 - {1'b0, m[2:0]}) : m[2:0];
        case (offset)
            3'd1:    magnitude = 16'sd32138;
            3'd2:    magnitude = 16'sd30274;
            3'd3:    magnitude = 16'sd27246;
            3'd4:    magnitude = 16'sd23170;
            3'd5:    magnitude = 16'sd18205;
            3'd6:    magnitude = 16'sd12540;
            3'd7:    magnitude = 16'sd6393;
            default: magnitude = 16'sd0;
        endcase
        cosine = (m[4] ^ m[3]) ? -magnitude : magnitude;
    endfunction

    function automatic logic signed [15:0] sine(input logic [4:0] m);
        sine = cosine(5'(m - 5'd8));
    endfunction

    function automatic logic [1:0] turn_pair_of(input logic [3:0] at);
        case (at)
            4'd1, 4'd2:  turn_pair_of = 2'd0;
            4'd5, 4'd6:  turn_pair_of = 2'd1;
            4'd7, 4'd8:  turn_pair_of = 2'd2;
            4'd9, 4'd10: turn_pair_of = 2'd3;
            default:     turn_pair_of = 2'd0;
        endcase
    endfunction

    function automatic logic [1:0] fir_pair_of(input logic [3:0] at);
        case (at)
            4'd0, 4'd1: fir_pair_of = 2'd3;
            4'd5, 4'd6: fir_pair_of = 2'd0;
            4'd7, 4'd8: fir_pair_of = 2'd1;
            default:    fir_pair_of = 2'd2;
        endcase
    endfunction

    function automatic logic [1:0] back_r_of(input logic [3:0] at);
        case (at)
            4'd2:    back_r_of = 2'd2;
            4'd3:    back_r_of = 2'd1;
            default: back_r_of = 2'd3;
        endcase
    endfunction

    // quarter turns of the odd pilot of pair p of group g, and whether it is the first
    function automatic logic [2:0] odd_turns_of(input logic [2:0] group_low, input logic [1:0] pair);
        logic [2:0] first_index;
        logic [2:0] second_index;
        first_index = 3'(group_low - 3'd3 + {1'b0, pair});
        second_index = 3'(group_low + 3'd4 - {1'b0, pair});
        odd_turns_of = {first_index[0], quarters(first_index[0] ? first_index : second_index)};
    endfunction

    // measure pass: lag products, then pilot powers, then the switch
    logic        measuring;
    logic        widening;
    logic        measure_read_a;
    logic        measure_read_b;
    logic [8:0]  measure_addr_a;
    logic [8:0]  measure_addr_b;
    logic        measure_capture_a;
    logic        measure_capture_b;
    logic        measure_shift;
    logic        measure_pair;
    logic        measure_lag;
    logic        measure_power;
    logic [5:0]  read_pair;
    logic        null_step;
    logic [2:0]  wide_flags;

    logic        estimating;

    assign measuring = state == MEASURE;
    assign widening = state == WIDE;
    assign estimating = measuring || widening || state == LINEAR;

    assign read_pair = 6'(count - 10'd129);

    assign measure_read_a = measuring && count <= 10'd192;
    assign measure_read_b = measuring && ((count <= 10'd62 && !count[0]) || count >= 10'd129) && count <= 10'd192;
    assign measure_addr_a = count <= 10'd128 ? {count[6:0], 2'b00} : {read_pair, 3'b000};
    assign measure_addr_b = count <= 10'd62 ? {count[5:1], 4'b0010} : {read_pair, 3'b100};
    assign measure_capture_a = measuring && count >= 10'd4 && count <= 10'd196;
    assign measure_capture_b = measuring && ((count >= 10'd4 && count <= 10'd66 && !count[0]) || count >= 10'd133) && count <= 10'd196;
    assign measure_shift = measuring && count >= 10'd5 && count <= 10'd133;
    assign measure_pair = measuring && count >= 10'd134 && count <= 10'd197;

    // wide pass, 11 beats a group g = frame - 1, pair p holding pilots
    // g - 3 + p and g + 4 - p; the last pair and the turn back of g - 1 fall
    // in beats 0 to 4 of the next frame, so the accumulators are read before
    // the first products of g reach them
    logic [6:0]  group;
    logic [6:0]  previous_group;
    logic        wide_read;
    logic [1:0]  wide_read_pair;
    logic [6:0]  wide_read_group;
    logic        wide_capture;
    logic        wide_load;
    logic        turn_load;
    logic [1:0]  turn_pair;
    logic        sum_step;
    logic        difference_step;
    logic        back_step;
    logic        channel_valid;

    assign group = 7'(frame - 8'd1);
    assign previous_group = 7'(frame - 8'd2);
    assign channel_valid = frame >= 8'd2;

    always_comb begin
        wide_read = 1'b0;
        wide_read_pair = 2'd0;
        wide_read_group = group;
        case (beat)
            4'd1: begin wide_read = 1'b1; wide_read_pair = 2'd2; end
            4'd3: begin wide_read = 1'b1; wide_read_pair = 2'd3; end
            4'd6: begin wide_read = frame <= 8'd128; wide_read_pair = 2'd0; wide_read_group = 7'(frame); end
            4'd10: begin wide_read = frame <= 8'd128; wide_read_pair = 2'd1; wide_read_group = 7'(frame); end
            default: ;
        endcase
        wide_read = wide_read && widening;

        wide_capture = widening && (beat == 4'd3 || beat == 4'd5 || beat == 4'd7 || beat == 4'd10);

        wide_load = widening && (beat == 4'd0 || beat == 4'd4 || beat == 4'd6 || beat == 4'd8);

        turn_pair = turn_pair_of(beat);
        turn_load = widening && (beat == 4'd2 || beat == 4'd6 || beat == 4'd8 || beat == 4'd10);
    end

    // the product selects and the wide pass's coefficients are registered a
    // cycle ahead, which keeps the decode of the counters off the product paths
    logic        next_wide;
    logic [3:0]  next_beat;
    logic [7:0]  next_frame;
    logic [2:0]  next_odd_turns;
    logic        next_odd_is_a;
    logic signed [15:0] next_coefficient_re;
    logic signed [15:0] next_coefficient_im;
    logic signed [15:0] coefficient_re;
    logic signed [15:0] coefficient_im;
    logic        odd_swap;
    logic [1:0]  eighth_negative;
    logic [1:0]  back_r;
    logic        odd_first;
    logic        null_real;

    assign next_wide = widening ? !(frame == WIDE_LAST_FRAME && beat == WIDE_LAST_BEAT)
                                : measuring && count == MEASURE_LAST && &wide_flags;
    assign next_beat = widening ? (beat == 4'd10 ? 4'd0 : beat + 4'd1) : 4'd6;
    assign next_frame = widening ? frame + 8'(beat == 4'd10) : 8'd0;
    assign next_odd_turns = odd_turns_of(3'(next_frame - 8'd1), turn_pair_of(next_beat));
    assign next_odd_is_a = turn_load ? odd_is_a : turned_odd_is_a;

    always_comb begin
        case (next_beat)
            4'd2, 4'd3, 4'd4: begin
                next_coefficient_re = cosine(5'({3'(next_frame - 8'd2), 2'b00} * 5'd3 + {3'd0, back_r_of(next_beat)} * 5'd3));
                next_coefficient_im = sine(5'({3'(next_frame - 8'd2), 2'b00} * 5'd3 + {3'd0, back_r_of(next_beat)} * 5'd3));
            end
            4'd0, 4'd6, 4'd8, 4'd10: begin
                next_coefficient_re = weight_sum(fir_pair_of(next_beat));
                next_coefficient_im = weight_middle(fir_pair_of(next_beat));
            end
            default: begin
                next_coefficient_re = next_odd_is_a ? weight_difference(fir_pair_of(next_beat))
                                                    : -weight_difference(fir_pair_of(next_beat));
                next_coefficient_im = next_coefficient_re;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            measure_lag <= 1'b0;
            measure_power <= 1'b0;
            null_step <= 1'b0;
            sum_step <= 1'b0;
            difference_step <= 1'b0;
            back_step <= 1'b0;
            odd_swap <= 1'b0;
            eighth_negative <= '0;
            back_r <= '0;
            odd_first <= 1'b0;
            null_real <= 1'b0;
        end else begin
            measure_lag <= measuring && count >= 10'd6 && count <= 10'd133;
            measure_power <= measuring && count >= 10'd134 && count <= 10'd197;
            null_step <= measuring && count >= 10'd4 && count <= 10'd67;
            sum_step <= next_wide && (next_beat == 4'd0 || next_beat == 4'd6 || next_beat == 4'd8 || next_beat == 4'd10);
            difference_step <= next_wide && (next_beat == 4'd1 || next_beat == 4'd5 || next_beat == 4'd7 || next_beat == 4'd9);
            back_step <= next_wide && next_beat >= 4'd2 && next_beat <= 4'd4;
            odd_swap <= next_odd_turns[0];
            eighth_negative[0] <= next_odd_turns[1:0] == 2'd1 || next_odd_turns[1:0] == 2'd2;
            eighth_negative[1] <= next_odd_turns[1];
            back_r <= back_r_of(next_beat);
            odd_first <= next_odd_turns[2];
            null_real <= !count[0];
        end
    end

    // pilot reads and values
    logic [8:0]  read_k;
    logic [1:0]  phase;
    logic [8:0]  write_k;
    logic        pilot_request;
    logic        pilot_return;
    logic        pilot_load;
    logic        old_request;
    logic        interpolate_step;
    logic        write_request;

    logic [6:0]  load_index_a;
    logic [6:0]  load_index_b;
    logic [6:0]  read_index_a;
    logic [6:0]  read_index_b;

    logic [31:0] fd1_q;
    logic [31:0] fd1_b_q;
    logic [31:0] pilot_low;
    logic [31:0] pilot_high;
    logic [31:0] old_q;
    logic [31:0] h_q;
    logic [31:0] g_next;
    logic [15:0] square_in;
    logic [31:0] square;
    logic        square_valid;
    logic [38:0] nulls;

    assign read_k = 9'(count - 10'd6);
    assign phase = 2'(count - 10'd10);
    assign write_k = 9'(count - 10'd11);
    assign pilot_request = state == LINEAR && count[1:0] == 2'd0 && count <= 10'd512;
    assign pilot_return = state == LINEAR && count[1:0] == 2'd0 && count >= 10'd4 && count <= 10'd516;
    assign pilot_load = state == LINEAR && count[1:0] == 2'd1 && count >= 10'd5 && count <= 10'd517;
    assign old_request = state == LINEAR && count >= 10'd6 && count <= 10'd517;
    assign interpolate_step = state == LINEAR && count >= 10'd10 && count <= 10'd521;
    assign write_request = state == LINEAR && count >= 10'd11 && count <= LINEAR_LAST;


    assign read_index_a = 7'(wide_read_group - 7'd3 + 7'(wide_read_pair));
    assign read_index_b = 7'(wide_read_group + 7'd4 - 7'(wide_read_pair));

    // the signs of the pilots loaded in the next cycle are looked up a cycle
    // ahead, which keeps the index arithmetic off the pilot value's adders
    logic [9:0]  next_count;
    logic [1:0]  next_load_pair;
    logic [1:0]  sign_a;
    logic [1:0]  sign_b;

    assign next_count = count + 10'd1;

    always_comb begin
        case (next_beat)
            4'd4: next_load_pair = 2'd1;
            4'd6: next_load_pair = 2'd2;
            4'd8: next_load_pair = 2'd3;
            default: next_load_pair = 2'd0;
        endcase
        if (next_wide) begin
            load_index_a = 7'(next_frame - 8'd4 + 8'(next_load_pair));
            load_index_b = 7'(next_frame + 8'd3 - 8'(next_load_pair));
        end else if (measuring) begin
            load_index_a = next_count >= 10'd134 ? {6'(next_count - 10'd134), 1'b0} : 7'(next_count - 10'd5);
            load_index_b = {6'(next_count - 10'd134), 1'b1};
        end else begin
            load_index_a = 7'((next_count - 10'd5) >> 2);
            load_index_b = load_index_a;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sign_a <= '0;
            sign_b <= '0;
        end else begin
            sign_a <= pilot_sign(load_index_a);
            sign_b <= pilot_sign(load_index_b);
        end
    end

    assign g_next[31:16] = first_q ? 16'd0 : difference(h_q[31:16], old_q[31:16]);
    assign g_next[15:0] = first_q ? 16'd0 : difference(h_q[15:0], old_q[15:0]);

    assign square_in = null_real ? fd1_b_q[31:16] : fd1_b_q[15:0];

    // shared products, the head's four multipliers and the estimate's own
    // registers; a complex pair of operands gives ar br, ai bi, ai br and ar bi
    logic signed [19:0] operand_a_re;
    logic signed [19:0] operand_a_im;
    logic signed [15:0] operand_b_re;
    logic signed [15:0] operand_b_im;
    logic signed [19:0] mul_a [4];
    logic signed [15:0] mul_b [4];
    logic signed [35:0] mul_p [4];
    logic signed [34:0] product [4];

    // turn of the odd pilot of a pair, (re' - im', re' + im') by 23,170
    logic        odd_is_a;
    logic [31:0] odd_value;
    logic [31:0] even_value;
    logic [1:0]  even_turns;
    logic [2:0]  pair_low_index;
    logic signed [17:0] odd_difference;
    logic signed [17:0] odd_sum;

    logic signed [16:0] turned_odd_re;
    logic signed [16:0] turned_odd_im;
    logic signed [16:0] turned_even_re;
    logic signed [16:0] turned_even_im;
    logic               turned_odd_is_a;
    logic signed [17:0] pair_sum_re;
    logic signed [17:0] pair_sum_im;
    logic signed [17:0] pair_difference_re;
    logic signed [17:0] pair_difference_im;

    logic signed [39:0] acc [6];
    logic signed [44:0] acc_wide [6];
    logic signed [39:0] weighted_source_re;
    logic signed [39:0] weighted_source_im;

    assign pair_low_index = 3'(group[2:0] - 3'd3 + {1'b0, turn_pair});
    assign odd_is_a = pair_low_index[0];
    assign odd_value = odd_first ? pilot_high : pilot_low;
    assign even_value = odd_is_a ? pilot_low : pilot_high;
    assign even_turns = quarters(odd_is_a ? 3'(group[2:0] + 3'd4 - {1'b0, turn_pair}) : pair_low_index);
    assign odd_difference = 18'($signed(odd_value[31:16])) - 18'($signed(odd_value[15:0]));
    assign odd_sum = 18'($signed(odd_value[31:16])) + 18'($signed(odd_value[15:0]));

    assign pair_sum_re = 18'(turned_odd_re) + 18'(turned_even_re);
    assign pair_sum_im = 18'(turned_odd_im) + 18'(turned_even_im);
    assign pair_difference_re = 18'(turned_odd_re) - 18'(turned_even_re);
    assign pair_difference_im = 18'(turned_odd_im) - 18'(turned_even_im);

    // turn back, W of r = 2 from the middle sums, r = 1 and 3 from the outer ones
    always_comb begin
        case (back_r)
            2'd2: begin
                weighted_source_re = acc[4];
                weighted_source_im = acc[5];
            end
            2'd1: begin
                weighted_source_re = acc[0];
                weighted_source_im = acc[1];
            end
            default: begin
                weighted_source_re = acc[2];
                weighted_source_im = acc[3];
            end
        endcase
    end


    logic [95:0] taken_data;

    always_comb begin
        // head: y by h
        operand_a_re = 20'($signed(taken_data[95:80]));
        operand_a_im = 20'($signed(taken_data[79:64]));
        operand_b_re = $signed(taken_data[63:48]);
        operand_b_im = $signed(taken_data[47:32]);
        if (measure_lag || measure_power) begin
            operand_a_re = 20'($signed(pilot_high[31:16]));
            operand_a_im = 20'($signed(pilot_high[15:0]));
            operand_b_re = measure_power ? $signed(pilot_high[31:16]) : $signed(pilot_low[31:16]);
            operand_b_im = measure_power ? $signed(pilot_high[15:0]) : $signed(pilot_low[15:0]);
        end else if (back_step) begin
            operand_a_re = narrow_weighted(weighted_source_re);
            operand_a_im = narrow_weighted(weighted_source_im);
            operand_b_re = coefficient_re;
            operand_b_im = coefficient_im;
        end else if (sum_step) begin
            operand_a_re = 20'(pair_sum_re);
            operand_a_im = 20'(pair_sum_im);
            operand_b_re = coefficient_re;
            operand_b_im = coefficient_im;
        end else if (difference_step) begin
            operand_a_re = 20'(pair_difference_im);
            operand_a_im = 20'(pair_difference_re);
            operand_b_re = coefficient_re;
            operand_b_im = coefficient_im;
        end

        mul_a[0] = operand_a_re;
        mul_b[0] = operand_b_re;
        mul_a[1] = operand_a_im;
        mul_b[1] = operand_b_im;
        mul_a[2] = operand_a_im;
        mul_b[2] = operand_b_re;
        mul_a[3] = operand_a_re;
        mul_b[3] = operand_b_im;

        // second pilot of a power step, and the turn of the odd pilot
        if (measure_power) begin
            mul_a[2] = 20'($signed(pilot_low[31:16]));
            mul_b[2] = $signed(pilot_low[31:16]);
            mul_a[3] = 20'($signed(pilot_low[15:0]));
            mul_b[3] = $signed(pilot_low[15:0]);
        end
        if (difference_step) begin
            mul_a[0] = 20'(odd_swap ? odd_sum : odd_difference);
            mul_a[1] = 20'(odd_swap ? odd_difference : odd_sum);
            mul_b[0] = eighth_negative[0] ? -EIGHTH : EIGHTH;
            mul_b[1] = eighth_negative[1] ? -EIGHTH : EIGHTH;
        end

        for (int i = 0; i < 4; i++) begin
            mul_p[i] = mul_a[i] * mul_b[i];
        end
    end

    // accumulators, one adder each, for the measures and then for
    // 2 W1, 2 W3 and 2 W2 (re, im) and the turned-back channel
    logic        acc_load [6];
    logic        acc_clear [6];
    logic        acc_subtract [6];
    logic signed [44:0] acc_base [6];
    logic signed [44:0] acc_addend [6];
    logic signed [44:0] acc_sum [6];

    always_comb begin
        for (int i = 0; i < 6; i++) begin
            acc_load[i] = 1'b0;
            acc_clear[i] = 1'b0;
            acc_subtract[i] = 1'b0;
            acc_base[i] = acc_wide[i];
            acc_addend[i] = 45'(product[i % 4]);
        end

        if (measuring) begin
            if (count >= 10'd8 && count <= 10'd135) begin
                for (int i = 0; i < 4; i++) begin
                    acc_load[i] = 1'b1;
                    acc_clear[i] = count == 10'd8;
                end
            end
            if (count >= 10'd136 && count <= 10'd199) begin
                acc_load[1] = 1'b1;
                acc_load[3] = 1'b1;
                acc_load[4] = 1'b1;
                acc_load[5] = 1'b1;
                acc_addend[1] = 45'(product[0]);
                acc_addend[3] = 45'(product[1]);
                acc_addend[4] = 45'(product[2]);
                acc_addend[5] = 45'(product[3]);
                acc_clear[1] = count == 10'd136;
                acc_clear[3] = count == 10'd136;
                acc_clear[4] = count == 10'd136;
                acc_clear[5] = count == 10'd136;
            end
            if (count == 10'd136) begin
                acc_load[0] = 1'b1;
                acc_load[2] = 1'b1;
                acc_addend[0] = acc[1];
                acc_addend[2] = acc[3];
                acc_subtract[2] = 1'b1;
            end
            if (count == 10'd200) begin
                acc_load[1] = 1'b1;
                acc_load[4] = 1'b1;
                acc_addend[1] = acc[3];
                acc_addend[4] = acc[5];
            end
            if (count == 10'd201) begin
                acc_load[4] = 1'b1;
                acc_addend[4] = acc[1];
            end

            // switch terms 10 Re(R) - 9 A and 10 Im(R) + A
            if (count == 10'd137) begin
                acc_load[0] = 1'b1;
                acc_load[2] = 1'b1;
                acc_addend[0] = acc_wide[0] <<< 2;
                acc_addend[2] = acc_wide[2] <<< 2;
            end
            if (count == 10'd138) begin
                acc_base[0] = acc_wide[0] <<< 1;
                acc_base[2] = acc_wide[2] <<< 1;
            end
            if (count == 10'd202) begin
                acc_load[0] = 1'b1;
                acc_load[2] = 1'b1;
                acc_subtract[0] = 1'b1;
                acc_addend[0] = acc_wide[4] <<< 3;
                acc_addend[2] = acc_wide[4];
            end
            if (count == 10'd203) begin
                acc_load[0] = 1'b1;
                acc_subtract[0] = 1'b1;
                acc_addend[0] = acc_wide[4];
            end
        end

        if (widening) begin
            case (beat)
                4'd1, 4'd7, 4'd9, 4'd0: begin
                    for (int i = 0; i < 6; i++) begin
                        acc_load[i] = 1'b1;
                    end
                    acc_addend[0] = 45'(product[0]);
                    acc_addend[1] = 45'(product[2]);
                    acc_addend[2] = 45'(product[0]);
                    acc_addend[3] = 45'(product[2]);
                    acc_addend[4] = 45'(product[3]) <<< 1;
                    acc_addend[5] = 45'(product[1]) <<< 1;
                    acc_clear[4] = beat == 4'd7;
                    acc_clear[5] = beat == 4'd7;
                end
                4'd2, 4'd6, 4'd8, 4'd10: begin
                    for (int i = 0; i < 4; i++) begin
                        acc_load[i] = 1'b1;
                        acc_clear[i] = beat == 4'd6;
                    end
                    acc_addend[0] = 45'(product[2]);
                    acc_addend[1] = 45'(product[3]);
                    acc_addend[2] = 45'(product[2]);
                    acc_addend[3] = 45'(product[3]);
                    acc_subtract[2] = 1'b1;
                    acc_subtract[3] = 1'b1;
                end
                4'd3, 4'd4, 4'd5: begin
                    // the middle sums are spent, so they take the turned-back channel
                    acc_load[4] = 1'b1;
                    acc_load[5] = 1'b1;
                    acc_base[4] = 45'(product[0]);
                    acc_base[5] = 45'(product[2]);
                    acc_addend[4] = 45'(product[1]);
                    acc_addend[5] = 45'(product[3]);
                    acc_subtract[5] = 1'b1;
                end
                default: ;
            endcase
        end

        // an accumulator that is not loaded adds zero, which is cheaper than a load enable
        for (int i = 0; i < 6; i++) begin
            acc_sum[i] = (acc_clear[i] ? 45'sd0 : acc_base[i])
                         + (acc_load[i] ? (acc_subtract[i] ? ~acc_addend[i] : acc_addend[i]) : 45'sd0)
                         + 45'(acc_load[i] & acc_subtract[i]);
        end
    end

    // the read buffer is empty while the estimate runs, so it holds the
    // accumulators, the coefficients, the turned pilots, port B's read data
    // and the pilot values
    always_comb begin
        for (int i = 0; i < 3; i++) begin
            acc[2 * i] = slot[i][39:0];
            acc[2 * i + 1] = slot[i][79:40];
        end
        for (int i = 0; i < 6; i++) begin
            acc_wide[i] = 45'(acc[i]);
        end
        acc_wide[0] = {slot[2][84:80], acc[0]};
        acc_wide[2] = {slot[2][89:85], acc[2]};
    end

    assign coefficient_re = slot[0][95:80];
    assign coefficient_im = slot[1][95:80];
    assign {turned_odd_is_a, turned_odd_re, turned_odd_im, turned_even_re, turned_even_im} = slot[3][68:0];
    assign fd1_b_q = slot[4][31:0];
    assign {pilot_high, pilot_low} = slot[4][95:32];

    // loaded every cycle; only the estimate reads them
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 4; i++) begin
                product[i] <= '0;
            end
        end else begin
            for (int i = 0; i < 4; i++) begin
                product[i] <= mul_p[i][34:0];
            end
        end
    end

    logic [31:0] pilot_next_a;

    assign pilot_next_a = pilot_value(fd1_q, sign_a);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fd1_q <= '0;
            old_q <= '0;
            h_q <= '0;
            square <= '0;
            square_valid <= 1'b0;
            nulls <= '0;
            block_exp <= '0;
            wide_flags <= '0;
        end else begin
            if (pilot_return || measure_capture_a || wide_capture) begin
                fd1_q <= fd1_a_rdata;
            end


            if (interpolate_step) begin
                h_q[31:16] <= interpolate(pilot_low[31:16], pilot_high[31:16], phase);
                h_q[15:0] <= interpolate(pilot_low[15:0], pilot_high[15:0], phase);
                old_q <= phase[0] ? ch1_rdata[63:32] : ch0_rdata[63:32];
            end else if (widening && beat >= 4'd4 && beat <= 4'd7) begin
                h_q <= beat == 4'd7 ? pilot_high : {narrow_channel(37'(acc[4])), narrow_channel(37'(acc[5]))};
                old_q <= (beat == 4'd5 || beat == 4'd6) ? ch1_rdata[63:32] : ch0_rdata[63:32];
            end

            // null energy on the squarer
            square_valid <= null_step;
            if (null_step) begin
                square <= $signed(square_in) * $signed(square_in);
            end
            if (start) begin
                nulls <= '0;
            end else if (square_valid) begin
                nulls <= nulls + 39'(square);
            end

            if (measuring && count == 10'd202) begin
                block_exp <= exponent(acc[4][38:0]);
            end
            if (measuring && count == 10'd204) begin
                wide_flags[0] <= acc_wide[0] < 0;
                wide_flags[1] <= acc_wide[2] > 0;
                wide_flags[2] <= {nulls, 3'b000} < {3'b000, acc[4][38:0]};
            end

        end
    end

    // stream reads
    logic [9:0]  issued;
    logic [9:0]  taken;
    logic [2:0]  pending;
    logic [2:0]  fill;
    logic [2:0]  write_slot;
    logic [2:0]  read_slot;
    logic        pop;
    logic        issue;
    logic        stream_end;
    logic        out_end;
    logic [8:0]  issue_k;
    logic [3:0]  land;
    logic [3:0]  land_odd;
    logic        land_last;

    // reads run ahead of advance; a read is issued only while the five slots can
    // take it, which covers the four reads in flight plus the item taken next
    assign pop = state == STREAM && taken < 10'(ITEMS) && advance && fill != 3'd0;
    assign issue = state == STREAM && issued < 10'(ITEMS) && (pending < 3'(SLOTS) || pop);
    assign issue_k = issued[8:0] - 9'(WRAP);

    // the head stays busy until its last item has moved on, so the next block
    // always follows at least three empty positions
    assign stream_end = advance && out_valid && out_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            count <= '0;
            frame <= '0;
            beat <= '0;
            first_q <= 1'b0;
            final_q <= 1'b0;
            issued <= '0;
            taken <= '0;
            pending <= '0;
            fill <= '0;
            write_slot <= '0;
            read_slot <= '0;
            land <= '0;
            land_odd <= '0;
            land_last <= 1'b0;
            fd1_free <= 1'b0;
            for (int i = 0; i < SLOTS; i++) begin
                slot[i] <= '0;
            end
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= MEASURE;
                        first_q <= first;
                        final_q <= final_block;
                        count <= '0;
                    end
                end
                MEASURE: begin
                    count <= count + 10'd1;
                    if (count == MEASURE_LAST) begin
                        count <= '0;
                        frame <= '0;
                        beat <= 4'd6;
                        state <= &wide_flags ? WIDE : LINEAR;
                    end
                end
                LINEAR: begin
                    count <= count + 10'd1;
                    if (count == LINEAR_LAST) begin
                        state <= STREAM;
                        issued <= '0;
                        taken <= '0;
                    end
                end
                WIDE: begin
                    beat <= beat == 4'd10 ? 4'd0 : beat + 4'd1;
                    frame <= frame + 8'(beat == 4'd10);
                    if (frame == WIDE_LAST_FRAME && beat == WIDE_LAST_BEAT) begin
                        state <= STREAM;
                        issued <= '0;
                        taken <= '0;
                    end
                end
                STREAM: begin
                    if (stream_end) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase

            if (issue) begin
                issued <= issued + 10'd1;
            end
            if (pop) begin
                taken <= taken + 10'd1;
            end
            pending <= pending + 3'(issue) - 3'(pop);

            land <= {land[2:0], issue};
            land_odd <= {land_odd[2:0], issue_k[0]};
            land_last <= issue && issued == 10'(ITEMS - 1);
            fd1_free <= land_last;

            if (land[3]) begin
                slot[write_slot] <= {fd1_a_rdata, land_odd[3] ? ch1_rdata : ch0_rdata};
                write_slot <= write_slot == 3'(SLOTS - 1) ? 3'd0 : write_slot + 3'd1;
            end else if (estimating) begin
                if (pilot_load || measure_shift || measure_pair || wide_load) begin
                    slot[4][95:32] <= {pilot_next_a,
                                       (measure_pair || wide_load) ? pilot_value(fd1_b_q, sign_b) : pilot_high};
                end
                for (int i = 0; i < 3; i++) begin
                    slot[i][79:0] <= {acc_sum[2 * i + 1][39:0], acc_sum[2 * i][39:0]};
                end
                slot[2][89:80] <= {acc_sum[2][44:40], acc_sum[0][44:40]};
                slot[0][95:80] <= next_coefficient_re;
                slot[1][95:80] <= next_coefficient_im;
                if (turn_load) begin
                    slot[3][68:0] <= {odd_is_a, narrow_turn(36'(product[0])), narrow_turn(36'(product[1])),
                                      quarter_turn(even_value, even_turns)};
                end
                if (measure_capture_b || wide_capture) begin
                    slot[4][31:0] <= fd1_b_rdata;
                end
            end
            if (pop) begin
                read_slot <= read_slot == 3'(SLOTS - 1) ? 3'd0 : read_slot + 3'd1;
            end
            fill <= fill + 3'(land[3]) - 3'(pop);
        end
    end

    // request bundles
    logic [1:0] bank_read;
    logic [1:0] bank_write;
    logic [1:0] bank_stream;
    logic [8:0] bank_read_k;
    logic [8:0] bank_write_k;
    logic [1:0] wide_read_r;
    logic [1:0] wide_write_r;

    // the wide pass reads Hprev five cycles before the write, as the linear one
    always_comb begin
        case (beat)
            4'd0: wide_read_r = 2'd2;
            4'd1: wide_read_r = 2'd1;
            4'd2: wide_read_r = 2'd3;
            default: wide_read_r = 2'd0;
        endcase
        case (beat)
            4'd5: wide_write_r = 2'd2;
            4'd6: wide_write_r = 2'd1;
            4'd7: wide_write_r = 2'd3;
            default: wide_write_r = 2'd0;
        endcase
    end

    always_comb begin
        bank_read = '0;
        bank_write = '0;
        bank_stream = '0;
        bank_read_k = read_k;
        bank_write_k = write_k;
        if (widening) begin
            bank_read_k = {previous_group, wide_read_r};
            bank_write_k = {previous_group, wide_write_r};
        end
        if (old_request || (widening && channel_valid && beat <= 4'd3)) begin
            bank_read[bank_read_k[0]] = 1'b1;
        end
        if (write_request || (widening && channel_valid && beat >= 4'd5 && beat <= 4'd8)) begin
            bank_write[bank_write_k[0]] = 1'b1;
        end
        if (issue) begin
            bank_stream[issue_k[0]] = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fd1_a_men <= 1'b0;
            fd1_a_addr <= '0;
            fd1_b_men <= 1'b0;
            fd1_b_addr <= '0;
            ch0_men <= 1'b0;
            ch0_wen <= 1'b0;
            ch0_addr <= '0;
            ch0_wdata <= '0;
            ch1_men <= 1'b0;
            ch1_wen <= 1'b0;
            ch1_addr <= '0;
            ch1_wdata <= '0;
        end else begin
            fd1_a_men <= pilot_request | measure_read_a | wide_read | issue;
            if (pilot_request) begin
                fd1_a_addr <= count[8:0];
            end else if (measure_read_a) begin
                fd1_a_addr <= measure_addr_a;
            end else if (wide_read) begin
                fd1_a_addr <= {read_index_a, 2'b00};
            end else begin
                fd1_a_addr <= issue ? issue_k : 9'd0;
            end

            fd1_b_men <= measure_read_b | wide_read;
            if (measure_read_b) begin
                fd1_b_addr <= measure_addr_b;
            end else begin
                fd1_b_addr <= wide_read ? {read_index_b, 2'b00} : 9'd0;
            end

            ch0_men <= bank_read[0] | bank_write[0] | bank_stream[0];
            ch0_wen <= bank_write[0];
            ch0_addr <= bank_read[0] ? bank_read_k[8:1] : bank_write[0] ? bank_write_k[8:1] : bank_stream[0] ? issue_k[8:1] : 8'd0;
            ch0_wdata <= bank_write[0] ? {h_q, g_next} : 64'd0;

            ch1_men <= bank_read[1] | bank_write[1] | bank_stream[1];
            ch1_wen <= bank_write[1];
            ch1_addr <= bank_read[1] ? bank_read_k[8:1] : bank_write[1] ? bank_write_k[8:1] : bank_stream[1] ? issue_k[8:1] : 8'd0;
            ch1_wdata <= bank_write[1] ? {h_q, g_next} : 64'd0;
        end
    end

    assign fd1_a_wen = 1'b0;
    assign fd1_a_wdata = '0;
    assign fd1_b_wen = 1'b0;
    assign fd1_b_wdata = '0;

    // head pipeline, shifting on advance
    logic        taken_valid;
    logic [8:0]  taken_k;
    logic        taken_ext;
    logic        taken_last;
    logic        taken_end;
    logic [8:0]  pop_k;

    logic        product_valid;
    logic [8:0]  product_k;
    logic        product_ext;
    logic        product_last;
    logic        product_end;
    logic [95:0] product_data;
    logic signed [31:0] product_rr;
    logic signed [31:0] product_ii;
    logic signed [31:0] product_ir;
    logic signed [31:0] product_ri;

    logic [1:0]  pilot_code;

    assign pop_k = taken[8:0] - 9'(WRAP);
    assign pilot_code = pilot_sign(product_k[8:2]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken_valid <= 1'b0;
            taken_k <= '0;
            taken_ext <= 1'b0;
            taken_last <= 1'b0;
            taken_end <= 1'b0;
            taken_data <= '0;
            product_valid <= 1'b0;
            product_k <= '0;
            product_ext <= 1'b0;
            product_last <= 1'b0;
            product_end <= 1'b0;
            product_data <= '0;
            product_rr <= '0;
            product_ii <= '0;
            product_ir <= '0;
            product_ri <= '0;
            out_valid <= 1'b0;
            out_k <= '0;
            out_kind <= '0;
            out_ext <= 1'b0;
            out_last <= 1'b0;
            out_final <= 1'b0;
            out_exp <= '0;
            out_y <= '0;
            out_h <= '0;
            out_g <= '0;
            out_d <= '0;
            out_end <= 1'b0;
        end else if (advance) begin
            taken_valid <= pop;
            taken_k <= pop_k;
            taken_ext <= taken < 10'(WRAP) || taken >= 10'(512 + WRAP);
            taken_last <= taken == 10'(511 + WRAP);
            taken_end <= taken == 10'(ITEMS - 1);
            taken_data <= pop ? slot[read_slot] : 96'd0;

            product_valid <= taken_valid;
            product_k <= taken_k;
            product_ext <= taken_ext;
            product_last <= taken_last;
            product_end <= taken_end;
            product_data <= taken_data;
            // the estimate borrows the multipliers, and the head's products
            // must stay as the empty stream left them
            if (!estimating) begin
                product_rr <= mul_p[0][31:0];
                product_ii <= mul_p[1][31:0];
                product_ir <= mul_p[2][31:0];
                product_ri <= mul_p[3][31:0];
            end

            out_valid <= product_valid;
            out_k <= product_k;
            out_kind <= kind_of(product_k[3:0]);
            out_ext <= product_ext;
            out_last <= product_last;
            out_final <= final_q;
            out_exp <= block_exp;
            out_y <= product_data[95:64];
            out_h <= product_data[63:32];
            out_g <= product_data[31:0];
            out_end <= product_end;
            case (kind_of(product_k[3:0]))
                KIND_DATA: out_d <= {sign_code(sum_negative(product_rr, product_ii, 1'b0)), sign_code(sum_negative(product_ir, product_ri, 1'b1))};
                KIND_PILOT: out_d <= {sign_code(pilot_code[1]), sign_code(pilot_code[0])};
                default: out_d <= 4'd0;
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else begin
            done <= stream_end;
        end
    end

endmodule
