module drx_resamp_loop (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             begin_block,
    input  logic             stream,
    input  logic [39:0]      init_fraction,
    input  logic [39:0]      init_step,
    input  logic [39:0]      init_advance,
    input  logic [23:0]      rate,
    input  logic [8:0]       first_row,
    input  logic [3:0]       first_offset,
    input  logic             write_due,
    output logic             rd_req,
    output logic [8:0]       rd_row,
    input  logic [383:0]     rd_data,
    output logic             advance,
    output logic [8:0]       cycle,
    output logic             tail,
    output logic [9:0][31:0] window,
    output logic [5:0]       phase0,
    output logic             offset1,
    output logic [5:0]       phase1,
    output logic             stream_valid,
    output logic [31:0]      stream_word
);

    localparam int QUEUE = 36;

    logic              filling;
    logic              running;
    logic              streaming;
    logic              stepped;
    logic              stream_first;
    logic              stream_second;
    logic [2:0]        fill_count;
    logic [39:0]       fraction;
    logic [39:0]       step;
    logic [39:0]       advance_fraction;

    logic [2:0][11:0][31:0] slots;
    logic [1:0]        read_slot;
    logic [3:0]        read_offset;
    logic [1:0]        write_slot;
    logic signed [6:0] level;
    logic [1:0]        outstanding;
    logic [8:0]        next_row;
    logic [2:0]        arrival;

    logic [39:0]       sum0;
    logic              carry0;
    logic [39:0]       sum1;
    logic              carry1;
    logic              step_any;
    logic              ready;
    logic              issue;
    logic              freed;
    logic [4:0]        next_offset;
    logic [2:0]        shift;
    logic [5:0]        head;
    logic [QUEUE-1:0][31:0] queue;
    logic [2:0][31:0]  fresh;
    logic [12:0][31:0] extended;
    logic [9:0][31:0]  shifted_by_two;
    logic [9:0][31:0]  shifted_by_three;
    logic [39:0]       rate_twice;
    logic [39:0]       rate_four;

    logic [4:0]        select;

    // fractional time
    drx_resamp_adder u_lane0_adder (
        .a     (fraction),
        .b     (advance_fraction),
        .sum   (sum0),
        .carry (carry0)
    );

    drx_resamp_adder u_lane1_adder (
        .a     (fraction),
        .b     (step),
        .sum   (sum1),
        .carry (carry1)
    );

    // kept copies of the shift select, low during the fill
    // four drive 80 window flops each and the fifth moves the queue pointer
    for (genvar copy = 0; copy < 5; copy++) begin : g_select
        drx_resamp_select u_select (
            .carry  (carry0),
            .enable (running),
            .select (select[copy])
        );
    end

    // tail outputs and the stream take a step at most every second cycle
    assign ready = level >= 7'sd3;
    assign tail = cycle[8];
    assign step_any = (filling | running | streaming) & ready & ~(((running & tail) | streaming) & stepped);
    assign advance = step_any & running;
    assign phase0 = fraction[39:34];
    assign offset1 = carry1;
    assign phase1 = sum1[39:34];

    assign rate_twice = {{15{rate[23]}}, rate, 1'b0};
    assign rate_four = {{14{rate[23]}}, rate, 2'b0};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filling <= 1'b0;
            running <= 1'b0;
            streaming <= 1'b0;
            fill_count <= '0;
            cycle <= '0;
            fraction <= '0;
            step <= '0;
            advance_fraction <= '0;
        end else if (begin_block) begin
            filling <= ~stream;
            running <= 1'b0;
            streaming <= stream;
            fill_count <= '0;
            cycle <= '0;
            fraction <= init_fraction;
            step <= init_step;
            advance_fraction <= init_advance;
        end else if (step_any) begin
            if (filling) begin
                fill_count <= fill_count + 3'd1;
                if (fill_count == 3'd4) begin
                    filling <= 1'b0;
                    running <= 1'b1;
                end
            end else if (streaming) begin
                cycle <= cycle + 9'd1;
                if (cycle == 9'd50) begin
                    streaming <= 1'b0;
                end
            end else begin
                fraction <= sum0;
                step <= step + rate_twice;
                advance_fraction <= advance_fraction + rate_four;
                cycle <= cycle + 9'd1;
                if (cycle == 9'd306) begin
                    running <= 1'b0;
                end
            end
        end
    end

    // tail stream, two words a step
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stepped <= 1'b0;
            stream_first <= 1'b0;
            stream_second <= 1'b0;
        end else begin
            stepped <= step_any;
            stream_first <= step_any & streaming;
            stream_second <= stream_first;
        end
    end

    assign stream_valid = stream_first | stream_second;
    assign stream_word = stream_first ? window[8] : window[9];

    // queue head
    for (genvar slot = 0; slot < 3; slot++) begin : g_queue
        assign queue[slot*12 +: 12] = slots[slot];
    end

    assign head = {1'b0, read_slot, 3'd0} + {2'd0, read_slot, 2'd0} + {2'd0, read_offset};

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            fresh[i] = '0;
            for (int k = 0; k < QUEUE; k++) begin
                if ((head + 6'(i)) % 6'(QUEUE) == 6'(k)) begin
                    fresh[i] = queue[k];
                end
            end
        end
    end

    // window
    assign extended = {fresh, window};

    for (genvar j = 0; j < 10; j++) begin : g_shift
        assign shifted_by_two[j] = extended[j+2];
        assign shifted_by_three[j] = extended[j+3];
    end

    // select copy k drives bits 8k to 8k + 7 of every sample
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window <= '0;
        end else if (step_any) begin
            for (int j = 0; j < 10; j++) begin
                for (int b = 0; b < 32; b++) begin
                    window[j][b] <= select[b/8] ? shifted_by_three[j][b] : shifted_by_two[j][b];
                end
            end
        end
    end

    // queue pointer and level
    assign shift = select[4] ? 3'd3 : 3'd2;
    assign next_offset = {1'b0, read_offset} + {2'd0, shift};
    assign freed = step_any & (next_offset >= 5'd12);
    assign issue = (filling | running | streaming) & (outstanding != 2'd3) & ~write_due;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_slot <= '0;
            read_offset <= '0;
            write_slot <= '0;
            level <= '0;
            outstanding <= '0;
            next_row <= '0;
            arrival <= '0;
            rd_req <= 1'b0;
            rd_row <= '0;
        end else if (begin_block) begin
            read_slot <= '0;
            read_offset <= first_offset;
            write_slot <= '0;
            level <= -$signed({3'd0, first_offset});
            outstanding <= '0;
            next_row <= first_row;
            arrival <= '0;
            rd_req <= 1'b0;
            rd_row <= '0;
        end else begin
            if (step_any) begin
                if (freed) begin
                    read_offset <= 4'(next_offset - 5'd12);
                    read_slot <= (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;
                end else begin
                    read_offset <= next_offset[3:0];
                end
            end
            if (arrival[2]) begin
                write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
            end
            level <= level + (arrival[2] ? 7'sd12 : 7'sd0) - (step_any ? $signed({4'd0, shift}) : 7'sd0);
            outstanding <= outstanding + {1'b0, issue} - {1'b0, freed};
            if (issue) begin
                next_row <= next_row + 9'd1;
            end
            rd_req <= issue;
            rd_row <= next_row;
            arrival <= {arrival[1:0], rd_req};
        end
    end

    // row slots
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slots <= '0;
        end else if (arrival[2]) begin
            slots[write_slot] <= rd_data;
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

    // the shift applied must be the one selected by this cycle's carry
    logic [40:0] reference_sum;
    logic [40:0] reference_lane1;
    logic [5:0]  reference_head;

    assign reference_sum = {1'b0, fraction} + {1'b0, advance_fraction};
    assign reference_lane1 = {1'b0, fraction} + {1'b0, step};
    assign reference_head = (head + (reference_sum[40] & running ? 6'd3 : 6'd2)) % 6'(QUEUE);

    shift_applied: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checking !== 1'b1)
        step_any && !begin_block |=> window == $past(reference_sum[40] && running ? shifted_by_three : shifted_by_two));

    pointer_moved: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checking !== 1'b1)
        step_any && !begin_block |=> head == $past(reference_head));

    lane1_offset: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checking !== 1'b1)
        running |-> offset1 == reference_lane1[40] && phase1 == reference_lane1[39:34]);

    queue_level: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checking !== 1'b1)
        level >= -7'sd11 && level <= 7'sd36);

endmodule
