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
    localparam logic [2:0] SOLVE = 3'd5;

    localparam logic [9:0] MEASURE_LAST = 10'd395;
    localparam logic [9:0] SOLVE_LAST = 10'd136;
    localparam logic [9:0] LINEAR_LAST = 10'd522;
    localparam logic [7:0] WIDE_LAST_FRAME = 8'd136;
    localparam logic [3:0] WIDE_LAST_BEAT = 4'd3;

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

    // rhe((4 low + r (high - low)) / 4), which lies between the two pilots
    function automatic logic [15:0] interpolate(input logic [15:0] low, input logic [15:0] high,
                                                input logic [1:0] r);
        logic signed [16:0] step;
        logic signed [19:0] sum;
        logic signed [17:0] rounded;
        step = {high[15], high} - {low[15], low};
        case (r)
            2'd0:    sum = {{2{low[15]}}, low, 2'b00};
            2'd1:    sum = {{2{low[15]}}, low, 2'b00} + 20'(step);
            2'd2:    sum = {{2{low[15]}}, low, 2'b00} + (20'(step) <<< 1);
            default: sum = {{2{low[15]}}, low, 2'b00} + (20'(step) <<< 1) + 20'(step);
        endcase
        rounded = sum[19:2] + 18'(sum[1] & (sum[0] | sum[2]));
        interpolate = rounded[15:0];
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

    // rhe by 2^15 to 17 bits, by 2^12 to 20 bits, and by 2^17 and 2^14 to
    // 16 bits; the increment covers the kept bits only, and the bits above
    // them decide the saturation
    function automatic logic [16:0] narrow_turn(input logic signed [44:0] value);
        logic        up;
        logic [16:0] kept;
        up = value[14] & ((|value[13:0]) | value[15]);
        kept = value[31:15];
        if (value[44:31] != {14{value[44]}}) begin
            narrow_turn = value[44] ? 17'h10000 : 17'h0ffff;
        end else if (kept == 17'h0ffff && up) begin
            narrow_turn = 17'h0ffff;
        end else begin
            narrow_turn = kept + 17'(up);
        end
    endfunction

    function automatic logic signed [19:0] narrow_weighted(input logic signed [44:0] value);
        logic        up;
        logic [19:0] kept;
        up = value[11] & ((|value[10:0]) | value[12]);
        kept = value[31:12];
        if (value[44:31] != {14{value[44]}}) begin
            narrow_weighted = value[44] ? 20'h80000 : 20'h7ffff;
        end else if (kept == 20'h7ffff && up) begin
            narrow_weighted = 20'h7ffff;
        end else begin
            narrow_weighted = kept + 20'(up);
        end
    endfunction

    // (quotient + 1) / 2 with the numerator's sign, saturated to 16 bits;
    // bit 17 of the quotient stands for every larger value
    function automatic logic [15:0] coefficient(input logic [17:0] quotient, input logic negative);
        logic [16:0] magnitude;
        magnitude = 17'(quotient[16:1]) + 17'(quotient[0]);
        if (quotient[17] || magnitude[16:15] != 2'd0) begin
            coefficient = negative ? 16'h8000 : 16'h7fff;
        end else begin
            coefficient = negative ? -magnitude[15:0] : magnitude[15:0];
        end
    endfunction

    function automatic logic [39:0] halve_sum(input logic [39:0] value);
        halve_sum = {value[39], value[39:1]};
    endfunction

    // pilots read for the continuation, 62 and 63 forward, then 65 and 64
    // backward, as {read, index}
    function automatic logic [7:0] edge_read(input logic [9:0] at);
        case (at)
            10'd102: edge_read = {1'b1, 7'd62};
            10'd103: edge_read = {1'b1, 7'd63};
            10'd118: edge_read = {1'b1, 7'd65};
            10'd119: edge_read = {1'b1, 7'd64};
            default: edge_read = 8'd0;
        endcase
    endfunction

    function automatic logic [15:0] narrow_channel(input logic signed [44:0] value);
        logic        up;
        logic [15:0] kept;
        up = value[16] & ((|value[15:0]) | value[17]);
        kept = value[32:17];
        if (value[44:32] != {13{value[44]}}) begin
            narrow_channel = value[44] ? 16'h8000 : 16'h7fff;
        end else if (kept == 16'h7fff && up) begin
            narrow_channel = 16'h7fff;
        end else begin
            narrow_channel = kept + 16'(up);
        end
    endfunction

    function automatic logic [15:0] narrow_prediction(input logic signed [44:0] value);
        logic        up;
        logic [15:0] kept;
        up = value[13] & ((|value[12:0]) | value[14]);
        kept = value[29:14];
        if (value[44:29] != {16{value[44]}}) begin
            narrow_prediction = value[44] ? 16'h8000 : 16'h7fff;
        end else if (kept == 16'h7fff && up) begin
            narrow_prediction = 16'h7fff;
        end else begin
            narrow_prediction = kept + 16'(up);
        end
    endfunction

    // least-squares weights of phase 1 (phase 3 reversed) and phase 2
    function automatic logic signed [15:0] phase_one(input logic [2:0] t);
        case (t)
            3'd0:    phase_one = -16'sd394;
            3'd1:    phase_one = 16'sd1001;
            3'd2:    phase_one = -16'sd2484;
            3'd3:    phase_one = 16'sd14499;
            3'd4:    phase_one = 16'sd4899;
            3'd5:    phase_one = -16'sd1851;
            3'd6:    phase_one = 16'sd884;
            default: phase_one = -16'sd387;
        endcase
    endfunction

    function automatic logic signed [15:0] phase_two(input logic [1:0] t);
        case (t)
            2'd0:    phase_two = -16'sd548;
            2'd1:    phase_two = 16'sd1314;
            2'd2:    phase_two = -16'sd2968;
            default: phase_two = 16'sd10244;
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

    // estimate state, kept in the read buffer while no stream runs
    logic [479:0] est;
    logic [479:0] est_next;

    assign est = {slot[4], slot[3], slot[2], slot[1], slot[0]};

    logic signed [44:0] acc_re;
    logic signed [44:0] acc_im;
    logic [33:0]        window [8];
    logic signed [19:0] w1_re;
    logic signed [19:0] w3_re;
    logic signed [19:0] w1_im;
    logic signed [19:0] w3_im;
    logic [31:0]        group_pilot;
    logic [31:0]        pilot_low;
    logic [31:0]        pilot_high;
    logic [38:0]        power;
    logic [31:0]        fd1_b_q;

    assign acc_re = est[44:0];
    assign acc_im = est[89:45];
    always_comb begin
        for (int t = 0; t < 8; t++) begin
            window[t] = est[90 + 34 * t +: 34];
        end
    end
    assign w1_re = est[381:362];
    assign w3_re = est[401:382];
    assign w1_im = est[421:402];
    assign w3_im = est[441:422];
    assign group_pilot = est[473:442];

    // the passes without a window reuse its bits
    assign pilot_low = est[393:362];
    assign pilot_high = est[425:394];
    assign power = est[128:90];
    assign fd1_b_q = est[160:129];

    // prediction coefficients: the lag sums, then the divider; c1 and c2
    // take the fields of the two pilots before, pilot_low and pilot_high
    logic [39:0] lag_two_re;
    logic [39:0] lag_two_im;
    logic [39:0] lag_one_re;
    logic [39:0] lag_one_im;
    logic [28:0] determinant;
    logic        singular;
    logic [31:0] remainder;
    logic [17:0] quotient;
    logic        numerator_negative;

    assign lag_two_re = est[200:161];
    assign lag_two_im = est[240:201];
    assign lag_one_re = est[280:241];
    assign lag_one_im = est[320:281];
    assign determinant = est[349:321];
    assign singular = est[350];
    assign remainder = est[160:129];
    assign quotient = est[443:426];
    assign numerator_negative = est[444];

    logic        measuring;
    logic        solving;
    logic        widening;
    logic        estimating;

    assign measuring = state == MEASURE;
    assign solving = state == SOLVE;
    assign widening = state == WIDE;
    assign estimating = measuring || solving || widening || state == LINEAR;

    // measure pass: pilot powers, then lag-two and lag-one products, then
    // the switch terms
    logic        measure_read_a;
    logic        measure_read_b;
    logic [8:0]  measure_addr_b;
    logic        measure_capture_a;
    logic        measure_capture_b;
    logic        measure_load;
    logic        lag_two_operands;
    logic        lag_one_operands;
    logic        null_step;
    logic        null_real;
    logic [2:0]  wide_flags;

    assign measure_read_a = measuring && count <= 10'd383;
    assign measure_read_b = measuring && count <= 10'd62 && !count[0];
    assign measure_addr_b = {count[5:1], 4'b0010};
    assign measure_capture_a = measuring && count >= 10'd4 && count <= 10'd387;
    assign measure_capture_b = measuring && count >= 10'd4 && count <= 10'd66 && !count[0];
    assign measure_load = measuring && count >= 10'd5 && count <= 10'd388;
    assign lag_two_operands = measuring && count >= 10'd133 && count <= 10'd260;
    assign lag_one_operands = measuring && count >= 10'd261;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            null_step <= 1'b0;
            null_real <= 1'b0;
        end else begin
            null_step <= measuring && count >= 10'd4 && count <= 10'd67;
            null_real <= !count[0];
        end
    end

    // wide pass: the groups run in frequency order, from pilot 64 at -4 kHz
    // to pilot 63, so that position n is pilot n xor 64; frame f of 16 beats
    // turns position f - 3 into the window, and the window then holds the
    // taps of position f - 8
    logic [3:0]  next_beat;
    logic [6:0]  turn_index;
    logic [6:0]  group;
    logic [6:0]  written_group;
    logic        wide_read;
    logic [6:0]  wide_read_index;
    logic        wide_capture;
    logic        group_valid;
    logic        written_valid;

    assign next_beat = 4'(beat + 4'd1);
    assign turn_index = 7'(frame - 8'd3) ^ 7'd64;
    assign group = 7'(frame - 8'd8) ^ 7'd64;
    assign written_group = 7'(frame - 8'd9) ^ 7'd64;
    assign group_valid = frame >= 8'd8 && frame <= 8'd135;
    assign written_valid = frame >= 8'd9;
    assign wide_read = widening && (beat == 4'd6 || beat == 4'd12) && frame <= 8'd135;
    assign wide_read_index = beat == 4'd6 ? turn_index : group;
    assign wide_capture = widening && (beat == 4'd10 || beat == 4'd0);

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

    logic [31:0] fd1_q;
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

    // k = 253 to 255, below the step between +4 and -4 kHz, take v64 in
    // place of pilot 64
    logic [31:0] pilot_edge;
    logic        edge_step;
    logic [31:0] pilot_upper;

    assign edge_step = count >= 10'd263 && count <= 10'd265;
    assign pilot_upper = edge_step ? pilot_edge : pilot_high;

    // the sign of a pilot is registered with its read data
    logic        fd1_capture;
    logic [6:0]  capture_index;
    logic [1:0]  sign_a;
    logic [31:0] pilot_next;
    logic        edge_request;
    logic        edge_capture;
    logic [7:0]  edge_requested;
    logic [7:0]  edge_returned;

    assign edge_requested = edge_read(count);
    assign edge_request = solving && edge_requested[7];
    assign edge_returned = edge_read(10'(count - 10'd4));
    assign edge_capture = solving && edge_returned[7];
    assign fd1_capture = pilot_return || measure_capture_a || wide_capture || edge_capture;

    always_comb begin
        if (widening) begin
            capture_index = beat == 4'd10 ? turn_index : written_group;
        end else if (solving) begin
            capture_index = edge_returned[6:0];
        end else if (measuring) begin
            capture_index = 7'(count - 10'd4);
        end else begin
            capture_index = 7'((count - 10'd4) >> 2);
        end
    end

    assign pilot_next = pilot_value(fd1_q, sign_a);

    // the other virtual pilots of the wide pass: u61 to u63 wait in the
    // window's first slots, v65 to v67 in the head's product item; the
    // continuation keeps its last value in slot 0 too
    logic [95:0] product_data;
    logic [31:0] turn_pilot;
    logic        predict_beat;

    assign predict_beat = solving && count >= 10'd108 && count <= 10'd133 && !count[1];

    always_comb begin
        turn_pilot = pilot_next;
        if ((widening && frame <= 8'd2) || predict_beat) begin
            turn_pilot = est[121:90];
        end else if (widening && frame >= 8'd131) begin
            case (turn_index[1:0])
                2'd0:    turn_pilot = pilot_edge;
                2'd1:    turn_pilot = product_data[95:64];
                2'd2:    turn_pilot = product_data[63:32];
                default: turn_pilot = product_data[31:0];
            endcase
        end
    end

    assign g_next[31:16] = first_q ? 16'd0 : difference(h_q[31:16], old_q[31:16]);
    assign g_next[15:0] = first_q ? 16'd0 : difference(h_q[15:0], old_q[15:0]);

    assign square_in = null_real ? fd1_b_q[31:16] : fd1_b_q[15:0];

    // the four shared multipliers take a 20-bit and a 16-bit complex operand,
    // registered in the head's taken item, and form ar br, ai bi, ai br and
    // ar bi into the head's product registers
    logic signed [19:0] operand_a_re;
    logic signed [19:0] operand_a_im;
    logic signed [15:0] operand_b_re;
    logic signed [15:0] operand_b_im;
    logic signed [19:0] mul_a [4];
    logic signed [15:0] mul_b [4];
    logic signed [35:0] mul_p [4];
    logic signed [34:0] product [4];
    logic signed [34:0] product_rr;
    logic signed [34:0] product_ii;
    logic signed [34:0] product_ir;
    logic signed [34:0] product_ri;
    logic [95:0]        taken_data;
    logic [3:0]         operand_top_re;
    logic [3:0]         operand_top_im;

    // taps p and 7 - p of the window
    logic [1:0]         tap;
    logic [33:0]        tap_low;
    logic [33:0]        tap_high;
    logic signed [17:0] tap_sum_re;
    logic signed [17:0] tap_sum_im;
    logic [1:0]         turn_quarters;
    logic signed [15:0] turn_step;
    logic [4:0]         back_m;
    logic               turn_double;

    assign tap = next_beat[1:0];
    assign tap_low = window[{1'b0, tap}];
    assign tap_high = window[3'd7 - {1'b0, tap}];
    assign tap_sum_re = 18'($signed(tap_low[33:17])) + 18'($signed(tap_high[33:17]));
    assign tap_sum_im = 18'($signed(tap_low[16:0])) + 18'($signed(tap_high[16:0]));
    assign turn_quarters = quarters(turn_index[2:0]);
    assign turn_step = turn_index[0] ? EIGHTH : 16'sd16384;
    assign turn_double = widening && !turn_index[0];
    assign back_m = 5'({group[2:0], 2'(next_beat - 4'd12)} * 5'd3);

    // solve operands: r and q are the lag sums scaled with A to 15 bits, and
    // b = a + a / 64 is the loaded power
    logic signed [14:0] r_re;
    logic signed [14:0] r_im;
    logic signed [14:0] q_re;
    logic signed [14:0] q_im;
    logic [14:0]        loaded_power;

    assign r_re = lag_one_re[14:0];
    assign r_im = lag_one_im[14:0];
    assign q_re = lag_two_re[14:0];
    assign q_im = lag_two_im[14:0];
    assign loaded_power = 15'(power[13:0]) + 15'(power[13:6]);

    always_comb begin
        // pilots straight from the read data, the even ones doubled for the turn
        operand_a_re = turn_double ? {{3{turn_pilot[31]}}, turn_pilot[31:16], 1'b0} : 20'($signed(turn_pilot[31:16]));
        operand_a_im = turn_double ? {{3{turn_pilot[15]}}, turn_pilot[15:0], 1'b0} : 20'($signed(turn_pilot[15:0]));
        operand_b_re = $signed(pilot_next[31:16]);
        operand_b_im = $signed(pilot_next[15:0]);
        if (lag_two_operands || (predict_beat && count[0])) begin
            operand_b_re = $signed(pilot_low[31:16]);
            operand_b_im = $signed(pilot_low[15:0]);
        end
        if (lag_one_operands || (predict_beat && !count[0])) begin
            operand_b_re = $signed(pilot_high[31:16]);
            operand_b_im = $signed(pilot_high[15:0]);
        end
        // the accumulators add in every cycle, so the products are zeroed
        // while the switch terms are formed; elsewhere outside the sweeps
        // their sums are cleared or not read
        if (measuring && count >= 10'd389) begin
            operand_b_re = 16'sd0;
            operand_b_im = 16'sd0;
        end

        // determinant and numerators; a step of the continuation takes the
        // older value from slot 0 by c2 while the newer one is written there,
        // and the newer one by c1 in the next cycle
        if (solving && !predict_beat) begin
            operand_a_re = 20'sd0;
            operand_a_im = 20'sd0;
            operand_b_re = 16'sd0;
            operand_b_im = 16'sd0;
            case (count)
                10'd25, 10'd49: begin
                    operand_a_re = 20'(r_re);
                    operand_a_im = 20'(r_im);
                    operand_b_re = -16'(r_re);
                    operand_b_im = 16'(r_im);
                end
                10'd26: begin
                    operand_a_re = 20'(loaded_power);
                    operand_b_re = 16'(loaded_power);
                end
                10'd27: begin
                    operand_a_re = 20'(r_re);
                    operand_a_im = 20'(r_im);
                    operand_b_re = 16'(loaded_power);
                end
                10'd28: begin
                    operand_a_re = 20'(q_re);
                    operand_a_im = 20'(q_im);
                    operand_b_re = -16'(r_re);
                    operand_b_im = 16'(r_im);
                end
                10'd48: begin
                    operand_a_re = 20'(q_re);
                    operand_a_im = 20'(q_im);
                    operand_b_re = 16'(loaded_power);
                end
                default: ;
            endcase
        end

        if (widening) begin
            case (next_beat[3:2])
                2'd0, 2'd1: begin
                    operand_a_re = 20'($signed(next_beat[2] ? tap_low[16:0] : tap_low[33:17]));
                    operand_a_im = 20'($signed(next_beat[2] ? tap_high[16:0] : tap_high[33:17]));
                    operand_b_re = phase_one({1'b0, tap});
                    operand_b_im = phase_one(3'd7 - {1'b0, tap});
                end
                2'd2: begin
                    operand_a_re = 20'(tap_sum_re);
                    operand_a_im = 20'(tap_sum_im);
                    operand_b_re = phase_two(tap);
                    operand_b_im = 16'sd0;
                end
                default: begin
                    // odd pilots by (1 + j) 23,170, even ones doubled by 16,384
                    case (next_beat[1:0])
                        2'd0: begin
                            case (turn_quarters)
                                2'd0: begin operand_b_re = turn_step; operand_b_im = turn_index[0] ? turn_step : 16'sd0; end
                                2'd1: begin operand_b_re = turn_index[0] ? -turn_step : 16'sd0; operand_b_im = turn_step; end
                                2'd2: begin operand_b_re = -turn_step; operand_b_im = turn_index[0] ? -turn_step : 16'sd0; end
                                default: begin operand_b_re = turn_index[0] ? turn_step : 16'sd0; operand_b_im = -turn_step; end
                            endcase
                        end
                        2'd1: begin
                            operand_a_re = w1_re;
                            operand_a_im = w1_im;
                            operand_b_re = cosine(back_m);
                            operand_b_im = -sine(back_m);
                        end
                        2'd2: begin
                            operand_a_re = narrow_weighted(acc_re);
                            operand_a_im = narrow_weighted(acc_im);
                            operand_b_re = cosine(back_m);
                            operand_b_im = -sine(back_m);
                        end
                        default: begin
                            operand_a_re = w3_re;
                            operand_a_im = w3_im;
                            operand_b_re = cosine(back_m);
                            operand_b_im = -sine(back_m);
                        end
                    endcase
                end
            endcase
        end
    end

    always_comb begin
        // the head's taken item y by h, or the estimate's own operands
        mul_a[0] = $signed({operand_top_re, taken_data[95:80]});
        mul_a[1] = $signed({operand_top_im, taken_data[79:64]});
        mul_b[0] = $signed(taken_data[63:48]);
        mul_b[1] = $signed(taken_data[47:32]);
        mul_a[2] = mul_a[1];
        mul_b[2] = mul_b[0];
        mul_a[3] = mul_a[0];
        mul_b[3] = mul_b[1];
        for (int i = 0; i < 4; i++) begin
            mul_p[i] = mul_a[i] * mul_b[i];
        end
    end

    // accumulator pair: re adds ar br +- ai bi, im adds ai br + ar bi
    logic               acc_clear;
    logic               acc_negative;
    logic               lag_negative;
    logic               switch_scale;
    logic               switch_double;
    logic               switch_power;
    logic               switch_last;
    logic signed [44:0] re_base;
    logic signed [44:0] im_base;
    logic signed [44:0] re_first;
    logic signed [44:0] im_first;
    logic signed [44:0] re_second;
    logic signed [44:0] im_second;
    logic signed [44:0] re_sum;
    logic signed [44:0] im_sum;
    logic [9:0]         next_count;
    logic [3:0]         next_step;

    // the controls are decoded a cycle ahead, off the accumulators' paths
    assign next_count = count + 10'd1;
    assign next_step = beat;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_clear <= 1'b0;
            acc_negative <= 1'b0;
            lag_negative <= 1'b0;
            switch_scale <= 1'b0;
            switch_double <= 1'b0;
            switch_power <= 1'b0;
            switch_last <= 1'b0;
        end else begin
            acc_clear <= widening ? next_step[1:0] == 2'd0 || next_step >= 4'd12
                       : measuring ? next_count == 10'd7 || next_count == 10'd135 || next_count == 10'd263
                       : solving && (next_count == 10'd27 || next_count == 10'd29 || next_count == 10'd50
                                     || (next_count >= 10'd110 && next_count <= 10'd134 && next_count[1:0] == 2'd2));
            acc_negative <= widening ? next_step >= 4'd12
                          : solving && ((next_count >= 10'd27 && next_count <= 10'd30)
                                        || (next_count >= 10'd110 && next_count <= 10'd123));
            lag_negative <= measuring ? next_count >= 10'd135 && next_count <= 10'd390
                          : solving && (next_count == 10'd51 || (next_count >= 10'd126 && next_count <= 10'd135));
            switch_scale <= measuring && next_count == 10'd391;
            switch_double <= measuring && next_count == 10'd392;
            switch_power <= measuring && (next_count == 10'd392 || next_count == 10'd393);
            switch_last <= measuring && next_count == 10'd393;
        end
    end

    always_comb begin
        re_base = acc_clear ? 45'sd0 : switch_double ? acc_re <<< 1 : acc_re;
        im_base = acc_clear ? 45'sd0 : switch_double ? acc_im <<< 1 : acc_im;
        re_first = 45'(product[0]);
        im_first = 45'(product[2]);
        re_second = 45'(product[1]);
        im_second = 45'(product[3]);
        if (switch_scale) begin
            re_first = acc_re <<< 2;
            im_first = acc_im <<< 2;
        end
        if (switch_power) begin
            re_second = switch_last ? 45'(power) : 45'(power) <<< 3;
            im_second = switch_last ? 45'sd0 : 45'(power);
        end

        re_sum = re_base + re_first + ((acc_negative || switch_power) ? ~re_second : re_second)
                 + 45'(acc_negative || switch_power);
        im_sum = im_base + im_first + (lag_negative ? ~im_second : im_second) + 45'(lag_negative);
    end

    // restoring divider: |N| 2^15 / det one bit a cycle from bit 17 down,
    // from a numerator left in the accumulators
    logic               divide_load;
    logic               divide_step;
    logic signed [44:0] numerator;
    logic [31:0]        divisor;
    logic [32:0]        trial;
    logic               quotient_bit;
    logic [31:0]        reduced;
    logic [15:0]        coefficient_part;
    logic [31:0]        predicted;

    assign divide_load = solving && (count == 10'd31 || count == 10'd50 || count == 10'd69 || count == 10'd88);
    assign divide_step = solving && count >= 10'd32 && count <= 10'd106 && !divide_load;
    assign numerator = (count == 10'd50 || count == 10'd88) ? acc_im : acc_re;
    assign divisor = {1'b0, determinant, 2'b00};
    assign trial = {1'b0, remainder} - {1'b0, divisor};
    assign quotient_bit = !trial[32];
    assign reduced = quotient_bit ? trial[31:0] : remainder;
    assign coefficient_part = singular ? 16'd0 : coefficient(quotient, numerator_negative);
    assign predicted = {narrow_prediction(acc_re), narrow_prediction(acc_im)};

    // estimate state update
    always_comb begin
        est_next = est;
        est_next[44:0] = re_sum;
        est_next[89:45] = im_sum;

        if (measuring) begin
            if (measure_load) begin
                est_next[425:362] = {pilot_next, pilot_high};
            end
            if (count == 10'd135) begin
                est_next[128:90] = acc_re[38:0];
            end
            if (measure_capture_b) begin
                est_next[160:129] = fd1_b_rdata;
            end
            if (count == 10'd263) begin
                est_next[240:161] = {acc_im[39:0], acc_re[39:0]};
            end
            if (count == 10'd391) begin
                est_next[320:241] = {acc_im[39:0], acc_re[39:0]};
            end
        end

        if (solving) begin
            // A and the lag sums by the same power of two, until A has 14 bits
            if (count <= 10'd24 && power[38:14] != '0) begin
                est_next[128:90] = power >> 1;
                est_next[240:161] = {halve_sum(lag_two_im), halve_sum(lag_two_re)};
                est_next[320:241] = {halve_sum(lag_one_im), halve_sum(lag_one_re)};
            end

            // det, below 2^29 when positive
            if (count == 10'd29) begin
                est_next[349:321] = acc_re[28:0];
                est_next[350] = acc_re[44] || acc_re[28:0] == '0;
            end

            if (divide_load) begin
                est_next[160:129] = numerator[44] ? -numerator[31:0] : numerator[31:0];
                est_next[444] = numerator[44];
            end
            if (divide_step) begin
                est_next[160:129] = {reduced[30:0], 1'b0};
                est_next[443:426] = {quotient[16:0], quotient_bit};
            end
            case (count)
                10'd50:  est_next[393:378] = coefficient_part;
                10'd69:  est_next[377:362] = coefficient_part;
                10'd88:  est_next[425:410] = coefficient_part;
                10'd107: est_next[409:394] = coefficient_part;
                default: ;
            endcase

            // continuation: the two pilots of each side, then every new value,
            // the last of which is u61
            case (count)
                10'd107, 10'd108, 10'd123, 10'd124: est_next[121:90] = pilot_next;
                10'd112, 10'd116, 10'd120, 10'd128, 10'd132, 10'd136: est_next[121:90] = predicted;
                default: ;
            endcase

            // u63 and u62 into the window's slots 2 and 1
            case (count)
                10'd128: est_next[189:158] = predicted;
                10'd132: est_next[155:124] = predicted;
                default: ;
            endcase
        end

        if (pilot_load) begin
            est_next[425:362] = {pilot_next, pilot_high};
        end

        if (widening) begin
            if (beat == 4'd5) begin
                est_next[401:362] = {narrow_weighted(acc_im), narrow_weighted(acc_re)};
            end
            if (beat == 4'd1) begin
                est_next[473:442] = pilot_next;
            end
            if (beat == 4'd9) begin
                est_next[441:402] = {narrow_weighted(acc_im), narrow_weighted(acc_re)};
            end
            if (beat == 4'd14) begin
                est_next[327:90] = est[361:124];
                est_next[361:328] = {narrow_turn(acc_re), narrow_turn(acc_im)};
            end
        end
    end

    // head product registers, shared with the estimate
    assign product[0] = product_rr;
    assign product[1] = product_ii;
    assign product[2] = product_ir;
    assign product[3] = product_ri;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fd1_q <= '0;
            sign_a <= '0;
            old_q <= '0;
            h_q <= '0;
            pilot_edge <= '0;
            square <= '0;
            square_valid <= 1'b0;
            nulls <= '0;
            block_exp <= '0;
            wide_flags <= '0;
        end else begin
            if (fd1_capture) begin
                fd1_q <= fd1_a_rdata;
                sign_a <= pilot_sign(capture_index);
            end

            if (solving && count == 10'd112) begin
                pilot_edge <= predicted;
            end

            if (interpolate_step) begin
                h_q[31:16] <= interpolate(pilot_low[31:16], pilot_upper[31:16], phase);
                h_q[15:0] <= interpolate(pilot_low[15:0], pilot_upper[15:0], phase);
                old_q <= phase[0] ? ch1_rdata[63:32] : ch0_rdata[63:32];
            end else if (widening && (beat == 4'd15 || beat <= 4'd2)) begin
                h_q <= beat == 4'd2 ? group_pilot : {narrow_channel(acc_re), narrow_channel(acc_im)};
                old_q <= beat[0] ? ch1_rdata[63:32] : ch0_rdata[63:32];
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

            // 8 Z < A, then 10 Re(R) - 9 A < 0 and 10 Im(R) + A > 0
            if (measuring && count == 10'd135) begin
                block_exp <= exponent(acc_re[38:0]);
                wide_flags[2] <= {nulls, 3'b000} < {3'b000, acc_re[38:0]};
            end
            if (measuring && count == 10'd394) begin
                wide_flags[0] <= acc_re < 0;
                wide_flags[1] <= acc_im > 0;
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
                        state <= SOLVE;
                    end
                end
                SOLVE: begin
                    count <= count + 10'd1;
                    if (count == SOLVE_LAST) begin
                        count <= '0;
                        frame <= '0;
                        beat <= '0;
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
                    beat <= beat + 4'd1;
                    frame <= frame + 8'(beat == 4'd15);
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
                for (int i = 0; i < SLOTS; i++) begin
                    slot[i] <= est_next[96 * i +: 96];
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

    // the wide pass reads Hprev five cycles before the write, as the linear one
    always_comb begin
        bank_read = '0;
        bank_write = '0;
        bank_stream = '0;
        bank_read_k = read_k;
        bank_write_k = write_k;
        if (widening) begin
            bank_read_k = {group, 2'(beat - 4'd10)};
            bank_write_k = {written_group, 2'(beat + 4'd1)};
        end
        if (old_request || (widening && group_valid && beat >= 4'd11 && beat <= 4'd14)) begin
            bank_read[bank_read_k[0]] = 1'b1;
        end
        if (write_request || (widening && written_valid && beat <= 4'd3)) begin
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
            fd1_a_men <= pilot_request | measure_read_a | edge_request | wide_read | issue;
            if (pilot_request) begin
                fd1_a_addr <= count[8:0];
            end else if (measure_read_a) begin
                fd1_a_addr <= {count[6:0], 2'b00};
            end else if (edge_request) begin
                fd1_a_addr <= {edge_requested[6:0], 2'b00};
            end else if (wide_read) begin
                fd1_a_addr <= {wide_read_index, 2'b00};
            end else begin
                fd1_a_addr <= issue ? issue_k : 9'd0;
            end

            fd1_b_men <= measure_read_b;
            fd1_b_addr <= measure_read_b ? measure_addr_b : 9'd0;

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

    logic [1:0]  pilot_code;

    assign pop_k = taken[8:0] - 9'(WRAP);

    // the estimate's operands wait in the taken item while no stream runs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken_data <= '0;
            operand_top_re <= '0;
            operand_top_im <= '0;
        end else if (estimating) begin
            taken_data <= {operand_a_re[15:0], operand_a_im[15:0], operand_b_re, operand_b_im, 32'd0};
            operand_top_re <= operand_a_re[19:16];
            operand_top_im <= operand_a_im[19:16];
        end else if (advance) begin
            taken_data <= pop ? slot[read_slot] : 96'd0;
            operand_top_re <= pop ? {4{slot[read_slot][95]}} : 4'd0;
            operand_top_im <= pop ? {4{slot[read_slot][79]}} : 4'd0;
        end
    end
    assign pilot_code = pilot_sign(product_k[8:2]);

    // no item passes the head while the estimate runs, so its product item
    // holds v65 to v67 from the solve to the end of the wide pass
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_data <= '0;
        end else if (solving && count == 10'd116) begin
            product_data[95:64] <= predicted;
        end else if (solving && count == 10'd120) begin
            product_data[63:32] <= predicted;
        end else if (solving && count == 10'd124) begin
            product_data[31:0] <= predicted;
        end else if (advance && !estimating) begin
            product_data <= taken_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken_valid <= 1'b0;
            taken_k <= '0;
            taken_ext <= 1'b0;
            taken_last <= 1'b0;
            taken_end <= 1'b0;
            product_valid <= 1'b0;
            product_k <= '0;
            product_ext <= 1'b0;
            product_last <= 1'b0;
            product_end <= 1'b0;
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

            product_valid <= taken_valid;
            product_k <= taken_k;
            product_ext <= taken_ext;
            product_last <= taken_last;
            product_end <= taken_end;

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
                KIND_DATA: out_d <= {sign_code(sum_negative(product_rr[31:0], product_ii[31:0], 1'b0)),
                                            sign_code(sum_negative(product_ir[31:0], product_ri[31:0], 1'b1))};
                KIND_PILOT: out_d <= {sign_code(pilot_code[1]), sign_code(pilot_code[0])};
                default: out_d <= 4'd0;
            endcase
        end
    end

    // the estimate loads the products in every cycle, so the head's next
    // block starts with stale products, which only empty positions carry
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_rr <= '0;
            product_ii <= '0;
            product_ir <= '0;
            product_ri <= '0;
        end else if (estimating || advance) begin
            product_rr <= mul_p[0][34:0];
            product_ii <= mul_p[1][34:0];
            product_ir <= mul_p[2][34:0];
            product_ri <= mul_p[3][34:0];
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
