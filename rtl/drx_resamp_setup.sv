module drx_resamp_setup (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [2:0]  block,
    input  logic [16:0] pre_pos,
    input  logic [25:0] scale,
    input  logic [31:0] coarse,
    input  logic [23:0] rate,
    output logic        ready,
    output logic [39:0] fraction,
    output logic [39:0] step,
    output logic [39:0] advance,
    output logic [8:0]  first_row,
    output logic [3:0]  first_offset,
    output logic        tail_ready,
    output logic [8:0]  tail_row
);

    logic [13:0] block_halves;
    logic        stage1;
    logic        stage2;
    logic        stage3;
    logic [39:0] offset_q;
    logic [12:0] index_q;

    logic [42:0] step_full;
    logic [55:0] start_time;
    logic [15:0] start_integer;
    logic [12:0] window_first;
    logic [13:0] tail_difference;
    logic [12:0] tail_first;
    logic [21:0] row_product;
    logic [8:0]  row;
    logic [12:0] row_start;

    // blocks are timed from the sweep's centre, 127.5 samples before P1,
    // which compression leaves in place: P1 - 127.5 + (256.5 + 768 b) u, in
    // half samples for the offset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_halves <= '0;
            stage1 <= 1'b0;
            stage2 <= 1'b0;
            stage3 <= 1'b0;
            ready <= 1'b0;
        end else begin
            if (start) begin
                block_halves <= 14'd513 + 14'd1536 * {11'd0, block};
            end
            stage1 <= start;
            stage2 <= stage1;
            stage3 <= stage2;
            ready <= stage3;
        end
    end

    // steps, integer parts 1 and 2 dropped
    assign step_full = {3'd0, scale, 14'd0} + {1'b0, scale, 16'd0};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_q <= '0;
            step <= '0;
            advance <= '0;
        end else if (stage1) begin
            offset_q <= {14'd0, scale} * {26'd0, block_halves};
            step <= step_full[39:0];
            advance <= {step_full[38:0], 1'b0} + {{16{rate[23]}}, rate};
        end
    end

    // start time, wrapped once to the buffer; a shifted sweep peaks early by
    // its frequency over 31.25 Hz a sample, which is the coarse step over 2^24
    assign start_time = {3'd0, pre_pos, 36'd0} - {9'd0, 11'd2040, 36'd0} + {{8{coarse[31]}}, coarse, 16'd0}
                        + {1'b0, offset_q, 15'd0};
    assign start_integer = start_time[55:40];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index_q <= '0;
            fraction <= '0;
        end else if (stage2) begin
            if (start_integer >= 16'd6144) begin
                index_q <= 13'(start_integer - 16'd6144);
            end else begin
                index_q <= start_integer[12:0];
            end
            fraction <= start_time[39:0];
        end
    end

    // tail rows start at the first row boundary at or after P - 255
    assign tail_difference = {1'b0, pre_pos[16:4]} - 14'd244;
    assign tail_first = tail_difference[13] ? {2'b10, tail_difference[10:0]} : tail_difference[12:0];

    // first window sample, row by a multiply with 683 / 2048 (exact below 6144)
    // the multiply is idle in stage 1 and takes the tail's first row there
    assign window_first = stage1 ? tail_first : (index_q >= 13'd3) ? index_q - 13'd3 : index_q + 13'd6141;
    assign row_product = {11'd0, window_first[12:2]} * 22'd683;
    assign row = row_product[19:11];
    assign row_start = {1'b0, row, 3'd0} + {2'd0, row, 2'd0};

    assign tail_ready = stage1;
    assign tail_row = row;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_row <= '0;
            first_offset <= '0;
        end else if (stage3) begin
            first_row <= row;
            first_offset <= 4'(window_first - row_start);
        end
    end

endmodule
