module drx_resamp (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         start,
    input  logic [2:0]   block,
    input  logic [16:0]  pre_pos,
    input  logic [25:0]  scale,
    input  logic [23:0]  rate,
    output logic         done,
    output logic         rd_req,
    output logic [8:0]   rd_row,
    input  logic [383:0] rd_data,
    output logic         fd0_a_men,
    output logic         fd0_a_wen,
    output logic [8:0]   fd0_a_addr,
    output logic [31:0]  fd0_a_wdata,
    input  logic [31:0]  fd0_a_rdata,
    output logic         fd0_b_men,
    output logic         fd0_b_wen,
    output logic [8:0]   fd0_b_addr,
    output logic [31:0]  fd0_b_wdata,
    input  logic [31:0]  fd0_b_rdata
);

    logic             setup_ready;
    logic [39:0]      init_fraction;
    logic [39:0]      init_step;
    logic [39:0]      init_advance;
    logic [8:0]       first_row;
    logic [3:0]       first_offset;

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
    logic             port_busy;

    drx_resamp_setup u_setup (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (start),
        .block        (block),
        .pre_pos      (pre_pos),
        .scale        (scale),
        .rate         (rate),
        .ready        (setup_ready),
        .fraction     (init_fraction),
        .step         (init_step),
        .advance      (init_advance),
        .first_row    (first_row),
        .first_offset (first_offset)
    );

    drx_resamp_loop u_loop (
        .clk           (clk),
        .rst_n         (rst_n),
        .begin_block   (setup_ready),
        .init_fraction (init_fraction),
        .init_step     (init_step),
        .init_advance  (init_advance),
        .rate          (rate),
        .first_row     (first_row),
        .first_offset  (first_offset),
        .port_busy     (port_busy),
        .rd_req        (rd_req),
        .rd_row        (rd_row),
        .rd_data       (rd_data),
        .advance       (advance),
        .cycle         (cycle),
        .tail          (tail),
        .window        (window),
        .phase0        (phase0),
        .offset1       (offset1),
        .phase1        (phase1)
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

    assign port_busy = valid_q[3];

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

    function automatic logic [15:0] add_saturate(input logic [15:0] x, input logic [15:0] y);
        logic signed [16:0] total;
        total = $signed({x[15], x}) + $signed({y[15], y});
        if (total > 17'sd32767) begin
            add_saturate = 16'h7fff;
        end else if (total < -17'sd32768) begin
            add_saturate = 16'h8000;
        end else begin
            add_saturate = total[15:0];
        end
    endfunction

    // fd0 requests: the write of a finished output, else the read for a tail output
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
            done <= 1'b0;
        end else begin
            if (valid_q[3]) begin
                fd0_a_men <= 1'b1;
                fd0_a_wen <= 1'b1;
                fd0_a_addr <= {cycle_q[3][7:0], 1'b0};
                fd0_b_men <= 1'b1;
                fd0_b_wen <= 1'b1;
                fd0_b_addr <= {cycle_q[3][7:0], 1'b1};
                if (tail_q[3]) begin
                    fd0_a_wdata <= {add_saturate(result0[31:16], fd0_a_rdata[31:16]), add_saturate(result0[15:0], fd0_a_rdata[15:0])};
                    fd0_b_wdata <= {add_saturate(result1[31:16], fd0_b_rdata[31:16]), add_saturate(result1[15:0], fd0_b_rdata[15:0])};
                end else begin
                    fd0_a_wdata <= result0;
                    fd0_b_wdata <= result1;
                end
            end else if (advance & tail) begin
                fd0_a_men <= 1'b1;
                fd0_a_wen <= 1'b0;
                fd0_a_addr <= {cycle[7:0], 1'b0};
                fd0_a_wdata <= '0;
                fd0_b_men <= 1'b1;
                fd0_b_wen <= 1'b0;
                fd0_b_addr <= {cycle[7:0], 1'b1};
                fd0_b_wdata <= '0;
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
            done <= valid_q[3] & (cycle_q[3] == 9'd306);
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

    one_request: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checking !== 1'b1)
        !(valid_q[3] && advance && tail));

endmodule
