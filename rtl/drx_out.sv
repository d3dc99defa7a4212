module drx_out (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_valid,
    input  logic [1:0]  in_kind,
    input  logic        in_ext,
    input  logic        in_last,
    input  logic [3:0]  in_exp,
    input  logic [65:0] in_s,

    output logic        advance,

    output logic        soft_valid_o,
    input  logic        soft_ready_i,
    output logic [9:0]  soft_re_o,
    output logic [9:0]  soft_im_o,
    output logic [3:0]  soft_exp_o,
    output logic        soft_last_o,

    output logic        saturated,
    output logic        block_end
);

    localparam logic [1:0] KIND_DATA = 2'd0;

    // symbol fields, packed as {re, im, exp, last, clipped}
    localparam int WIDTH = 26;

    logic               shift_keep;
    logic               shift_last;
    logic [3:0]         shift_exp;
    logic [4:0]         in_shift;
    logic signed [32:0] shift_re;
    logic signed [32:0] shift_im;
    logic               shift_up_re;
    logic               shift_up_im;

    logic               round_keep;
    logic [WIDTH-1:0]   round_symbol;

    logic [WIDTH-1:0]   skid [2];
    logic [1:0]         skid_count;
    logic [WIDTH-1:0]   port_symbol;
    logic               port_clipped;

    logic               push;
    logic               take;
    logic               port_free;
    logic [1:0]         occupancy;

    function automatic logic signed [32:0] shift_part(input logic signed [32:0] value, input logic [4:0] amount);
        shift_part = value >>> amount;
    endfunction

    function automatic logic round_up(input logic signed [32:0] value, input logic [4:0] amount);
        logic [32:0] unit;
        logic [32:0] below;
        logic        guard;
        logic        sticky;
        logic        odd;
        unit = 33'd1 << amount;
        below = unit - 33'd1;
        guard = |(value & (unit >> 1));
        sticky = |(value & (below >> 1));
        odd = |(value & unit);
        round_up = guard & (sticky | odd);
    endfunction

    function automatic logic [10:0] saturate(input logic signed [32:0] value, input logic up);
        logic signed [32:0] rounded;
        rounded = value + 33'(up);
        if (rounded > 33'sd511) begin
            saturate = {1'b1, 10'h1ff};
        end else if (rounded < -33'sd512) begin
            saturate = {1'b1, 10'h200};
        end else begin
            saturate = {1'b0, rounded[9:0]};
        end
    endfunction

    logic [10:0] round_re;
    logic [10:0] round_im;

    assign round_re = saturate(shift_re, shift_up_re);
    assign round_im = saturate(shift_im, shift_up_im);

    // scaling by the block exponent
    assign in_shift = 5'(in_exp) + 5'd4;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_keep <= 1'b0;
            shift_last <= 1'b0;
            shift_exp <= '0;
            shift_re <= '0;
            shift_im <= '0;
            shift_up_re <= 1'b0;
            shift_up_im <= 1'b0;
            round_keep <= 1'b0;
            round_symbol <= '0;
        end else if (advance) begin
            shift_keep <= in_valid && in_kind == KIND_DATA && !in_ext;
            shift_last <= in_last;
            shift_exp <= in_exp;
            shift_re <= shift_part(in_s[65:33], in_shift);
            shift_im <= shift_part(in_s[32:0], in_shift);
            shift_up_re <= round_up(in_s[65:33], in_shift);
            shift_up_im <= round_up(in_s[32:0], in_shift);
            round_keep <= shift_keep;
            round_symbol <= {round_re[9:0], round_im[9:0], shift_exp, shift_last, round_re[10] | round_im[10]};
        end
    end

    // queue of the port register and two skid entries
    assign push = advance && round_keep;
    assign take = soft_valid_o && soft_ready_i;
    assign port_free = !soft_valid_o || soft_ready_i;
    assign occupancy = skid_count + {1'b0, soft_valid_o};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_valid_o <= 1'b0;
            port_symbol <= '0;
            skid[0] <= '0;
            skid[1] <= '0;
            skid_count <= '0;
        end else begin
            if (port_free) begin
                if (skid_count != 2'd0) begin
                    soft_valid_o <= 1'b1;
                    port_symbol <= skid[0];
                    skid[0] <= skid[1];
                    if (push) begin
                        skid[skid_count[1]] <= round_symbol;
                    end else begin
                        skid_count <= skid_count - 2'd1;
                    end
                end else begin
                    soft_valid_o <= push;
                    if (push) begin
                        port_symbol <= round_symbol;
                    end
                end
            end else if (push) begin
                skid[skid_count[0]] <= round_symbol;
                skid_count <= skid_count + 2'd1;
            end
        end
    end

    // the next cycle may bring one more symbol before a low advance reaches the chain
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            advance <= 1'b1;
        end else begin
            advance <= ({1'b0, occupancy} + {2'b0, push}) <= 3'd2;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            saturated <= 1'b0;
            block_end <= 1'b0;
        end else begin
            saturated <= take && port_clipped;
            block_end <= take && soft_last_o;
        end
    end

    assign soft_re_o = port_symbol[25:16];
    assign soft_im_o = port_symbol[15:6];
    assign soft_exp_o = port_symbol[5:2];
    assign soft_last_o = port_symbol[1];
    assign port_clipped = port_symbol[0];

endmodule
