module drx_ici (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        advance,

    input  logic        in_valid,
    input  logic [8:0]  in_k,
    input  logic [1:0]  in_kind,
    input  logic        in_ext,
    input  logic        in_last,
    input  logic        in_final,
    input  logic [3:0]  in_exp,
    input  logic [31:0] in_y,
    input  logic [31:0] in_h,
    input  logic [31:0] in_g,
    input  logic [3:0]  in_d,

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
    output logic [3:0]  out_d,
    output logic [65:0] out_s,
    output logic        busy
);

    localparam int LINE = 11;
    localparam logic [1:0] KIND_DATA = 2'd0;
    localparam logic [1:0] KIND_PILOT = 2'd1;

    localparam logic signed [31:0] CI1 = 32'sd8692;
    localparam logic signed [31:0] CI2 = 32'sd4346;
    localparam logic signed [31:0] CI3 = 32'sd2897;
    localparam logic signed [25:0] CR = -26'sd53;

    typedef struct packed {
        logic        valid;
        logic [8:0]  k;
        logic [1:0]  kind;
        logic        ext;
        logic        last;
        logic        final_block;
        logic [3:0]  exp;
        logic [31:0] y;
        logic [31:0] h;
        logic [31:0] g;
        logic [3:0]  d;
    } item_t;

    item_t line [LINE];
    item_t in_item;

    logic signed [17:0] window_re [7];
    logic signed [17:0] window_im [7];
    logic signed [17:0] u_re;
    logic signed [17:0] u_im;

    logic signed [18:0] v_re [3];
    logic signed [18:0] v_im [3];
    logic signed [18:0] pair_re [3];
    logic signed [18:0] pair_im [3];

    logic signed [31:0] weighted_re [3];
    logic signed [31:0] weighted_im [3];
    logic signed [19:0] w_re;
    logic signed [19:0] w_im;

    logic signed [31:0] t_re;
    logic signed [31:0] t_im;
    logic signed [25:0] cw_re;
    logic signed [25:0] cw_im;

    logic signed [32:0] c_re;
    logic signed [32:0] c_im;

    logic signed [15:0] cancelled_re;
    logic signed [15:0] cancelled_im;

    logic signed [31:0] product_rr;
    logic signed [31:0] product_ii;
    logic signed [31:0] product_ir;
    logic signed [31:0] product_ri;

    logic signed [32:0] s_re_next;
    logic signed [32:0] s_im_next;
    logic [3:0]         decision_next;
    logic signed [32:0] s_re;
    logic signed [32:0] s_im;
    logic [3:0]         decision;

    function automatic logic signed [17:0] times_sign(input logic signed [15:0] value, input logic [1:0] sign);
        logic signed [17:0] wide;
        wide = {{2{value[15]}}, value};
        case (sign)
            2'b01:   times_sign = wide;
            2'b11:   times_sign = -wide;
            default: times_sign = '0;
        endcase
    endfunction

    function automatic logic signed [15:0] round_sat(input logic signed [15:0] y, input logic signed [32:0] c);
        logic               up;
        logic signed [17:0] diff;
        // one adder for y - rhe(c / 2^16), with the rounding in the carry
        up = c[15] & ((|c[14:0]) | c[16]);
        diff = {{2{y[15]}}, y} + {~c[32], ~c[32:16]} + {17'd0, ~up};
        if (diff > 18'sd32767) begin
            round_sat = 16'sh7fff;
        end else if (diff < -18'sd32768) begin
            round_sat = 16'sh8000;
        end else begin
            round_sat = diff[15:0];
        end
    endfunction

    assign in_item.valid = in_valid;
    assign in_item.k = in_k;
    assign in_item.kind = in_kind;
    assign in_item.ext = in_ext;
    assign in_item.last = in_last;
    assign in_item.final_block = in_final;
    assign in_item.exp = in_exp;
    assign in_item.y = in_y;
    assign in_item.h = in_h;
    assign in_item.g = in_g;
    assign in_item.d = in_d;

    // slope times decision of the incoming item
    always_comb begin
        u_re = '0;
        u_im = '0;
        if (in_valid) begin
            u_re = times_sign(in_g[31:16], in_d[3:2]) - times_sign(in_g[15:0], in_d[1:0]);
            u_im = times_sign(in_g[31:16], in_d[1:0]) + times_sign(in_g[15:0], in_d[3:2]);
        end
    end

    // delay line and window
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < LINE; i++) begin
                line[i] <= '0;
            end
            for (int i = 0; i < 7; i++) begin
                window_re[i] <= '0;
                window_im[i] <= '0;
            end
        end else if (advance) begin
            line[0] <= in_item;
            for (int i = 1; i < LINE; i++) begin
                line[i] <= line[i-1];
            end
            window_re[0] <= u_re;
            window_im[0] <= u_im;
            for (int i = 1; i < 7; i++) begin
                window_re[i] <= window_re[i-1];
                window_im[i] <= window_im[i-1];
            end
        end
    end

    // neighbour pairs around the centre, where item k - delta sits at position 3 + delta
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 3; i++) begin
                v_re[i] <= '0;
                v_im[i] <= '0;
                pair_re[i] <= '0;
                pair_im[i] <= '0;
            end
        end else if (advance) begin
            for (int i = 0; i < 3; i++) begin
                v_re[i] <= 19'(window_re[4+i]) - 19'(window_re[2-i]);
                v_im[i] <= 19'(window_im[4+i]) - 19'(window_im[2-i]);
                pair_re[i] <= 19'(window_re[4+i]) + 19'(window_re[2-i]);
                pair_im[i] <= 19'(window_im[4+i]) + 19'(window_im[2-i]);
            end
        end
    end

    // weights
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 3; i++) begin
                weighted_re[i] <= '0;
                weighted_im[i] <= '0;
            end
            w_re <= '0;
            w_im <= '0;
        end else if (advance) begin
            weighted_re[0] <= 32'(v_re[0]) * CI1;
            weighted_im[0] <= 32'(v_im[0]) * CI1;
            weighted_re[1] <= 32'(v_re[1]) * CI2;
            weighted_im[1] <= 32'(v_im[1]) * CI2;
            weighted_re[2] <= 32'(v_re[2]) * CI3;
            weighted_im[2] <= 32'(v_im[2]) * CI3;
            w_re <= 20'(pair_re[0]) + 20'(pair_re[1]) + 20'(pair_re[2]);
            w_im <= 20'(pair_im[0]) + 20'(pair_im[1]) + 20'(pair_im[2]);
        end
    end

    // sums
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t_re <= '0;
            t_im <= '0;
            cw_re <= '0;
            cw_im <= '0;
            c_re <= '0;
            c_im <= '0;
        end else if (advance) begin
            t_re <= weighted_re[0] + weighted_re[1] + weighted_re[2];
            t_im <= weighted_im[0] + weighted_im[1] + weighted_im[2];
            cw_re <= 26'(w_re) * CR;
            cw_im <= 26'(w_im) * CR;
            c_re <= 33'(cw_re) - 33'(t_im);
            c_im <= 33'(cw_im) + 33'(t_re);
        end
    end

    // cancelled observation and equalization
    assign s_re_next = 33'(product_rr) + 33'(product_ii);
    assign s_im_next = 33'(product_ir) - 33'(product_ri);

    always_comb begin
        decision_next = '0;
        if (line[9].kind == KIND_DATA) begin
            decision_next[3:2] = s_re_next[32] ? 2'b11 : 2'b01;
            decision_next[1:0] = s_im_next[32] ? 2'b11 : 2'b01;
        end else if (line[9].kind == KIND_PILOT) begin
            decision_next = line[9].d;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cancelled_re <= '0;
            cancelled_im <= '0;
            product_rr <= '0;
            product_ii <= '0;
            product_ir <= '0;
            product_ri <= '0;
            s_re <= '0;
            s_im <= '0;
            decision <= '0;
        end else if (advance) begin
            cancelled_re <= round_sat(line[7].y[31:16], c_re);
            cancelled_im <= round_sat(line[7].y[15:0], c_im);
            product_rr <= cancelled_re * $signed(line[8].h[31:16]);
            product_ii <= cancelled_im * $signed(line[8].h[15:0]);
            product_ir <= cancelled_im * $signed(line[8].h[31:16]);
            product_ri <= cancelled_re * $signed(line[8].h[15:0]);
            s_re <= s_re_next;
            s_im <= s_im_next;
            decision <= decision_next;
        end
    end

    assign out_valid = line[10].valid;
    assign out_k = line[10].k;
    assign out_kind = line[10].kind;
    assign out_ext = line[10].ext;
    assign out_last = line[10].last;
    assign out_final = line[10].final_block;
    assign out_exp = line[10].exp;
    assign out_y = line[10].y;
    assign out_h = line[10].h;
    assign out_g = line[10].g;
    assign out_d = decision;
    assign out_s = {s_re, s_im};

    // the top stops this clock while no stage is busy, which holds a line of
    // empty positions. their window entries are zero as after a shift, every
    // other register feeds only its own position's output, and the stream
    // brings its own wrap items for the band's ends, so no valid item sees a
    // held value
    always_comb begin
        busy = in_valid;
        for (int i = 0; i < LINE; i++) begin
            busy = busy | line[i].valid;
        end
    end

endmodule
