module tb_chain_ram #(
    parameter int WORDS = 512,
    parameter int ABITS = 9,
    parameter int DBITS = 32
) (
    input  logic             clk,
    input  logic             men,
    input  logic             wen,
    input  logic [ABITS-1:0] addr,
    input  logic [DBITS-1:0] wdata,
    output logic [DBITS-1:0] rdata
);

    logic [DBITS-1:0] mem [WORDS];
    logic             men_q;
    logic             wen_q;
    logic [ABITS-1:0] addr_q;
    logic [DBITS-1:0] wdata_q;
    logic [DBITS-1:0] dout;

    // request registered at the bank, bank access, read data registered again
    always @(posedge clk) begin
        men_q <= men;
        wen_q <= wen;
        addr_q <= addr;
        wdata_q <= wdata;
        if (men_q && wen_q) begin
            mem[addr_q] <= wdata_q;
        end
        if (men_q && !wen_q) begin
            dout <= mem[addr_q];
        end
        rdata <= dout;
    end

endmodule

module tb_chain #(
    parameter int ICI_STAGES = 3
);

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4 clk = ~clk;

    logic        start;
    logic        first;
    logic        final_block;
    logic        fd1_free;
    logic        done;
    logic [3:0]  block_exp;

    logic        fd1_men;
    logic        fd1_wen;
    logic [8:0]  fd1_addr;
    logic [31:0] fd1_wdata;
    logic [31:0] fd1_rdata;
    logic        fd1_b_men;
    logic        fd1_b_wen;
    logic [8:0]  fd1_b_addr;
    logic [31:0] fd1_b_wdata;
    logic [31:0] fd1_b_rdata;

    logic        ch_men [2];
    logic        ch_wen [2];
    logic [7:0]  ch_addr [2];
    logic [63:0] ch_wdata [2];
    logic [63:0] ch_rdata [2];

    logic        advance;
    logic [ICI_STAGES-1:0] stage_busy;
    logic        stage_open;
    logic        stage_clk;

    logic        st_valid [ICI_STAGES + 1];
    logic [8:0]  st_k [ICI_STAGES + 1];
    logic [1:0]  st_kind [ICI_STAGES + 1];
    logic        st_ext [ICI_STAGES + 1];
    logic        st_last [ICI_STAGES + 1];
    logic        st_final [ICI_STAGES + 1];
    logic [3:0]  st_exp [ICI_STAGES + 1];
    logic [31:0] st_y [ICI_STAGES + 1];
    logic [31:0] st_h [ICI_STAGES + 1];
    logic [31:0] st_g [ICI_STAGES + 1];
    logic [3:0]  st_d [ICI_STAGES + 1];
    logic [65:0] st_s [ICI_STAGES + 1];

    logic        soft_valid;
    logic        soft_ready;
    logic [9:0]  soft_re;
    logic [9:0]  soft_im;
    logic [3:0]  soft_exp;
    logic        soft_last;
    logic        saturated;
    logic        block_end;

    drx_pilot #(.ICI_STAGES(ICI_STAGES)) u_pilot (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (start),
        .first       (first),
        .final_block (final_block),
        .fd1_free    (fd1_free),
        .done        (done),
        .block_exp   (block_exp),
        .fd1_a_men   (fd1_men),
        .fd1_a_wen   (fd1_wen),
        .fd1_a_addr  (fd1_addr),
        .fd1_a_wdata (fd1_wdata),
        .fd1_a_rdata (fd1_rdata),
        .fd1_b_men   (fd1_b_men),
        .fd1_b_wen   (fd1_b_wen),
        .fd1_b_addr  (fd1_b_addr),
        .fd1_b_wdata (fd1_b_wdata),
        .fd1_b_rdata (fd1_b_rdata),
        .ch0_men     (ch_men[0]),
        .ch0_wen     (ch_wen[0]),
        .ch0_addr    (ch_addr[0]),
        .ch0_wdata   (ch_wdata[0]),
        .ch0_rdata   (ch_rdata[0]),
        .ch1_men     (ch_men[1]),
        .ch1_wen     (ch_wen[1]),
        .ch1_addr    (ch_addr[1]),
        .ch1_wdata   (ch_wdata[1]),
        .ch1_rdata   (ch_rdata[1]),
        .advance     (advance),
        .out_valid   (st_valid[0]),
        .out_k       (st_k[0]),
        .out_kind    (st_kind[0]),
        .out_ext     (st_ext[0]),
        .out_last    (st_last[0]),
        .out_final   (st_final[0]),
        .out_exp     (st_exp[0]),
        .out_y       (st_y[0]),
        .out_h       (st_h[0]),
        .out_g       (st_g[0]),
        .out_d       (st_d[0])
    );

    assign st_s[0] = '0;

    // stages behind a latch gate, enabled as in the top
    always_latch begin
        if (!clk) begin
            stage_open = advance && |stage_busy;
        end
    end

    assign stage_clk = clk && stage_open;

    for (genvar i = 0; i < ICI_STAGES; i++) begin : gen_ici
        drx_ici u_ici (
            .clk       (stage_clk),
            .rst_n     (rst_n),
            .advance   (advance),
            .in_valid  (st_valid[i]),
            .in_k      (st_k[i]),
            .in_kind   (st_kind[i]),
            .in_ext    (st_ext[i]),
            .in_last   (st_last[i]),
            .in_final  (st_final[i]),
            .in_exp    (st_exp[i]),
            .in_y      (st_y[i]),
            .in_h      (st_h[i]),
            .in_g      (st_g[i]),
            .in_d      (st_d[i]),
            .out_valid (st_valid[i+1]),
            .out_k     (st_k[i+1]),
            .out_kind  (st_kind[i+1]),
            .out_ext   (st_ext[i+1]),
            .out_last  (st_last[i+1]),
            .out_final (st_final[i+1]),
            .out_exp   (st_exp[i+1]),
            .out_y     (st_y[i+1]),
            .out_h     (st_h[i+1]),
            .out_g     (st_g[i+1]),
            .out_d     (st_d[i+1]),
            .out_s     (st_s[i+1]),
            .busy      (stage_busy[i])
        );
    end

    drx_out u_out (
        .clk          (clk),
        .rst_n        (rst_n),
        .in_valid     (st_valid[ICI_STAGES]),
        .in_kind      (st_kind[ICI_STAGES]),
        .in_ext       (st_ext[ICI_STAGES]),
        .in_last      (st_last[ICI_STAGES]),
        .in_exp       (st_exp[ICI_STAGES]),
        .in_s         (st_s[ICI_STAGES]),
        .advance      (advance),
        .soft_valid_o (soft_valid),
        .soft_ready_i (soft_ready),
        .soft_re_o    (soft_re),
        .soft_im_o    (soft_im),
        .soft_exp_o   (soft_exp),
        .soft_last_o  (soft_last),
        .saturated    (saturated),
        .block_end    (block_end)
    );

    tb_chain_ram #(.WORDS(512), .ABITS(9), .DBITS(32)) u_fd1 (
        .clk   (clk),
        .men   (fd1_men),
        .wen   (fd1_wen),
        .addr  (fd1_addr),
        .wdata (fd1_wdata),
        .rdata (fd1_rdata)
    );

    tb_chain_ram #(.WORDS(512), .ABITS(9), .DBITS(32)) u_fd1_b (
        .clk   (clk),
        .men   (fd1_b_men),
        .wen   (fd1_b_wen),
        .addr  (fd1_b_addr),
        .wdata (fd1_b_wdata),
        .rdata (fd1_b_rdata)
    );

    for (genvar b = 0; b < 2; b++) begin : gen_ch
        tb_chain_ram #(.WORDS(256), .ABITS(8), .DBITS(64)) u_ch (
            .clk   (clk),
            .men   (ch_men[b]),
            .wen   (ch_wen[b]),
            .addr  (ch_addr[b]),
            .wdata (ch_wdata[b]),
            .rdata (ch_rdata[b])
        );
    end

    // expected symbols from the model
    localparam int MAX_BLOCKS = 40;
    localparam int MAX_SYMBOLS = MAX_BLOCKS * 352;

    string       dir;
    int          blocks;
    int          block_first [MAX_BLOCKS];
    int          block_final [MAX_BLOCKS];
    int          block_sats [MAX_BLOCKS];
    int          block_exp_want [MAX_BLOCKS];
    int          block_wide [MAX_BLOCKS];
    int          want_re [MAX_SYMBOLS];
    int          want_im [MAX_SYMBOLS];
    int          want_exp [MAX_SYMBOLS];
    int          want_last [MAX_SYMBOLS];
    logic [31:0] fd1_words [MAX_BLOCKS * 512];
    logic [63:0] channel_words [MAX_BLOCKS * 512];
    logic [35:0] edge_words [MAX_BLOCKS * 11];

    // blocks whose solve phase starts from a and lag sums set here, in
    // place of the measured ones, with no shift
    int          solves;
    int          solve_block [MAX_BLOCKS];
    int          solve_power [MAX_BLOCKS];
    logic [31:0] solve_lag [MAX_BLOCKS][4];
    logic [13:0] set_power;
    logic [31:0] set_lag [4];

    int errors = 0;
    int received = 0;
    int sats_seen = 0;
    int sats_block = 0;
    int ends_seen = 0;
    int frees_seen = 0;
    int ready_mode = 0;
    int stall_cycles = 0;

    task automatic load_expect();
        int fd;
        int code;
        int n;
        fd = $fopen({dir, "/expect.txt"}, "r");
        if (fd == 0) begin
            $fatal(1, "FAIL: cannot open %s/expect.txt", dir);
        end
        code = $fscanf(fd, "%d", blocks);
        n = 0;
        for (int b = 0; b < blocks; b++) begin
            code = $fscanf(fd, "%d %d %d %d %d", block_first[b], block_final[b], block_sats[b],
                           block_exp_want[b], block_wide[b]);
            for (int i = 0; i < 352; i++) begin
                code = $fscanf(fd, "%d %d %d %d", want_re[n], want_im[n], want_exp[n], want_last[n]);
                n++;
            end
        end
        $fclose(fd);
        fd = $fopen({dir, "/solve.txt"}, "r");
        if (fd == 0) begin
            $fatal(1, "FAIL: cannot open %s/solve.txt", dir);
        end
        code = $fscanf(fd, "%d", solves);
        for (int i = 0; i < solves; i++) begin
            code = $fscanf(fd, "%d %d %h %h %h %h", solve_block[i], solve_power[i], solve_lag[i][0], solve_lag[i][1],
                           solve_lag[i][2], solve_lag[i][3]);
        end
        $fclose(fd);
        $readmemh({dir, "/fd1.hex"}, fd1_words);
        $readmemh({dir, "/channel.hex"}, channel_words);
        $readmemh({dir, "/edge.hex"}, edge_words);
    endtask

    // estimate: pass lengths, H and G in the channel banks, block exponent
    localparam int MEASURE_CYCLES = 657;
    localparam int SOLVE_CYCLES = 238;
    localparam int LINEAR_CYCLES = 523;
    localparam int WIDE_CYCLES = 2180;

    int wide_blocks = 0;
    int channel_errors = 0;

    // a1 to a4 (18 bits a part), v64 to v67 and u63 to u61 as the solve
    // leaves them
    int edge_errors = 0;

    task automatic check_continuation(input int b);
        logic [35:0] got [11];
        string names [11] = '{"a1", "a2", "a3", "a4", "v64", "v65", "v66", "v67", "u63", "u62", "u61"};
        for (int i = 0; i < 4; i++) begin
            got[i] = u_pilot.coefficient[i + 1];
        end
        got[4] = {4'd0, u_pilot.pilot_edge};
        got[5] = {4'd0, u_pilot.product_data[95:64]};
        got[6] = {4'd0, u_pilot.product_data[63:32]};
        got[7] = {4'd0, u_pilot.product_data[31:0]};
        got[8] = {4'd0, u_pilot.est[189:158]};
        got[9] = {4'd0, u_pilot.est[155:124]};
        got[10] = {4'd0, u_pilot.est[121:90]};
        for (int i = 0; i < 11; i++) begin
            if (got[i] !== edge_words[b * 11 + i]) begin
                if (edge_errors < 20) begin
                    $error("FAIL: block %0d %s %h, model %h", b, names[i], got[i], edge_words[b * 11 + i]);
                end
                edge_errors++;
                errors++;
            end
        end
    endtask

    task automatic check_estimate(input int b);
        int measure_cycles;
        int solve_cycles;
        int pass_cycles;
        int want_cycles;
        logic [63:0] word;
        int set_solve;
        measure_cycles = 0;
        solve_cycles = 0;
        pass_cycles = 0;
        set_solve = -1;
        for (int i = 0; i < solves; i++) begin
            if (solve_block[i] == b) begin
                set_solve = i;
            end
        end
        @(negedge clk);
        if (set_solve >= 0) begin
            force u_pilot.shift = 5'd0;
        end
        while (u_pilot.state == 3'd3) begin
            measure_cycles++;
            @(negedge clk);
        end
        while (u_pilot.state == 3'd5) begin
            if (set_solve >= 0 && solve_cycles == 0) begin
                set_power = 14'(solve_power[set_solve]);
                set_lag = solve_lag[set_solve];
                force u_pilot.est[479:466] = set_power;
                force u_pilot.est[121:90] = set_lag[0];
                force u_pilot.est[155:124] = set_lag[1];
                force u_pilot.est[189:158] = set_lag[2];
                force u_pilot.est[223:192] = set_lag[3];
            end
            if (set_solve >= 0 && solve_cycles == 1) begin
                release u_pilot.est[479:466];
                release u_pilot.est[121:90];
                release u_pilot.est[155:124];
                release u_pilot.est[189:158];
                release u_pilot.est[223:192];
            end
            solve_cycles++;
            @(negedge clk);
        end
        if (set_solve >= 0) begin
            release u_pilot.shift;
        end
        check_continuation(b);
        if (u_pilot.state == 3'd4) begin
            wide_blocks++;
        end
        if ((u_pilot.state == 3'd4) != (block_wide[b] != 0)) begin
            $error("FAIL: block %0d took the %s channel, model %s", b, u_pilot.state == 3'd4 ? "wide" : "linear",
                   block_wide[b] != 0 ? "wide" : "linear");
            errors++;
        end
        want_cycles = block_wide[b] != 0 ? WIDE_CYCLES : LINEAR_CYCLES;
        while (u_pilot.state == 3'd1 || u_pilot.state == 3'd4) begin
            pass_cycles++;
            @(negedge clk);
        end
        if (measure_cycles != MEASURE_CYCLES || solve_cycles != SOLVE_CYCLES || pass_cycles != want_cycles) begin
            $error("FAIL: block %0d measure pass %0d cycles, solve %0d, estimate pass %0d, want %0d, %0d and %0d",
                   b, measure_cycles, solve_cycles, pass_cycles, MEASURE_CYCLES, SOLVE_CYCLES, want_cycles);
            errors++;
        end
        if (fd1_men) begin
            $error("FAIL: block %0d stream read in the first stream cycle", b);
            errors++;
        end
        @(negedge clk);
        if (!fd1_men || u_pilot.issued != 10'd1) begin
            $error("FAIL: block %0d first stream read not one cycle after the estimate", b);
            errors++;
        end
        repeat (4) @(negedge clk);
        for (int k = 0; k < 512; k++) begin
            word = k[0] ? gen_ch[1].u_ch.mem[k / 2] : gen_ch[0].u_ch.mem[k / 2];
            if (word !== channel_words[b * 512 + k]) begin
                if (channel_errors < 20) begin
                    $error("FAIL: block %0d k %0d H, G %h, model %h", b, k, word, channel_words[b * 512 + k]);
                end
                channel_errors++;
                errors++;
            end
        end
        if (int'(block_exp) != block_exp_want[b]) begin
            $error("FAIL: block %0d exponent %0d, model %0d", b, block_exp, block_exp_want[b]);
            errors++;
        end
    endtask

    // decoder side
    always @(posedge clk) begin
        if (ready_mode == 0) begin
            soft_ready <= 1'b1;
        end else if (ready_mode == 2 && done) begin
            soft_ready <= 1'b0;
            stall_cycles <= 700;
        end else if (stall_cycles > 0) begin
            soft_ready <= 1'b0;
            stall_cycles <= stall_cycles - 1;
        end else begin
            soft_ready <= ($urandom % 100) < 55;
            if (($urandom % 400) == 0) begin
                stall_cycles <= 20 + $urandom % 60;
            end
        end
    end

    logic        held_valid = 1'b0;
    logic [24:0] held_symbol;

    always @(posedge clk) begin
        if (rst_n) begin
            if (held_valid && !soft_valid) begin
                $error("FAIL: soft_valid_o dropped before the symbol was taken");
                errors++;
            end
            if (held_valid && {soft_re, soft_im, soft_exp, soft_last} != held_symbol) begin
                $error("FAIL: soft symbol changed while waiting for ready");
                errors++;
            end
            held_valid <= soft_valid && !soft_ready;
            held_symbol <= {soft_re, soft_im, soft_exp, soft_last};

            if (soft_valid && soft_ready) begin
                if (received >= blocks * 352) begin
                    $error("FAIL: symbol %0d beyond the expected %0d", received, blocks * 352);
                    errors++;
                end else if ($signed(soft_re) != want_re[received] || $signed(soft_im) != want_im[received]
                             || int'(soft_exp) != want_exp[received] || int'(soft_last) != want_last[received]) begin
                    if (errors < 20) begin
                        $error("FAIL: symbol %0d got (%0d, %0d, exp %0d, last %0d) want (%0d, %0d, exp %0d, last %0d)",
                               received, $signed(soft_re), $signed(soft_im), soft_exp, soft_last,
                               want_re[received], want_im[received], want_exp[received], want_last[received]);
                    end
                    errors++;
                end
                received <= received + 1;
            end

            if (saturated) begin
                sats_block = sats_block + 1;
                sats_seen <= sats_seen + 1;
            end
            if (block_end) begin
                if (ends_seen < blocks && sats_block != block_sats[ends_seen]) begin
                    $error("FAIL: block %0d had %0d saturations, model %0d", ends_seen, sats_block, block_sats[ends_seen]);
                    errors++;
                end
                sats_block = 0;
                ends_seen <= ends_seen + 1;
            end
            if (fd1_free) begin
                frees_seen <= frees_seen + 1;
            end
        end
    end

    int held_streaming = 0;
    int empty_run = 3;
    int full_buffer = 0;
    int cycles = 0;

    // coverage, queue and block separation
    always @(posedge clk) begin
        cycles <= cycles + 1;
        if (rst_n && !advance && u_pilot.state == 2'd2) begin
            held_streaming <= held_streaming + 1;
        end
        if (rst_n && u_pilot.fill == 3'd5) begin
            full_buffer <= full_buffer + 1;
        end
        if (rst_n && advance) begin
            if (st_valid[0] && st_ext[0] && st_k[0] == 9'(512 - 3 * ICI_STAGES) && empty_run < 3) begin
                $error("FAIL: only %0d empty positions before a block", empty_run);
                errors++;
            end
            empty_run <= st_valid[0] ? 0 : empty_run + 1;
        end
        if (rst_n && u_out.skid_count == 2'd2 && soft_valid && !soft_ready && u_out.push) begin
            $error("FAIL: output queue overflow");
            errors++;
        end
    end

    initial begin
        int limit;
        if (!$value$plusargs("dir=%s", dir)) begin
            $fatal(1, "FAIL: +dir= is missing");
        end
        if ($test$plusargs("random_ready")) begin
            ready_mode = 1;
        end
        if ($test$plusargs("block_stall")) begin
            ready_mode = 2;
        end
        load_expect();

        start = 1'b0;
        first = 1'b0;
        final_block = 1'b0;
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (5) @(posedge clk);

        for (int b = 0; b < blocks; b++) begin
            for (int i = 0; i < 512; i++) begin
                u_fd1.mem[i] = fd1_words[b * 512 + i];
                u_fd1_b.mem[i] = fd1_words[b * 512 + i];
            end
            @(posedge clk);
            start <= 1'b1;
            first <= block_first[b] != 0;
            final_block <= block_final[b] != 0;
            @(posedge clk);
            start <= 1'b0;
            first <= 1'b0;
            final_block <= 1'b0;
            check_estimate(b);
            limit = 0;
            while (!done && limit < 200000) begin
                @(posedge clk);
                limit++;
            end
            if (!done) begin
                $fatal(1, "FAIL: block %0d never finished", b);
            end
            if (frees_seen != b + 1) begin
                $error("FAIL: block %0d gave %0d fd1_free pulses in all", b, frees_seen);
                errors++;
            end
        end

        limit = 0;
        while (ends_seen < blocks && limit < 200000) begin
            @(posedge clk);
            limit++;
        end
        repeat (50) @(posedge clk);

        if (received != blocks * 352) begin
            $error("FAIL: received %0d symbols, expected %0d", received, blocks * 352);
            errors++;
        end
        if (ends_seen != blocks) begin
            $error("FAIL: %0d block ends, expected %0d", ends_seen, blocks);
            errors++;
        end
        if (errors == 0) begin
            $display("PASS: chain, ICI_STAGES=%0d, %0d blocks (%0d wide), %0d symbols, %0d saturations, ready %s, %0d cycles, %0d held while streaming, %0d with the read buffer full",
                     ICI_STAGES, blocks, wide_blocks, received, sats_seen, ready_mode == 2 ? "stalled at block ends" : ready_mode == 1 ? "random" : "high", cycles, held_streaming, full_buffer);
        end else begin
            $display("FAIL: chain, ICI_STAGES=%0d, %0d errors", ICI_STAGES, errors);
        end
        $finish;
    end

endmodule
