`timescale 1ns/1ps

module tb_mem;

    localparam int CYCLES = 20000;
    localparam int LATENCY = 3;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #3.90625 clk = !clk;

    // requesters of the frequency-domain banks, in the order
    // resampler A, resampler B, transform FD0 A, FD0 B, FD1 A, FD1 B, pilot A, pilot B
    logic [7:0]       men;
    logic [7:0]       wen;
    logic [7:0][8:0]  addr;
    logic [7:0][31:0] wdata;

    logic [31:0]  fd0_a_rdata;
    logic [31:0]  fd0_b_rdata;
    logic [31:0]  fd1_a_rdata;
    logic [31:0]  fd1_b_rdata;

    drx_fdmem u_fdmem (
        .clk             (clk),
        .rst_n           (rst_n),
        .resamp_a_men    (men[0]),
        .resamp_a_wen    (wen[0]),
        .resamp_a_addr   (addr[0]),
        .resamp_a_wdata  (wdata[0]),
        .resamp_b_men    (men[1]),
        .resamp_b_wen    (wen[1]),
        .resamp_b_addr   (addr[1]),
        .resamp_b_wdata  (wdata[1]),
        .fft_fd0_a_men   (men[2]),
        .fft_fd0_a_wen   (wen[2]),
        .fft_fd0_a_addr  (addr[2]),
        .fft_fd0_a_wdata (wdata[2]),
        .fft_fd0_b_men   (men[3]),
        .fft_fd0_b_wen   (wen[3]),
        .fft_fd0_b_addr  (addr[3]),
        .fft_fd0_b_wdata (wdata[3]),
        .fft_fd1_a_men   (men[4]),
        .fft_fd1_a_wen   (wen[4]),
        .fft_fd1_a_addr  (addr[4]),
        .fft_fd1_a_wdata (wdata[4]),
        .fft_fd1_b_men   (men[5]),
        .fft_fd1_b_wen   (wen[5]),
        .fft_fd1_b_addr  (addr[5]),
        .fft_fd1_b_wdata (wdata[5]),
        .pilot_a_men     (men[6]),
        .pilot_a_wen     (wen[6]),
        .pilot_a_addr    (addr[6]),
        .pilot_a_wdata   (wdata[6]),
        .pilot_b_men     (men[7]),
        .pilot_b_wen     (wen[7]),
        .pilot_b_addr    (addr[7]),
        .pilot_b_wdata   (wdata[7]),
        .fd0_a_rdata     (fd0_a_rdata),
        .fd0_b_rdata     (fd0_b_rdata),
        .fd1_a_rdata     (fd1_a_rdata),
        .fd1_b_rdata     (fd1_b_rdata),
        .bist_en         (4'd0),
        .bist_men        (4'd0),
        .bist_wen        (1'b0),
        .bist_ren        (1'b0),
        .bist_addr       (9'd0),
        .bist_din        (32'd0),
        .bist_bm         (32'd0)
    );

    // channel banks, one requester
    logic [1:0]       ch_men;
    logic [1:0]       ch_wen;
    logic [1:0][7:0]  ch_addr;
    logic [1:0][63:0] ch_wdata;
    logic [63:0]      ch0_rdata;
    logic [63:0]      ch1_rdata;

    drx_chmem u_chmem (
        .clk       (clk),
        .rst_n     (rst_n),
        .ch0_men   (ch_men[0]),
        .ch0_wen   (ch_wen[0]),
        .ch0_addr  (ch_addr[0]),
        .ch0_wdata (ch_wdata[0]),
        .ch1_men   (ch_men[1]),
        .ch1_wen   (ch_wen[1]),
        .ch1_addr  (ch_addr[1]),
        .ch1_wdata (ch_wdata[1]),
        .ch0_rdata (ch0_rdata),
        .ch1_rdata (ch1_rdata),
        .bist_en   (2'd0),
        .bist_men  (2'd0),
        .bist_wen  (1'b0),
        .bist_ren  (1'b0),
        .bist_addr (8'd0),
        .bist_din  (64'd0),
        .bist_bm   (64'd0)
    );

    // reference contents and expected reads, per bank port
    // ports 0 to 3 are FD0 A, FD0 B, FD1 A, FD1 B, ports 4 and 5 are CH0 and CH1
    logic [31:0] fd_ref [2][512];
    logic [63:0] ch_ref [2][256];
    bit          fd_known [2][512];
    bit          ch_known [2][256];
    bit          expect_valid [6][LATENCY + 1];
    logic [63:0] expect_data [6][LATENCY + 1];

    int errors = 0;
    int reads_checked = 0;
    int cycle = 0;

    function automatic logic [63:0] port_rdata(input int port);
        case (port)
            0: return {32'd0, fd0_a_rdata};
            1: return {32'd0, fd0_b_rdata};
            2: return {32'd0, fd1_a_rdata};
            3: return {32'd0, fd1_b_rdata};
            4: return ch0_rdata;
            default: return ch1_rdata;
        endcase
    endfunction

    // random traffic, one owner per bank port, the two ports of a bank on different words
    always @(posedge clk) begin
        int               owner;
        logic [8:0]       word [2];
        logic [7:0]       men_next;
        logic [7:0]       wen_next;
        logic [7:0][8:0]  addr_next;
        logic [7:0][31:0] wdata_next;

        cycle <= cycle + 1;

        // data seen by the requesters in this cycle
        if (rst_n) begin
            for (int port = 0; port < 6; port++) begin
                if (expect_valid[port][LATENCY]) begin
                    reads_checked++;
                    if (port_rdata(port) !== expect_data[port][LATENCY]) begin
                        errors++;
                        if (errors < 10) begin
                            $display("ERROR cycle %0d: port %0d read %h, expected %h", cycle, port,
                                     port_rdata(port), expect_data[port][LATENCY]);
                        end
                    end
                end
            end
        end

        for (int port = 0; port < 6; port++) begin
            for (int stage = LATENCY; stage > 0; stage--) begin
                expect_valid[port][stage] = expect_valid[port][stage - 1];
                expect_data[port][stage] = expect_data[port][stage - 1];
            end
            expect_valid[port][0] = 1'b0;
        end

        // requests for the next cycle
        men_next = '0;
        wen_next = '0;
        addr_next = '0;
        wdata_next = '0;
        ch_men <= '0;
        ch_wen <= '0;
        ch_addr <= '0;
        ch_wdata <= '0;
        if (rst_n) begin
            for (int bank = 0; bank < 2; bank++) begin
                word[0] = 9'($urandom);
                word[1] = 9'(word[0] + 9'($urandom_range(1, 511)));
                for (int side = 0; side < 2; side++) begin
                    // FD0 A: 0 or 2, FD0 B: 1 or 3, FD1 A: 4 or 6, FD1 B: 5 or 7
                    owner = 4 * bank + side + 2 * $urandom_range(0, 1);
                    if ($urandom_range(0, 3) != 0) begin
                        men_next[owner] = 1'b1;
                        wen_next[owner] = 1'($urandom_range(0, 1));
                        addr_next[owner] = word[side];
                        if (wen_next[owner]) begin
                            wdata_next[owner] = $urandom;
                            fd_ref[bank][word[side]] = wdata_next[owner];
                            fd_known[bank][word[side]] = 1'b1;
                        end else if (fd_known[bank][word[side]]) begin
                            expect_valid[2 * bank + side][0] = 1'b1;
                            expect_data[2 * bank + side][0] = {32'd0, fd_ref[bank][word[side]]};
                        end
                    end
                end
            end

            for (int bank = 0; bank < 2; bank++) begin
                if ($urandom_range(0, 2) != 0) begin
                    logic [7:0]  ch_word;
                    logic [63:0] data;
                    bit          write;
                    ch_word = 8'($urandom);
                    data = {$urandom, $urandom};
                    write = 1'($urandom_range(0, 1));
                    ch_men[bank] <= 1'b1;
                    ch_wen[bank] <= write;
                    ch_addr[bank] <= ch_word;
                    ch_wdata[bank] <= write ? data : 64'd0;
                    if (write) begin
                        ch_ref[bank][ch_word] = data;
                        ch_known[bank][ch_word] = 1'b1;
                    end else if (ch_known[bank][ch_word]) begin
                        expect_valid[4 + bank][0] = 1'b1;
                        expect_data[4 + bank][0] = ch_ref[bank][ch_word];
                    end
                end
            end
        end

        men <= men_next;
        wen <= wen_next;
        addr <= addr_next;
        wdata <= wdata_next;
    end

    initial begin
        men = '0;
        wen = '0;
        addr = '0;
        wdata = '0;
        ch_men = '0;
        ch_wen = '0;
        ch_addr = '0;
        ch_wdata = '0;
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (CYCLES) @(posedge clk);
        $display("reads checked %0d", reads_checked);
        if (errors == 0 && reads_checked > CYCLES) begin
            $display("PASS mem");
        end else begin
            $error("FAIL mem: %0d errors", errors);
        end
        $finish;
    end

endmodule
