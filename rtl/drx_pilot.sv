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

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] ESTIMATE = 2'd1;
    localparam logic [1:0] STREAM = 2'd2;

    localparam logic [9:0] ESTIMATE_LAST = 10'd522;

    logic [1:0]  state;
    logic [9:0]  count;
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

    // estimation pass
    logic [8:0]  read_k;
    logic [1:0]  phase;
    logic [8:0]  write_k;
    logic        pilot_request;
    logic        pilot_return;
    logic        pilot_load;
    logic        old_request;
    logic        interpolate_step;
    logic        write_request;
    logic        square_step;
    logic [6:0]  pilot_index;
    logic [1:0]  pilot_p;

    logic [31:0] fd1_q;
    logic [31:0] pilot_next;
    logic [31:0] pilot_low;
    logic [31:0] pilot_high;
    logic [31:0] old_q;
    logic [31:0] h_q;
    logic [31:0] g_next;
    logic [15:0] square_in;
    logic [31:0] square;
    logic        square_valid;
    logic [38:0] power;

    assign read_k = 9'(count - 10'd6);
    assign phase = 2'(count - 10'd10);
    assign write_k = 9'(count - 10'd11);
    assign pilot_request = state == ESTIMATE && count[1:0] == 2'd0 && count <= 10'd512;
    assign pilot_return = state == ESTIMATE && count[1:0] == 2'd0 && count >= 10'd4 && count <= 10'd516;
    assign pilot_load = state == ESTIMATE && count[1:0] == 2'd1 && count >= 10'd5 && count <= 10'd517;
    assign old_request = state == ESTIMATE && count >= 10'd6 && count <= 10'd517;
    assign interpolate_step = state == ESTIMATE && count >= 10'd10 && count <= 10'd521;
    assign write_request = state == ESTIMATE && count >= 10'd11 && count <= ESTIMATE_LAST;
    assign square_step = state == ESTIMATE && count[1] && count >= 10'd6 && count <= 10'd515;

    assign pilot_index = 7'((count - 10'd5) >> 2);
    assign pilot_p = pilot_sign(pilot_index);

    assign pilot_next[31:16] = halve(signed_part(fd1_q[31:16], pilot_p[1]) + signed_part(fd1_q[15:0], pilot_p[0]));
    assign pilot_next[15:0] = halve(signed_part(fd1_q[15:0], pilot_p[1]) - signed_part(fd1_q[31:16], pilot_p[0]));

    assign g_next[31:16] = first_q ? 16'd0 : difference(h_q[31:16], old_q[31:16]);
    assign g_next[15:0] = first_q ? 16'd0 : difference(h_q[15:0], old_q[15:0]);

    assign square_in = count[0] ? pilot_high[15:0] : pilot_high[31:16];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fd1_q <= '0;
            pilot_low <= '0;
            pilot_high <= '0;
            old_q <= '0;
            h_q <= '0;
            square <= '0;
            square_valid <= 1'b0;
            power <= '0;
            block_exp <= '0;
        end else begin
            if (pilot_return) begin
                fd1_q <= fd1_a_rdata;
            end
            if (pilot_load) begin
                pilot_low <= pilot_high;
                pilot_high <= pilot_next;
            end
            if (interpolate_step) begin
                h_q[31:16] <= interpolate(pilot_low[31:16], pilot_high[31:16], phase);
                h_q[15:0] <= interpolate(pilot_low[15:0], pilot_high[15:0], phase);
                old_q <= phase[0] ? ch1_rdata[63:32] : ch0_rdata[63:32];
            end
            square_valid <= square_step;
            if (square_step) begin
                square <= $signed(square_in) * $signed(square_in);
            end
            if (start) begin
                power <= '0;
            end else if (square_valid) begin
                power <= power + 39'(square);
            end
            if (state == ESTIMATE && count == 10'd517) begin
                block_exp <= exponent(power);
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
    logic [95:0] slot [SLOTS];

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
                        state <= ESTIMATE;
                        first_q <= first;
                        final_q <= final_block;
                        count <= '0;
                    end
                end
                ESTIMATE: begin
                    count <= count + 10'd1;
                    if (count == ESTIMATE_LAST) begin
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

    always_comb begin
        bank_read = '0;
        bank_write = '0;
        bank_stream = '0;
        if (old_request) begin
            bank_read[read_k[0]] = 1'b1;
        end
        if (write_request) begin
            bank_write[write_k[0]] = 1'b1;
        end
        if (issue) begin
            bank_stream[issue_k[0]] = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fd1_a_men <= 1'b0;
            fd1_a_addr <= '0;
            ch0_men <= 1'b0;
            ch0_wen <= 1'b0;
            ch0_addr <= '0;
            ch0_wdata <= '0;
            ch1_men <= 1'b0;
            ch1_wen <= 1'b0;
            ch1_addr <= '0;
            ch1_wdata <= '0;
        end else begin
            fd1_a_men <= pilot_request | issue;
            fd1_a_addr <= pilot_request ? count[8:0] : (issue ? issue_k : 9'd0);

            ch0_men <= bank_read[0] | bank_write[0] | bank_stream[0];
            ch0_wen <= bank_write[0];
            ch0_addr <= bank_read[0] ? read_k[8:1] : bank_write[0] ? write_k[8:1] : bank_stream[0] ? issue_k[8:1] : 8'd0;
            ch0_wdata <= bank_write[0] ? {h_q, g_next} : 64'd0;

            ch1_men <= bank_read[1] | bank_write[1] | bank_stream[1];
            ch1_wen <= bank_write[1];
            ch1_addr <= bank_read[1] ? read_k[8:1] : bank_write[1] ? write_k[8:1] : bank_stream[1] ? issue_k[8:1] : 8'd0;
            ch1_wdata <= bank_write[1] ? {h_q, g_next} : 64'd0;
        end
    end

    assign fd1_a_wen = 1'b0;
    assign fd1_a_wdata = '0;

    // head pipeline, shifting on advance
    logic        taken_valid;
    logic [8:0]  taken_k;
    logic        taken_ext;
    logic        taken_last;
    logic        taken_end;
    logic [95:0] taken_data;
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
            product_rr <= $signed(taken_data[95:80]) * $signed(taken_data[63:48]);
            product_ii <= $signed(taken_data[79:64]) * $signed(taken_data[47:32]);
            product_ir <= $signed(taken_data[79:64]) * $signed(taken_data[63:48]);
            product_ri <= $signed(taken_data[95:80]) * $signed(taken_data[47:32]);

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
