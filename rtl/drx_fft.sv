module drx_fft (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable = 1'b0,

    input  logic        coarse_start,
    output logic        coarse_done,
    output logic [31:0] coarse,

    input  logic        fold_start,
    input  logic        fold_second,
    output logic        fold_done,
    output logic        tail_request,
    input  logic        tail_valid,
    input  logic [31:0] tail_word,

    input  logic        search_start,
    input  logic [16:0] distance,
    input  logic [15:0] carrier,
    output logic        search_done,
    output logic [2:0]  cand,
    input  logic        fft_start,
    output logic        fft_done,

    output logic        fd0_a_men,
    output logic        fd0_a_wen,
    output logic [8:0]  fd0_a_addr,
    output logic [31:0] fd0_a_wdata,
    input  logic [31:0] fd0_a_rdata,
    output logic        fd0_b_men,
    output logic        fd0_b_wen,
    output logic [8:0]  fd0_b_addr,
    output logic [31:0] fd0_b_wdata,
    input  logic [31:0] fd0_b_rdata,
    output logic        fd1_a_men,
    output logic        fd1_a_wen,
    output logic [8:0]  fd1_a_addr,
    output logic [31:0] fd1_a_wdata,
    input  logic [31:0] fd1_a_rdata,
    output logic        fd1_b_men,
    output logic        fd1_b_wen,
    output logic [8:0]  fd1_b_addr,
    output logic [31:0] fd1_b_wdata,
    input  logic [31:0] fd1_b_rdata
);

    typedef enum logic [2:0] {
        IDLE,
        PASS,
        DRAIN,
        HOLD,
        STAGE,
        FLUSH,
        FOLD
    } state_t;

    localparam logic [31:0] FIRST_CANDIDATE = 32'hffc8_0000;
    localparam logic [31:0] BIN_SHIFT_TWO = 32'h0100_0000;
    localparam logic [31:0] INDEX_ROUNDING = 32'h0010_0000;

    state_t      state;
    logic [7:0]  count;
    logic [2:0]  candidate;
    logic [3:0]  stage;
    logic [31:0] step;
    logic [2:0]  leader;
    logic [44:0] leader_energy;
    logic        final_write;
    logic        second;
    logic        tail_valid_q;
    logic [3:0]  fold_tags;

    logic        accept;
    logic [21:0] turn;
    logic        null_done;
    logic [44:0] energy;
    logic        better;
    logic        searching;
    logic        transforming;
    logic        rotating;
    logic        issuing;
    logic        write_end;
    logic        folding;
    logic        fold_enter;
    logic        fold_read;
    logic        fold_write;
    logic        fold_last;

    assign accept = (state == IDLE) || (state == HOLD);
    assign searching = (state == PASS) || (state == DRAIN);
    assign transforming = (state == STAGE) || (state == FLUSH);
    assign folding = state == FOLD;
    assign rotating = searching || (transforming && stage == 4'd1);
    assign fold_read = folding && tail_valid_q;
    assign issuing = (state == PASS) || (state == STAGE);
    assign better = (candidate == 3'd0) || (energy < leader_energy);
    assign fold_enter = accept && fold_start;

    drx_fft_coarse u_coarse (
        .clk     (clk),
        .rst_n   (rst_n),
        .test_enable (test_enable),
        .start   (accept && coarse_start),
        .distance    (distance),
        .carrier (carrier),
        .done    (coarse_done),
        .coarse  (coarse),
        .turn    (turn)
    );

    // sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            count <= '0;
            candidate <= '0;
            stage <= 4'd1;
            cand <= '0;
            search_done <= 1'b0;
            fft_done <= 1'b0;
            final_write <= 1'b0;
            second <= 1'b0;
            fold_done <= 1'b0;
            tail_request <= 1'b0;
        end else begin
            search_done <= 1'b0;
            fft_done <= final_write;
            final_write <= 1'b0;
            fold_done <= fold_last;
            tail_request <= fold_enter;
            case (state)
                IDLE, HOLD: begin
                    if (fold_start) begin
                        state <= FOLD;
                        second <= fold_second;
                        count <= '0;
                    end else if (search_start) begin
                        state <= PASS;
                        count <= '0;
                        candidate <= '0;
                    end else if (fft_start) begin
                        state <= STAGE;
                        stage <= 4'd1;
                        count <= '0;
                    end
                end
                FOLD: begin
                    if (fold_read) begin
                        count <= count + 8'd1;
                    end
                    if (fold_last) begin
                        state <= HOLD;
                    end
                end
                PASS: begin
                    count <= count + 8'd1;
                    if (count == 8'd255) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (null_done) begin
                        if (candidate == 3'd7) begin
                            state <= HOLD;
                            search_done <= 1'b1;
                            cand <= better ? candidate : leader;
                        end else begin
                            state <= PASS;
                            count <= '0;
                            candidate <= candidate + 3'd1;
                        end
                    end
                end
                STAGE: begin
                    count <= count + 8'd1;
                    if (count == 8'd255) begin
                        state <= FLUSH;
                    end
                end
                FLUSH: begin
                    if (write_end) begin
                        if (stage == 4'd9) begin
                            state <= IDLE;
                            final_write <= 1'b1;
                        end else begin
                            state <= STAGE;
                            stage <= stage + 4'd1;
                            count <= '0;
                        end
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // step of the pass or transform
    logic step_load;
    logic step_clk;

    assign step_load = (accept && !fold_start && (search_start || fft_start))
                    || (state == DRAIN && null_done && candidate != 3'd7);

    cg_icg u_cg_step (
        .clk         (clk),
        .enable      (step_load),
        .test_enable (test_enable),
        .gclk        (step_clk)
    );

    always_ff @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= '0;
        end else if (state == DRAIN) begin
            step <= step + 32'h0010_0000;
        end else if (search_start) begin
            step <= coarse + FIRST_CANDIDATE + BIN_SHIFT_TWO;
        end else begin
            step <= coarse + {9'd0, cand, 20'd0} + FIRST_CANDIDATE;
        end
    end

    // leading candidate of the search
    logic leader_load;
    logic leader_clk;

    assign leader_load = state == DRAIN && null_done && better;

    cg_icg u_cg_leader (
        .clk         (clk),
        .enable      (leader_load),
        .test_enable (test_enable),
        .gclk        (leader_clk)
    );

    always_ff @(posedge leader_clk or negedge rst_n) begin
        if (!rst_n) begin
            leader <= '0;
            leader_energy <= '0;
        end else begin
            leader <= candidate;
            leader_energy <= energy;
        end
    end

    // rotation start of the transform, which goes on from the block before
    // by the step times 614.4 outputs, the coarse part as 1,024 turn and the
    // candidate's part from a table
    logic [31:0] rotation_start;
    logic        rotation_fresh;
    logic        rotation_load;
    logic        rotation_clk;
    logic [31:0] candidate_turn;

    assign rotation_load = accept && !fold_start && (coarse_start || fft_start);

    always_comb begin
        case (cand)
            3'd0:    candidate_turn = 32'h7999_999a;
            3'd1:    candidate_turn = 32'ha000_0000;
            3'd2:    candidate_turn = 32'hc666_6666;
            3'd3:    candidate_turn = 32'heccc_cccd;
            3'd4:    candidate_turn = 32'h1333_3333;
            3'd5:    candidate_turn = 32'h3999_999a;
            3'd6:    candidate_turn = 32'h6000_0000;
            default: candidate_turn = 32'h8666_6666;
        endcase
    end

    cg_icg u_cg_rotation (
        .clk         (clk),
        .enable      (rotation_load),
        .test_enable (test_enable),
        .gclk        (rotation_clk)
    );

    always_ff @(posedge rotation_clk or negedge rst_n) begin
        if (!rst_n) begin
            rotation_start <= INDEX_ROUNDING;
            rotation_fresh <= 1'b1;
        end else if (coarse_start) begin
            rotation_start <= INDEX_ROUNDING;
            rotation_fresh <= 1'b1;
        end else begin
            if (!rotation_fresh) begin
                rotation_start <= rotation_start + {turn, 10'd0} + candidate_turn;
            end
            rotation_fresh <= 1'b0;
        end
    end

    // butterfly addresses
    logic [8:0] span;
    logic [8:0] low_mask;
    logic [8:0] issue_top;
    logic [8:0] issue_bottom;
    logic [7:0] reversed;

    assign span = 9'd1 << (stage - 4'd1);
    assign low_mask = span - 9'd1;

    always_comb begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            reversed[bit_index] = count[7 - bit_index];
        end
    end

    always_comb begin
        if (folding) begin
            issue_top = {1'b0, count};
            issue_bottom = '0;
        end else if (searching) begin
            issue_top = {count[3:0], 1'b0, count[7:4]};
            issue_bottom = {count[3:0], 1'b1, count[7:4]};
        end else if (stage == 4'd1) begin
            issue_top = {1'b0, reversed};
            issue_bottom = {1'b1, reversed};
        end else begin
            issue_top = (({1'b0, count} & ~low_mask) << 1) | ({1'b0, count} & low_mask);
            issue_bottom = issue_top | span;
        end
    end

    logic [7:0] write_count;
    logic [8:0] write_top;
    logic [8:0] write_bottom;

    assign write_top = (({1'b0, write_count} & ~low_mask) << 1) | ({1'b0, write_count} & low_mask);
    assign write_bottom = write_top | span;

    // read tags, index 0 is the request cycle
    logic [8:0] tag_valid;
    logic [7:0] tag_first;
    logic [7:0] tag_last;
    logic [8:0] tag_end;
    logic [8:0] sample_index;
    logic [7:0] butterfly;
    logic [7:0] butterfly_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= '0;
            tag_first <= '0;
            tag_last <= '0;
            tag_end <= '0;
            sample_index <= '0;
            butterfly <= '0;
            butterfly_q <= '0;
        end else begin
            tag_valid <= {tag_valid[7:0], issuing};
            tag_first <= {tag_first[6:0], count[3:0] == 4'd0};
            tag_last <= {tag_last[6:0], count[3:0] == 4'd15};
            tag_end <= {tag_end[7:0], count == 8'd255};
            sample_index <= issue_top;
            butterfly <= count;
            butterfly_q <= butterfly;
        end
    end

    // phases and table indices
    logic [31:0] phase_a;
    logic [31:0] phase_b;
    logic [10:0] index_a;
    logic [10:0] index_b;
    logic [7:0]  twiddle_k;
    logic [10:0] twiddle;

    assign phase_b = phase_a + (searching ? step << 4 : step << 8);
    assign twiddle_k = butterfly_q & low_mask[7:0];
    assign twiddle = 11'({3'd0, twiddle_k} << (4'd11 - stage));

    // tail turns, the phase of sample 512 with the coarse step, ((coarse + 2^11) >> 12) mod 2048,
    // and in the second pass the winner's, (2 cand - 7) 128 further on
    logic [10:0] turn_coarse;
    logic [10:0] turn_b;

    assign turn_coarse = coarse[22:12] + 11'(coarse[11]);
    assign turn_b = coarse[22:12] + (second ? {~cand[2], cand[1:0], 8'h80} : 11'd0) + 11'(coarse[11]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_a <= '0;
            index_a <= '0;
            index_b <= '0;
        end else begin
            phase_a <= (transforming ? rotation_start : INDEX_ROUNDING) + 32'(sample_index * step);
            if (folding) begin
                index_a <= turn_coarse;
                index_b <= turn_b;
            end else begin
                index_a <= rotating ? phase_a[31:21] : 11'd0;
                index_b <= rotating ? phase_b[31:21] : twiddle;
            end
        end
    end

    // read data
    logic [31:0] sample_a;
    logic [31:0] sample_b;
    logic        read_fd1;

    assign read_fd1 = transforming && !stage[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_a <= '0;
            sample_b <= '0;
            tail_valid_q <= 1'b0;
            fold_tags <= '0;
        end else begin
            tail_valid_q <= tail_valid && folding;
            fold_tags <= {fold_tags[2:0], fold_read};
            if (folding) begin
                sample_a <= second ? tail_word : 32'd0;
                sample_b <= tail_word;
            end else begin
                sample_a <= read_fd1 ? fd1_a_rdata : fd0_a_rdata;
                sample_b <= read_fd1 ? fd1_b_rdata : fd0_b_rdata;
            end
        end
    end

    // rotation and twiddle lanes
    logic [31:0]        rotated_a;
    logic [33:0]        turned_a;
    logic signed [32:0] product_a_re;
    logic signed [32:0] product_a_im;
    logic [31:0]        rotated_b;
    logic [33:0]        turned_b;
    logic signed [32:0] product_b_re;
    logic signed [32:0] product_b_im;

    drx_fft_lane u_lane_a (
        .clk        (clk),
        .rst_n      (rst_n),
        .index      (index_a),
        .sample     (sample_a),
        .product_re (product_a_re),
        .product_im (product_a_im),
        .turned     (turned_a),
        .rotated    (rotated_a)
    );

    drx_fft_lane u_lane_b (
        .clk        (clk),
        .rst_n      (rst_n),
        .index      (index_b),
        .sample     (sample_b),
        .product_re (product_b_re),
        .product_im (product_b_im),
        .turned     (turned_b),
        .rotated    (rotated_b)
    );

    // null energy
    drx_fft_null u_null (
        .clk      (clk),
        .rst_n    (rst_n),
        .test_enable (test_enable),
        .clear    (issuing && searching && count == 8'd0),
        .valid    (tag_valid[7] && searching),
        .first    (tag_first[7]),
        .last     (tag_last[7]),
        .pass_end (tag_end[7]),
        .sample_a (rotated_a),
        .sample_b (rotated_b),
        .energy   (energy),
        .done     (null_done)
    );

    // butterfly
    logic signed [32:0] bottom_re;
    logic signed [32:0] bottom_im;
    logic [31:0]        sum;
    logic [31:0]        difference;
    logic               halve;

    assign bottom_re = rotating ? 33'($signed(rotated_b[31:16])) <<< 15 : product_b_re;
    assign bottom_im = rotating ? 33'($signed(rotated_b[15:0])) <<< 15 : product_b_im;
    assign halve = (stage == 4'd1) || !stage[0];

    drx_fft_butterfly u_butterfly (
        .clk        (clk),
        .rst_n      (rst_n),
        .top        (rotated_a),
        .bottom_re  (bottom_re),
        .bottom_im  (bottom_im),
        .halve      (halve),
        .sum        (sum),
        .difference (difference)
    );

    // fold, lane A turns by the coarse step (zero in the first pass) and lane B
    // by the pass's own step, FD0 gets sat16(x + B - A)
    logic signed [17:0] fold_re;
    logic signed [17:0] fold_im;
    logic signed [17:0] fold_sum_re;
    logic signed [17:0] fold_sum_im;
    logic [31:0]        fold_word;
    logic               fold_clk;

    cg_icg u_cg_fold (
        .clk         (clk),
        .enable      (folding),
        .test_enable (test_enable),
        .gclk        (fold_clk)
    );

    always_ff @(posedge fold_clk or negedge rst_n) begin
        if (!rst_n) begin
            fold_re <= '0;
            fold_im <= '0;
        end else begin
            fold_re <= 18'($signed(turned_b[33:17])) - 18'($signed(turned_a[33:17]));
            fold_im <= 18'($signed(turned_b[16:0])) - 18'($signed(turned_a[16:0]));
        end
    end

    function automatic logic [15:0] saturate_16(input logic signed [17:0] value);
        if (value > 18'sd32767) begin
            saturate_16 = 16'h7fff;
        end else if (value < -18'sd32768) begin
            saturate_16 = 16'h8000;
        end else begin
            saturate_16 = value[15:0];
        end
    endfunction

    assign fold_sum_re = 18'($signed(fd0_a_rdata[31:16])) + fold_re;
    assign fold_sum_im = 18'($signed(fd0_a_rdata[15:0])) + fold_im;
    assign fold_word = {saturate_16(fold_sum_re), saturate_16(fold_sum_im)};
    // the fold keeps its own tags, because the read tags stop with the clock
    // after a pass and would still hold its reads when the transform starts
    assign fold_write = folding && fold_tags[3];
    assign fold_last = fold_write && write_count == 8'd101;

    // requests
    logic write_valid;
    logic write_fd0;
    logic read_fd0_now;
    logic read_fd1_now;

    assign write_valid = tag_valid[8] && transforming;
    assign write_fd0 = !stage[0];
    assign write_end = write_valid && tag_end[8];
    assign read_fd0_now = issuing && !folding && (searching || stage[0]);
    assign read_fd1_now = issuing && transforming && !stage[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_count <= '0;
        end else if (accept) begin
            write_count <= '0;
        end else if (write_valid || fold_write) begin
            write_count <= write_count + 8'd1;
        end
    end

    logic [42:0] request_a_read;
    logic [42:0] request_b_read;
    logic [42:0] request_a_write;
    logic [42:0] request_b_write;

    assign request_a_read = {2'b10, issue_top, 32'd0};
    assign request_b_read = {2'b10, issue_bottom, 32'd0};
    assign request_a_write = {2'b11, write_top, sum};
    assign request_b_write = {2'b11, write_bottom, difference};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            {fd0_a_men, fd0_a_wen, fd0_a_addr, fd0_a_wdata} <= '0;
            {fd0_b_men, fd0_b_wen, fd0_b_addr, fd0_b_wdata} <= '0;
            {fd1_a_men, fd1_a_wen, fd1_a_addr, fd1_a_wdata} <= '0;
            {fd1_b_men, fd1_b_wen, fd1_b_addr, fd1_b_wdata} <= '0;
        end else begin
            if (fold_read || fold_write) begin
                {fd0_a_men, fd0_a_wen, fd0_a_addr, fd0_a_wdata} <= fold_read ? request_a_read : 43'd0;
                {fd0_b_men, fd0_b_wen, fd0_b_addr, fd0_b_wdata} <= fold_write ? {2'b11, 1'b0, write_count, fold_word} : 43'd0;
            end else if (read_fd0_now) begin
                {fd0_a_men, fd0_a_wen, fd0_a_addr, fd0_a_wdata} <= request_a_read;
                {fd0_b_men, fd0_b_wen, fd0_b_addr, fd0_b_wdata} <= request_b_read;
            end else if (write_valid && write_fd0) begin
                {fd0_a_men, fd0_a_wen, fd0_a_addr, fd0_a_wdata} <= request_a_write;
                {fd0_b_men, fd0_b_wen, fd0_b_addr, fd0_b_wdata} <= request_b_write;
            end else begin
                {fd0_a_men, fd0_a_wen, fd0_a_addr, fd0_a_wdata} <= '0;
                {fd0_b_men, fd0_b_wen, fd0_b_addr, fd0_b_wdata} <= '0;
            end
            if (read_fd1_now) begin
                {fd1_a_men, fd1_a_wen, fd1_a_addr, fd1_a_wdata} <= request_a_read;
                {fd1_b_men, fd1_b_wen, fd1_b_addr, fd1_b_wdata} <= request_b_read;
            end else if (write_valid && !write_fd0) begin
                {fd1_a_men, fd1_a_wen, fd1_a_addr, fd1_a_wdata} <= request_a_write;
                {fd1_b_men, fd1_b_wen, fd1_b_addr, fd1_b_wdata} <= request_b_write;
            end else begin
                {fd1_a_men, fd1_a_wen, fd1_a_addr, fd1_a_wdata} <= '0;
                {fd1_b_men, fd1_b_wen, fd1_b_addr, fd1_b_wdata} <= '0;
            end
        end
    end

    // protocol checks
    start_accepted: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !(fold_start || search_start || fft_start) || accept)
        else $error("drx_fft: start pulse while busy");

    bank_read_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !(read_fd0_now && write_valid && write_fd0) && !(read_fd1_now && write_valid && !write_fd0))
        else $error("drx_fft: read and write on one bank");

endmodule
