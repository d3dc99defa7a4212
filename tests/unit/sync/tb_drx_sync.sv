module tb;

    localparam int FOUND_LATENCY = 49;
    localparam int MISS_LATENCY = 11;

    logic        clk = 1'b0;
    logic        sync_clk;
    logic        gate_enable = 1'b1;
    logic        rst_n = 1'b0;
    logic        smp_valid = 1'b0;
    logic [31:0] smp = '0;
    logic [12:0] smp_index = '0;
    logic        search = 1'b0;
    logic [7:0]  threshold = '0;
    logic        found;
    logic [16:0] pre_pos;
    logic [16:0] pair_dist;
    logic [25:0] scale;
    logic        miss;

    always #4 clk = ~clk;

    // the sequencer's clock gate, opened and closed by the control rows
    cg_icg u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (1'b0),
        .gclk        (sync_clk)
    );

    drx_sync dut (
        .clk         (sync_clk),
        .rst_n       (rst_n),
        .test_enable (1'b0),
        .smp_valid   (smp_valid),
        .smp         (smp),
        .smp_index   (smp_index),
        .search      (search),
        .threshold   (threshold),
        .found       (found),
        .pre_pos     (pre_pos),
        .distance    (pair_dist),
        .scale       (scale),
        .miss        (miss)
    );

    // expected events
    int expect_kind [$];
    int expect_number [$];
    int expect_pre [$];
    int expect_dist [$];
    int expect_scale [$];

    longint cycle = 0;
    longint sample_cycle [$];
    int errors = 0;
    int checked = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic check_event(input int kind);
        int number;
        longint wanted;
        if (expect_kind.size() == 0) begin
            $display("unexpected %s at cycle %0d", kind ? "found" : "miss", cycle);
            errors++;
            return;
        end
        number = expect_number[0];
        wanted = sample_cycle[number] + (kind ? FOUND_LATENCY : MISS_LATENCY);
        if (expect_kind[0] != kind || cycle != wanted) begin
            $display("event %0d: got %s at cycle %0d, expected %s at cycle %0d (sample %0d)",
                     checked, kind ? "found" : "miss", cycle, expect_kind[0] ? "found" : "miss", wanted, number);
            errors++;
        end else if (kind && (pre_pos != 17'(expect_pre[0]) || pair_dist != 17'(expect_dist[0]) || scale != 26'(expect_scale[0]))) begin
            $display("event %0d: found pre_pos %0d dist %0d scale %0d, expected %0d %0d %0d",
                     checked, pre_pos, pair_dist, scale, expect_pre[0], expect_dist[0], expect_scale[0]);
            errors++;
        end
        void'(expect_kind.pop_front());
        void'(expect_number.pop_front());
        void'(expect_pre.pop_front());
        void'(expect_dist.pop_front());
        void'(expect_scale.pop_front());
        checked++;
    endtask

    always @(posedge clk) begin
        if (rst_n && found) begin
            check_event(1);
        end
        if (rst_n && miss) begin
            check_event(0);
        end
    end

    initial begin
        string stim_path;
        string expect_path;
        int stim_file;
        int expect_file;
        int count;
        int events;
        int row_kind;
        int value;
        int gap;
        int re;
        int im;
        int index;
        int armed;
        int kind;
        int number;
        int pre;
        int distance;
        int factor;

        if (!$value$plusargs("stim=%s", stim_path) || !$value$plusargs("expect=%s", expect_path)) begin
            $fatal(1, "FAIL: +stim= and +expect= are required");
        end
        stim_file = $fopen(stim_path, "r");
        expect_file = $fopen(expect_path, "r");
        if (stim_file == 0 || expect_file == 0) begin
            $fatal(1, "FAIL: cannot open the vectors");
        end

        void'($fscanf(expect_file, "%d", events));
        for (int e = 0; e < events; e++) begin
            void'($fscanf(expect_file, "%d %d %d %d %d", kind, number, pre, distance, factor));
            expect_kind.push_back(kind);
            expect_number.push_back(number);
            expect_pre.push_back(pre);
            expect_dist.push_back(distance);
            expect_scale.push_back(factor);
        end
        $fclose(expect_file);

        void'($fscanf(stim_file, "%d %d", count, value));
        threshold = 8'(value);

        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (5) @(negedge clk);

        // a row with gap 0 takes effect on the same falling edge as the row before
        for (int n = 0; n < count; n++) begin
            void'($fscanf(stim_file, "%d %d %d %d %d %d", row_kind, gap, re, im, index, armed));
            if (gap > 0) begin
                @(negedge clk);
                smp_valid = 1'b0;
                repeat (gap - 1) @(negedge clk);
            end
            if (row_kind == 0) begin
                smp_valid = 1'b1;
                smp = {16'(re), 16'(im)};
                smp_index = 13'(index);
                search = armed[0];
                sample_cycle.push_back(cycle);
            end else begin
                gate_enable = re[0];
                search = armed[0];
            end
        end
        @(negedge clk);
        smp_valid = 1'b0;
        $fclose(stim_file);

        repeat (FOUND_LATENCY + 20) @(negedge clk);

        if (expect_kind.size() != 0) begin
            $display("%0d expected events never came, the first for sample %0d", expect_kind.size(), expect_number[0]);
            errors++;
        end
        if (errors == 0) begin
            $display("PASS unit-sync: %0d samples, %0d events bit-exact", sample_cycle.size(), checked);
        end else begin
            $error("FAIL unit-sync: %0d mismatches in %0d events", errors, checked);
        end
        $finish;
    end

endmodule
