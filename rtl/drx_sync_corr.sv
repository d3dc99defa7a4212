module drx_sync_corr (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_enable,
    input  logic               smp_valid,
    input  logic [31:0]        smp,
    output logic               corr_valid,
    output logic signed [12:0] corr_re,
    output logic signed [12:0] corr_im,
    output logic [12:0]        window_amplitude
);

    localparam int TAPS = 256;

    // sign bits of sweep sample n: bit 1 real negative, bit 0 imaginary negative
    function automatic logic [1:0] sweep_sign(input int n);
        logic [31:0] row;
        case (n / 16)
            0: row = 32'hb24db24c;
            1: row = 32'h2cb6db6c;
            2: row = 32'hd2d24b4d;
            3: row = 32'h0b4ad2d2;
            4: row = 32'h2b52b42d;
            5: row = 32'h0af50af4;
            6: row = 32'h5402afd4;
            7: row = 32'haaaafff5;
            8: row = 32'h7ffeaaaa;
            9: row = 32'h5fea0055;
            10: row = 32'h7e817e80;
            11: row = 32'he07a17a0;
            12: row = 32'h1e1e8781;
            13: row = 32'hc7861e1e;
            14: row = 32'he79e78e1;
            default: row = 32'hc639c638;
        endcase
        return row[2 * (n % 16) +: 2];
    endfunction

    // input register
    logic               in_valid;
    logic signed [15:0] in_re;
    logic signed [15:0] in_im;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_re <= '0;
            in_im <= '0;
        end else begin
            in_valid <= smp_valid;
            if (smp_valid) begin
                in_re <= smp[31:16];
                in_im <= smp[15:0];
            end
        end
    end

    // normalize and round to 4 bits
    logic [3:0] shift;

    function automatic logic signed [3:0] narrow4(input logic signed [15:0] value, input logic [3:0] amount);
        logic signed [15:0] shifted;
        logic [15:0] below;
        logic [15:0] half;
        logic up;
        logic signed [16:0] rounded;
        shifted = value >>> amount;
        below = value & ~(16'hffff << amount);
        half = (amount == 4'd0) ? 16'd0 : 16'd1 << (amount - 4'd1);
        up = (amount != 4'd0) && ((below > half) || ((below == half) && shifted[0]));
        rounded = 17'(shifted) + 17'(up);
        if (rounded > 17'sd7) begin
            return 4'sd7;
        end
        if (rounded < -17'sd8) begin
            return -4'sd8;
        end
        return rounded[3:0];
    endfunction

    logic signed [3:0] norm_re;
    logic signed [3:0] norm_im;

    assign norm_re = narrow4(in_re, shift);
    assign norm_im = narrow4(in_im, shift);

    // running level and shift
    function automatic int bit_length(input logic [22:0] value);
        int length;
        length = 0;
        for (int i = 0; i < 23; i++) begin
            if (value[i]) begin
                length = i + 1;
            end
        end
        return length;
    endfunction

    logic [22:0] level;
    logic [22:0] decayed;
    logic [16:0] magnitude;
    logic [16:0] magnitude_q;
    logic        level_done;
    logic        level_ready;

    assign magnitude = 17'(in_re[15] ? -18'(in_re) : 18'(in_re)) + 17'(in_im[15] ? -18'(in_im) : 18'(in_im));

    // the update takes two cycles, and the new shift still lands before the next sample
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level <= '0;
            decayed <= '0;
            magnitude_q <= '0;
            level_done <= 1'b0;
            level_ready <= 1'b0;
            shift <= '0;
        end else begin
            level_done <= in_valid;
            level_ready <= level_done;
            if (in_valid) begin
                decayed <= level - (level >> 6);
                magnitude_q <= magnitude;
            end
            if (level_done) begin
                level <= decayed + 23'(magnitude_q);
            end
            if (level_ready) begin
                shift <= 4'(bit_length(level) > 9 ? bit_length(level) - 9 : 0);
            end
        end
    end

    // history, newest at tap 0, on its own gated clock
    logic history_clk;

    cg_icg u_history_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (test_enable),
        .gclk        (history_clk)
    );

    logic signed [3:0] hist_re [TAPS];
    logic signed [3:0] hist_im [TAPS];

    always_ff @(posedge history_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int tap = 0; tap < TAPS; tap++) begin
                hist_re[tap] <= '0;
                hist_im[tap] <= '0;
            end
        end else begin
            hist_re[0] <= norm_re;
            hist_im[0] <= norm_im;
            for (int tap = 1; tap < TAPS; tap++) begin
                hist_re[tap] <= hist_re[tap - 1];
                hist_im[tap] <= hist_im[tap - 1];
            end
        end
    end

    logic signed [3:0] newest_re;
    logic signed [3:0] newest_im;
    logic signed [3:0] oldest_re;
    logic signed [3:0] oldest_im;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            newest_re <= '0;
            newest_im <= '0;
            oldest_re <= '0;
            oldest_im <= '0;
        end else if (in_valid) begin
            newest_re <= norm_re;
            newest_im <= norm_im;
            oldest_re <= hist_re[TAPS - 1];
            oldest_im <= hist_im[TAPS - 1];
        end
    end

    // window amplitude
    function automatic logic [3:0] abs4(input logic signed [3:0] value);
        return value[3] ? 4'(-5'(value)) : 4'(value);
    endfunction

    logic [12:0] amplitude;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            amplitude <= '0;
        end else if (level_done) begin
            amplitude <= amplitude + 13'(abs4(newest_re)) + 13'(abs4(newest_im)) - 13'(abs4(oldest_re)) - 13'(abs4(oldest_im));
        end
    end

    // one bit plane of all taps a cycle, sign bit first
    logic [3:0] phase;
    logic [1:0] plane;
    logic [3:0] group_phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
            plane <= '0;
            group_phase <= '0;
        end else begin
            phase <= {phase[2:0], in_valid};
            plane <= in_valid ? 2'd3 : plane - 2'd1;
            group_phase <= phase;
        end
    end

    // the reference conj(s)(1 + j) / 2 is +-1 or +-j, so each tap adds one
    // history part to each sum with a fixed sign
    function automatic logic [2:0] tap_code(input int tap);
        logic [1:0] sign;
        logic swap;
        sign = sweep_sign(TAPS - 1 - tap);
        swap = sign[1] != sign[0];
        return {swap, swap ? sign[0] : sign[1], sign[1]};
    endfunction

    localparam int GROUPS = 8;
    localparam int GROUP_SIZE = TAPS / GROUPS;

    logic [TAPS-1:0] bit_re;
    logic [TAPS-1:0] bit_im;

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
        localparam logic [2:0] CODE = tap_code(tap);

        assign bit_re[tap] = CODE[2] ? hist_im[tap][plane] : hist_re[tap][plane];
        assign bit_im[tap] = CODE[2] ? hist_re[tap][plane] : hist_im[tap][plane];
    end

    function automatic logic signed [6:0] group_count(input logic [TAPS-1:0] bits, input int group, input logic [1:0] part);
        logic signed [6:0] count;
        logic [2:0] code;
        count = '0;
        for (int member = 0; member < GROUP_SIZE; member++) begin
            code = tap_code(GROUP_SIZE * group + member);
            if (code[part]) begin
                count = count - 7'(bits[GROUP_SIZE * group + member]);
            end else begin
                count = count + 7'(bits[GROUP_SIZE * group + member]);
            end
        end
        return count;
    endfunction

    // group counts are registered halfway down the tree
    logic signed [6:0] group_re [GROUPS];
    logic signed [6:0] group_im [GROUPS];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int group = 0; group < GROUPS; group++) begin
                group_re[group] <= '0;
                group_im[group] <= '0;
            end
        end else if (|phase) begin
            for (int group = 0; group < GROUPS; group++) begin
                group_re[group] <= group_count(bit_re, group, 2'd1);
                group_im[group] <= group_count(bit_im, group, 2'd0);
            end
        end
    end

    logic signed [9:0] plane_re;
    logic signed [9:0] plane_im;

    always_comb begin
        plane_re = '0;
        plane_im = '0;
        for (int group = 0; group < GROUPS; group++) begin
            plane_re = plane_re + 10'(group_re[group]);
            plane_im = plane_im + 10'(group_im[group]);
        end
    end

    // weigh the planes, the sign plane negative
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_re <= '0;
            corr_im <= '0;
            corr_valid <= 1'b0;
            window_amplitude <= '0;
        end else begin
            if (group_phase[0]) begin
                corr_re <= -13'(plane_re);
                corr_im <= -13'(plane_im);
            end else if (|group_phase) begin
                corr_re <= (corr_re <<< 1) + 13'(plane_re);
                corr_im <= (corr_im <<< 1) + 13'(plane_im);
            end
            corr_valid <= group_phase[3];

            // the next sample updates the running sum before this correlation ends
            if (group_phase[3]) begin
                window_amplitude <= amplitude;
            end
        end
    end

endmodule
