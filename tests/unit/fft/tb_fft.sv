`timescale 1ns / 1ps

module tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #3.90625 clk = ~clk;

    logic        coarse_start = 1'b0;
    logic        coarse_done;
    logic [31:0] coarse;
    logic        fold_start = 1'b0;
    logic        fold_second = 1'b0;
    logic        fold_done;
    logic        tail_request;
    logic        tail_valid = 1'b0;
    logic [31:0] tail_word = '0;
    logic        search_start = 1'b0;
    logic [16:0] distance = '0;
    logic [15:0] carrier = '0;
    logic        search_done;
    logic [2:0]  cand;
    logic        fft_start = 1'b0;
    logic        fft_done;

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
    logic        fd1_a_men;
    logic        fd1_a_wen;
    logic [8:0]  fd1_a_addr;
    logic [31:0] fd1_a_wdata;
    logic [31:0] fd1_a_rdata;
    logic        fd1_b_men;
    logic        fd1_b_wen;
    logic [8:0]  fd1_b_addr;
    logic [31:0] fd1_b_wdata;
    logic [31:0] fd1_b_rdata;

    // the engine's clock stops between steps, as the sequencer gates it
    logic engine_on = 1'b1;
    logic engine_clk;

    cg_icg u_engine_gate (
        .clk         (clk),
        .enable      (engine_on),
        .test_enable (1'b0),
        .gclk        (engine_clk)
    );

    drx_fft dut (.*, .clk(engine_clk));

    bank_model u_fd0 (
        .clk     (clk),
        .a_men   (fd0_a_men),
        .a_wen   (fd0_a_wen),
        .a_addr  (fd0_a_addr),
        .a_wdata (fd0_a_wdata),
        .a_rdata (fd0_a_rdata),
        .b_men   (fd0_b_men),
        .b_wen   (fd0_b_wen),
        .b_addr  (fd0_b_addr),
        .b_wdata (fd0_b_wdata),
        .b_rdata (fd0_b_rdata)
    );

    bank_model u_fd1 (
        .clk     (clk),
        .a_men   (fd1_a_men),
        .a_wen   (fd1_a_wen),
        .a_addr  (fd1_a_addr),
        .a_wdata (fd1_a_wdata),
        .a_rdata (fd1_a_rdata),
        .b_men   (fd1_b_men),
        .b_wen   (fd1_b_wen),
        .b_addr  (fd1_b_addr),
        .b_wdata (fd1_b_wdata),
        .b_rdata (fd1_b_rdata)
    );

    // tail source with the resampler's timing: the first word seven cycles
    // after the request, then one a cycle, with gaps when asked for
    logic [31:0] tail [102];
    bit          tail_gaps = 1'b0;
    int          tail_sent = 0;
    int          tail_delay = -1;

    always @(posedge clk) begin
        tail_valid <= 1'b0;
        tail_word <= 'x;
        if (tail_request) begin
            tail_sent <= 0;
            tail_delay <= 6;
        end else if (tail_delay > 0) begin
            tail_delay <= tail_delay - 1;
        end else if (tail_delay == 0 && tail_sent < 102 && !(tail_gaps && $urandom_range(0, 3) == 0)) begin
            tail_valid <= 1'b1;
            tail_word <= tail[tail_sent];
            tail_sent <= tail_sent + 1;
        end
    end

    // bundle rules
    logic searching;
    logic holding;
    logic folding;

    always @(posedge clk) begin
        if (rst_n) begin
            assert (fd0_a_men || {fd0_a_wen, fd0_a_addr, fd0_a_wdata} == '0) else $error("fd0 port A bundle not zero while idle");
            assert (fd0_b_men || {fd0_b_wen, fd0_b_addr, fd0_b_wdata} == '0) else $error("fd0 port B bundle not zero while idle");
            assert (fd1_a_men || {fd1_a_wen, fd1_a_addr, fd1_a_wdata} == '0) else $error("fd1 port A bundle not zero while idle");
            assert (fd1_b_men || {fd1_b_wen, fd1_b_addr, fd1_b_wdata} == '0) else $error("fd1 port B bundle not zero while idle");
            assert (!(searching && (fd1_a_men || fd1_b_men || fd0_a_wen || fd0_b_wen))) else $error("search touched FD1 or wrote FD0");
            assert (!(holding && (fd0_a_men || fd0_b_men || fd1_a_men || fd1_b_men))) else $error("request while holding");
            assert (!(folding && (fd1_a_men || fd1_b_men || fd0_a_wen || (fd0_b_men && !fd0_b_wen)))) else $error("fold touched FD1, wrote on port A or read on port B");
            assert (!$isunknown({fold_done, tail_request, search_done, fft_done, fd0_a_men, fd0_b_men, fd1_a_men, fd1_b_men})) else $error("unknown control output");
        end
    end

    string       directory;
    int          case_count;
    int          failures = 0;
    int          file;
    int          scanned;
    int          cycle = 0;
    logic [31:0] expected_coarse;
    logic [21:0] expected_turn;
    logic [2:0]  expected_cand;
    logic [47:0] expected_energy [8];
    logic [31:0] expected_fd1 [512];
    int          energy_index;
    int          failures_at_start;
    int          search_cycles;
    int          fft_cycles;
    int          fold_cycles [2];
    int          coarse_cycles;
    logic [31:0] expected_fold [2][512];

    int          start_seen;
    int          done_seen;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (coarse_start || fold_start || search_start || fft_start) begin
            start_seen <= cycle;
        end
        if (coarse_done || fold_done || search_done || fft_done) begin
            done_seen <= cycle;
        end
    end

    // energies and coarse step as the passes finish
    always @(posedge clk) begin
        if (searching && dut.u_null.done) begin
            if (energy_index < 8 && 48'(dut.u_null.energy) !== expected_energy[energy_index]) begin
                $display("  energy %0d: %h, model %h", energy_index, dut.u_null.energy, expected_energy[energy_index]);
                failures++;
            end
            energy_index++;
        end
        if (coarse_done && coarse !== expected_coarse) begin
            $display("  coarse step %h, model %h", coarse, expected_coarse);
            failures++;
        end
        if (coarse_done && dut.u_coarse.turn !== expected_turn) begin
            $display("  turn %h, model %h", dut.u_coarse.turn, expected_turn);
            failures++;
        end
    end

    // back to back, the next start comes in the third cycle after a done and
    // the clock runs on, as when FD1 is already free; otherwise it stops
    bit back_to_back = 1'b0;

    task automatic engine_start();
        if (!engine_on) begin
            engine_on <= 1'b1;
            @(posedge clk);
        end
    endtask

    task automatic engine_stop();
        if (back_to_back) begin
            repeat (2) @(posedge clk);
        end else begin
            repeat (3) @(posedge clk);
            engine_on <= 1'b0;
            @(posedge clk);
        end
    endtask

    task automatic transform_and_compare(input int index);
        int mismatches;
        engine_start();
        fft_start <= 1'b1;
        @(posedge clk);
        fft_start <= 1'b0;
        while (!fft_done) begin
            @(posedge clk);
        end
        engine_stop();
        fft_cycles = done_seen - start_seen;
        mismatches = 0;
        for (int address = 0; address < 512; address++) begin
            if (u_fd1.memory[address] !== expected_fd1[address]) begin
                if (mismatches < 4) begin
                    $display("  Y[%0d] %h, model %h", address, u_fd1.memory[address], expected_fd1[address]);
                end
                mismatches++;
            end
        end
        if (mismatches != 0) begin
            $display("  %0d of 512 outputs differ", mismatches);
            failures++;
        end
    endtask

    task automatic coarse_and_check();
        engine_start();
        coarse_start <= 1'b1;
        @(posedge clk);
        coarse_start <= 1'b0;
        distance <= 'x;
        carrier <= 'x;
        while (!coarse_done) begin
            @(posedge clk);
        end
        engine_stop();
        coarse_cycles = done_seen - start_seen;
    endtask

    task automatic fold_and_compare(input int pass);
        int mismatches;
        folding = 1'b1;
        engine_start();
        fold_start <= 1'b1;
        fold_second <= pass == 1;
        @(posedge clk);
        fold_start <= 1'b0;
        fold_second <= 1'bx;
        while (!fold_done) begin
            @(posedge clk);
        end
        engine_stop();
        folding = 1'b0;
        fold_cycles[pass] = done_seen - start_seen;
        if (tail_sent != 102) begin
            $display("  pass %0d: %0d tail words taken", pass + 1, tail_sent);
            failures++;
        end
        mismatches = 0;
        for (int address = 0; address < 512; address++) begin
            if (u_fd0.memory[address] !== expected_fold[pass][address]) begin
                if (mismatches < 4) begin
                    $display("  pass %0d FD0[%0d] %h, model %h", pass + 1, address, u_fd0.memory[address], expected_fold[pass][address]);
                end
                mismatches++;
            end
        end
        if (mismatches != 0) begin
            $display("  pass %0d: %0d of 512 words differ", pass + 1, mismatches);
            failures++;
        end
    endtask

    task automatic load_banks(input int index);
        $readmemh($sformatf("%s/case%0d.fd0", directory, index), u_fd0.memory);
        for (int address = 0; address < 512; address++) begin
            u_fd1.memory[address] = 'x;
        end
    endtask

    task automatic run_case(input int index);
        failures_at_start = failures;

        load_banks(index);
        $readmemh($sformatf("%s/case%0d.tail", directory, index), tail);
        $readmemh($sformatf("%s/case%0d.fold1", directory, index), expected_fold[0]);
        $readmemh($sformatf("%s/case%0d.fold2", directory, index), expected_fold[1]);
        $readmemh($sformatf("%s/case%0d.fd1_0", directory, index), expected_fd1);
        file = $fopen($sformatf("%s/case%0d.txt", directory, index), "r");
        scanned = $fscanf(file, "%h %h %h %h %h", distance, carrier, expected_coarse, expected_cand, expected_turn);
        for (int candidate = 0; candidate < 8; candidate++) begin
            scanned = $fscanf(file, "%h", expected_energy[candidate]);
        end
        $fclose(file);

        // the packet's coarse step, the first pass with it, then the search
        tail_gaps = index % 3 == 2;
        back_to_back = index % 2 == 0;
        coarse_and_check();
        fold_and_compare(0);
        energy_index = 0;
        searching = 1'b1;
        engine_start();
        search_start <= 1'b1;
        @(posedge clk);
        search_start <= 1'b0;
        while (!search_done) begin
            @(posedge clk);
        end
        engine_stop();
        search_cycles = done_seen - start_seen;
        searching = 1'b0;
        if (cand !== expected_cand) begin
            $display("  cand %0d, model %0d", cand, expected_cand);
            failures++;
        end
        if (energy_index != 8) begin
            $display("  %0d energies seen", energy_index);
            failures++;
        end

        // hold, second pass to the winner's turn, then transform
        if (!back_to_back) begin
            holding = 1'b1;
            repeat (20) @(posedge clk);
            holding = 1'b0;
        end
        fold_and_compare(1);
        transform_and_compare(index);

        // blocks 1 and 2 reuse the held search result, and each rotation
        // starts where the block before it ended
        for (int block = 1; block < 3; block++) begin
            load_banks(index);
            $readmemh($sformatf("%s/case%0d.fold2", directory, index), u_fd0.memory);
            $readmemh($sformatf("%s/case%0d.fd1_%0d", directory, index, block), expected_fd1);
            transform_and_compare(index);
        end
        $display("case%0d: cand %0d, coarse %0d cycles, fold %0d and %0d%s%s, search %0d, transform %0d, %s", index, cand,
                 coarse_cycles, fold_cycles[0], fold_cycles[1], tail_gaps ? ", tail with gaps" : "",
                 back_to_back ? ", back to back" : "", search_cycles,
                 fft_cycles, failures == failures_at_start ? "ok" : "FAILED");
    endtask

    initial begin
        wait (cycle == 400000);
        $fatal(1, "FAIL unit-fft: timeout at cycle %0d", cycle);
    end

    initial begin
        searching = 1'b0;
        holding = 1'b0;
        folding = 1'b0;
        if (!$value$plusargs("cases=%s", directory)) begin
            $fatal(1, "no +cases=DIR");
        end
        file = $fopen({directory, "/count"}, "r");
        scanned = $fscanf(file, "%d", case_count);
        $fclose(file);

        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (5) @(posedge clk);
        engine_on <= 1'b0;
        @(posedge clk);

        for (int index = 0; index < case_count; index++) begin
            run_case(index);
        end

        if (failures == 0) begin
            $display("PASS unit-fft: %0d cases bit-exact with the model", case_count);
            $finish;
        end else begin
            $fatal(1, "FAIL unit-fft: %0d mismatches", failures);
        end
    end

endmodule
