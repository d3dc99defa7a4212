module drx_resamp (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         start,
    input  logic [2:0]   block,
    input  logic [16:0]  pre_pos,
    input  logic [25:0]  scale,
    input  logic [31:0]  coarse,
    input  logic [23:0]  rate,
    output logic         done,
    input  logic         tail_start,
    output logic         tail_valid,
    output logic [31:0]  tail_word,
    output logic         rd_req,
    output logic [8:0]   rd_row,
    input  logic [383:0] rd_data,
    output logic         wr_req,
    output logic [8:0]   wr_row,
    output logic [3:0]   wr_column,
    output logic [31:0]  wr_data,
    output logic         fd0_a_men,
    output logic         fd0_a_wen,
    output logic [8:0]   fd0_a_addr,
    output logic [31:0]  fd0_a_wdata,
    output logic         fd0_b_men,
    output logic         fd0_b_wen,
    output logic [8:0]   fd0_b_addr,
    output logic [31:0]  fd0_b_wdata
);

    logic             setup_ready;
    logic [39:0]      init_fraction;
    logic [39:0]      init_step;
    logic [39:0]      init_advance;
    logic [8:0]       first_row;
    logic [3:0]       first_offset;
    logic             tail_ready;
    logic [8:0]       tail_row;

    logic             advance;
    logic [8:0]       cycle;
    logic             tail;
    logic [9:0][31:0] window;
    logic [5:0]       phase0;
    logic             offset1;
    logic [5:0]       phase1;

    logic [9:0][31:0] window_q;
    logic             offset1_q;
    logic [3:0]       valid_q;
    logic [3:0][8:0]  cycle_q;
    logic [3:0]       tail_q;
    logic [7:0][31:0] taps1;
    logic [31:0]      result0;
    logic [31:0]      result1;
    logic             lane0_due;
    logic             lane1_due;
    logic             last_due;
    logic             written;
    logic [8:0]       tail_first_row;

    drx_resamp_setup u_setup (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (start),
        .block        (block),
        .pre_pos      (pre_pos),
        .scale        (scale),
        .coarse       (coarse),
        .rate         (rate),
        .ready        (setup_ready),
        .fraction     (init_fraction),
        .step         (init_step),
        .advance      (init_advance),
        .first_row    (first_row),
        .first_offset (first_offset),
        .tail_ready   (tail_ready),
        .tail_row     (tail_row)
    );

    // the stream starts where the tail writes started, eight rows back
    assign tail_first_row = wr_row - 9'd8;

    drx_resamp_loop u_loop (
        .clk           (clk),
        .rst_n         (rst_n),
        .begin_block   (setup_ready | tail_start),
        .stream        (tail_start),
        .init_fraction (init_fraction),
        .init_step     (init_step),
        .init_advance  (init_advance),
        .rate          (rate),
        .first_row     (tail_start ? tail_first_row : first_row),
        .first_offset  (tail_start ? 4'd0 : first_offset),
        .write_due     (wr_req),
        .rd_req        (rd_req),
        .rd_row        (rd_row),
        .rd_data       (rd_data),
        .advance       (advance),
        .cycle         (cycle),
        .tail          (tail),
        .window        (window),
        .phase0        (phase0),
        .offset1       (offset1),
        .phase1        (phase1),
        .stream_valid  (tail_valid),
        .stream_word   (tail_word)
    );

    // item pipeline, stage i holds the item of the loop step i + 1 cycles back
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_q <= '0;
            offset1_q <= 1'b0;
            valid_q <= '0;
            cycle_q <= '0;
            tail_q <= '0;
        end else begin
            if (advance) begin
                window_q <= window;
                offset1_q <= offset1;
            end
            valid_q <= {valid_q[2:0], advance};
            cycle_q <= {cycle_q[2:0], cycle};
            tail_q <= {tail_q[2:0], tail};
        end
    end

    // lanes
    assign taps1 = offset1_q ? window_q[9:2] : window_q[8:1];

    drx_resamp_lane u_lane0 (
        .clk    (clk),
        .rst_n  (rst_n),
        .load   (advance),
        .phase  (phase0),
        .taps   (window_q[7:0]),
        .result (result0)
    );

    drx_resamp_lane u_lane1 (
        .clk    (clk),
        .rst_n  (rst_n),
        .load   (advance),
        .phase  (phase1),
        .taps   (taps1),
        .result (result1)
    );

    // fd0 writes of outputs 0 to 511
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fd0_a_men <= 1'b0;
            fd0_a_wen <= 1'b0;
            fd0_a_addr <= '0;
            fd0_a_wdata <= '0;
            fd0_b_men <= 1'b0;
            fd0_b_wen <= 1'b0;
            fd0_b_addr <= '0;
            fd0_b_wdata <= '0;
        end else if (valid_q[3] & ~tail_q[3]) begin
            fd0_a_men <= 1'b1;
            fd0_a_wen <= 1'b1;
            fd0_a_addr <= {cycle_q[3][7:0], 1'b0};
            fd0_a_wdata <= result0;
            fd0_b_men <= 1'b1;
            fd0_b_wen <= 1'b1;
            fd0_b_addr <= {cycle_q[3][7:0], 1'b1};
            fd0_b_wdata <= result1;
        end else begin
            fd0_a_men <= 1'b0;
            fd0_a_wen <= 1'b0;
            fd0_a_addr <= '0;
            fd0_a_wdata <= '0;
            fd0_b_men <= 1'b0;
            fd0_b_wen <= 1'b0;
            fd0_b_addr <= '0;
            fd0_b_wdata <= '0;
        end
    end

    // tail outputs into the packet buffer, lane 0 then lane 1 into one word
    // the lanes hold their results for two cycles because tail steps are paced.
    // The buffer registers the sample and takes its row and column a cycle
    // later, so the address moves on in the cycle after each write
    assign lane0_due = valid_q[3] & tail_q[3];
    assign wr_req = lane0_due | lane1_due;
    assign wr_data = lane1_due ? result1 : result0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane1_due <= 1'b0;
            last_due <= 1'b0;
            written <= 1'b0;
            done <= 1'b0;
            wr_row <= '0;
            wr_column <= '0;
        end else begin
            lane1_due <= lane0_due;
            last_due <= lane0_due & (cycle_q[3] == 9'd306);
            written <= wr_req;
            done <= last_due;
            if (tail_ready) begin
                wr_row <= tail_row;
                wr_column <= '0;
            end else if (written) begin
                if (wr_column == 4'd11) begin
                    wr_row <= wr_row + 9'd1;
                    wr_column <= '0;
                end else begin
                    wr_column <= wr_column + 4'd1;
                end
            end
        end
    end

    // checks start one cycle after reset, so the reset stays out of their sampled logic
    logic checking;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            checking <= 1'b0;
        end else begin
            checking <= 1'b1;
        end
    end

    write_before_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checking !== 1'b1)
        wr_req |=> !rd_req);

endmodule
