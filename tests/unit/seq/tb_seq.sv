`timescale 1ns/1ps

module tb_seq;

    localparam int BLOCKS = 7;
    localparam int GATE_IDLE_LIMIT = 5;
    localparam int SETTLE_EDGES = 3;
    localparam int TIMEOUT_CYCLES = 400000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #3.90625 clk = !clk;

    // sequencer ports
    logic        cfg_arm = 1'b0;
    logic [7:0]  cfg_threshold = 8'h40;
    logic [15:0] cfg_carrier = 16'd0;
    logic [23:0] cfg_rate = 24'd0;
    logic [7:0]  threshold;
    logic [15:0] carrier;
    logic [23:0] rate;
    logic        capture;
    logic        count_drops;
    logic        dropped = 1'b0;
    logic        search;
    logic        found = 1'b0;
    logic        miss = 1'b0;
    logic [16:0] sync_pre_pos = '0;
    logic [16:0] sync_dist = '0;
    logic [25:0] sync_scale = '0;
    logic [16:0] packet_pre_pos;
    logic [16:0] packet_dist;
    logic [25:0] packet_scale;
    logic        coarse_start;
    logic        coarse_done = 1'b0;
    logic        resamp_start;
    logic [2:0]  resamp_block;
    logic        resamp_done = 1'b0;
    logic        fold_start;
    logic        fold_second;
    logic        fold_done = 1'b0;
    logic        search_start;
    logic        search_done = 1'b0;
    logic [2:0]  cand = '0;
    logic        fft_start;
    logic        fft_done = 1'b0;
    logic        pilot_start;
    logic        pilot_first;
    logic        pilot_final;
    logic        fd1_free = 1'b0;
    logic        pilot_done = 1'b0;
    logic        block_end = 1'b0;
    logic [3:0]  block_exp = '0;
    logic        saturated = 1'b0;
    logic        sync_clock_en;
    logic        resamp_clock_en;
    logic        fft_clock_en;
    logic        chain_clock_en;
    logic        bist_request = 1'b0;
    logic        bist_allow;
    logic        bist_active = 1'b0;
    logic        bist_refused = 1'b0;
    logic        st_armed;
    logic        st_busy;
    logic [2:0]  st_block;
    logic [15:0] cnt_packets;
    logic [15:0] cnt_misses;
    logic [15:0] cnt_drops;
    logic [15:0] cnt_sats;
    logic [20:0] last_cands;
    logic [27:0] last_exps;
    logic        ev_packet;
    logic        ev_miss;
    logic        ev_drop;
    logic        ev_sat;
    logic        ev_bist_refused;

    drx_seq dut (.*);

    // gated clocks through the real clock gate
    logic sync_clk;
    logic resamp_clk;
    logic fft_clk;
    logic chain_clk;

    cg_icg u_cg_sync (.clk(clk), .enable(sync_clock_en), .test_enable(1'b0), .gclk(sync_clk));
    cg_icg u_cg_resamp (.clk(clk), .enable(resamp_clock_en), .test_enable(1'b0), .gclk(resamp_clk));
    cg_icg u_cg_fft (.clk(clk), .enable(fft_clock_en), .test_enable(1'b0), .gclk(fft_clk));
    cg_icg u_cg_chain (.clk(clk), .enable(chain_clock_en), .test_enable(1'b0), .gclk(chain_clk));

    int errors = 0;
    int cycle = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, text);
        end
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // expected totals, kept by the responders
    int exp_packets = 0;
    int exp_misses = 0;
    int exp_drops = 0;
    int exp_sats = 0;
    int exp_refusals = 0;
    int exp_grants = 0;

    bit processing = 1'b0;
    bit processing_d = 1'b0;

    // scenario knobs
    bit allow_miss = 1'b1;
    int misses_wanted = 1;
    bit slow_chain = 1'b0;
    int sample_gap_max = 40;

    // bank state as the responders see it
    typedef enum int {BANK_FREE, BANK_FILLED, BANK_BUSY} bank_state_t;
    bank_state_t fd0_state = BANK_FREE;
    bank_state_t fd1_state = BANK_FREE;
    int fd0_block = -1;
    int fd1_block = -1;
    int fd0_searched = -1;
    int fd0_folds = 0;

    // packet record
    logic [16:0] given_pre_pos;
    logic [16:0] given_dist;
    logic [25:0] given_scale;
    logic [7:0]  given_threshold;
    logic [15:0] given_carrier;
    logic [23:0] given_rate;
    logic [2:0]  given_cands [BLOCKS];
    logic [3:0]  given_exps [BLOCKS];

    // each unit needs three more clock edges after its done pulse to clear
    // its pulse and request registers
    int sync_settle = 0;
    int resamp_settle = 0;
    int fft_settle = 0;
    int pilot_settle = 0;
    int out_settle = 0;

    // sync: a candidate is held from the first edge with search high and
    // ends 30 to 300 edges later, in a miss now and then, else in a pairing.
    // As in the sync, it stays held while the clock is stopped and is dropped
    // only on an edge of the sync clock with search low
    int sync_wait = 0;
    bit candidate_held = 1'b0;

    always @(posedge sync_clk) begin
        if (sync_settle > 0) begin
            sync_settle <= sync_settle - 1;
        end
        found <= 1'b0;
        miss <= 1'b0;
        if (!rst_n || !search) begin
            candidate_held <= 1'b0;
        end else if (!candidate_held) begin
            candidate_held <= 1'b1;
            sync_wait <= $urandom_range(30, 300);
        end else if (sync_wait > 0) begin
            sync_wait <= sync_wait - 1;
        end else if (allow_miss && (misses_wanted > 0 || $urandom_range(0, 3) == 0)) begin
            miss <= 1'b1;
            exp_misses++;
            misses_wanted--;
            candidate_held <= 1'b0;
        end else begin
            found <= 1'b1;
            sync_settle <= SETTLE_EDGES;
            sync_pre_pos <= 17'($urandom);
            sync_dist <= 17'($urandom);
            sync_scale <= 26'($urandom);
            sync_wait <= 1000000;
        end
    end

    always @(posedge clk) begin
        if (found) begin
            given_pre_pos = sync_pre_pos;
            given_dist = sync_dist;
            given_scale = sync_scale;
        end
    end

    // packet buffer: samples at random spacing, drops while processing
    int  sample_wait = 4;
    bit  resamp_busy = 1'b0;
    bit  streaming = 1'b0;
    bit  stream_ended = 1'b0;
    bit  tail_request = 1'b0;

    always @(posedge clk) begin
        dropped <= 1'b0;
        if (sample_wait > 0) begin
            sample_wait <= sample_wait - 1;
        end else begin
            sample_wait <= $urandom_range(3, sample_gap_max);
            if (rst_n && capture) begin
                if (resamp_busy || streaming) begin
                    fail("sample written while the resampler uses the packet buffer");
                end
            end else if (rst_n && count_drops) begin
                dropped <= 1'b1;
                exp_drops++;
            end
        end
    end

    // resampler, which also streams the tail to the transform engine in each fold pass
    int resamp_wait = 0;
    int resamp_next_block = 0;

    always @(posedge resamp_clk) begin
        if (resamp_settle > 0) begin
            resamp_settle <= resamp_settle - 1;
        end
        resamp_done <= 1'b0;
        if (resamp_start) begin
            if (resamp_busy) begin
                fail("resampler started while busy");
            end
            if (int'(resamp_block) != resamp_next_block) begin
                fail($sformatf("resampler started on block %0d, expected %0d", resamp_block, resamp_next_block));
            end
            if (fd0_state != BANK_FREE) begin
                fail($sformatf("resampler started on block %0d before FD0 was free", resamp_block));
            end
            if (capture) begin
                fail("resampler started while capture is on");
            end
            if (!coarse_ready) begin
                fail("resampler started before the packet's coarse step was done");
            end
            if (packet_pre_pos != given_pre_pos || packet_scale != given_scale || rate != given_rate) begin
                fail("resampler parameters differ from the packet's");
            end
            if (st_block != resamp_block) begin
                fail("status block differs from the resampled block");
            end
            resamp_busy = 1'b1;
            fd0_state = BANK_BUSY;
            fd0_block = resamp_block;
            fd0_folds = 0;
            resamp_wait <= $urandom_range(8, 60);
        end else if (tail_request) begin
            if (resamp_busy || streaming) begin
                fail("tail stream requested while the resampler is busy");
            end
            streaming = 1'b1;
            resamp_wait <= $urandom_range(4, 40);
        end else if (streaming) begin
            if (resamp_wait > 0) begin
                resamp_wait <= resamp_wait - 1;
            end else begin
                streaming = 1'b0;
                stream_ended = 1'b1;
            end
        end else if (resamp_busy) begin
            if (resamp_wait > 0) begin
                resamp_wait <= resamp_wait - 1;
            end else begin
                resamp_done <= 1'b1;
                resamp_settle <= SETTLE_EDGES;
                resamp_busy = 1'b0;
                fd0_state = BANK_FILLED;
                resamp_next_block++;
            end
        end
    end

    // transform engine, the packet's coarse step, then fold, search, fold and
    // transform of each block
    int  fft_wait = 0;
    bit  fft_coarse = 1'b0;
    bit  coarse_ready = 1'b0;
    bit  fft_folding = 1'b0;
    bit  fft_searching = 1'b0;
    bit  fft_transforming = 1'b0;
    int  fft_block = -1;
    bit  fold_requested = 1'b0;

    always @(posedge fft_clk) begin
        if (fft_settle > 0) begin
            fft_settle <= fft_settle - 1;
        end
        search_done <= 1'b0;
        fft_done <= 1'b0;
        fold_done <= 1'b0;
        coarse_done <= 1'b0;
        tail_request <= 1'b0;
        if (coarse_start) begin
            if (fft_coarse || fft_folding || fft_searching || fft_transforming) begin
                fail("coarse step started while the transform engine is busy");
            end
            if (packet_dist != given_dist || carrier != given_carrier) begin
                fail("coarse step parameters differ from the packet's");
            end
            fft_coarse = 1'b1;
            coarse_ready = 1'b0;
            fft_wait <= $urandom_range(20, 80);
        end else if (fold_start) begin
            if (fft_coarse || fft_folding || fft_searching || fft_transforming) begin
                fail("fold started while the transform engine is busy");
            end
            if (fd0_state != BANK_FILLED || fd0_folds != int'(fold_second)) begin
                fail($sformatf("fold %0d started after %0d folds of block %0d", fold_second + 1, fd0_folds, fd0_block));
            end
            if (fold_second && fd0_searched != fd0_block) begin
                fail("second fold started before the search of its block");
            end
            if (!fold_second && fd0_searched == fd0_block) begin
                fail("first fold started after the search of its block");
            end
            fft_folding = 1'b1;
            fold_requested = 1'b0;
            fft_block = fd0_block;
            fft_wait <= $urandom_range(2, fold_second ? 6 : 50);
        end else if (search_start) begin
            if (fft_folding || fft_searching || fft_transforming) begin
                fail("search started while the transform engine is busy");
            end
            if (fd0_state != BANK_FILLED || fd0_folds != 1) begin
                fail("search started before the first fold of FD0");
            end
            fft_searching = 1'b1;
            fft_block = fd0_block;
            fft_wait <= $urandom_range(10, 80);
        end else if (fft_start) begin
            if (fft_folding || fft_searching || fft_transforming) begin
                fail("transform started while the transform engine is busy");
            end
            if (fd0_searched != fd0_block || fd0_folds != 2) begin
                fail("transform started before the search and both folds of its block");
            end
            if (fd1_state != BANK_FREE) begin
                fail($sformatf("transform of block %0d started before FD1 was released", fft_block));
            end
            fft_transforming = 1'b1;
            fd1_state = BANK_BUSY;
            fft_wait <= $urandom_range(10, 80);
        end else if (fft_coarse) begin
            if (fft_wait > 0) begin
                fft_wait <= fft_wait - 1;
            end else begin
                coarse_done <= 1'b1;
                fft_settle <= SETTLE_EDGES;
                fft_coarse = 1'b0;
                coarse_ready = 1'b1;
            end
        end else if (fft_folding) begin
            if (fft_wait > 0) begin
                fft_wait <= fft_wait - 1;
            end else if (!fold_requested) begin
                tail_request <= 1'b1;
                fold_requested = 1'b1;
                stream_ended = 1'b0;
                if (!resamp_clock_en) begin
                    fail("tail stream requested with the resampler's clock closed");
                end
            end else if (stream_ended) begin
                fold_done <= 1'b1;
                fft_settle <= SETTLE_EDGES;
                fft_folding = 1'b0;
                fd0_folds++;
            end
        end else if (fft_searching) begin
            if (fft_wait > 0) begin
                fft_wait <= fft_wait - 1;
            end else begin
                search_done <= 1'b1;
                fft_settle <= SETTLE_EDGES;
                cand <= 3'($urandom);
                fft_searching = 1'b0;
                fd0_searched = fft_block;
            end
        end else if (fft_transforming) begin
            if (fft_wait > 0) begin
                fft_wait <= fft_wait - 1;
            end else begin
                fft_done <= 1'b1;
                fft_settle <= SETTLE_EDGES;
                fft_transforming = 1'b0;
                fd0_state = BANK_FREE;
                fd1_state = BANK_FILLED;
                fd1_block = fft_block;
            end
        end
    end

    always @(posedge clk) begin
        if (search_done) begin
            given_cands[fft_block] = cand;
        end
    end

    // pilot estimator and chain head
    int  pilot_wait_free = 0;
    int  pilot_wait_done = 0;
    bit  pilot_busy = 1'b0;
    bit  pilot_holds_fd1 = 1'b0;
    int  pilot_block = -1;
    int  pilot_next_block = 0;
    int  out_queue [$];
    int  out_wait = 0;
    bit  out_streaming = 1'b0;
    int  out_block = -1;

    always @(posedge chain_clk) begin
        if (pilot_settle > 0) begin
            pilot_settle <= pilot_settle - 1;
        end
        fd1_free <= 1'b0;
        pilot_done <= 1'b0;
        if (pilot_start) begin
            if (pilot_busy) begin
                fail("pilot started before the previous block was done");
            end
            if (fd1_state != BANK_FILLED || fd1_block != pilot_next_block) begin
                fail($sformatf("pilot started on block %0d before its transform ended", pilot_next_block));
            end
            if (pilot_first != (pilot_next_block == 0) || pilot_final != (pilot_next_block == BLOCKS - 1)) begin
                fail("first or final flag wrong at pilot start");
            end
            pilot_busy = 1'b1;
            pilot_holds_fd1 = 1'b1;
            pilot_block = pilot_next_block;
            pilot_next_block++;
            fd1_state = BANK_BUSY;
            block_exp <= 4'bxxxx;
            pilot_wait_free <= slow_chain ? $urandom_range(100, 400) : $urandom_range(5, 40);
            pilot_wait_done <= $urandom_range(1, 40);
        end else if (pilot_holds_fd1) begin
            if (pilot_wait_free > 0) begin
                pilot_wait_free <= pilot_wait_free - 1;
            end else begin
                fd1_free <= 1'b1;
                block_exp <= 4'($urandom);
                pilot_holds_fd1 = 1'b0;
                fd1_state = BANK_FREE;
            end
        end else if (pilot_busy) begin
            if (pilot_wait_done > 0) begin
                pilot_wait_done <= pilot_wait_done - 1;
            end else begin
                pilot_done <= 1'b1;
                pilot_settle <= SETTLE_EDGES;
                pilot_busy = 1'b0;
                out_queue.push_back(pilot_block);
            end
        end
    end

    // output stage: the block's tail drains with ready stalls, saturations on the way
    always @(posedge chain_clk) begin
        if (out_settle > 0) begin
            out_settle <= out_settle - 1;
        end
        block_end <= 1'b0;
        saturated <= 1'b0;
        if (!out_streaming && out_queue.size() > 0 && !block_end) begin
            out_block = out_queue.pop_front();
            out_streaming = 1'b1;
            out_wait <= $urandom_range(2, slow_chain ? 300 : 60);
        end else if (out_streaming) begin
            if (out_wait > 0) begin
                out_wait <= out_wait - 1;
                if ($urandom_range(0, 15) == 0) begin
                    saturated <= 1'b1;
                    exp_sats++;
                end
            end else begin
                block_end <= 1'b1;
                out_settle <= SETTLE_EDGES;
                out_streaming = 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (pilot_done) begin
            given_exps[pilot_block] = block_exp;
        end
    end

    // BIST access: a one-cycle request, granted only if allowed in that cycle
    int  bist_gap = 200;
    int  bist_hold = 0;
    bit  bist_enabled = 1'b1;

    always @(posedge clk) begin
        bist_request <= 1'b0;
        bist_refused <= 1'b0;
        if (bist_active) begin
            if (bist_hold > 0) begin
                bist_hold <= bist_hold - 1;
            end else begin
                bist_active <= 1'b0;
            end
        end else if (bist_request) begin
            if (bist_allow) begin
                bist_active <= 1'b1;
                bist_hold <= $urandom_range(10, 80);
                exp_grants++;
            end else begin
                bist_refused <= 1'b1;
                exp_refusals++;
            end
        end else if (bist_gap > 0) begin
            bist_gap <= bist_gap - 1;
        end else if (rst_n && bist_enabled) begin
            bist_request <= 1'b1;
            bist_gap <= $urandom_range(100, 3000);
        end
    end

    // block order through the chain and packet completion
    int ended_blocks = 0;

    task automatic check_packet;
        @(posedge clk);
        @(posedge clk);
        for (int block = 0; block < BLOCKS; block++) begin
            if (last_cands[3 * block +: 3] != given_cands[block]) begin
                fail($sformatf("candidate of block %0d is %0d, expected %0d", block, last_cands[3 * block +: 3], given_cands[block]));
            end
            if (last_exps[4 * block +: 4] != given_exps[block]) begin
                fail($sformatf("exponent of block %0d is %0d, expected %0d", block, last_exps[4 * block +: 4], given_exps[block]));
            end
        end
        if (packet_dist != given_dist || packet_scale != given_scale) begin
            fail("last distance or scale wrong");
        end
    endtask

    always @(posedge clk) begin
        if (rst_n && block_end) begin
            if (out_block != ended_blocks) begin
                fail($sformatf("block %0d ended, expected %0d", out_block, ended_blocks));
            end
            ended_blocks++;
            if (ended_blocks == BLOCKS) begin
                exp_packets++;
                processing = 1'b0;
                fork
                    check_packet();
                join_none
            end
        end
    end

    // checks on every core cycle
    logic        sync_en_d;
    logic        resamp_en_d;
    logic        fft_en_d;
    logic        chain_en_d;
    logic        capture_d;
    logic [7:0]  threshold_cfg_d1;
    logic [7:0]  threshold_cfg_d2;
    logic [15:0] carrier_cfg_d1;
    logic [15:0] carrier_cfg_d2;
    logic [23:0] rate_cfg_d1;
    logic [23:0] rate_cfg_d2;
    logic [14:0] pulses_d;
    int          idle_with_clock [4];
    int          bist_cycles = 0;
    logic [14:0] pulses;
    logic [3:0]  idle_now;
    int          fd1_wait_cycles = 0;
    int          chain_wait_cycles = 0;
    logic [3:0]  starting;

    assign pulses = {coarse_start, coarse_done, resamp_start, fold_start, search_start, fft_start, pilot_start,
                     found, block_end, resamp_done, fold_done, search_done, fft_done, fd1_free, pilot_done};

    always @(posedge clk) begin
        sync_en_d <= sync_clock_en;
        resamp_en_d <= resamp_clock_en;
        fft_en_d <= fft_clock_en;
        chain_en_d <= chain_clock_en;
        capture_d <= capture;
        threshold_cfg_d1 <= cfg_threshold;
        threshold_cfg_d2 <= threshold_cfg_d1;
        carrier_cfg_d1 <= cfg_carrier;
        carrier_cfg_d2 <= carrier_cfg_d1;
        rate_cfg_d1 <= cfg_rate;
        rate_cfg_d2 <= rate_cfg_d1;
        pulses_d <= pulses;

        if (rst_n) begin
            // clock enabled in this cycle and the one before every start
            if (resamp_start && !(resamp_clock_en && resamp_en_d)) begin
                fail("resampler start without its clock open a cycle earlier");
            end
            if ((coarse_start || fold_start || search_start || fft_start) && !(fft_clock_en && fft_en_d)) begin
                fail("transform engine start without its clock open a cycle earlier");
            end
            if (fold_start && !(resamp_clock_en && resamp_en_d)) begin
                fail("fold start without the resampler's clock open a cycle earlier");
            end
            if ((fft_folding || streaming) && !resamp_clock_en) begin
                fail("resampler clock closed during a fold pass");
            end
            if (pilot_start && !(chain_clock_en && chain_en_d)) begin
                fail("pilot start without its clock open a cycle earlier");
            end
            if (search && !capture_d && capture && !(sync_clock_en && sync_en_d)) begin
                fail("search raised without the sync clock open a cycle earlier");
            end

            if ((!sync_clock_en && sync_settle > 0) || (!resamp_clock_en && resamp_settle > 0)
                || (!fft_clock_en && fft_settle > 0) || (!chain_clock_en && (pilot_settle > 0 || out_settle > 0))) begin
                fail("a unit clock closed within three edges of its done pulse");
            end

            // pulses stay one cycle long, so no gate closed on one
            if (|(pulses_d & pulses)) begin
                fail("a start or done pulse lasted two cycles");
            end

            // clocks close soon after their unit goes idle; a run of idle cycles
            // that ends in a start may also contain the cycle that opens the clock
            idle_now[0] = sync_clock_en && !search;
            idle_now[1] = resamp_clock_en && !resamp_busy && !resamp_start && !fft_folding && !fold_start && !streaming;
            idle_now[2] = fft_clock_en && !fft_coarse && !fft_folding && !fft_searching && !fft_transforming
                          && !coarse_start && !fold_start && !search_start && !fft_start;
            idle_now[3] = chain_clock_en && !pilot_busy && !pilot_start && !out_streaming && out_queue.size() == 0;
            starting[0] = search;
            starting[1] = resamp_start || fold_start;
            starting[2] = coarse_start || fold_start || search_start || fft_start;
            starting[3] = pilot_start;
            for (int unit = 0; unit < 4; unit++) begin
                if (idle_now[unit]) begin
                    idle_with_clock[unit]++;
                end else begin
                    if (idle_with_clock[unit] > GATE_IDLE_LIMIT + (starting[unit] ? 2 : 0)) begin
                        fail($sformatf("clock of unit %0d stayed open %0d cycles while the unit was idle", unit, idle_with_clock[unit]));
                    end
                    idle_with_clock[unit] = 0;
                end
            end

            // the interlocks must actually hold work back in this run
            if (fft_block >= 0 && fd0_folds == 2 && !fft_transforming && fd1_state != BANK_FREE && st_busy) begin
                fd1_wait_cycles++;
            end
            if (fd1_state == BANK_FILLED && pilot_busy) begin
                chain_wait_cycles++;
            end

            // configuration shadowed at capture start
            if (capture && !capture_d) begin
                if (threshold != threshold_cfg_d2 || carrier != carrier_cfg_d2 || rate != rate_cfg_d2) begin
                    fail("shadow registers differ from the configuration at capture start");
                end
                given_threshold = threshold;
                given_carrier = carrier;
                given_rate = rate;
            end
            if ((capture || dut.packet_state == 2'd3) && (threshold != given_threshold || carrier != given_carrier || rate != given_rate)) begin
                fail("shadow registers changed during a packet");
            end

            // capture and processing exclusive
            if (capture && st_busy) begin
                fail("capture during processing");
            end
            if (search != capture) begin
                fail("search and capture differ");
            end

            // BIST only while idle and disarmed
            if (bist_allow && (capture || st_busy || st_armed || cfg_arm)) begin
                fail("BIST allowed while the core is not idle");
            end
            bist_cycles = bist_active ? bist_cycles + 1 : 0;
            if (bist_active && (capture || count_drops || resamp_start || search_start || fft_start || pilot_start)) begin
                fail("core started work during BIST");
            end
            if (bist_cycles > 4 && (sync_clock_en || resamp_clock_en || fft_clock_en || chain_clock_en)) begin
                fail("a unit clock is open during BIST");
            end
        end
    end

    // event toggles: each event is followed by a change within two cycles,
    // and a toggle never changes in two consecutive cycles
    logic [4:0] events;
    logic [4:0] toggles;
    logic [4:0] toggles_d;
    logic [4:0] changed_d;
    int         due [5][$];

    assign events = {bist_refused, saturated, dropped, miss, dut.packet_end};
    assign toggles = {ev_bist_refused, ev_sat, ev_drop, ev_miss, ev_packet};

    always @(posedge clk) begin
        toggles_d <= toggles;
        changed_d <= toggles ^ toggles_d;
        if (rst_n) begin
            for (int kind = 0; kind < 5; kind++) begin
                if (toggles[kind] != toggles_d[kind]) begin
                    if (changed_d[kind]) begin
                        fail($sformatf("event toggle %0d changed in two consecutive cycles", kind));
                    end
                    while (due[kind].size() > 0 && due[kind][0] <= cycle + 1) begin
                        void'(due[kind].pop_front());
                    end
                end
                if (due[kind].size() > 0 && due[kind][0] < cycle) begin
                    fail($sformatf("event %0d not signalled by its toggle", kind));
                    due[kind].delete();
                end
                if (events[kind]) begin
                    due[kind].push_back(cycle + 2);
                end
            end
        end
    end

    task automatic new_packet_state;
        fd0_state = BANK_FREE;
        fd1_state = BANK_FREE;
        fd0_block = -1;
        fd1_block = -1;
        fd0_searched = -1;
        fd0_folds = 0;
        resamp_next_block = 0;
        pilot_next_block = 0;
        ended_blocks = 0;
    endtask

    // processing as the responders see it, from the pairing to the last block_end

    always @(posedge clk) begin
        processing_d <= processing;
        if (found && search) begin
            new_packet_state();
            processing = 1'b1;
        end
        if (rst_n && processing && processing_d && !count_drops) begin
            fail("samples not counted as drops during processing");
        end
        if (rst_n && !processing && !processing_d && count_drops && !st_armed && !cfg_arm) begin
            fail("samples counted as drops while idle");
        end
    end

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_packets(input int count);
        int target;
        target = exp_packets + count;
        while (exp_packets < target) begin
            @(posedge clk);
            if ($urandom_range(0, 400) == 0) begin
                cfg_threshold <= 8'($urandom);
                cfg_carrier <= 16'($urandom);
                cfg_rate <= 24'($urandom);
            end
        end
    endtask

    task automatic wait_idle;
        while (capture || st_busy || st_armed) begin
            @(posedge clk);
        end
    endtask

    initial begin
        wait_cycles(5);
        @(negedge clk);
        rst_n = 1'b1;

        // BIST while idle and disarmed
        bist_gap = 10;
        wait_cycles(200);
        if (exp_grants == 0) begin
            fail("BIST not granted while idle and disarmed");
        end

        // a run of packets with misses, drops and refused BIST requests
        @(negedge clk);
        cfg_threshold = 8'h55;
        cfg_carrier = 16'd12000;
        cfg_rate = 24'h000123;
        cfg_arm = 1'b1;
        wait_packets(4);

        // a slow chain makes the transform wait for FD1
        slow_chain = 1'b1;
        wait_packets(2);
        slow_chain = 1'b0;

        // disarm during processing: the packet completes, then idle
        wait (resamp_start);
        @(negedge clk);
        cfg_arm = 1'b0;
        wait_packets(1);
        wait_cycles(50);
        if (capture || st_armed || st_busy) begin
            fail("capture restarted after disarm");
        end

        // disarm while searching: capture stops without a packet
        @(negedge clk);
        allow_miss = 1'b0;
        cfg_arm = 1'b1;
        wait (capture);
        wait_cycles(10);
        @(negedge clk);
        cfg_arm = 1'b0;
        wait_cycles(5);
        if (capture || st_armed) begin
            fail("capture continued after disarm while searching");
        end
        allow_miss = 1'b1;

        // disarm with a candidate held, then arm again: the candidate must be
        // dropped on the sync clock's edges with search low before it stops
        @(negedge clk);
        allow_miss = 1'b0;
        cfg_arm = 1'b1;
        wait (candidate_held);
        wait_cycles(10);
        @(negedge clk);
        cfg_arm = 1'b0;
        wait_cycles(20);
        if (candidate_held) begin
            fail("candidate still held with the sync clock stopped after disarm");
        end
        @(negedge clk);
        cfg_arm = 1'b1;
        wait_packets(1);
        @(negedge clk);
        cfg_arm = 1'b0;
        wait_idle();
        allow_miss = 1'b1;

        // arm while BIST is granted: capture waits for the end of BIST
        bist_enabled = 1'b0;
        wait_cycles(40);
        wait (!bist_active && !bist_request);
        @(negedge clk);
        bist_request = 1'b1;
        @(negedge clk);
        bist_request = 1'b0;
        wait (bist_active);
        @(negedge clk);
        cfg_arm = 1'b1;
        while (bist_active) begin
            @(posedge clk);
            if (capture) begin
                fail("capture started during BIST");
            end
        end
        bist_enabled = 1'b1;
        wait_packets(3);

        // fast samples and stalls for the end
        sample_gap_max = 4;
        slow_chain = 1'b1;
        wait_packets(2);
        @(negedge clk);
        cfg_arm = 1'b0;
        wait_idle();
        wait_cycles(100);

        // totals
        if (cnt_packets != 16'(exp_packets)) begin
            fail($sformatf("packet count %0d, expected %0d", cnt_packets, exp_packets));
        end
        if (cnt_misses != 16'(exp_misses)) begin
            fail($sformatf("miss count %0d, expected %0d", cnt_misses, exp_misses));
        end
        if (cnt_drops != 16'(exp_drops)) begin
            fail($sformatf("drop count %0d, expected %0d", cnt_drops, exp_drops));
        end
        if (cnt_sats != 16'(exp_sats)) begin
            fail($sformatf("saturation count %0d, expected %0d", cnt_sats, exp_sats));
        end
        if (fd1_wait_cycles == 0 || chain_wait_cycles == 0) begin
            fail("a transform or a pilot start never had to wait");
        end
        if (exp_refusals == 0 || exp_drops == 0 || exp_misses == 0 || exp_sats == 0) begin
            fail("an event kind never occurred");
        end

        $display("packets %0d, misses %0d, drops %0d, saturations %0d, BIST grants %0d, refusals %0d",
                 exp_packets, exp_misses, exp_drops, exp_sats, exp_grants, exp_refusals);
        $display("cycles a searched block waited for FD1 %0d, a transformed block waited for the chain %0d",
                 fd1_wait_cycles, chain_wait_cycles);
        if (errors == 0) begin
            $display("PASS seq");
        end else begin
            $error("FAIL seq: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        wait (cycle == TIMEOUT_CYCLES);
        $display("packet %0d front %0d chain %0d fft %0d %0d pilot %0d out %0d queue %0d",
                 dut.packet_state, dut.front_state, dut.chain_state, fft_searching, fft_transforming,
                 pilot_busy, out_streaming, out_queue.size());
        $error("FAIL seq: timeout at cycle %0d, %0d packets done", cycle, exp_packets);
        $finish;
    end

endmodule
