`timescale 1ns/1ps

module tb_resamp;

    localparam int SAMPLES = 6144;
    localparam int MAX_BUFFERS = 2;
    localparam int MAX_CASES = 64;
    localparam int CASE_LIMIT = 600;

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
    logic [2:0]  block = '0;
    logic [16:0] pre_pos = '0;
    logic [25:0] scale = '0;
    logic [23:0] rate = '0;

    logic         smp_valid_q;
    logic [31:0]  smp_q;
    logic [12:0]  smp_index_q;
    logic         dropped;
    logic         rd_req;
    logic [8:0]   rd_row;
    logic [383:0] rd_data;
    logic         done;

    logic        fd0_a_men;
    logic        fd0_a_wen;
    logic [8:0]  fd0_a_addr;
    logic [31:0] fd0_a_wdata;
    logic [31:0] fd0_a_rdata;
    logic        fd0_b_men;
    logic        fd0_b_wen;
    logic [8:0]  fd0_b_addr;
    logic [31:0] fd0_b_wdata;
    logic [31:0] fd0_b_rdata;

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
        .rate        (rate),
        .done        (done),
        .rd_req      (rd_req),
        .rd_row      (rd_row),
        .rd_data     (rd_data),
        .fd0_a_men   (fd0_a_men),
        .fd0_a_wen   (fd0_a_wen),
        .fd0_a_addr  (fd0_a_addr),
        .fd0_a_wdata (fd0_a_wdata),
        .fd0_a_rdata (fd0_a_rdata),
        .fd0_b_men   (fd0_b_men),
        .fd0_b_wen   (fd0_b_wen),
        .fd0_b_addr  (fd0_b_addr),
        .fd0_b_wdata (fd0_b_wdata),
        .fd0_b_rdata (fd0_b_rdata)
    );

    // fd0 with the memory modules' timing: request registered, bank, read data registered
    logic [31:0] fd0 [512];
    logic [1:0]       port_men;
    logic [1:0]       port_wen;
    logic [1:0][8:0]  port_addr;
    logic [1:0][31:0] port_wdata;
    logic [1:0][31:0] port_dout;
    logic [1:0][31:0] port_rdata;

    always @(posedge clk) begin
        port_men <= {fd0_b_men, fd0_a_men};
        port_wen <= {fd0_b_wen, fd0_a_wen};
        port_addr <= {fd0_b_addr, fd0_a_addr};
        port_wdata <= {fd0_b_wdata, fd0_a_wdata};
        for (int p = 0; p < 2; p++) begin
            if (port_men[p] && port_wen[p]) begin
                fd0[port_addr[p]] <= port_wdata[p];
            end else if (port_men[p]) begin
                port_dout[p] <= fd0[port_addr[p]];
            end
        end
        port_rdata <= port_dout;
    end

    assign fd0_a_rdata = port_rdata[0];
    assign fd0_b_rdata = port_rdata[1];

    // vectors
    logic [31:0] sizes [2];
    logic [31:0] buffers [MAX_BUFFERS*SAMPLES];
    logic [31:0] cases [MAX_CASES*5];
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
        if (tick > done_tick && tick <= done_tick + 8 && (done || fd0_a_men || fd0_b_men)) begin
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

    task automatic run_case(input int index);
        int pulses_before;
        int waited;
        for (int a = 0; a < 512; a++) begin
            fd0[a] = 32'h5a5a0000 + 32'(a);
        end
        pre_pos <= cases[index*5 + 1][16:0];
        scale <= cases[index*5 + 2][25:0];
        rate <= cases[index*5 + 3][23:0];
        block <= cases[index*5 + 4][2:0];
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
            if (int'(cases[c*5]) != loaded) begin
                loaded = int'(cases[c*5]);
                fill_buffer(loaded);
                if (c == 0) begin
                    check_drops();
                end
            end
            run_case(c);
        end

        errors += monitor_errors;
        if (lanes && lane_checked != 614 * int'(sizes[1])) begin
            errors++;
            $error("%0d lane outputs seen", lane_checked);
        end
        $display("%s: %0d cases, done %0d to %0d cycles after start, %0d lane outputs checked",
                 lanes ? "resamp-lanes" : "unit-resamp", sizes[1], shortest, longest, lane_checked);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d mismatches", errors);
        end
        $finish;
    end

endmodule
