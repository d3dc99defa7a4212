`timescale 1ns/1ps

module tb_resamp;

    localparam int SAMPLES = 6144;
    localparam int MAX_BUFFERS = 2;
    localparam int MAX_CASES = 64;
    localparam int CASE_LIMIT = 600;
    localparam int CASE_WORDS = 7;
    localparam int TAIL = 102;
    localparam int STREAM_LIMIT = 200;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #3.90625 clk = ~clk;

    // sample port and control
    logic        smp_valid = 1'b0;
    logic [15:0] smp_re = '0;
    logic [15:0] smp_im = '0;
    logic        capture = 1'b0;
    logic        count_drops = 1'b0;
    logic        start = 1'b0;
    logic        tail_start = 1'b0;
    logic [2:0]  block = '0;
    logic [16:0] pre_pos = '0;
    logic [25:0] scale = '0;
    logic [31:0] coarse = '0;
    logic [23:0] rate = '0;

    logic         smp_valid_q;
    logic [31:0]  smp_q;
    logic [12:0]  smp_index_q;
    logic         dropped;
    logic         rd_req;
    logic [8:0]   rd_row;
    logic [383:0] rd_data;
    logic         wr_req;
    logic [8:0]   wr_row;
    logic [3:0]   wr_column;
    logic [31:0]  wr_data;
    logic         done;
    logic         tail_valid;
    logic [31:0]  tail_word;

    logic        fd0_a_men;
    logic        fd0_a_wen;
    logic [8:0]  fd0_a_addr;
    logic [31:0] fd0_a_wdata;
    logic        fd0_b_men;
    logic        fd0_b_wen;
    logic [8:0]  fd0_b_addr;
    logic [31:0] fd0_b_wdata;

    drx_pbuf u_pbuf (
        .clk         (clk),
        .rst_n       (rst_n),
        .smp_valid   (smp_valid),
        .smp_re      (smp_re),
        .smp_im      (smp_im),
        .capture     (capture),
        .count_drops (count_drops),
        .smp_valid_q (smp_valid_q),
        .smp_q       (smp_q),
        .smp_index_q (smp_index_q),
        .dropped     (dropped),
        .rd_req      (rd_req),
        .rd_row      (rd_row),
        .rd_data     (rd_data),
        .wr_req      (wr_req),
        .wr_row      (wr_row),
        .wr_column   (wr_column),
        .wr_data     (wr_data),
        .bist_en     (6'd0),
        .bist_men    (6'd0),
        .bist_wen    (1'b0),
        .bist_ren    (1'b0),
        .bist_addr   (9'd0),
        .bist_din    (64'd0),
        .bist_bm     (64'd0)
    );

    drx_resamp u_resamp (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (start),
        .block       (block),
        .pre_pos     (pre_pos),
        .scale       (scale),
        .coarse      (coarse),
        .rate        (rate),
        .done        (done),
        .tail_start  (tail_start),
        .tail_valid  (tail_valid),
        .tail_word   (tail_word),
        .rd_req      (rd_req),
        .rd_row      (rd_row),
        .rd_data     (rd_data),
        .wr_req      (wr_req),
        .wr_row      (wr_row),
        .wr_column   (wr_column),
        .wr_data     (wr_data),
        .fd0_a_men   (fd0_a_men),
        .fd0_a_wen   (fd0_a_wen),
        .fd0_a_addr  (fd0_a_addr),
        .fd0_a_wdata (fd0_a_wdata),
        .fd0_b_men   (fd0_b_men),
        .fd0_b_wen   (fd0_b_wen),
        .fd0_b_addr  (fd0_b_addr),
        .fd0_b_wdata (fd0_b_wdata)
    );

    // fd0, written one cycle after the request as the memory module does
    logic [31:0] fd0 [512];
    logic [1:0]       port_men;
    logic [1:0]       port_wen;
    logic [1:0][8:0]  port_addr;
    logic [1:0][31:0] port_wdata;

    always @(posedge clk) begin
        port_men <= {fd0_b_men, fd0_a_men};
        port_wen <= {fd0_b_wen, fd0_a_wen};
        port_addr <= {fd0_b_addr, fd0_a_addr};
        port_wdata <= {fd0_b_wdata, fd0_a_wdata};
        for (int p = 0; p < 2; p++) begin
            if (port_men[p] && port_wen[p]) begin
                fd0[port_addr[p]] <= port_wdata[p];
            end
        end
    end

    fd0_writes_only: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !(fd0_a_men && !fd0_a_wen) && !(fd0_b_men && !fd0_b_wen));

    // the testbench's own copy of the buffer, and the banks read back through the macros' arrays
    logic [31:0] buffer_model [SAMPLES];

    function automatic logic [31:0] bank_sample(input int index);
        logic [63:0] word;
        int row;
        row = index / 12;
        case ((index % 12) / 2)
            0: word = u_pbuf.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
            1: word = u_pbuf.u_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
            2: word = u_pbuf.u_bank2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
            3: word = u_pbuf.u_bank3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
            4: word = u_pbuf.u_bank4.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
            default: word = u_pbuf.u_bank5.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
        endcase
        return index[0] ? word[63:32] : word[31:0];
    endfunction

    // vectors
    logic [31:0] sizes [2];
    logic [31:0] buffers [MAX_BUFFERS*SAMPLES];
    logic [31:0] cases [MAX_CASES*CASE_WORDS];
    logic [31:0] expect_fd0 [MAX_CASES*512];
    logic [31:0] expect_lanes [MAX_CASES*614];

    string folder;
    bit    lanes;
    int    errors = 0;
    int    case_index = 0;
    int    lane_checked = 0;
    int    dropped_count = 0;
    int    cycles;
    int    longest = 0;
    int    shortest = CASE_LIMIT;
    int    stream_longest = 0;
    int    stream_shortest = STREAM_LIMIT;
    int    streams = 0;

    int monitor_errors = 0;
    int write_count = 0;

    always @(posedge clk) begin
        if (dropped) begin
            dropped_count <= dropped_count + 1;
        end
        if (rst_n && smp_valid_q) begin
            if (smp_index_q !== 13'(write_count % SAMPLES)) begin
                monitor_errors <= monitor_errors + 1;
                $error("write pointer %0d, expected %0d", smp_index_q, write_count % SAMPLES);
            end
            if (capture) begin
                write_count <= write_count + 1;
            end
        end
    end

    // done and the quiet cycles after it
    int tick = 0;
    int start_tick = 0;
    int done_tick = -100;
    int done_pulses = 0;

    always @(posedge clk) begin
        tick <= tick + 1;
        if (start) begin
            start_tick <= tick;
        end
        if (done) begin
            done_pulses <= done_pulses + 1;
            done_tick <= tick;
        end
        if (tick > done_tick && tick <= done_tick + 8 && (done || fd0_a_men || fd0_b_men || wr_req)) begin
            monitor_errors <= monitor_errors + 1;
            $error("activity in the cycles after done");
        end
    end

    // raw lane outputs, as they leave the rounding stage
    always @(posedge clk) begin
        if (lanes && rst_n && u_resamp.valid_q[3]) begin
            if (u_resamp.result0 !== expect_lanes[case_index*614 + 2*u_resamp.cycle_q[3]]) begin
                monitor_errors <= monitor_errors + 1;
                $error("case %0d output %0d (lane 0): %08x, model %08x", case_index, 2*u_resamp.cycle_q[3],
                       u_resamp.result0, expect_lanes[case_index*614 + 2*u_resamp.cycle_q[3]]);
            end
            if (u_resamp.result1 !== expect_lanes[case_index*614 + 2*u_resamp.cycle_q[3] + 1]) begin
                monitor_errors <= monitor_errors + 1;
                $error("case %0d output %0d (lane 1): %08x, model %08x", case_index, 2*u_resamp.cycle_q[3] + 1,
                       u_resamp.result1, expect_lanes[case_index*614 + 2*u_resamp.cycle_q[3] + 1]);
            end
            lane_checked <= lane_checked + 2;
        end
    end

    task automatic fill_buffer(input int buffer_id);
        capture <= 1'b1;
        for (int s = 0; s < SAMPLES; s++) begin
            smp_valid <= 1'b1;
            {smp_re, smp_im} <= buffers[buffer_id*SAMPLES + s];
            buffer_model[s] = buffers[buffer_id*SAMPLES + s];
            @(posedge clk);
        end
        smp_valid <= 1'b0;
        @(posedge clk);
        capture <= 1'b0;
        repeat (4) @(posedge clk);
    endtask

    task automatic check_drops();
        int drops_before;
        logic [12:0] index_before;
        drops_before = dropped_count;
        index_before = smp_index_q;
        count_drops <= 1'b1;
        for (int s = 0; s < 3; s++) begin
            smp_valid <= 1'b1;
            {smp_re, smp_im} <= 32'hdead0000 + 32'(s);
            @(posedge clk);
        end
        smp_valid <= 1'b0;
        repeat (3) @(posedge clk);
        count_drops <= 1'b0;
        if (dropped_count - drops_before != 3 || smp_index_q !== index_before) begin
            errors++;
            $error("drops: %0d counted, pointer %0d to %0d", dropped_count - drops_before, index_before, smp_index_q);
        end
    endtask

    // tail stream, twice as for the two fold passes
    int stream_words = 0;
    int stream_errors = 0;
    int stream_case = 0;

    always @(posedge clk) begin
        if (rst_n && tail_valid) begin
            if (stream_words >= TAIL) begin
                stream_errors <= stream_errors + 1;
                $error("case %0d: tail word %0d streamed", stream_case, stream_words);
            end else if (tail_word !== expect_lanes[stream_case*614 + 512 + stream_words]) begin
                stream_errors <= stream_errors + 1;
                $error("case %0d tail word %0d: %08x, model %08x", stream_case, stream_words, tail_word,
                       expect_lanes[stream_case*614 + 512 + stream_words]);
            end
            stream_words <= stream_words + 1;
        end
        if (rst_n && tail_valid && (wr_req || fd0_a_men || fd0_b_men)) begin
            stream_errors <= stream_errors + 1;
            $error("case %0d: a write during the tail stream", stream_case);
        end
    end

    task automatic stream_tail(input int index);
        int waited;
        int first;
        stream_case = index;
        stream_words = 0;
        @(posedge clk);
        tail_start <= 1'b1;
        @(posedge clk);
        tail_start <= 1'b0;
        first = tick;
        waited = 0;
        while (stream_words < TAIL && waited < STREAM_LIMIT) begin
            @(posedge clk);
            waited++;
        end
        repeat (8) @(posedge clk);
        if (stream_words != TAIL) begin
            errors++;
            $error("case %0d: %0d tail words streamed", index, stream_words);
        end
        streams++;
        if (waited > stream_longest) begin
            stream_longest = waited;
        end
        if (waited < stream_shortest) begin
            stream_shortest = waited;
        end
    endtask

    task automatic run_case(input int index);
        int pulses_before;
        int waited;
        int row;
        int mismatches;
        for (int a = 0; a < 512; a++) begin
            fd0[a] = 32'h5a5a0000 + 32'(a);
        end
        pre_pos <= cases[index*CASE_WORDS + 1][16:0];
        scale <= cases[index*CASE_WORDS + 2][25:0];
        rate <= cases[index*CASE_WORDS + 3][23:0];
        block <= cases[index*CASE_WORDS + 4][2:0];
        coarse <= cases[index*CASE_WORDS + 6];
        row = int'(cases[index*CASE_WORDS + 5]);
        @(posedge clk);
        start <= 1'b1;
        @(posedge clk);
        start <= 1'b0;
        pulses_before = done_pulses;
        waited = 0;
        while (done_pulses == pulses_before && waited < CASE_LIMIT) begin
            @(posedge clk);
            waited++;
        end
        repeat (10) @(posedge clk);
        if (done_pulses != pulses_before + 1) begin
            errors++;
            $error("case %0d: %0d done pulses", index, done_pulses - pulses_before);
        end
        cycles = done_tick - start_tick;
        if (cycles > longest) begin
            longest = cycles;
        end
        if (cycles < shortest) begin
            shortest = cycles;
        end
        for (int a = 0; a < 512; a++) begin
            if (fd0[a] !== expect_fd0[index*512 + a]) begin
                errors++;
                if (errors < 20) begin
                    $error("case %0d fd0[%0d]: %08x, model %08x", index, a, fd0[a], expect_fd0[index*512 + a]);
                end
            end
        end

        // the tail at 12 row + m, and nothing else written
        for (int m = 0; m < TAIL; m++) begin
            buffer_model[(12 * row + m) % SAMPLES] = expect_lanes[index*614 + 512 + m];
        end
        mismatches = 0;
        for (int sample = 0; sample < SAMPLES; sample++) begin
            if (bank_sample(sample) !== buffer_model[sample]) begin
                mismatches++;
                if (mismatches < 5) begin
                    $error("case %0d buffer[%0d]: %08x, model %08x", index, sample, bank_sample(sample), buffer_model[sample]);
                end
            end
        end
        errors += mismatches;

        stream_tail(index);
        stream_tail(index);
    endtask

    initial begin
        int loaded;
        if (!$value$plusargs("vectors=%s", folder)) begin
            $fatal(1, "no +vectors=FOLDER");
        end
        lanes = $test$plusargs("lanes");
        $readmemh({folder, "/sizes.hex"}, sizes);
        $readmemh({folder, "/buffers.hex"}, buffers);
        $readmemh({folder, "/cases.hex"}, cases);
        $readmemh({folder, "/fd0.hex"}, expect_fd0);
        $readmemh({folder, "/lanes.hex"}, expect_lanes);

        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);

        loaded = -1;
        for (int c = 0; c < int'(sizes[1]); c++) begin
            case_index = c;
            if (int'(cases[c*CASE_WORDS]) != loaded) begin
                loaded = int'(cases[c*CASE_WORDS]);
                fill_buffer(loaded);
                if (c == 0) begin
                    check_drops();
                end
            end
            run_case(c);
        end

        errors += monitor_errors + stream_errors;
        if (lanes && lane_checked != 614 * int'(sizes[1])) begin
            errors++;
            $error("%0d lane outputs seen", lane_checked);
        end
        $display("%s: %0d cases, done %0d to %0d cycles after start, %0d lane outputs checked",
                 lanes ? "resamp-lanes" : "unit-resamp", sizes[1], shortest, longest, lane_checked);
        $display("%0d tail streams of %0d words, last word %0d to %0d cycles after tail_start",
                 streams, TAIL, stream_shortest, stream_longest);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d mismatches", errors);
        end
        $finish;
    end

endmodule
