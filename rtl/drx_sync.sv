module drx_sync (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        smp_valid,
    input  logic [31:0] smp,
    input  logic [12:0] smp_index,
    input  logic        search,
    input  logic [7:0]  threshold,
    output logic        found,
    output logic [16:0] pre_pos,
    output logic [16:0] distance,
    output logic [25:0] scale,
    output logic        miss
);

    localparam int SLOTS = 4;
    localparam logic [12:0] AMPLITUDE_FLOOR = 13'd512;
    localparam logic [12:0] WINDOW_FIRST = 13'd5714;
    localparam logic [12:0] WINDOW_LAST = 13'd5806;
    localparam logic [12:0] ECHO_LAST = 13'd256;
    localparam logic [7:0]  GUARD = 8'd130;
    localparam logic [16:0] MODULUS = 17'd98304;

    // correlator
    logic               corr_valid;
    logic signed [12:0] corr_re;
    logic signed [12:0] corr_im;
    logic [12:0]        window_amplitude;

    drx_sync_corr u_corr (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_enable      (test_enable),
        .smp_valid        (smp_valid),
        .smp              (smp),
        .corr_valid       (corr_valid),
        .corr_re          (corr_re),
        .corr_im          (corr_im),
        .window_amplitude (window_amplitude)
    );

    // index and search follow the sample in two hops of four cycles
    logic [8:1]  sample_delay;
    logic [12:0] index_early;
    logic        search_early;
    logic [12:0] index_mid;
    logic        search_mid;
    logic [12:0] index_late;
    logic        search_late;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_delay <= '0;
            index_early <= '0;
            search_early <= 1'b0;
            index_mid <= '0;
            search_mid <= 1'b0;
            index_late <= '0;
            search_late <= 1'b0;
        end else begin
            sample_delay <= {sample_delay[7:1], smp_valid};
            if (smp_valid) begin
                index_early <= smp_index;
                search_early <= search;
            end
            if (sample_delay[4]) begin
                index_mid <= index_early;
                search_mid <= search_early;
            end
            if (sample_delay[8]) begin
                index_late <= index_mid;
                search_late <= search_mid;
            end

            // samples still in flight when search falls are marked as out of
            // the search, because the clock stops before they reach the end
            if (!search) begin
                search_early <= 1'b0;
                search_mid <= 1'b0;
                search_late <= 1'b0;
            end
        end
    end

    // sizes and floor
    logic [11:0] size_re;
    logic [11:0] size_im;
    logic [12:0] size_sum;
    logic [11:0] size_max;
    logic [12:0] floored;
    logic        sized;

    assign size_re = 12'(corr_re[12] ? -13'(corr_re) : corr_re);
    assign size_im = 12'(corr_im[12] ? -13'(corr_im) : corr_im);

    logic size_clk;

    cg_icg u_cg_size (
        .clk         (clk),
        .enable      (corr_valid),
        .test_enable (test_enable),
        .gclk        (size_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sized <= 1'b0;
        end else begin
            sized <= corr_valid;
        end
    end

    always_ff @(posedge size_clk or negedge rst_n) begin
        if (!rst_n) begin
            size_sum <= '0;
            size_max <= '0;
            floored <= '0;
        end else begin
            size_sum <= 13'(size_re) + 13'(size_im);
            size_max <= (size_re > size_im) ? size_re : size_im;
            floored <= (window_amplitude > AMPLITUDE_FLOOR) ? window_amplitude : AMPLITUDE_FLOOR;
        end
    end

    // metric and threshold
    logic [13:0] octagon;
    logic [13:0] metric;
    logic [19:0] limit;
    logic        metric_valid;

    assign octagon = ({size_sum, 1'b0} > 14'(size_max) * 14'd3) ? {size_sum, 1'b0} : 14'(size_max) * 14'd3;

    logic metric_clk;

    cg_icg u_cg_metric (
        .clk         (clk),
        .enable      (sized),
        .test_enable (test_enable),
        .gclk        (metric_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metric_valid <= 1'b0;
        end else begin
            metric_valid <= sized;
        end
    end

    always_ff @(posedge metric_clk or negedge rst_n) begin
        if (!rst_n) begin
            metric <= '0;
            limit <= '0;
        end else begin
            metric <= octagon;
            limit <= 20'(threshold) * 20'(floored);
        end
    end

    // peak rule, decided on the following sample
    logic        above;
    logic        above_centre;
    logic [13:0] metric_left;
    logic [13:0] metric_centre;
    logic        peak;
    logic        peak_decided;
    logic        step;

    assign above = {metric, 7'd0} > 21'(limit);
    assign peak = above_centre && (metric_centre >= metric_left) && (metric_centre > metric);

    // the peak registers stay on the unit's clock with their load enable: in
    // test mode they must still see each sample once, or the bench's test-mode
    // packet can no longer show a history gate that stays closed
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            above_centre <= 1'b0;
            metric_left <= '0;
            metric_centre <= '0;
            peak_decided <= 1'b0;
            step <= 1'b0;
        end else begin
            step <= metric_valid;
            if (metric_valid) begin
                above_centre <= above;
                metric_left <= metric_centre;
                metric_centre <= metric;
                peak_decided <= peak;
            end

            // a peak still waiting for the sample that decides it goes too
            if (!search) begin
                above_centre <= 1'b0;
            end
        end
    end

    // fit of every decided peak, started one cycle before the pairing
    logic [12:0] peak_index;
    logic        fit_done;
    logic [16:0] fit_pos;

    drx_sync_fit u_fit (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (metric_valid && peak),
        .left   (metric_left),
        .centre (metric_centre),
        .right  (metric),
        .index  (peak_index),
        .done   (fit_done),
        .pos    (fit_pos)
    );

    // candidates and pairing
    logic [SLOTS-1:0] slot_valid;
    logic [12:0]      slot_age [SLOTS];
    logic [16:0]      slot_pos [SLOTS];
    logic [7:0]       guard;

    logic [12:0]      age_next [SLOTS];
    logic [SLOTS-1:0] in_window;
    logic [SLOTS-1:0] echo;
    logic [SLOTS-1:0] expire;
    logic [SLOTS-1:0] free;
    logic             accept;
    logic             take;
    logic             insert;
    logic [16:0]      window_pos;
    logic [1:0]       free_slot;

    always_comb begin
        window_pos = '0;
        free_slot = '0;
        for (int slot = SLOTS - 1; slot >= 0; slot--) begin
            age_next[slot] = slot_age[slot] + 13'd1;
            in_window[slot] = slot_valid[slot] && (age_next[slot] >= WINDOW_FIRST) && (age_next[slot] <= WINDOW_LAST);
            echo[slot] = slot_valid[slot] && (age_next[slot] <= ECHO_LAST);
            expire[slot] = slot_valid[slot] && (age_next[slot] >= WINDOW_LAST);
            free[slot] = !slot_valid[slot];
            if (in_window[slot]) begin
                window_pos = window_pos | slot_pos[slot];
            end
            if (free[slot]) begin
                free_slot = 2'(slot);
            end
        end
    end

    assign accept = step && search_late && peak_decided && (guard == 8'd0);
    assign take = accept && (|in_window);
    assign insert = accept && !take && !(|echo) && (|free);

    logic             found_wait;
    logic [16:0]      found_pre;
    logic             fill_wait;
    logic [1:0]       fill_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= '0;
            for (int slot = 0; slot < SLOTS; slot++) begin
                slot_age[slot] <= '0;
                slot_pos[slot] <= '0;
            end
            guard <= '0;
            peak_index <= '0;
            miss <= 1'b0;
            found_wait <= 1'b0;
            found_pre <= '0;
            fill_wait <= 1'b0;
            fill_slot <= '0;
        end else begin
            miss <= 1'b0;

            if (step) begin
                peak_index <= index_late;

                if (take) begin
                    guard <= GUARD;
                end else if (guard != 8'd0) begin
                    guard <= guard - 8'd1;
                end

                for (int slot = 0; slot < SLOTS; slot++) begin
                    slot_age[slot] <= age_next[slot];
                end

                if (!search_late || take) begin
                    slot_valid <= '0;
                end else begin
                    slot_valid <= slot_valid & ~expire;
                    if (insert) begin
                        slot_valid[free_slot] <= 1'b1;
                        slot_age[free_slot] <= '0;
                    end
                    miss <= |expire;
                end

                if (take) begin
                    found_wait <= 1'b1;
                    found_pre <= window_pos;
                end
                if (insert) begin
                    fill_wait <= 1'b1;
                    fill_slot <= free_slot;
                end
            end

            // the fit ends before the next peak can be decided
            if (fit_done) begin
                if (fill_wait) begin
                    slot_pos[fill_slot] <= fit_pos;
                end
                fill_wait <= 1'b0;
                found_wait <= 1'b0;
            end

            // the sequencer stops this clock three edges after search falls,
            // before a sample with search low can reach the decision, so the
            // candidates and waits are dropped on the live signal
            if (!search) begin
                slot_valid <= '0;
                miss <= 1'b0;
                found_wait <= 1'b0;
                fill_wait <= 1'b0;
            end
        end
    end

    // distance, then scale
    logic [16:0] found_dist;
    logic        scale_done;
    logic [25:0] scale_value;
    logic [16:0] difference;

    assign difference = (fit_pos >= found_pre) ? fit_pos - found_pre : fit_pos + MODULUS - found_pre;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            found_dist <= '0;
        end else if (fit_done && found_wait) begin
            found_dist <= difference;
        end
    end

    drx_sync_scale u_scale (
        .clk   (clk),
        .rst_n (rst_n),
        .search (search),
        .start (fit_done && found_wait),
        .distance (difference),
        .done  (scale_done),
        .scale (scale_value)
    );

    // outputs hold until the next pair
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            found <= 1'b0;
            pre_pos <= '0;
            distance <= '0;
            scale <= '0;
        end else begin
            found <= scale_done && search;
            if (scale_done) begin
                pre_pos <= found_pre;
                distance <= found_dist;
                scale <= scale_value;
            end
        end
    end

    // at most one candidate can be in its window, since candidates lie more than a sweep apart
    assert property (@(posedge clk) step |-> $countones(in_window) <= 1)
    else $error("more than one candidate in its postamble window");

endmodule
