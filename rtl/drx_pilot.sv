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

    localparam logic [9:0] MEASURE_LAST = 10'd656;
    localparam logic [9:0] SOLVE_LAST = 10'd237;
    localparam logic [9:0] LINEAR_LAST = 10'd522;
    localparam logic [7:0] WIDE_LAST_FRAME = 8'd136;
    localparam logic [3:0] WIDE_LAST_BEAT = 4'd3;

    // loading of the continuation's power, b = a + (a >> LOADING_SHIFT)
    localparam int LOADING_SHIFT = 6;

    // operands named by the control word
    localparam logic [3:0] B_ZERO = 4'd0;
    localparam logic [3:0] B_PILOT = 4'd1;
    localparam logic [3:0] B_BEFORE1 = 4'd2;
    localparam logic [3:0] B_BEFORE2 = 4'd3;
    localparam logic [3:0] B_LAG1 = 4'd4;
    localparam logic [3:0] B_LAG2 = 4'd5;
    localparam logic [3:0] B_LAG3 = 4'd6;
    localparam logic [3:0] B_LAG4 = 4'd7;
    localparam logic [3:0] B_REFLECTION = 4'd8;
    localparam logic [3:0] B_POWER = 4'd9;
    localparam logic [3:0] B_LOAD = 4'd10;
    localparam logic [3:0] B_MINUS = 4'd11;
    localparam logic [3:0] B_PLUS = 4'd12;

    localparam logic [2:0] A_ZERO = 3'd0;
    localparam logic [2:0] A_MINUS = 3'd1;
    localparam logic [2:0] A_COEF1 = 3'd2;
    localparam logic [2:0] A_COEF2 = 3'd3;
    localparam logic [2:0] A_COEF3 = 3'd4;
    localparam logic [2:0] A_COEF4 = 3'd5;

    // narrowed accumulator, {mode, target}: a coefficient taken whole, a
    // coefficient's real or imaginary part updated, or a virtual pilot into a
    // lag field, and for v64 to v67 into pilot_edge or the head's product
    // item; the backward run's sums are conjugated on the way
    localparam logic [4:0] NARROW_NONE = 5'd0;
    localparam logic [4:0] NARROW_COPY1 = 5'd1;
    localparam logic [4:0] NARROW_COPY2 = 5'd2;
    localparam logic [4:0] NARROW_COPY3 = 5'd3;
    localparam logic [4:0] NARROW_V64 = 5'd4;
    localparam logic [4:0] NARROW_V65 = 5'd5;
    localparam logic [4:0] NARROW_V66 = 5'd6;
    localparam logic [4:0] NARROW_V67 = 5'd7;
    localparam logic [4:0] NARROW_RE1 = 5'd9;
    localparam logic [4:0] NARROW_RE2 = 5'd10;
    localparam logic [4:0] NARROW_RE3 = 5'd11;
    localparam logic [4:0] NARROW_IM1 = 5'd17;
    localparam logic [4:0] NARROW_IM2 = 5'd18;
    localparam logic [4:0] NARROW_IM3 = 5'd19;
    localparam logic [4:0] NARROW_U61 = 5'd25;
    localparam logic [4:0] NARROW_U62 = 5'd26;
    localparam logic [4:0] NARROW_U63 = 5'd27;

    localparam logic [2:0] DIVIDE_NONE = 3'd0;
    localparam logic [2:0] DIVIDE_ERROR = 3'd1;
    localparam logic [2:0] DIVIDE_LOAD = 3'd2;
    localparam logic [2:0] DIVIDE_STEP = 3'd3;
    localparam logic [2:0] DIVIDE_NEXT = 3'd4;
    localparam logic [2:0] DIVIDE_LAST = 3'd5;

    // control word, decoded a cycle ahead; the fields after halve mean
    // different things in each pass
    typedef struct packed {
        logic [2:0] divide;
        logic [4:0] narrow;
        logic       conjugate;
        logic [2:0] operand_a;
        logic       halve;
        logic [3:0] operand_b;
        logic       capture;
    } solve_step_t;

    typedef struct packed {
        logic [5:0] spare;
        logic       null_load;
        logic       window;
        logic       power_copy;
        logic       power;
        logic       sum_load;
        logic       delay;
        logic       halve;
        logic [3:0] operand_b;
        logic       capture;
    } measure_step_t;

    typedef struct packed {
        logic [6:0] spare;
        logic [1:0] phase;
        logic       upper;
        logic       interpolate;
        logic       pilot_load;
        logic       halve;
        logic [3:0] operand_b;
        logic       capture;
    } linear_step_t;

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

    // (quotient + 1) / 2 with the numerator's sign, saturated to 16 bits;
    // bit 16 of the quotient stands for every larger value
    function automatic logic [15:0] reflection(input logic [16:0] quotient, input logic negative);
        logic [16:0] magnitude;
        magnitude = 17'(quotient[15:1]) + 17'(quotient[0]);
        if (quotient[16] || magnitude[15]) begin
            reflection = negative ? 16'h8000 : 16'h7fff;
        end else begin
            reflection = negative ? -magnitude[15:0] : magnitude[15:0];
        end
    endfunction

    // rhe(value / 2^14) saturated to 16 bits, or to 18 bits for a coefficient
    // update, negated where invert is set; a tie rounds to the parity given,
    // which is that of the coefficient being updated, because the
    // accumulator then holds the product less 2^14 times that coefficient
    function automatic logic [17:0] narrow_solve(input logic [36:0] value, input logic invert, input logic parity,
                                                 input logic wide);
        logic [22:0] kept;
        logic        up;
        logic [23:0] rounded;
        kept = value[36:14];
        up = value[13] && (value[12:0] != '0 || (kept[0] ^ parity));
        rounded = ({kept[22], kept} ^ {24{invert}}) + 24'(up ^ invert);
        if (wide) begin
            if (rounded[23:17] != {7{rounded[23]}}) begin
                narrow_solve = rounded[23] ? 18'h20000 : 18'h1ffff;
            end else begin
                narrow_solve = rounded[17:0];
            end
        end else begin
            if (rounded[23:15] != {9{rounded[23]}}) begin
                narrow_solve = rounded[23] ? 18'h38000 : 18'h07fff;
            end else begin
                narrow_solve = rounded[17:0];
            end
        end
    endfunction

    // right shift that leaves at most 14 bits of A
    function automatic logic [4:0] scale_shift(input logic [38:0] sum);
        scale_shift = 5'd0;
        for (int i = 14; i < 39; i++) begin
            if (sum[i]) begin
                scale_shift = 5'(i - 13);
            end
        end
    endfunction

    // pilot taken straight from the read data by the product of the solve
    // phase's cycle at + lead, as {used, index}
    function automatic logic [7:0] continuation_pilot(input logic [7:0] at, input logic [7:0] lead);
        case (at)
            8'd207 - lead:                                               continuation_pilot = {1'b1, 7'd60};
            8'd208 - lead, 8'd211 - lead:                                continuation_pilot = {1'b1, 7'd61};
            8'd209 - lead, 8'd212 - lead, 8'd215 - lead:                 continuation_pilot = {1'b1, 7'd62};
            8'd210 - lead, 8'd213 - lead, 8'd216 - lead, 8'd219 - lead:  continuation_pilot = {1'b1, 7'd63};
            8'd223 - lead:                                               continuation_pilot = {1'b1, 7'd67};
            8'd224 - lead, 8'd227 - lead:                                continuation_pilot = {1'b1, 7'd66};
            8'd225 - lead, 8'd228 - lead, 8'd231 - lead:                 continuation_pilot = {1'b1, 7'd65};
            8'd226 - lead, 8'd229 - lead, 8'd232 - lead:                 continuation_pilot = {1'b1, 7'd64};
            default:                                                     continuation_pilot = 8'd0;
        endcase
    endfunction

    // pilot read by the measure pass lag cycles before its cycle at: three
    // sweeps in order, then lag three's in steps of 3 from pilot 125, and lag
    // four's in steps of 2, the even pilots from 124 and the odd ones from
    // 125, each sweep opening with the pilots its first products pair with
    function automatic logic [6:0] measure_pilot(input logic [9:0] at, input logic [9:0] lag);
        logic [6:0] low;
        logic [6:0] third;
        logic [6:0] fourth;
        low = at[6:0];
        third = {low[5:0], 1'b0} + low - 7'(10'd3 * (10'd389 + lag));
        fourth = {low[5:0], 1'b0} - 7'(10'd2 * (10'd519 + lag)) + (at >= 10'd583 + lag ? 7'd125 : 7'd0);
        if (at <= 10'd387 + lag) begin
            measure_pilot = low - lag[6:0];
        end else if (at <= 10'd516 + lag) begin
            measure_pilot = third;
        end else begin
            measure_pilot = fourth;
        end
    endfunction

    // measure pass: powers, lag one and the switch terms, then lags two to
    // four, lag three on the pilot before and lag four on the one before
    // that; each sum is scaled in the sweep after it
    function automatic measure_step_t measure_control(input logic [9:0] at, input logic [4:0] shift);
        logic [6:0] phase;
        measure_control = '0;
        measure_control.capture = at >= 10'd4 && at <= 10'd652;
        measure_control.null_load = at >= 10'd4 && at <= 10'd66 && !at[0];
        measure_control.delay = at >= 10'd5 && at <= 10'd653;

        // the accumulators add in every cycle, so operand b is zero for the
        // products that would reach them with the switch terms and for those
        // of the pilots that open a strided sweep
        if (at >= 10'd5 && at <= 10'd132) begin
            measure_control.operand_b = B_PILOT;
        end else if ((at >= 10'd133 && at <= 10'd260) || (at >= 10'd394 && at <= 10'd521)) begin
            measure_control.operand_b = B_BEFORE1;
        end else if ((at >= 10'd264 && at <= 10'd392) || (at >= 10'd524 && at <= 10'd587)
                     || (at >= 10'd590 && at <= 10'd653)) begin
            measure_control.operand_b = B_BEFORE2;
        end
        measure_control.power = at == 10'd135;
        measure_control.sum_load = at == 10'd135 || at == 10'd263 || at == 10'd395 || at == 10'd524
                                   || at == 10'd656;

        // A is scaled in the sum field from cycle 141, the lag sums from 269,
        // 397 and 525, and lag four from the solve phase's cycle 0
        phase = 7'(at - 10'd13);
        measure_control.halve = at >= 10'd141 && at <= 10'd549 && phase < 7'(shift);
        measure_control.power_copy = at == 10'd166;
        measure_control.window = at == 10'd294 || at == 10'd422 || at == 10'd550;
    endfunction

    function automatic logic [2:0] division(input logic [7:0] at, input logic [7:0] load);
        if (at == load) begin
            division = DIVIDE_LOAD;
        end else if (at == load + 8'd18) begin
            division = DIVIDE_NEXT;
        end else if (at == load + 8'd36) begin
            division = DIVIDE_LAST;
        end else if (at > load && at < load + 8'd36) begin
            division = DIVIDE_STEP;
        end else begin
            division = DIVIDE_NONE;
        end
    endfunction

    // solve phase: each step of the recursion forms -E and -N, divides,
    // takes the reflection coefficient k into a_m through a product by 2^14,
    // and updates the others, the real and the imaginary parts apart, in an
    // order that reads every coefficient before it is written; then the
    // forward and the backward runs
    function automatic solve_step_t solve_control(input logic [7:0] at, input logic [4:0] shift);
        logic [7:0] product;
        logic [7:0] pilot;
        solve_control = '0;
        solve_control.halve = at < 8'(shift);
        pilot = continuation_pilot(at, 8'd1);
        solve_control.capture = pilot[7];

        // {a, conjugate form, b}: a b is ar br - ai bi and ai br + ar bi, the
        // conjugate form a conj(b) ar br + ai bi and ai br - ar bi
        case (at)
            // -E0 = -b 2^14, -N1
            8'd0:   product = {A_MINUS, 1'b0, B_POWER};
            8'd1:   product = {A_MINUS, 1'b0, B_LOAD};
            8'd2:   product = {A_MINUS, 1'b0, B_LAG1};
            // a1 = k1, -E1, -N2
            8'd42:  product = {A_COEF4, 1'b0, B_PLUS};
            8'd43:  product = {A_MINUS, 1'b1, B_POWER};
            8'd44:  product = {A_MINUS, 1'b1, B_LOAD};
            8'd45:  product = {A_COEF4, 1'b1, B_LAG1};
            8'd46:  product = {A_MINUS, 1'b0, B_LAG2};
            8'd47:  product = {A_COEF4, 1'b0, B_LAG1};
            // a2 = k2, a1 by k2, -E2, -N3
            8'd87:  product = {A_COEF4, 1'b0, B_PLUS};
            8'd88:  product = {A_COEF1, 1'b1, B_REFLECTION};
            8'd89:  product = {A_COEF1, 1'b1, B_MINUS};
            8'd90:  product = {A_COEF1, 1'b1, B_REFLECTION};
            8'd91:  product = {A_COEF1, 1'b1, B_PLUS};
            8'd92:  product = {A_MINUS, 1'b1, B_POWER};
            8'd93:  product = {A_MINUS, 1'b1, B_LOAD};
            8'd94:  product = {A_COEF2, 1'b1, B_LAG2};
            8'd95:  product = {A_COEF1, 1'b1, B_LAG1};
            8'd96:  product = {A_MINUS, 1'b0, B_LAG3};
            8'd97:  product = {A_COEF1, 1'b0, B_LAG2};
            8'd98:  product = {A_COEF2, 1'b0, B_LAG1};
            // a3 = k3, a1 and a2 by k3, -E3, -N4
            8'd138: product = {A_COEF4, 1'b0, B_PLUS};
            8'd139: product = {A_COEF2, 1'b1, B_REFLECTION};
            8'd140: product = {A_COEF1, 1'b1, B_MINUS};
            8'd141: product = {A_COEF1, 1'b1, B_REFLECTION};
            8'd142: product = {A_COEF2, 1'b1, B_MINUS};
            8'd143: product = {A_COEF1, 1'b1, B_REFLECTION};
            8'd144: product = {A_COEF2, 1'b1, B_PLUS};
            8'd145: product = {A_COEF2, 1'b1, B_REFLECTION};
            8'd146: product = {A_COEF1, 1'b1, B_PLUS};
            8'd147: product = {A_MINUS, 1'b1, B_POWER};
            8'd148: product = {A_MINUS, 1'b1, B_LOAD};
            8'd149: product = {A_COEF3, 1'b1, B_LAG3};
            8'd150: product = {A_COEF2, 1'b1, B_LAG2};
            8'd151: product = {A_COEF1, 1'b1, B_LAG1};
            8'd152: product = {A_MINUS, 1'b0, B_LAG4};
            8'd153: product = {A_COEF1, 1'b0, B_LAG3};
            8'd154: product = {A_COEF2, 1'b0, B_LAG2};
            8'd155: product = {A_COEF3, 1'b0, B_LAG1};
            // a2, a1 and a3 by k4, which stays in a4's field
            8'd195: product = {A_COEF2, 1'b1, B_REFLECTION};
            8'd196: product = {A_COEF2, 1'b1, B_MINUS};
            8'd197: product = {A_COEF2, 1'b1, B_REFLECTION};
            8'd198: product = {A_COEF2, 1'b1, B_PLUS};
            8'd199: product = {A_COEF3, 1'b1, B_REFLECTION};
            8'd200: product = {A_COEF1, 1'b1, B_MINUS};
            8'd201: product = {A_COEF1, 1'b1, B_REFLECTION};
            8'd202: product = {A_COEF3, 1'b1, B_MINUS};
            8'd203: product = {A_COEF1, 1'b1, B_REFLECTION};
            8'd204: product = {A_COEF3, 1'b1, B_PLUS};
            8'd205: product = {A_COEF3, 1'b1, B_REFLECTION};
            8'd206: product = {A_COEF1, 1'b1, B_PLUS};
            // forward run from pilots 60 to 63
            8'd207: product = {A_COEF4, 1'b0, B_PILOT};
            8'd208: product = {A_COEF3, 1'b0, B_PILOT};
            8'd209: product = {A_COEF2, 1'b0, B_PILOT};
            8'd210: product = {A_COEF1, 1'b0, B_PILOT};
            8'd211: product = {A_COEF4, 1'b0, B_PILOT};
            8'd212: product = {A_COEF3, 1'b0, B_PILOT};
            8'd213: product = {A_COEF2, 1'b0, B_PILOT};
            8'd214: product = {A_COEF1, 1'b0, B_LAG1};
            8'd215: product = {A_COEF4, 1'b0, B_PILOT};
            8'd216: product = {A_COEF3, 1'b0, B_PILOT};
            8'd217: product = {A_COEF2, 1'b0, B_LAG1};
            8'd218: product = {A_COEF1, 1'b0, B_LAG2};
            8'd219: product = {A_COEF4, 1'b0, B_PILOT};
            8'd220: product = {A_COEF3, 1'b0, B_LAG1};
            8'd221: product = {A_COEF2, 1'b0, B_LAG2};
            8'd222: product = {A_COEF1, 1'b0, B_LAG3};
            // backward run from pilots 67 to 64, as a conj(h)
            8'd223: product = {A_COEF4, 1'b1, B_PILOT};
            8'd224: product = {A_COEF3, 1'b1, B_PILOT};
            8'd225: product = {A_COEF2, 1'b1, B_PILOT};
            8'd226: product = {A_COEF1, 1'b1, B_PILOT};
            8'd227: product = {A_COEF4, 1'b1, B_PILOT};
            8'd228: product = {A_COEF3, 1'b1, B_PILOT};
            8'd229: product = {A_COEF2, 1'b1, B_PILOT};
            8'd230: product = {A_COEF1, 1'b1, B_LAG3};
            8'd231: product = {A_COEF4, 1'b1, B_PILOT};
            8'd232: product = {A_COEF3, 1'b1, B_PILOT};
            8'd233: product = {A_COEF2, 1'b1, B_LAG3};
            8'd234: product = {A_COEF1, 1'b1, B_LAG2};
            default: product = {A_ZERO, 1'b0, B_ZERO};
        endcase
        {solve_control.operand_a, solve_control.conjugate, solve_control.operand_b} = product;

        // results three cycles after the last product of a sum
        case (at)
            8'd45:   solve_control.narrow = NARROW_COPY1;
            8'd90:   solve_control.narrow = NARROW_COPY2;
            8'd141:  solve_control.narrow = NARROW_COPY3;
            8'd92, 8'd143, 8'd203:  solve_control.narrow = NARROW_RE1;
            8'd145, 8'd199:         solve_control.narrow = NARROW_RE2;
            8'd205:                 solve_control.narrow = NARROW_RE3;
            8'd94, 8'd149, 8'd209:  solve_control.narrow = NARROW_IM1;
            8'd147, 8'd201:         solve_control.narrow = NARROW_IM2;
            8'd207:                 solve_control.narrow = NARROW_IM3;
            8'd213:  solve_control.narrow = NARROW_V64;
            8'd217:  solve_control.narrow = NARROW_V65;
            8'd221:  solve_control.narrow = NARROW_V66;
            8'd225:  solve_control.narrow = NARROW_V67;
            8'd229:  solve_control.narrow = NARROW_U63;
            8'd233:  solve_control.narrow = NARROW_U62;
            8'd237:  solve_control.narrow = NARROW_U61;
            default: solve_control.narrow = NARROW_NONE;
        endcase

        if (at == 8'd4 || at == 8'd48 || at == 8'd98 || at == 8'd154) begin
            solve_control.divide = DIVIDE_ERROR;
        end else begin
            solve_control.divide = division(at, 8'd5) | division(at, 8'd50) | division(at, 8'd101)
                                 | division(at, 8'd158);
        end
    endfunction

    // first product of each sum of the solve phase, by the cycle it reaches
    // the accumulators
    function automatic logic solve_clear(input logic [7:0] at);
        case (at)
            8'd2, 8'd4, 8'd44, 8'd45, 8'd48, 8'd89, 8'd90, 8'd92, 8'd94, 8'd98, 8'd140, 8'd141,
            8'd143, 8'd145, 8'd147, 8'd149, 8'd154, 8'd197, 8'd199, 8'd201, 8'd203, 8'd205,
            8'd207, 8'd209, 8'd213, 8'd217, 8'd221, 8'd225, 8'd229, 8'd233: solve_clear = 1'b1;
            default: solve_clear = 1'b0;
        endcase
    endfunction

    function automatic linear_step_t linear_control(input logic [9:0] at);
        linear_control = '0;
        linear_control.capture = at[1:0] == 2'd0 && at >= 10'd4 && at <= 10'd516;
        linear_control.pilot_load = at[1:0] == 2'd1 && at >= 10'd5 && at <= 10'd517;
        linear_control.interpolate = at >= 10'd10 && at <= 10'd521;
        linear_control.phase = 2'(at - 10'd10);
        // k = 253 to 255, below the step between +4 and -4 kHz
        linear_control.upper = at >= 10'd263 && at <= 10'd265;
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
    assign fd1_b_q = est[160:129];

    // measure pass: A, and the sum being scaled, whose low halves are lag 4
    logic [38:0] power;
    logic [39:0] sum_re;
    logic [39:0] sum_im;

    assign power = est[336:298];
    assign sum_re = {est[249:226], est[223:208]};
    assign sum_im = {est[273:250], est[207:192]};

    // solve phase: the scaled lag sums, whose fields 1 to 3 then hold the
    // continuation's last values, coefficients a1 to a4 (18 bits a part, re
    // above im) with the reflection coefficient in a4's field, and the
    // divider; the upper bits of the sum being scaled lie in a2 and a3
    logic [31:0] lag [1:4];
    logic [35:0] coefficient [1:4];
    logic [13:0] scaled_power;
    logic [35:0] remainder;
    logic        carry;
    logic [33:0] error;
    logic [16:0] quotient;
    logic        negative;
    logic        error_positive;

    assign lag[1] = est[121:90];
    assign lag[2] = est[155:124];
    assign lag[3] = est[189:158];
    assign lag[4] = est[223:192];
    assign coefficient[1] = est[440:405];
    assign coefficient[2] = est[297:262];
    assign coefficient[3] = est[261:226];
    assign coefficient[4] = est[404:369];
    assign scaled_power = est[479:466];
    assign remainder = est[368:333];
    assign carry = est[298];
    assign error = est[332:299];
    assign quotient = est[465:449];
    assign negative = est[448];
    assign error_positive = est[447];

    logic        measuring;
    logic        solving;
    logic        widening;
    logic        estimating;

    assign measuring = state == MEASURE;
    assign solving = state == SOLVE;
    assign widening = state == WIDE;
    assign estimating = measuring || solving || widening || state == LINEAR;

    // control word of the measure pass, the solve phase and the linear pass
    logic [17:0]   control;
    logic [17:0]   control_next;
    measure_step_t measure_step;
    solve_step_t   solve_step;
    linear_step_t  linear_step;
    logic [4:0]    shift;
    logic [9:0]    next_count;

    // the count that reaches the tables of the measure pass and the solve
    // phase is held at zero in the other passes, so that those tables stay
    // still while the linear pass counts
    logic [9:0]    measure_at;
    logic [9:0]    measure_next;
    logic [7:0]    solve_at;
    logic [7:0]    solve_next;

    assign next_count = count + 10'd1;
    assign measure_at = count & {10{measuring || solving}};
    assign measure_next = measure_at + 10'd1;
    assign solve_at = measure_at[7:0];
    assign solve_next = measure_next[7:0];

    always_comb begin
        control_next = '0;
        if (measuring && count == MEASURE_LAST) begin
            control_next = solve_control(8'd0, shift);
        end else if (measuring) begin
            control_next = measure_control(measure_next, shift);
        end else if (solving && count != SOLVE_LAST) begin
            control_next = solve_control(solve_next, shift);
        end else if (state == LINEAR && count != LINEAR_LAST) begin
            control_next = linear_control(next_count);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control <= '0;
        end else begin
            control <= control_next;
        end
    end

    assign measure_step = measuring ? control : '0;
    assign solve_step = solving ? control : '0;
    assign linear_step = state == LINEAR ? control : '0;

    // measure pass: the port B reads of the nulls and the switch terms
    logic        measure_read_a;
    logic        measure_read_b;
    logic [8:0]  measure_addr_b;
    logic        null_step;
    logic        null_real;
    logic [2:0]  wide_flags;

    assign measure_read_a = measuring && count <= 10'd648;
    assign measure_read_b = measuring && count <= 10'd62 && !count[0];
    assign measure_addr_b = {count[5:1], 4'b0010};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            null_step <= 1'b0;
            null_real <= 1'b0;
        end else begin
            null_step <= measuring && count >= 10'd4 && count <= 10'd67;
            null_real <= !count[0];
        end
    end

    // the lag sums are scaled like A, by the shift that leaves A 14 bits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift <= '0;
        end else if (measure_step.power) begin
            shift <= scale_shift(acc_re[38:0] & {39{measure_step.power}});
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
    logic        old_request;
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
    assign phase = control[10:9];
    assign write_k = 9'(count - 10'd11);
    assign pilot_request = state == LINEAR && count[1:0] == 2'd0 && count <= 10'd512;
    assign old_request = state == LINEAR && count >= 10'd6 && count <= 10'd517;
    assign write_request = state == LINEAR && count >= 10'd11 && count <= LINEAR_LAST;

    // k = 253 to 255 take v64 in place of pilot 64
    logic [31:0] pilot_edge;
    logic [31:0] pilot_upper;

    assign pilot_upper = control[8] ? pilot_edge : pilot_high;

    // the sign of a pilot is registered with its read data
    logic        fd1_capture;
    logic [6:0]  capture_index;
    logic [1:0]  sign_a;
    logic [31:0] pilot_next;
    logic        edge_request;
    logic [7:0]  edge_requested;
    logic [7:0]  edge_returned;

    assign edge_requested = continuation_pilot(solve_at, 8'd5);
    assign edge_request = solving && edge_requested[7];
    assign edge_returned = continuation_pilot(solve_at, 8'd1);
    assign fd1_capture = control[0] || wide_capture;

    always_comb begin
        if (widening) begin
            capture_index = beat == 4'd10 ? turn_index : written_group;
        end else if (solving) begin
            capture_index = edge_returned[6:0];
        end else if (measuring) begin
            capture_index = measure_pilot(measure_at, 10'd4);
        end else begin
            capture_index = 7'((count - 10'd4) >> 2);
        end
    end

    assign pilot_next = pilot_value(fd1_q, sign_a);

    // the other virtual pilots of the wide pass: u61 to u63 wait in the
    // window's first slots, v65 to v67 in the head's product item
    logic [95:0] product_data;
    logic [31:0] turn_pilot;

    always_comb begin
        turn_pilot = pilot_next;
        if (widening && frame <= 8'd2) begin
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

    // operand b of the measure pass and the solve phase; every source is
    // gated by its select, so that the choice stays still outside them
    logic [3:0]  b_select;
    logic [31:0] b_pick;
    logic [31:0] reflection_operand;

    assign b_select = control[4:1];
    assign reflection_operand = {coefficient[4][33:18], coefficient[4][15:0]};

    always_comb begin
        b_pick = ({32{b_select == B_PILOT}} & pilot_next)
               | ({32{b_select == B_BEFORE1}} & pilot_high)
               | ({32{b_select == B_BEFORE2}} & pilot_low)
               | ({32{b_select == B_LAG1}} & lag[1])
               | ({32{b_select == B_LAG2}} & lag[2])
               | ({32{b_select == B_LAG3}} & lag[3])
               | ({32{b_select == B_LAG4}} & lag[4])
               | ({32{b_select == B_REFLECTION}} & reflection_operand)
               | ({32{b_select == B_POWER}} & {2'b00, scaled_power, 16'd0})
               | ({32{b_select == B_LOAD}} & {16'(scaled_power >> LOADING_SHIFT), 16'd0})
               | ({32{b_select == B_MINUS}} & {16'hc000, 16'd0})
               | ({32{b_select == B_PLUS}} & {16'h4000, 16'd0});
    end

    // operand a of the solve phase: -2^14 or a coefficient
    logic [35:0]        a_pick;
    logic signed [19:0] solve_a_re;
    logic signed [19:0] solve_a_im;

    always_comb begin
        a_pick = ({36{solve_step.operand_a == A_COEF1}} & coefficient[1])
               | ({36{solve_step.operand_a == A_COEF2}} & coefficient[2])
               | ({36{solve_step.operand_a == A_COEF3}} & coefficient[3])
               | ({36{solve_step.operand_a == A_COEF4}} & coefficient[4]);
        solve_a_re = solve_step.operand_a == A_MINUS ? -20'sd16384 : 20'($signed(a_pick[35:18]));
        solve_a_im = 20'($signed(a_pick[17:0]));
    end

    always_comb begin
        // pilots straight from the read data, the even ones doubled for the turn
        operand_a_re = turn_double ? {{3{turn_pilot[31]}}, turn_pilot[31:16], 1'b0} : 20'($signed(turn_pilot[31:16]));
        operand_a_im = turn_double ? {{3{turn_pilot[15]}}, turn_pilot[15:0], 1'b0} : 20'($signed(turn_pilot[15:0]));
        operand_b_re = $signed(b_pick[31:16]);
        operand_b_im = $signed(b_pick[15:0]);
        if (solving) begin
            operand_a_re = solve_a_re;
            operand_a_im = solve_a_im;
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
    logic [3:0]         next_step;
    logic               conjugate_form;

    // the controls are decoded a cycle ahead, off the accumulators' paths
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
            conjugate_form <= 1'b0;
        end else begin
            conjugate_form <= solve_step.conjugate;
            acc_clear <= widening ? next_step[1:0] == 2'd0 || next_step >= 4'd12
                       : measuring ? measure_next == 10'd7 || measure_next == 10'd135 || measure_next == 10'd267
                                     || measure_next == 10'd396 || measure_next == 10'd526
                       : solving && solve_clear(solve_next);
            acc_negative <= widening ? next_step >= 4'd12 : solving && count != SOLVE_LAST && !conjugate_form;
            lag_negative <= measuring ? (measure_next >= 10'd135 && measure_next <= 10'd262)
                                        || (measure_next >= 10'd267 && measure_next <= 10'd655)
                          : solving && conjugate_form;
            switch_scale <= measuring && measure_next == 10'd263;
            switch_double <= measuring && measure_next == 10'd264;
            switch_power <= measuring && (measure_next == 10'd264 || measure_next == 10'd265);
            switch_last <= measuring && measure_next == 10'd265;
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

    // restoring divider: |N| 2^15 / E one bit a cycle from bit 16 down, from
    // -N left in the accumulators and -E kept in the read buffer; a negative
    // -N is loaded as its complement, and the carry that makes it |N| waits
    // in the remainder's last bit until a trial takes it
    logic               divide_load_re;
    logic               divide_load_im;
    logic               divide_step;
    logic               divide_result;
    logic signed [44:0] numerator;
    logic [35:0]        trial_remainder;
    logic [33:0]        trial_error;
    logic               trial_carry;
    logic [36:0]        trial;
    logic               quotient_bit;
    logic [15:0]        reflection_part;
    logic [17:0]        reflection_next;

    assign divide_load_re = solve_step.divide == DIVIDE_LOAD;
    assign divide_load_im = solve_step.divide == DIVIDE_NEXT;
    assign divide_step = solve_step.divide == DIVIDE_STEP;
    assign divide_result = solve_step.divide == DIVIDE_NEXT || solve_step.divide == DIVIDE_LAST;
    assign numerator = (acc_re & {45{divide_load_re}}) | (acc_im & {45{divide_load_im}});
    assign trial_remainder = remainder & {36{divide_step}};
    assign trial_error = error & {34{divide_step}};
    assign trial_carry = carry & divide_step;
    assign trial = {1'b0, trial_remainder} + {2'b11, trial_error, 1'b0} + 37'(trial_carry);
    assign quotient_bit = !trial[36];
    assign reflection_part = reflection(quotient & {17{divide_result}}, negative & divide_result);
    assign reflection_next = error_positive ? 18'($signed(reflection_part)) : 18'd0;

    // narrowed accumulators: a coefficient, a part of one, or a virtual pilot
    logic        narrowing;
    logic [1:0]  narrow_mode;
    logic [2:0]  narrow_target;
    logic [36:0] narrow_re_in;
    logic [36:0] narrow_im_in;
    logic        parity_re;
    logic        parity_im;
    logic [17:0] narrowed_re;
    logic [17:0] narrowed_im;
    logic [31:0] predicted;

    assign narrowing = solve_step.narrow != NARROW_NONE;
    assign narrow_mode = solve_step.narrow[4:3];
    assign narrow_target = solve_step.narrow[2:0];
    assign narrow_re_in = acc_re[36:0] & {37{narrowing}};
    assign narrow_im_in = acc_im[36:0] & {37{narrowing}};
    assign parity_re = narrow_mode == 2'd1 && ((narrow_target == 3'd1 && coefficient[1][18])
                       || (narrow_target == 3'd2 && coefficient[2][18])
                       || (narrow_target == 3'd3 && coefficient[3][18]));
    assign parity_im = narrow_mode == 2'd2 && ((narrow_target == 3'd1 && coefficient[1][0])
                       || (narrow_target == 3'd2 && coefficient[2][0])
                       || (narrow_target == 3'd3 && coefficient[3][0]));
    assign narrowed_re = narrow_solve(narrow_re_in, narrow_mode == 2'd1, parity_re, narrow_mode == 2'd1);
    assign narrowed_im = narrow_solve(narrow_im_in, narrow_mode == 2'd3, parity_im, narrow_mode == 2'd2);
    assign predicted = {narrowed_re[15:0], narrowed_im[15:0]};

    // estimate state update
    always_comb begin
        est_next = est;
        est_next[44:0] = re_sum;
        est_next[89:45] = im_sum;

        // pilots n - 1 and n - 2 of the measure pass, and the linear pass's
        // pilot values
        if (measure_step.delay || linear_step.pilot_load) begin
            est_next[425:362] = {pilot_next, pilot_high};
        end
        if (measure_step.null_load) begin
            est_next[160:129] = fd1_b_rdata;
        end
        if (measure_step.power) begin
            est_next[336:298] = acc_re[38:0];
        end

        // A and the lag sums, shifted right one bit a cycle in the sum field;
        // a then moves to its own field, and the window's slot shift takes
        // each lag sum from lag 4 down to its own field
        if (measure_step.sum_load) begin
            {est_next[249:226], est_next[223:208]} = acc_re[39:0];
            {est_next[273:250], est_next[207:192]} = acc_im[39:0];
        end
        if (control[5] && (measuring || solving)) begin
            {est_next[249:226], est_next[223:208]} = {sum_re[39], sum_re[39:1]};
            {est_next[273:250], est_next[207:192]} = {sum_im[39], sum_im[39:1]};
        end
        if (measure_step.power_copy) begin
            est_next[479:466] = sum_re[13:0];
        end

        // divider
        if (solve_step.divide == DIVIDE_ERROR) begin
            est_next[332:299] = acc_re[33:0];
            est_next[447] = acc_re[44];
        end
        if (divide_load_re || divide_load_im) begin
            est_next[368:333] = numerator[35:0] ^ {36{numerator[44]}};
            est_next[298] = numerator[44];
            est_next[448] = !numerator[44];
        end
        if (divide_step) begin
            est_next[368:333] = quotient_bit ? {trial[34:0], 1'b0} : {remainder[34:0], carry};
            est_next[298] = carry && !quotient_bit;
            est_next[465:449] = {quotient[15:0], quotient_bit};
        end
        if (solve_step.divide == DIVIDE_NEXT) begin
            est_next[404:387] = reflection_next;
        end
        if (solve_step.divide == DIVIDE_LAST) begin
            est_next[386:369] = reflection_next;
        end

        // coefficients and the continuation's values
        if (narrow_mode != 2'd3 && narrow_target >= 3'd4) begin
            case (narrow_target)
                3'd4:    est_next[121:90] = predicted;
                3'd5:    est_next[155:124] = predicted;
                3'd6:    est_next[189:158] = predicted;
                default: ;
            endcase
        end else if (narrow_mode == 2'd3) begin
            case (narrow_target)
                3'd1:    est_next[121:90] = predicted;
                3'd2:    est_next[155:124] = predicted;
                3'd3:    est_next[189:158] = predicted;
                default: ;
            endcase
        end else begin
            if (narrow_mode != 2'd2) begin
                case (narrow_target)
                    3'd1:    est_next[440:423] = narrowed_re;
                    3'd2:    est_next[297:280] = narrowed_re;
                    3'd3:    est_next[261:244] = narrowed_re;
                    default: ;
                endcase
            end
            if (narrow_mode != 2'd1) begin
                case (narrow_target)
                    3'd1:    est_next[422:405] = narrowed_im;
                    3'd2:    est_next[279:262] = narrowed_im;
                    3'd3:    est_next[243:226] = narrowed_im;
                    default: ;
                endcase
            end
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
                est_next[361:328] = {narrow_turn(acc_re), narrow_turn(acc_im)};
            end
        end
        if ((widening && beat == 4'd14) || measure_step.window) begin
            est_next[327:90] = est[361:124];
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

            if (solve_step.narrow == NARROW_V64) begin
                pilot_edge <= predicted;
            end

            if (linear_step.interpolate) begin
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
            if (measure_step.power) begin
                block_exp <= exponent(acc_re[38:0]);
                wide_flags[2] <= {nulls, 3'b000} < {3'b000, acc_re[38:0]};
            end
            if (measuring && count == 10'd266) begin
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
                fd1_a_addr <= {measure_pilot(measure_at, 10'd0), 2'b00};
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
        end else if (solve_step.narrow == NARROW_V65) begin
            product_data[95:64] <= predicted;
        end else if (solve_step.narrow == NARROW_V66) begin
            product_data[63:32] <= predicted;
        end else if (solve_step.narrow == NARROW_V67) begin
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
