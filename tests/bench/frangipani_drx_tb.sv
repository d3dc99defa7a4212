module frangipani_drx_tb;

    localparam int MAX_SAMPLES = 65536;
    localparam int MAX_SYMBOLS = 32768;
    localparam int MAX_PACKETS = 12;
    localparam int HEADER_WORDS = 16;
    localparam int PACKET_WORDS = 16;
    localparam int SYMBOLS_PER_PACKET = 2464;
    localparam int REPLAY_SPACING = 4;
    localparam int SERVICE_SPACING = 12800;
    localparam int RESUME_DELAY = 16;
    localparam int TURNAROUND_LIMIT = 60000;
    localparam int PACKET_TIMEOUT = 400000;
    localparam int CORE_RESET_MIN = 5;
    localparam int FABRIC_RESET_MIN = 5;
    localparam int PT_CREDITS = 6;

    localparam logic [11:0] ID = 12'h000;
    localparam logic [11:0] CTRL = 12'h004;
    localparam logic [11:0] STATUS = 12'h008;
    localparam logic [11:0] IRQ_STATUS = 12'h00C;
    localparam logic [11:0] IRQ_ENABLE = 12'h010;
    localparam logic [11:0] THRESHOLD = 12'h014;
    localparam logic [11:0] CARRIER = 12'h018;
    localparam logic [11:0] RATE = 12'h01C;
    localparam logic [11:0] PACKETS = 12'h020;
    localparam logic [11:0] MISSES = 12'h024;
    localparam logic [11:0] DROPS = 12'h028;
    localparam logic [11:0] SATURATIONS = 12'h02C;
    localparam logic [11:0] DIST = 12'h030;
    localparam logic [11:0] SCALE = 12'h034;
    localparam logic [11:0] CANDIDATES = 12'h038;
    localparam logic [11:0] EXPONENTS = 12'h03C;
    localparam logic [31:0] ID_VALUE = 32'h44525831;

    localparam int IRQ_PACKET = 0;
    localparam int IRQ_MISS = 1;
    localparam int IRQ_DROP = 2;
    localparam int IRQ_SAT = 3;
    localparam int IRQ_BIST_REFUSED = 4;

    // clocks

    real period_ns = 7.8125;
    logic clk_core = 1'b0;
    logic clk_fabric = 1'b0;
    longint core_cycle = 0;
    longint fabric_cycle = 0;

    // both edges are set by one process so that a fabric edge never lands in
    // a later delta than the core edge it is aligned with
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk_core = 1'b1;
            clk_fabric = ~clk_fabric;
            #(period_ns / 2.0);
            clk_core = 1'b0;
        end
    end

    always @(posedge clk_core) core_cycle <= core_cycle + 1;
    always @(posedge clk_fabric) fabric_cycle <= fabric_cycle + 1;

    // design ports

    logic rst_core_n = 1'b0;
    logic rst_fabric_n = 1'b0;
    logic smp_valid_i = 1'b0;
    logic [15:0] smp_re_i = '0;
    logic [15:0] smp_im_i = '0;
    logic [127:0] pt_data_i;
    logic pt_valid_i;
    logic pt_credit_o;
    logic [127:0] pt_data_o;
    logic pt_valid_o;
    logic pt_credit_i;
    logic soft_valid_o;
    logic soft_ready_i = 1'b1;
    logic [9:0] soft_re_o;
    logic [9:0] soft_im_o;
    logic [3:0] soft_exp_o;
    logic soft_last_o;
    logic [11:0] axi_awaddr = '0;
    logic [2:0] axi_awprot = '0;
    logic axi_awvalid = 1'b0;
    logic axi_awready;
    logic [31:0] axi_wdata = '0;
    logic [3:0] axi_wstrb = '0;
    logic axi_wvalid = 1'b0;
    logic axi_wready;
    logic [1:0] axi_bresp;
    logic axi_bvalid;
    logic axi_bready = 1'b1;
    logic [11:0] axi_araddr = '0;
    logic [2:0] axi_arprot = '0;
    logic axi_arvalid = 1'b0;
    logic axi_arready;
    logic [31:0] axi_rdata;
    logic [1:0] axi_rresp;
    logic axi_rvalid;
    logic axi_rready = 1'b1;
    logic irq_o;
    logic scan_en_i = 1'b0;
    logic test_mode_i = 1'b0;
    logic [7:0] scan_in_i = '0;
    logic [7:0] scan_out_o;
    logic bist_en_i = 1'b0;
    logic [3:0] bist_sel_i = '0;
    logic bist_port_b_i = 1'b0;
    logic bist_men_i = 1'b0;
    logic bist_wen_i = 1'b0;
    logic bist_ren_i = 1'b0;
    logic [8:0] bist_addr_i = '0;
    logic [63:0] bist_wdata_i = '0;
    logic [63:0] bist_mask_i = '0;
    logic [63:0] bist_rdata_o;

    frangipani_drx dut (
        .clk_core      (clk_core),
        .clk_fabric    (clk_fabric),
        .rst_core_n    (rst_core_n),
        .rst_fabric_n  (rst_fabric_n),
        .smp_valid_i   (smp_valid_i),
        .smp_re_i      (smp_re_i),
        .smp_im_i      (smp_im_i),
        .pt_data_i     (pt_data_i),
        .pt_valid_i    (pt_valid_i),
        .pt_credit_o   (pt_credit_o),
        .pt_data_o     (pt_data_o),
        .pt_valid_o    (pt_valid_o),
        .pt_credit_i   (pt_credit_i),
        .soft_valid_o  (soft_valid_o),
        .soft_ready_i  (soft_ready_i),
        .soft_re_o     (soft_re_o),
        .soft_im_o     (soft_im_o),
        .soft_exp_o    (soft_exp_o),
        .soft_last_o   (soft_last_o),
        .axi_awaddr    (axi_awaddr),
        .axi_awprot    (axi_awprot),
        .axi_awvalid   (axi_awvalid),
        .axi_awready   (axi_awready),
        .axi_wdata     (axi_wdata),
        .axi_wstrb     (axi_wstrb),
        .axi_wvalid    (axi_wvalid),
        .axi_wready    (axi_wready),
        .axi_bresp     (axi_bresp),
        .axi_bvalid    (axi_bvalid),
        .axi_bready    (axi_bready),
        .axi_araddr    (axi_araddr),
        .axi_arprot    (axi_arprot),
        .axi_arvalid   (axi_arvalid),
        .axi_arready   (axi_arready),
        .axi_rdata     (axi_rdata),
        .axi_rresp     (axi_rresp),
        .axi_rvalid    (axi_rvalid),
        .axi_rready    (axi_rready),
        .irq_o         (irq_o),
        .scan_en_i     (scan_en_i),
        .test_mode_i   (test_mode_i),
        .scan_in_i     (scan_in_i),
        .scan_out_o    (scan_out_o),
        .bist_en_i     (bist_en_i),
        .bist_sel_i    (bist_sel_i),
        .bist_port_b_i (bist_port_b_i),
        .bist_men_i    (bist_men_i),
        .bist_wen_i    (bist_wen_i),
        .bist_ren_i    (bist_ren_i),
        .bist_addr_i   (bist_addr_i),
        .bist_wdata_i  (bist_wdata_i),
        .bist_mask_i   (bist_mask_i),
        .bist_rdata_o  (bist_rdata_o)
    );

    // pass-through endpoints

    logic pt_enable = 1'b1;
    logic [6:0] pt_send_percent = 7'd60;
    logic [6:0] pt_drain_percent = 7'd50;
    int pt_sent;
    int pt_credits;
    int pt_source_errors;
    int pt_received;
    int pt_level;
    int pt_sink_errors;

    // a misbehaving source and sink hold valid and credit high, and the
    // well-behaved endpoints neither see nor count what the block passes then
    logic pt_stuck = 1'b0;
    logic source_valid;
    logic sink_credit;

    assign pt_valid_i = source_valid | pt_stuck;
    assign pt_credit_i = sink_credit | pt_stuck;

    pt_source #(.CREDITS(PT_CREDITS)) u_source (
        .clk          (clk_fabric),
        .rst_n        (rst_fabric_n),
        .enable       (pt_enable),
        .send_percent (pt_send_percent),
        .valid        (source_valid),
        .data         (pt_data_i),
        .credit       (pt_credit_o && !pt_stuck),
        .sent         (pt_sent),
        .credits      (pt_credits),
        .errors       (pt_source_errors)
    );

    pt_sink #(.DEPTH(PT_CREDITS)) u_sink (
        .clk           (clk_fabric),
        .rst_n         (rst_fabric_n),
        .drain_percent (pt_drain_percent),
        .valid         (pt_valid_o && !pt_stuck),
        .data          (pt_data_o),
        .credit        (sink_credit),
        .received      (pt_received),
        .level         (pt_level),
        .errors        (pt_sink_errors)
    );

    // errors and the end of a run

    int errors = 0;
    string test_name = "workload";

    task automatic fail(input string message);
        errors++;
        if (errors <= 40) begin
            $display("ERROR %0t core %0d: %s", $time, core_cycle, message);
        end
    endtask

    task automatic finish_run();
        errors += pt_source_errors + pt_sink_errors;
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors in test %s", errors, test_name);
            $display("BENCH FAIL");
        end
        $finish(0);
    endtask

    longint watchdog_cycles = 3000000;

    initial begin
        void'($value$plusargs("watchdog=%d", watchdog_cycles));
        wait (core_cycle == watchdog_cycles);
        fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name,
                       watchdog_cycles));
        finish_run();
    end

    // case files

    string case_directory = "tests/cases";
    string case_name = "";
    int seed = 1;

    logic [31:0] samples[MAX_SAMPLES];
    logic [31:0] expected[HEADER_WORDS + MAX_PACKETS * PACKET_WORDS];
    logic [24:0] symbols[MAX_SYMBOLS];
    logic [1:0] signs[MAX_SYMBOLS];
    int sample_count;
    int packet_count;
    int symbol_count;
    int armed_at;
    int judged_count;

    function automatic int packet_word(input int packet, input int index);
        return expected[HEADER_WORDS + packet * PACKET_WORDS + index];
    endfunction

    // bit 16 of the bound word marks a packet judged, so a bound can be zero
    function automatic bit judged(input int packet);
        return packet < packet_count && packet_word(packet, 15) & 32'h10000;
    endfunction

    function automatic int error_bound(input int packet);
        return packet_word(packet, 15) & 32'hffff;
    endfunction

    function automatic int post_sample(input int packet);
        return packet_word(packet, 0);
    endfunction

    task automatic load_case(input string directory, input string name);
        $readmemh({directory, "/", name, ".smp.hex"}, samples);
        $readmemh({directory, "/", name, ".exp.hex"}, expected);
        $readmemh({directory, "/", name, ".sym.hex"}, symbols);
        sample_count = expected[0];
        packet_count = expected[1];
        symbol_count = expected[11];
        armed_at = expected[5];

        // $readmemh may only warn when a file overruns its array, so a case
        // larger than the bench is refused here before any of it runs
        if (sample_count > MAX_SAMPLES || packet_count > MAX_PACKETS || symbol_count > MAX_SYMBOLS) begin
            fail($sformatf("case %s: %0d samples, %0d packets and %0d symbols, the bench holds %0d, %0d and %0d",
                           name, sample_count, packet_count, symbol_count, MAX_SAMPLES, MAX_PACKETS,
                           MAX_SYMBOLS));
            finish_run();
            return;
        end

        judged_count = 0;
        for (int packet = 0; packet < packet_count; packet++) begin
            if (judged(packet)) judged_count++;
        end

        // only a case that judges a packet needs its signs file, so case
        // files written before there was one still load
        if (judged_count > 0) $readmemh({directory, "/", name, ".sgn.hex"}, signs);
        $display("case %s: %0d samples, %0d packets, %0d symbols, %0d packets judged against the sent data",
                 name, sample_count, packet_count, symbol_count, judged_count);
    endtask

    // resets

    task automatic reset_core(input int cycles);
        @(negedge clk_core);
        rst_core_n = 1'b0;
        repeat (cycles) @(negedge clk_core);
        rst_core_n = 1'b1;
    endtask

    task automatic reset_fabric(input int cycles);
        @(negedge clk_fabric);
        rst_fabric_n = 1'b0;
        repeat (cycles) @(negedge clk_fabric);
        rst_fabric_n = 1'b1;
    endtask

    task automatic reset_both(input int fabric_cycles);
        @(negedge clk_fabric);
        rst_core_n = 1'b0;
        rst_fabric_n = 1'b0;
        repeat (fabric_cycles) @(negedge clk_fabric);
        rst_core_n = 1'b1;
        rst_fabric_n = 1'b1;
    endtask

    // AXI4-Lite master; inputs change at falling edges, so a transfer is
    // decided at the falling edge before the rising edge that takes it

    longint write_cycle;
    longint read_cycle;
    int fabric_resets = 0;

    // a fabric reset drops the transaction in flight, so the master gives it up
    always @(negedge rst_fabric_n) fabric_resets++;

    longint response_cycle;
    longint data_cycle;

    // the register watcher reads while other threads write and read, so one
    // transaction at a time holds the master's signals
    bit axi_owned = 1'b0;

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe = 4'hF);
        while (axi_owned) @(negedge clk_fabric);
        axi_owned = 1'b1;
        axi_write_transfer(address, data, strobe);
        axi_owned = 1'b0;
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
        while (axi_owned) @(negedge clk_fabric);
        axi_owned = 1'b1;
        axi_read_transfer(address, data);
        axi_owned = 1'b0;
    endtask

    task automatic axi_write_transfer(input logic [11:0] address, input logic [31:0] data,
                                      input logic [3:0] strobe);
        bit address_pending = 1'b1;
        bit data_pending = 1'b1;
        int resets = fabric_resets;
        @(negedge clk_fabric);
        axi_awaddr = address;
        axi_wdata = data;
        axi_wstrb = strobe;
        while (address_pending || data_pending) begin
            if (fabric_resets != resets) begin
                axi_awvalid = 1'b0;
                axi_wvalid = 1'b0;
                return;
            end
            axi_awvalid = address_pending;
            axi_wvalid = data_pending;
            if (address_pending && axi_awready) address_pending = 1'b0;
            if (data_pending && axi_wready) data_pending = 1'b0;
            write_cycle = fabric_cycle;
            @(negedge clk_fabric);
        end
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b1;
        while (!axi_bvalid) begin
            @(negedge clk_fabric);
            if (fabric_resets != resets) return;
        end
        response_cycle = fabric_cycle;
        if (axi_bresp != 2'b00) fail($sformatf("write of 0x%03h answered %0d", address, axi_bresp));
    endtask

    task automatic axi_read_transfer(input logic [11:0] address, output logic [31:0] data);
        int resets = fabric_resets;
        data = '0;
        @(negedge clk_fabric);
        axi_araddr = address;
        axi_arvalid = 1'b1;
        while (!axi_arready) begin
            @(negedge clk_fabric);
            if (fabric_resets != resets) begin
                axi_arvalid = 1'b0;
                return;
            end
        end
        read_cycle = fabric_cycle;
        @(negedge clk_fabric);
        axi_arvalid = 1'b0;
        axi_rready = 1'b1;
        while (!axi_rvalid) begin
            @(negedge clk_fabric);
            if (fabric_resets != resets) return;
        end
        data_cycle = fabric_cycle;
        data = axi_rdata;
        if (axi_rresp != 2'b00) fail($sformatf("read of 0x%03h answered %0d", address, axi_rresp));
        if ($isunknown(data)) fail($sformatf("read of 0x%03h returned unknown bits", address));
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] value,
                                   input string what);
        logic [31:0] data;
        axi_read(address, data);
        if (data !== value) begin
            fail($sformatf("%s: register 0x%03h reads 0x%08h, 0x%08h expected", what, address,
                           data, value));
        end
    endtask

    task automatic configure();
        axi_write(THRESHOLD, expected[2]);
        axi_write(CARRIER, expected[3]);
        axi_write(RATE, expected[4]);
        axi_write(IRQ_ENABLE, 32'h1F);
    endtask

    task automatic arm();
        logic [31:0] data;
        axi_write(CTRL, 32'h1);
        do axi_read(STATUS, data); while (!data[0]);
    endtask

    task automatic disarm_and_wait_idle();
        logic [31:0] data;
        axi_write(CTRL, 32'h0);
        do axi_read(STATUS, data); while (data[1:0] != 2'b00);
    endtask

    task automatic start_run();
        reset_both(FABRIC_RESET_MIN + 3);
        repeat (8) @(negedge clk_fabric);
        configure();
    endtask

    // soft-symbol sink; ready is set at the falling edge, so the rising edge
    // after it takes the symbol when valid is high in the same cycle

    int symbol_index = 0;
    int packets_done = 0;
    int sign_errors[MAX_PACKETS];
    int lasts_seen = 0;
    longint done_cycle[MAX_PACKETS];
    longint peak_cycle[MAX_PACKETS];
    longint first_symbol_cycle;
    int stall_percent = 0;
    bit long_stalls = 1'b0;
    bit sink_on = 1'b1;
    bit held_valid = 1'b0;
    logic [24:0] held_fields;

    task automatic restart_sink();
        symbol_index = 0;
        packets_done = 0;
        sign_errors = '{default: 0};
        lasts_seen = 0;
    endtask

    always @(negedge clk_core) begin
        if (!rst_core_n) begin
            held_valid = 1'b0;
        end else if (sink_on) begin
            if (held_valid && (!soft_valid_o
                               || {soft_last_o, soft_exp_o, soft_re_o, soft_im_o} != held_fields)) begin
                fail($sformatf("soft symbol %h changed or vanished before it was taken (valid %b, fields %h)",
                               held_fields, soft_valid_o,
                               {soft_last_o, soft_exp_o, soft_re_o, soft_im_o}));
            end
            soft_ready_i = next_ready();
            if (soft_valid_o && soft_ready_i) begin
                check_symbol();
                held_valid = 1'b0;
            end else begin
                held_valid = soft_valid_o;
                held_fields = {soft_last_o, soft_exp_o, soft_re_o, soft_im_o};
            end
        end
    end

    int stall_left = 0;

    function automatic logic next_ready();
        if (stall_left > 0) begin
            stall_left--;
            return 1'b0;
        end
        if (long_stalls && $urandom_range(49999) == 0) begin
            stall_left = 5000 + $urandom_range(20000);
            return 1'b0;
        end
        return $urandom_range(99) >= stall_percent;
    endfunction

    task automatic check_symbol();
        logic [24:0] want;
        logic [24:0] seen;
        int packet;
        seen = {soft_last_o, soft_exp_o, soft_re_o, soft_im_o};
        if (symbol_index >= symbol_count) begin
            fail($sformatf("unexpected soft symbol %h after the %0d expected", seen, symbol_count));
        end else begin
            want = symbols[symbol_index];
            if (seen !== want) begin
                fail($sformatf("packet %0d block %0d symbol %0d: re %0d im %0d exp %0d last %0d, expected re %0d im %0d exp %0d last %0d",
                               symbol_index / SYMBOLS_PER_PACKET,
                               (symbol_index % SYMBOLS_PER_PACKET) / 352, symbol_index % 352,
                               $signed(seen[19:10]), $signed(seen[9:0]), seen[23:20], seen[24],
                               $signed(want[19:10]), $signed(want[9:0]), want[23:20], want[24]));
            end

            // sign errors against the sent data, zero taken as positive
            packet = symbol_index / SYMBOLS_PER_PACKET;
            if (judged(packet) && {seen[19], seen[9]} != signs[symbol_index]) begin
                sign_errors[packet]++;
            end
        end
        if (symbol_index == 0) first_symbol_cycle = core_cycle;
        symbol_index++;
        if (soft_last_o) begin
            lasts_seen++;
            if (lasts_seen % 7 == 0) begin
                if (packets_done < MAX_PACKETS) done_cycle[packets_done] = core_cycle;
                packets_done++;
            end
        end
    endtask

    // soft outputs are zero and invalid once the core reset has asserted
    int core_reset_low = 0;

    always @(negedge clk_core) begin
        core_reset_low = rst_core_n ? 0 : core_reset_low + 1;
        if (core_reset_low >= 4
            && (soft_valid_o !== 1'b0 || {soft_re_o, soft_im_o, soft_exp_o, soft_last_o} !== '0)) begin
            fail("soft-symbol port active during core reset");
        end
    end

    // sample feeder

    longint next_slot = 0;
    int drops_expected = 0;
    bit service = 1'b0;

    task automatic strobe(input logic [31:0] value, input int spacing);
        while (core_cycle < next_slot) @(negedge clk_core);
        smp_re_i = value[31:16];
        smp_im_i = value[15:0];
        smp_valid_i = 1'b1;
        @(negedge clk_core);
        smp_valid_i = 1'b0;
        next_slot = core_cycle + spacing - 1;
    endtask

    function automatic int spacing_after(input int index, input int packet);
        if (packet < packet_count && service && index >= post_sample(packet)) begin
            return SERVICE_SPACING;
        end
        return REPLAY_SPACING;
    endfunction

    // samples from first to last - 1; after each decision sample the feeder
    // waits for the packet's last soft symbol, at service spacing in service
    // mode and without samples otherwise
    task automatic feed(input int first, input int last);
        int packet = 0;
        int index = first;
        while (packet < packet_count && post_sample(packet) + 1 < first) packet++;
        while (index < last) begin
            if (packet < packet_count && index == post_sample(packet) + 2) begin
                if (service) begin
                    while (packets_done <= packet && index < last) begin
                        while (core_cycle < next_slot && packets_done <= packet) begin
                            @(negedge clk_core);
                        end
                        if (packets_done <= packet) begin
                            strobe(samples[index], SERVICE_SPACING);
                            drops_expected++;
                            index++;
                        end
                    end
                end else begin
                    wait_packet(packet);
                end
                repeat (RESUME_DELAY) @(negedge clk_core);
                next_slot = core_cycle;
                packet++;
                continue;
            end
            if (armed_at > 0 && index == armed_at) begin
                arm();
                next_slot = core_cycle;
            end
            if (packet < packet_count && index == post_sample(packet)) begin
                while (core_cycle < next_slot) @(negedge clk_core);
                peak_cycle[packet] = core_cycle;
            end
            strobe(samples[index], spacing_after(index, packet));
            index++;
        end
    endtask

    task automatic wait_packet(input int packet);
        longint start = core_cycle;
        while (packets_done <= packet) begin
            @(negedge clk_core);
            if (core_cycle - start > PACKET_TIMEOUT) begin
                fail($sformatf("packet %0d: last soft symbol not seen %0d cycles after its decision sample",
                               packet, PACKET_TIMEOUT));
                finish_run();
            end
        end
    endtask

    // per-packet register check, after the packet's last symbol
    task automatic check_packet_registers(input int packet);
        expect_register(DIST, packet_word(packet, 3), $sformatf("packet %0d DIST", packet));
        expect_register(SCALE, packet_word(packet, 4), $sformatf("packet %0d SCALE", packet));
        expect_register(CANDIDATES, packet_word(packet, 5), $sformatf("packet %0d CANDIDATES", packet));
        expect_register(EXPONENTS, packet_word(packet, 6), $sformatf("packet %0d EXPONENTS", packet));
    endtask

    task automatic judge_packet(input int packet);
        int bound;
        if (!judged(packet)) return;
        bound = error_bound(packet);
        $display("packet %0d: %0d symbol errors of %0d against the sent data, at most %0d (model %0d)",
                 packet, sign_errors[packet], SYMBOLS_PER_PACKET, bound, packet_word(packet, 9));
        if (sign_errors[packet] > bound) begin
            fail($sformatf("packet %0d: %0d symbol errors against the sent data, more than %0d",
                           packet, sign_errors[packet], bound));
        end
    endtask

    int registers_checked = 0;

    task automatic register_watcher();
        while (registers_checked < packet_count) begin
            wait (packets_done > registers_checked);
            check_packet_registers(registers_checked);
            judge_packet(registers_checked);
            registers_checked++;
        end
    endtask

    task automatic check_counters(input int packets, input int misses, input int drops,
                                  input int saturations);
        expect_register(PACKETS, packets, "PACKETS");
        expect_register(MISSES, misses, "MISSES");
        expect_register(DROPS, drops, "DROPS");
        expect_register(SATURATIONS, saturations, "SATURATIONS");
    endtask

    task automatic check_stream_end();
        logic [31:0] status;
        logic [4:0] want;
        if (symbol_index != symbol_count) begin
            fail($sformatf("%0d soft symbols seen, %0d expected", symbol_index, symbol_count));
        end
        check_counters(expected[7], expected[8], drops_expected, expected[10]);
        want = '0;
        want[IRQ_PACKET] = expected[7] != 0;
        want[IRQ_MISS] = expected[8] != 0;
        want[IRQ_DROP] = drops_expected != 0;
        want[IRQ_SAT] = expected[10] != 0;
        expect_register(IRQ_STATUS, want, "IRQ_STATUS at the end of the stream");
        @(negedge clk_fabric);
        if (irq_o !== (want != 0)) fail($sformatf("irq_o is %b with IRQ_STATUS %b", irq_o, want));
        axi_write(IRQ_STATUS, 32'h1F);
        expect_register(IRQ_STATUS, 0, "IRQ_STATUS after W1C");
        repeat (2) @(negedge clk_fabric);
        if (irq_o !== 1'b0) fail("irq_o stays high after every IRQ_STATUS bit was cleared");
    endtask

    task automatic report_turnaround();
        longint worst = 0;
        for (int packet = 0; packet < packet_count && packet < packets_done; packet++) begin
            longint turnaround = done_cycle[packet] - peak_cycle[packet];
            $display("packet %0d: turnaround %0d cycles", packet, turnaround);
            if (turnaround > worst) worst = turnaround;
            if (turnaround > TURNAROUND_LIMIT) begin
                fail($sformatf("packet %0d: turnaround %0d cycles, limit %0d", packet, turnaround,
                               TURNAROUND_LIMIT));
            end
        end
        $display("FIGURE turnaround_cycles %0d", worst);
    endtask

    // a stream from the start of a run to its last symbol and counters
    task automatic run_stream();
        start_run();
        if (armed_at == 0) arm();
        fork
            register_watcher();
        join_none
        feed(0, sample_count);
        if (packet_count > 0) wait_packet(packet_count - 1);
        wait (registers_checked == packet_count);
        repeat (64) @(negedge clk_core);
        check_stream_end();
    endtask

    // BIST port

    task automatic bist_access(input logic [3:0] select, input logic port_b, input logic write,
                               input logic [8:0] address, input logic [63:0] data,
                               output logic [63:0] read_data);
        @(negedge clk_core);
        bist_sel_i = select;
        bist_port_b_i = port_b;
        bist_men_i = 1'b1;
        bist_wen_i = write;
        bist_ren_i = !write;
        bist_addr_i = address;
        bist_wdata_i = data;
        bist_mask_i = '1;
        @(negedge clk_core);
        bist_men_i = 1'b0;
        bist_wen_i = 1'b0;
        bist_ren_i = 1'b0;
        repeat (4) @(negedge clk_core);
        read_data = bist_rdata_o;
    endtask

    task automatic bist_open(input bit expect_grant);
        logic [31:0] status;
        @(negedge clk_core);
        bist_en_i = 1'b1;
        repeat (8) @(negedge clk_core);
        axi_read(STATUS, status);
        if (status[2] !== expect_grant) begin
            fail($sformatf("BIST request %s while STATUS is 0x%08h",
                           expect_grant ? "refused" : "granted", status));
        end
    endtask

    task automatic bist_close();
        @(negedge clk_core);
        bist_en_i = 1'b0;
        repeat (8) @(negedge clk_core);
    endtask

    task automatic check_first_sample(input logic [31:0] value, input string what);
        logic [63:0] data;
        disarm_and_wait_idle();
        bist_open(1'b1);
        bist_access(4'd0, 1'b0, 1'b0, 9'd0, '0, data);
        if (data[31:0] !== value) begin
            fail($sformatf("%s: buffer sample 0 is 0x%08h, 0x%08h expected", what, data[31:0], value));
        end
        bist_close();
    endtask

    // tests

    string clean_cases [6] = '{"offsets", "edges", "edges_7867", "edges_20446", "edges_three", "edges_15157"};

    task automatic test_workload();
        service = 1'b1;
        run_stream();
        report_turnaround();
    endtask

    // the doppler case, then the clean packets at their own carriers, each
    // judged with no symbol error allowed
    task automatic test_doppler();
        run_stream();
        foreach (clean_cases[index]) begin
            load_case(case_directory, clean_cases[index]);
            restart_sink();
            registers_checked = 0;
            drops_expected = 0;
            run_stream();
        end
    endtask

    task automatic test_stalls();
        stall_percent = 45;
        long_stalls = 1'b1;
        run_stream();
    endtask

    task automatic test_registers();
        logic [31:0] data;
        logic [31:0] irq_bits;

        // reset values
        reset_both(FABRIC_RESET_MIN + 3);
        repeat (8) @(negedge clk_fabric);
        expect_register(ID, ID_VALUE, "ID");
        expect_register(CTRL, 0, "CTRL after reset");
        expect_register(STATUS, 0, "STATUS after reset");
        expect_register(IRQ_STATUS, 0, "IRQ_STATUS after reset");
        expect_register(IRQ_ENABLE, 0, "IRQ_ENABLE after reset");
        expect_register(THRESHOLD, 32'h80, "THRESHOLD after reset");
        expect_register(CARRIER, 0, "CARRIER after reset");
        expect_register(RATE, 0, "RATE after reset");
        for (int address = 'h20; address <= 'h3C; address += 4) begin
            expect_register(address[11:0], 0, "read-only register after reset");
        end
        expect_register(12'h040, 0, "unmapped address");
        expect_register(12'hFFC, 0, "unmapped address");

        // widths, strobes and read-only registers
        axi_write(THRESHOLD, 32'hFFFF_FFFF);
        expect_register(THRESHOLD, 32'hFF, "THRESHOLD width");
        axi_write(CARRIER, 32'hFFFF_FFFF);
        expect_register(CARRIER, 32'hFFFF, "CARRIER width");
        axi_write(RATE, 32'hFFFF_FFFF);
        expect_register(RATE, 32'hFF_FFFF, "RATE width");
        axi_write(IRQ_ENABLE, 32'hFFFF_FFFF);
        expect_register(IRQ_ENABLE, 32'h1F, "IRQ_ENABLE width");
        axi_write(RATE, 32'h0012_3456, 4'b0101);
        expect_register(RATE, 32'h12_FF56, "RATE byte strobes");
        axi_write(RATE, 32'h0, 4'b0000);
        expect_register(RATE, 32'h12_FF56, "RATE write without strobes");
        axi_write(CARRIER, 32'h0000_ABCD, 4'b0010);
        expect_register(CARRIER, 32'hABFF, "CARRIER byte strobe");
        axi_write(ID, 32'h0);
        expect_register(ID, ID_VALUE, "ID after a write");
        axi_write(PACKETS, 32'h1234);
        expect_register(PACKETS, 0, "PACKETS after a write");
        axi_write(STATUS, 32'hFF);
        expect_register(STATUS, 0, "STATUS after a write");
        axi_write(12'h200, 32'hFFFF_FFFF);
        expect_register(12'h200, 0, "unmapped address after a write");

        // response timing
        axi_write(THRESHOLD, 32'h11);
        if (response_cycle != write_cycle + 2) begin
            fail($sformatf("bvalid in cycle w + %0d", response_cycle - write_cycle));
        end
        axi_read(THRESHOLD, data);
        if (data_cycle != read_cycle + 2) fail($sformatf("rvalid in cycle r + %0d", data_cycle - read_cycle));
        test_write_halves();
        test_read_meets_write();

        // interrupt: a refused BIST request is an event that the bench can make at will
        axi_write(IRQ_ENABLE, 32'h0);
        axi_write(CTRL, 32'h1);
        bist_open(1'b0);
        bist_close();
        expect_register(IRQ_STATUS, 32'h10, "IRQ_STATUS after a refused BIST request");
        @(negedge clk_fabric);
        if (irq_o !== 1'b0) fail("irq_o high with IRQ_ENABLE clear");
        test_irq_timing(IRQ_ENABLE, 32'h10, 1'b1, "IRQ_ENABLE write");
        test_irq_timing(IRQ_STATUS, 32'h10, 1'b0, "IRQ_STATUS W1C");
        expect_register(IRQ_STATUS, 0, "IRQ_STATUS after W1C");
        test_w1c_meets_event();

        // the stream itself, with its interrupts
        axi_write(CTRL, 32'h0);
        load_case(case_directory, "workload");
        packet_count = 1;
        configure();
        arm();
        fork
            register_watcher();
        join_none
        feed(0, post_sample(0) + 2);
        wait_packet(0);
        wait (registers_checked == 1);
        expect_register(PACKETS, 1, "PACKETS after one packet");
        axi_read(IRQ_STATUS, irq_bits);
        if (!irq_bits[IRQ_PACKET]) fail("IRQ_STATUS.PACKET not set after a packet");
        @(negedge clk_fabric);
        if (irq_o !== 1'b1) fail("irq_o low with IRQ_STATUS.PACKET set and enabled");
        test_arm_cleared_while_searching();
    endtask

    task automatic test_write_halves();
        logic [31:0] data;

        // address first, then data three cycles later
        @(negedge clk_fabric);
        axi_awaddr = CARRIER;
        axi_awvalid = 1'b1;
        @(negedge clk_fabric);
        axi_awvalid = 1'b0;
        repeat (2) @(negedge clk_fabric);
        if (axi_awready !== 1'b0) fail("awready high while a write is pending");
        axi_wdata = 32'h1357;
        axi_wstrb = 4'hF;
        axi_wvalid = 1'b1;
        @(negedge clk_fabric);
        axi_wvalid = 1'b0;
        while (!axi_bvalid) @(negedge clk_fabric);
        @(negedge clk_fabric);
        expect_register(CARRIER, 32'h1357, "write with the address first");

        // data first
        @(negedge clk_fabric);
        axi_wdata = 32'h2468;
        axi_wvalid = 1'b1;
        @(negedge clk_fabric);
        axi_wvalid = 1'b0;
        @(negedge clk_fabric);
        axi_awaddr = CARRIER;
        axi_awvalid = 1'b1;
        @(negedge clk_fabric);
        axi_awvalid = 1'b0;
        while (!axi_bvalid) @(negedge clk_fabric);
        @(negedge clk_fabric);
        expect_register(CARRIER, 32'h2468, "write with the data first");
    endtask

    // AR in cycle w + offset, where w is the cycle of the write's later half
    task automatic test_read_meets_write();
        logic [31:0] data;
        logic [31:0] old_value;
        logic [31:0] new_value;
        for (int offset = -1; offset <= 1; offset++) begin
            old_value = 32'h100 + offset + 1;
            new_value = 32'h200 + offset + 1;
            axi_write(CARRIER, old_value);
            @(negedge clk_fabric);
            if (offset < 0) begin
                axi_araddr = CARRIER;
                axi_arvalid = 1'b1;
                if (!axi_arready) fail("arready low while the read channel is idle");
                @(negedge clk_fabric);
                axi_arvalid = 1'b0;
            end
            if (!axi_awready || !axi_wready) fail("awready or wready low while the slave is idle");
            axi_awaddr = CARRIER;
            axi_wdata = new_value;
            axi_wstrb = 4'hF;
            axi_awvalid = 1'b1;
            axi_wvalid = 1'b1;
            if (offset == 0) begin
                axi_araddr = CARRIER;
                axi_arvalid = 1'b1;
            end
            @(negedge clk_fabric);
            axi_awvalid = 1'b0;
            axi_wvalid = 1'b0;
            axi_arvalid = 1'b0;
            if (offset > 0) begin
                axi_araddr = CARRIER;
                axi_arvalid = 1'b1;
                @(negedge clk_fabric);
                axi_arvalid = 1'b0;
            end
            while (!axi_rvalid) @(negedge clk_fabric);
            data = axi_rdata;
            if (data !== (offset > 0 ? new_value : old_value)) begin
                fail($sformatf("read at w + (%0d) returned 0x%08h", offset, data));
            end
            repeat (4) @(negedge clk_fabric);
            expect_register(CARRIER, new_value, "write that met a read");
        end
    endtask

    // the register changes at the end of w + 1 and irq_o one cycle later
    task automatic test_irq_timing(input logic [11:0] address, input logic [31:0] value,
                                   input logic level, input string what);
        axi_write(address, value);
        while (fabric_cycle < write_cycle + 2) @(negedge clk_fabric);
        if (irq_o !== !level) fail($sformatf("%s: irq_o %b already in cycle w + 2", what, irq_o));
        @(negedge clk_fabric);
        if (irq_o !== level) fail($sformatf("%s: irq_o %b in cycle w + 3", what, irq_o));
    endtask

    // W1C of BIST_REFUSED while refusals keep coming: the bit must read set
    // again, because an event in the clearing cycle is never lost
    task automatic test_w1c_meets_event();
        logic [31:0] data;
        int still_set = 0;
        fork
            begin
                for (int attempt = 0; attempt < 40; attempt++) begin
                    @(negedge clk_core);
                    bist_en_i = 1'b1;
                    repeat (5) @(negedge clk_core);
                    bist_en_i = 1'b0;
                    @(negedge clk_core);
                end
            end
            begin
                repeat (12) begin
                    axi_write(IRQ_STATUS, 32'h10);
                    repeat (4) @(negedge clk_fabric);
                    axi_read(IRQ_STATUS, data);
                    if (data[IRQ_BIST_REFUSED]) still_set++;
                end
            end
        join
        if (still_set == 0) fail("IRQ_STATUS.BIST_REFUSED never set again while refusals continued");
        axi_write(IRQ_STATUS, 32'h1F);
    endtask

    task automatic test_arm_cleared_while_searching();
        logic [31:0] data;
        axi_write(CTRL, 32'h0);
        repeat (4) @(negedge clk_fabric);
        axi_read(STATUS, data);
        if (data[0] !== 1'b0) fail("STATUS.ARMED still set after ARM was cleared");
        expect_register(PACKETS, 1, "PACKETS after disarming");
    endtask

    // each reset alone in mid-traffic, the first access after each, and the
    // first sample after a core reset
    task automatic test_resets();
        logic [31:0] data;
        int packet_two_start;
        load_case(case_directory, "workload");
        start_run();
        arm();

        // packet 0 as usual
        feed(0, post_sample(0) + 2);
        wait_packet(0);
        check_packet_registers(0);

        // fabric reset while packet 1 is processed: the packet completes
        feed(post_sample(0) + 2, post_sample(1) + 2);
        wait (symbol_index > SYMBOLS_PER_PACKET + 800);
        @(negedge clk_fabric);
        rst_fabric_n = 1'b0;
        repeat (FABRIC_RESET_MIN) @(negedge clk_fabric);
        axi_araddr = ID;
        rst_fabric_n = 1'b1;
        axi_arvalid = 1'b1;
        first_read_after_fabric_reset(ID_VALUE);
        expect_register(CTRL, 0, "CTRL after a fabric reset");
        expect_register(THRESHOLD, 32'h80, "THRESHOLD after a fabric reset");
        axi_read(STATUS, data);
        if (data[1] !== 1'b1) fail($sformatf("STATUS 0x%08h: the packet stopped at a fabric reset", data));
        configure();
        axi_write(CTRL, 32'h1);
        wait_packet(1);
        check_packet_registers(1);
        expect_register(PACKETS, 2, "PACKETS after a fabric reset during a packet");

        // core reset while packet 2 is processed: the packet is abandoned
        feed(post_sample(1) + 2, post_sample(2) + 2);
        wait (symbol_index > 2 * SYMBOLS_PER_PACKET + 1200);
        sink_on = 1'b0;
        @(negedge clk_core);
        rst_core_n = 1'b0;
        repeat (CORE_RESET_MIN) @(negedge clk_core);
        expect_register(STATUS, 0, "STATUS during a core reset");
        expect_register(PACKETS, 0, "PACKETS during a core reset");
        @(negedge clk_core);
        rst_core_n = 1'b1;
        restart_sink();
        sink_on = 1'b1;
        expect_register(CTRL, 1, "CTRL after a core reset");
        axi_read(IRQ_STATUS, data);
        if (data[IRQ_PACKET] !== 1'b1 || data[IRQ_MISS] || data[IRQ_DROP] || data[IRQ_BIST_REFUSED]) begin
            fail($sformatf("IRQ_STATUS 0x%08h after the resets", data));
        end
        axi_write(IRQ_STATUS, 32'h1F);
        repeat (8) @(negedge clk_core);

        // the stream again from its start
        registers_checked = 0;
        packet_count = 1;
        next_slot = core_cycle;
        drops_expected = 0;
        feed(0, post_sample(0) + 2);
        wait_packet(0);
        check_packet_registers(0);
        repeat (64) @(negedge clk_core);
        if (symbol_index != SYMBOLS_PER_PACKET) begin
            fail($sformatf("%0d symbols after the core reset, %0d expected", symbol_index,
                           SYMBOLS_PER_PACKET));
        end
        check_counters(1, 0, 0, packet_word(0, 7));

        // a core pulse between two edges in test mode abandons the packet
        // being sent, and the packet then comes again bit-exact
        restart_sink();
        registers_checked = 0;
        next_slot = core_cycle;
        feed(0, post_sample(0) + 2);
        wait (symbol_index > 1200);
        sink_on = 1'b0;
        @(negedge clk_core);
        test_mode_i = 1'b1;
        repeat (2) @(negedge clk_core);
        core_pulse_between_edges();
        repeat (2) @(negedge clk_core);
        test_mode_i = 1'b0;
        expect_register(PACKETS, 0, "PACKETS after a core pulse in test mode");
        expect_register(DIST, 0, "DIST after a core pulse in test mode");
        held_valid = 1'b0;
        restart_sink();
        sink_on = 1'b1;
        next_slot = core_cycle;
        feed(0, post_sample(0) + 2);
        wait_packet(0);
        check_packet_registers(0);
        repeat (64) @(negedge clk_core);
        if (symbol_index != SYMBOLS_PER_PACKET) begin
            fail($sformatf("%0d symbols after the core pulse in test mode, %0d expected", symbol_index,
                           SYMBOLS_PER_PACKET));
        end
        check_counters(1, 0, 0, packet_word(0, 7));

        // first sample after a core reset: the one at the fourth edge is kept
        first_sample_after_core_reset(4, 32'h1234_5678);
        first_sample_after_core_reset(3, 32'h0bad_0bad);

        // a fabric pulse between two edges in test mode clears the registers
        axi_write(THRESHOLD, 32'h5A);
        axi_write(IRQ_ENABLE, 32'h1F);
        @(negedge clk_fabric);
        test_mode_i = 1'b1;
        fabric_pulse_between_edges();
        repeat (2) @(negedge clk_fabric);
        test_mode_i = 1'b0;
        repeat (4) @(negedge clk_fabric);
        expect_register(THRESHOLD, 32'h80, "THRESHOLD after a fabric pulse in test mode");
        expect_register(IRQ_ENABLE, 0, "IRQ_ENABLE after a fabric pulse in test mode");
    endtask

    // in test mode the pins reach the flops without the synchronizers, so a
    // pulse that no rising edge of the domain's clock sees still resets it
    task automatic core_pulse_between_edges();
        @(negedge clk_core);
        #(period_ns / 8.0);
        rst_core_n = 1'b0;
        #(period_ns / 4.0);
        rst_core_n = 1'b1;
    endtask

    // around a falling edge of clk_fabric, so that the endpoints reset with it
    task automatic fabric_pulse_between_edges();
        @(posedge clk_fabric);
        #(period_ns * 7.0 / 8.0);
        rst_fabric_n = 1'b0;
        #(period_ns / 4.0);
        rst_fabric_n = 1'b1;
    endtask

    task automatic first_read_after_fabric_reset(input logic [31:0] value);
        while (!axi_arready) @(negedge clk_fabric);
        @(negedge clk_fabric);
        axi_arvalid = 1'b0;
        while (!axi_rvalid) @(negedge clk_fabric);
        if (axi_rdata !== value) begin
            fail($sformatf("first read after a fabric reset returned 0x%08h", axi_rdata));
        end
        @(negedge clk_fabric);
    endtask

    // a second sample follows four cycles later, so buffer index 0 tells
    // whether the first one was captured
    task automatic first_sample_after_core_reset(input int edge_number, input logic [31:0] value);
        logic [31:0] kept;
        axi_write(CTRL, 32'h1);
        @(negedge clk_core);
        rst_core_n = 1'b0;
        repeat (CORE_RESET_MIN) @(negedge clk_core);
        rst_core_n = 1'b1;
        repeat (edge_number - 1) @(negedge clk_core);
        smp_re_i = value[31:16];
        smp_im_i = value[15:0];
        smp_valid_i = 1'b1;
        @(negedge clk_core);
        smp_valid_i = 1'b0;
        repeat (3) @(negedge clk_core);
        smp_re_i = 16'h7F00;
        smp_im_i = 16'h00FF;
        smp_valid_i = 1'b1;
        @(negedge clk_core);
        smp_valid_i = 1'b0;
        kept = edge_number >= 4 ? value : 32'h7F00_00FF;
        check_first_sample(kept, $sformatf("sample at edge %0d after a core reset", edge_number));
    endtask

    // resets at their minimum length, alone and together, at every core
    // cycle of a transfer between the clocks, from an arbitrary start state
    task automatic test_reset_cycles();
        logic [31:0] data;

        // the first reset meets whatever state the flops started in, with
        // both pins low from power-up as the interface requires
        reset_both(FABRIC_RESET_MIN);
        check_quiet_outputs("after the first reset");
        repeat (4) @(negedge clk_fabric);
        check_reset_values("after the first reset");

        for (int which = 0; which < 3; which++) begin
            for (int offset = 0; offset < 8; offset++) begin
                transfer_then_reset(which, offset);
            end
        end

        // the design still works: one packet bit-exact
        reset_both(FABRIC_RESET_MIN);
        repeat (4) @(negedge clk_fabric);
        load_case(case_directory, "workload");
        packet_count = 1;
        configure();
        arm();
        fork
            register_watcher();
        join_none
        feed(0, post_sample(0) + 2);
        wait_packet(0);
        wait (registers_checked == 1);
        check_counters(1, 0, 0, packet_word(0, 7));
    endtask

    // a write of ARM and a refused BIST request cross the clocks; the reset
    // starts offset core cycles after the write's later half or the request
    task automatic transfer_then_reset(input int which, input int offset);
        logic [31:0] data;
        string name = which == 0 ? "core" : (which == 1 ? "fabric" : "both");
        axi_write(IRQ_STATUS, 32'h1F);
        fork
            begin
                axi_write(CTRL, 32'h1);
            end
            begin
                @(negedge clk_core);
                bist_en_i = 1'b1;
                repeat (6) @(negedge clk_core);
                bist_en_i = 1'b0;
            end
            begin
                while (!(axi_awvalid && axi_awready)) @(negedge clk_core);
                repeat (offset) @(negedge clk_core);
                case (which)
                    0: reset_core(CORE_RESET_MIN);
                    1: reset_fabric(FABRIC_RESET_MIN);
                    default: reset_both(FABRIC_RESET_MIN);
                endcase
            end
        join
        check_quiet_outputs($sformatf("%s reset at offset %0d", name, offset));
        repeat (6) @(negedge clk_fabric);
        expect_register(ID, ID_VALUE, $sformatf("ID after a %s reset at offset %0d", name, offset));
        axi_read(IRQ_STATUS, data);
        if ((data & ~32'h10) != 0) begin
            fail($sformatf("IRQ_STATUS 0x%08h after a %s reset at offset %0d: an event was invented",
                           data, name, offset));
        end
        axi_read(CTRL, data);
        if (which != 0 && data !== 0) fail($sformatf("CTRL 0x%08h after a %s reset", data, name));
        axi_read(STATUS, data);
        if ($isunknown(data) || data[1] || data[2]) begin
            fail($sformatf("STATUS 0x%08h after a %s reset at offset %0d", data, name, offset));
        end
        axi_write(CTRL, 32'h0);
        repeat (4) @(negedge clk_fabric);
    endtask

    task automatic check_quiet_outputs(input string what);
        if ($isunknown({soft_valid_o, irq_o, pt_valid_o, pt_credit_o, axi_bvalid, axi_rvalid,
                        axi_awready, axi_wready, axi_arready, axi_rdata, bist_rdata_o})) begin
            fail($sformatf("unknown output %s", what));
        end
        if (soft_valid_o !== 1'b0) fail($sformatf("soft_valid_o high %s", what));
    endtask

    task automatic check_reset_values(input string what);
        expect_register(ID, ID_VALUE, {"ID ", what});
        expect_register(CTRL, 0, {"CTRL ", what});
        expect_register(STATUS, 0, {"STATUS ", what});
        expect_register(IRQ_STATUS, 0, {"IRQ_STATUS ", what});
        expect_register(THRESHOLD, 32'h80, {"THRESHOLD ", what});
        expect_register(PACKETS, 0, {"PACKETS ", what});
        expect_register(DROPS, 0, {"DROPS ", what});
    endtask

    // the link with credit-counting endpoints: a fabric reset at every cycle
    // of a burst, words and credits conserved
    task automatic test_passthrough();
        start_run();
        pt_send_percent = 100;
        pt_drain_percent = 100;
        repeat (200) @(negedge clk_fabric);
        for (int offset = 0; offset < 12; offset++) begin
            pt_send_percent = 7'(30 + 5 * offset);
            pt_drain_percent = 7'(40 + 5 * offset);
            repeat (20 + offset) @(negedge clk_fabric);
            reset_fabric(FABRIC_RESET_MIN);
            repeat (150) @(negedge clk_fabric);
        end
        stuck_through_reset();
        pt_send_percent = 80;
        pt_drain_percent = 70;
        repeat (300) @(negedge clk_fabric);
        drain_link();
        $display("%0d words crossed the pass-through", pt_words);
        if (pt_words < 1000) fail($sformatf("only %0d words crossed the pass-through", pt_words));
    endtask

    // valid and credit held high through a fabric reset, with rising edges
    // counted from the pin's rise; what the block sampled at edges 1 and 2 was
    // sampled in reset, so it must not come out after edges 2 and 3
    task automatic stuck_through_reset();
        pt_enable = 1'b0;
        repeat (40) @(negedge clk_fabric);
        pt_stuck = 1'b1;
        reset_fabric(FABRIC_RESET_MIN);
        for (int edge_number = 1; edge_number <= 8; edge_number++) begin
            @(negedge clk_fabric);
            if (edge_number <= 3 && (pt_valid_o !== 1'b0 || pt_credit_o !== 1'b0)) begin
                fail($sformatf("pass-through valid %b credit %b after edge %0d: sampled while in reset",
                               pt_valid_o, pt_credit_o, edge_number));
            end
            if (edge_number >= 5 && (pt_valid_o !== 1'b1 || pt_credit_o !== 1'b1)) begin
                fail($sformatf("pass-through valid %b credit %b after edge %0d: input from edge %0d lost",
                               pt_valid_o, pt_credit_o, edge_number, edge_number - 1));
            end
        end

        // the endpoints must not see the stuck link once it is released
        @(negedge clk_fabric);
        rst_fabric_n = 1'b0;
        pt_stuck = 1'b0;
        repeat (FABRIC_RESET_MIN) @(negedge clk_fabric);
        rst_fabric_n = 1'b1;
        pt_enable = 1'b1;
    endtask

    int pt_words = 0;

    always @(negedge clk_fabric) begin
        if (rst_fabric_n && pt_valid_o) pt_words++;
    end

    task automatic drain_link();
        pt_enable = 1'b0;
        pt_drain_percent = 100;
        repeat (40) @(negedge clk_fabric);
        if (pt_credits != PT_CREDITS) begin
            fail($sformatf("the source holds %0d credits after the link drained, %0d expected",
                           pt_credits, PT_CREDITS));
        end
        if (pt_received != pt_sent) begin
            fail($sformatf("%0d words sent and %0d received since the last fabric reset",
                           pt_sent, pt_received));
        end
        if (pt_level != 0) fail("words left in the sink after draining");
    endtask

    // pipeline: outputs two fabric cycles after inputs, outside resets; the
    // inputs are recorded at the rising edge that samples them
    logic [129:0] link_history[2];
    int link_settled = 0;

    always @(posedge clk_fabric) begin
        link_history[1] <= link_history[0];
        link_history[0] <= {pt_valid_i, pt_credit_i, pt_data_i};
    end

    always @(negedge clk_fabric) begin
        if (!rst_fabric_n) begin
            link_settled = 0;
        end else begin
            if (link_settled >= 6) begin
                if (pt_valid_o !== link_history[1][129] || pt_credit_o !== link_history[1][128]
                    || pt_data_o !== link_history[1][127:0]) begin
                    fail($sformatf("pass-through output differs from the input two cycles before (valid %b/%b credit %b/%b)",
                                   pt_valid_o, link_history[1][129], pt_credit_o,
                                   link_history[1][128]));
                end
            end else begin
                link_settled++;
            end
        end
    end

    int fabric_reset_low = 0;

    always @(negedge clk_fabric) begin
        fabric_reset_low = rst_fabric_n ? 0 : fabric_reset_low + 1;
        if (fabric_reset_low >= 4) begin
            if (pt_valid_o !== 1'b0 || pt_credit_o !== 1'b0 || pt_data_o !== '0
                || axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0
                || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0 || irq_o !== 1'b0) begin
                fail("a fabric output is active during the fabric reset");
            end
        end
    end


    // BIST while idle, and refused during capture and every processing step
    task automatic test_bist();
        logic [63:0] data;
        logic [63:0] pattern;
        logic [31:0] status;
        int refusals = 0;
        bit [7:0] blocks_seen = '0;
        start_run();

        bist_open(1'b1);
        for (int select = 0; select < 16; select++) begin
            for (int port = 0; port < 2; port++) begin
                for (int address = 0; address < 4; address++) begin
                    pattern = {$urandom, $urandom};
                    bist_access(4'(select), 1'(port), 1'b1, 9'(address * 37), pattern, data);
                    bist_access(4'(select), 1'(port), 1'b0, 9'(address * 37), '0, data);
                    if (select < 6 || select > 7 && select < 10) begin
                        if (data !== pattern) begin
                            fail($sformatf("BIST bank %0d address %0d reads 0x%016h, 0x%016h written",
                                           select, address * 37, data, pattern));
                        end
                    end else if (select < 10) begin
                        if (data !== {32'h0, pattern[31:0]}) begin
                            fail($sformatf("BIST bank %0d port %0d address %0d reads 0x%016h, 0x%016h written",
                                           select, port, address * 37, data, pattern));
                        end
                    end else if (data !== '0) begin
                        fail($sformatf("BIST select %0d reads 0x%016h", select, data));
                    end
                end
            end
        end
        bist_close();
        axi_read(STATUS, status);
        if (status[2] !== 1'b0) fail("STATUS.BIST still set after the session");
        expect_register(IRQ_STATUS, 0, "IRQ_STATUS after a granted BIST session");

        // a new request one and two cycles after a session
        request_after_session(1, 4'd2, 9'd300, 64'h6d2b_91e4_0c7a_35f8, 64'h92d4_6e1b_f385_ca07);
        request_after_session(2, 4'd9, 9'd200, 64'h3b7e_05c9_a4d2_1f68, 64'hc481_fa36_5b2d_e097);
        expect_register(IRQ_STATUS, 0, "IRQ_STATUS after requests right after a session");

        // refused while capture is armed, then during the packet
        arm();
        fork
            register_watcher();
        join_none
        fork
            feed(0, sample_count);
            begin
                while (packets_done < packet_count) begin
                    repeat (600 + $urandom_range(400)) @(negedge clk_core);
                    bist_attempt(status);
                    if (status[2]) fail($sformatf("BIST granted while STATUS is 0x%08h", status));
                    if (status[1]) blocks_seen[status[6:4]] = 1'b1;
                    refusals++;
                end
            end
        join
        wait (registers_checked == packet_count);
        $display("%0d refused BIST requests, blocks seen busy %b", refusals, blocks_seen[6:0]);
        if (blocks_seen[6:0] != 7'h7F) fail("BIST requests did not meet every block of a packet");
        expect_register(IRQ_STATUS, 32'h11 | (expected[10] != 0 ? 32'h8 : 32'h0),
                        "IRQ_STATUS after refused requests");
        check_counters(expected[7], expected[8], drops_expected, expected[10]);

        arm_against_bist();

        // a BIST session between disarming with a candidate held and rearming
        load_case(case_directory, "rearming");
        configure();
        rearm_then_packet(0, 1'b1, "preamble held over a BIST session");
    endtask

    // a session ends with one read of the old word, and bist_en_i is low for
    // low_cycles cycles from m up to the new request's cycle t. bist_rdata_o
    // leaves zero three cycles after BIST_EN rises, and the bank's last read
    // shows first in t + 8 only if BIST_EN rose in t + 5
    task automatic request_after_session(input int low_cycles, input logic [3:0] select,
                                         input logic [8:0] address, input logic [63:0] old_word,
                                         input logic [63:0] new_word);
        logic [63:0] data;
        logic [63:0] expected;
        logic [31:0] status;
        string what = $sformatf("request %0d low cycle%s after a session, bank %0d", low_cycles,
                                low_cycles == 1 ? "" : "s", select);

        bist_open(1'b1);
        bist_access(select, 1'b0, 1'b1, address, old_word, data);
        bist_access(select, 1'b0, 1'b0, address, '0, data);
        if (data !== old_word) fail($sformatf("%s: first session reads 0x%016h", what, data));

        @(negedge clk_core);
        bist_en_i = 1'b0;
        repeat (low_cycles) @(negedge clk_core);
        bist_en_i = 1'b1;

        // cycles t + 1 to t + 13
        for (int offset = 1; offset <= 13; offset++) begin
            @(negedge clk_core);
            bist_men_i = offset >= 4 && offset <= 8;
            bist_wen_i = offset == 4;
            bist_ren_i = offset >= 5 && offset <= 8;
            bist_addr_i = address;
            bist_wdata_i = new_word;
            bist_mask_i = '1;
            expected = offset < 8 ? '0 : offset < 10 ? old_word : new_word;
            if (offset >= 5 && bist_rdata_o !== expected) begin
                fail($sformatf("%s: bist_rdata_o 0x%016h in t + %0d, 0x%016h expected", what,
                               bist_rdata_o, offset, expected));
            end
        end
        bist_men_i = 1'b0;
        bist_wen_i = 1'b0;
        bist_ren_i = 1'b0;

        axi_read(STATUS, status);
        if (status[2] !== 1'b1) fail($sformatf("%s: STATUS 0x%08h while bist_en_i is high", what, status));
        bist_close();

        // a later session finds the word written in t + 4
        bist_open(1'b1);
        bist_access(select, 1'b0, 1'b0, address, '0, data);
        if (data !== new_word) begin
            fail($sformatf("%s: a later session reads 0x%016h, 0x%016h written in t + 4", what, data,
                           new_word));
        end
        bist_close();
    endtask

    // a request with a write to every bank in its cycles; none may land
    task automatic bist_attempt(output logic [31:0] status);
        logic [63:0] data;
        @(negedge clk_core);
        bist_en_i = 1'b1;
        for (int select = 0; select < 10; select++) begin
            @(negedge clk_core);
            bist_sel_i = 4'(select);
            bist_men_i = 1'b1;
            bist_wen_i = 1'b1;
            bist_addr_i = 9'($urandom);
            bist_wdata_i = {$urandom, $urandom};
            bist_mask_i = '1;
            if (bist_rdata_o !== '0) fail("bist_rdata_o not zero while BIST is refused");
        end
        @(negedge clk_core);
        bist_men_i = 1'b0;
        bist_wen_i = 1'b0;
        axi_read(STATUS, status);
        @(negedge clk_core);
        bist_en_i = 1'b0;
        @(negedge clk_core);
    endtask

    // in test mode every clock gate is open, so the sync's history shifts at
    // every core edge instead of once a sample and holds each sample four
    // times over; the preamble no longer matches and a packet fed in test mode
    // must not be found. +shift adds scan_en_i high with and without
    // test_mode_i, which only the RTL can take, because the final netlist
    // shifts its scan chains then.
    task automatic test_test_mode();
        logic [31:0] status;
        int symbols_wanted = symbol_count;
        int last_mode = $test$plusargs("shift") ? 3 : 1;
        start_run();
        arm();
        symbol_count = 0;

        for (int mode = 1; mode <= last_mode; mode++) begin
            @(negedge clk_core);
            test_mode_i = mode[0];
            scan_en_i = mode[1];
            next_slot = core_cycle;
            for (int index = 0; index < post_sample(0) + 2; index++) begin
                strobe(samples[index], REPLAY_SPACING);
            end
            repeat (2000) @(negedge clk_core);
            axi_read(STATUS, status);
            if (status[1:0] !== 2'b01) begin
                fail($sformatf("test_mode_i %b scan_en_i %b: STATUS 0x%08h after a packet, still armed and not busy expected",
                               test_mode_i, scan_en_i, status));
            end
            expect_register(PACKETS, 0, $sformatf("PACKETS with test_mode_i %b scan_en_i %b",
                                                  test_mode_i, scan_en_i));
            @(negedge clk_core);
            test_mode_i = 1'b0;
            scan_en_i = 1'b0;
            reset_core(CORE_RESET_MIN);
            repeat (8) @(negedge clk_core);
        end

        // functional again, one packet bit-exact
        symbol_count = symbols_wanted;
        packet_count = 1;
        fork
            register_watcher();
        join_none
        next_slot = core_cycle;
        feed(0, post_sample(0) + 2);
        wait_packet(0);
        wait (registers_checked == 1);
        check_counters(1, 0, 0, packet_word(0, 7));

        channel_words_after_estimate(first_symbol_cycle - peak_cycle[0]);
    endtask

    // bist_rdata_o keeps the word of a bank's last read until its next read,
    // and the pilot estimator's first block reads word 255 of CH0 and CH1 last
    // at the end of its estimate and then only writes them until its stream
    // starts; a core pulse in that gap must leave the words that BIST wrote
    // there on the output. A sweep put the gap at 24 to 31 cycles before the
    // packet's first soft symbol for CH0 and 25 to 30 for CH1, and
    // +channel_gap=N moves the pulse for another sweep.
    int channel_gap = 28;

    task automatic channel_words_after_estimate(input longint first_symbol_lead);
        logic [63:0] data;
        logic [63:0] pattern[2] = '{64'h5a0f_c3a5_0ff0_96e1, 64'h3c96_a55a_e187_0ff0};
        longint peak;
        void'($value$plusargs("channel_gap=%d", channel_gap));

        // the words, written and read once through BIST
        disarm_and_wait_idle();
        bist_port_b_i = 1'b0;
        bist_open(1'b1);
        for (int bank = 0; bank < 2; bank++) begin
            bist_access(4'(8 + bank), 1'b0, 1'b1, 9'd255, pattern[bank], data);
            bist_access(4'(8 + bank), 1'b0, 1'b0, 9'd255, '0, data);
            if (data !== pattern[bank]) begin
                fail($sformatf("CH%0d word 255 reads 0x%016h after BIST wrote it", bank, data));
            end
        end
        bist_close();

        // the packet again from a core reset, with the pulse in the gap
        sink_on = 1'b0;
        reset_core(CORE_RESET_MIN);
        repeat (8) @(negedge clk_core);
        arm();
        next_slot = core_cycle;
        peak = 0;
        for (int index = 0; index < post_sample(0) + 2; index++) begin
            if (index == post_sample(0)) begin
                while (core_cycle < next_slot) @(negedge clk_core);
                peak = core_cycle;
            end
            strobe(samples[index], REPLAY_SPACING);
        end
        while (core_cycle < peak + first_symbol_lead - channel_gap) @(negedge clk_core);
        test_mode_i = 1'b1;
        core_pulse_between_edges();
        repeat (2) @(negedge clk_core);
        test_mode_i = 1'b0;
        if (soft_valid_o !== 1'b0) fail("a soft symbol came before the core pulse in the channel bank gap");

        // each bank selected again, with no access
        disarm_and_wait_idle();
        bist_open(1'b1);
        for (int bank = 0; bank < 2; bank++) begin
            bist_sel_i = 4'(8 + bank);
            repeat (8) @(negedge clk_core);
            if (bist_rdata_o !== pattern[bank]) begin
                fail($sformatf("bist_rdata_o 0x%016h for CH%0d after a core pulse %0d cycles before the first symbol, its last read 0x%016h",
                               bist_rdata_o, bank, channel_gap, pattern[bank]));
            end
        end
        bist_close();
        held_valid = 1'b0;
        sink_on = 1'b1;
    endtask

    // disarm and rearm around a held candidate

    // found is high FOUND_LATENCY core cycles after the cycle in which
    // smp_valid_i carries the decision sample: one in the sample register and
    // 49 in the sync
    localparam int FOUND_LATENCY = 50;
    localparam int MISS_LATENCY = 11;
    localparam int WINDOW_LAST = 5806;
    localparam int SYNC_OPEN_EDGES = 3;

    // CTRL written so that cfg_arm holds the new value from core cycle target
    // on: the transfer is taken at the fabric edge that starts cycle target - 2
    // and the register loads at the one that starts cycle target
    task automatic write_ctrl_at(input logic [31:0] value, input longint target);
        while (axi_owned) @(negedge clk_core);
        axi_owned = 1'b1;
        while (core_cycle < target - 3) @(negedge clk_core);
        if (core_cycle != target - 3 || clk_fabric !== 1'b0) begin
            fail($sformatf("CTRL write for core cycle %0d cannot start in time", target));
        end
        if (!axi_awready || !axi_wready) fail("slave busy at a timed CTRL write");
        axi_awaddr = CTRL;
        axi_wdata = value;
        axi_wstrb = 4'hF;
        axi_awvalid = 1'b1;
        axi_wvalid = 1'b1;
        @(negedge clk_core);
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        while (!axi_bvalid) @(negedge clk_fabric);
        @(negedge clk_fabric);
        axi_owned = 1'b0;
    endtask

    // waits for a free sample slot in which a timed CTRL write can still make
    // cfg_arm change offset cycles later, then strobes the sample there
    task automatic strobe_then_write_ctrl(input logic [31:0] sample, input int offset,
                                          input logic [31:0] value);
        longint strobe_cycle;
        while (core_cycle < next_slot || clk_fabric !== !offset[0]) @(negedge clk_core);
        strobe_cycle = core_cycle;
        fork
            strobe(sample, REPLAY_SPACING);
            write_ctrl_at(value, strobe_cycle + offset);
        join
    endtask

    task automatic restart_core_armed();
        sink_on = 1'b0;
        reset_core(CORE_RESET_MIN);
        held_valid = 1'b0;
        restart_sink();
        sink_on = 1'b1;
        arm();
        next_slot = core_cycle;
    endtask

    // segment k of the rearming case, from a core reset: the core holds a
    // candidate from the segment's first samples, the samples stop as they do
    // at the service spacing, ARM is cleared and set again, and the whole
    // packet then follows. It must come out bit-exact and be the only event
    task automatic rearm_then_packet(input int segment, input bit bist_between, input string what);
        logic [31:0] irq_bits;
        int errors_before = errors;
        int start = packet_word(segment, 12);
        int held = packet_word(segment, 13);
        $display("%s, from core cycle %0d", what, core_cycle);
        axi_write(THRESHOLD, packet_word(segment, 14));
        restart_core_armed();
        axi_write(IRQ_STATUS, 32'h1F);
        for (int index = start; index < start + held; index++) begin
            strobe(samples[index], REPLAY_SPACING);
        end
        repeat (100) @(negedge clk_core);
        disarm_and_wait_idle();
        if (bist_between) begin
            bist_open(1'b1);
            bist_close();
        end
        axi_write(THRESHOLD, expected[2]);
        arm();

        symbol_index = segment * SYMBOLS_PER_PACKET;
        symbol_count = (segment + 1) * SYMBOLS_PER_PACKET;
        lasts_seen = 7 * segment;
        packets_done = segment;
        packet_count = segment + 1;
        registers_checked = segment;
        fork
            register_watcher();
        join_none
        next_slot = core_cycle;
        feed(start + held, post_sample(segment) + 2);
        wait (registers_checked == segment + 1);
        repeat (64) @(negedge clk_core);
        if (symbol_index != symbol_count) begin
            fail($sformatf("%s: %0d soft symbols, %0d expected", what,
                           symbol_index - segment * SYMBOLS_PER_PACKET, SYMBOLS_PER_PACKET));
        end
        expect_register(PACKETS, 1, {what, ": PACKETS"});
        expect_register(MISSES, 0, {what, ": MISSES"});
        axi_read(IRQ_STATUS, irq_bits);
        if (irq_bits[IRQ_MISS]) fail({what, ": IRQ_STATUS.MISS set"});
        $display("%s: %0d errors", what, errors - errors_before);
    endtask

    // ARM cleared in one core cycle around the pairing of packet 0, each time
    // from a core reset so that the sync pairs the postamble in the same cycle
    // at every offset. Up to found the packet is dropped and rearming must not
    // bring it back; from the cycle of found on it is processed, and the core
    // is idle after its last symbol
    task automatic disarm_at_pairing(input int offset);
        logic [31:0] status;
        string what = $sformatf("ARM cleared %0d cycles after the decision sample", offset);
        restart_core_armed();
        symbol_count = SYMBOLS_PER_PACKET;
        for (int index = 0; index <= post_sample(0); index++) begin
            strobe(samples[index], REPLAY_SPACING);
        end
        strobe_then_write_ctrl(samples[post_sample(0) + 1], offset, 32'h0);
        repeat (FOUND_LATENCY) @(negedge clk_core);
        axi_read(STATUS, status);

        if (offset >= FOUND_LATENCY) begin
            if (status[1] !== 1'b1) fail($sformatf("%s: STATUS 0x%08h, the packet is not processed", what, status));
            wait_packet(0);
            repeat (64) @(negedge clk_core);
            if (symbol_index != SYMBOLS_PER_PACKET) begin
                fail($sformatf("%s: %0d soft symbols, %0d expected", what, symbol_index, SYMBOLS_PER_PACKET));
            end
            check_packet_registers(0);
            axi_read(STATUS, status);
            if (status[2:0] !== 3'b000) fail($sformatf("%s: STATUS 0x%08h after the packet, idle expected", what, status));
            expect_register(PACKETS, 1, {what, ": PACKETS"});
        end else begin
            if (status[2:0] !== 3'b000) fail($sformatf("%s: STATUS 0x%08h, idle expected", what, status));
            arm();
            repeat (2 * FOUND_LATENCY) @(negedge clk_core);
            axi_read(STATUS, status);
            if (status[2:0] !== 3'b001) fail($sformatf("%s: STATUS 0x%08h after rearming, a stale packet", what, status));
            if (symbol_index != 0) fail($sformatf("%s: %0d soft symbols after rearming", what, symbol_index));
            expect_register(PACKETS, 0, {what, ": PACKETS"});
        end
        expect_register(MISSES, 0, {what, ": MISSES"});
    endtask

    // a candidate of packet 0 whose postamble never comes (zeros replace it)
    // reaches the end of its window on the decision sample, and ARM is
    // cleared so that the sync clock's last open edge is the one that
    // decides the miss; MISSES may count it once, and must then hold
    task automatic disarm_at_expiry();
        logic [31:0] first;
        logic [31:0] later;
        logic [31:0] irq_bits;
        int expiry = packet_word(0, 10) + WINDOW_LAST + 1;
        int offset = MISS_LATENCY - SYNC_OPEN_EDGES;
        restart_core_armed();
        for (int index = 0; index < expiry; index++) begin
            strobe(index < post_sample(0) - 400 ? samples[index] : 32'h0, REPLAY_SPACING);
        end
        strobe_then_write_ctrl(32'h0, offset, 32'h0);
        repeat (20) @(negedge clk_core);
        axi_read(MISSES, first);
        repeat (200) @(negedge clk_core);
        axi_read(MISSES, later);
        $display("MISSES %0d after the disarm, %0d 200 cycles later", first, later);
        if (first > 1 || later != first) begin
            fail($sformatf("ARM cleared at a candidate's last decision: MISSES %0d, then %0d 200 cycles later",
                           first, later));
        end
        axi_write(IRQ_STATUS, 32'h1F);
        repeat (20) @(negedge clk_core);
        axi_read(IRQ_STATUS, irq_bits);
        if (irq_bits[IRQ_MISS]) fail("IRQ_STATUS.MISS set again after W1C while disarmed");
    endtask

    task automatic test_rearming();
        int errors_before;
        string failed = "";
        load_case(case_directory, "rearming");
        configure();
        rearm_then_packet(0, 1'b0, "preamble held over a rearm");
        rearm_then_packet(2, 1'b0, "noise peaks held over a rearm");
        rearm_then_packet(1, 1'b0, "preamble held over a rearm for the nominal distance");

        // one offset for each hop of the decision sample on its way to the
        // pairing, then every cycle of the fit and the scale up to found + 1
        load_case(case_directory, "workload");
        configure();
        $display("ARM cleared 3, 6 and 9 to %0d cycles after the decision sample, from core cycle %0d",
                 FOUND_LATENCY + 1, core_cycle);
        for (int offset = 3; offset <= FOUND_LATENCY + 1; offset += offset < 9 ? 3 : 1) begin
            errors_before = errors;
            disarm_at_pairing(offset);
            if (errors != errors_before) failed = {failed, $sformatf(" %0d", offset)};
        end
        $display("offsets with errors:%s", failed == "" ? " none" : failed);
        $display("ARM cleared at a candidate's last decision, from core cycle %0d", core_cycle);
        disarm_at_expiry();
    endtask

    // arming against a BIST request: bist_en_i rises 0 to ARM_SWEEP core
    // cycles into a write of CTRL.ARM, so that the arm reaches the sequencer
    // in each cycle of the request, the grant and the cycles after it. One of
    // the two must win, never both
    localparam int ARM_SWEEP = 24;

    task automatic arm_against_bist();
        logic [31:0] status;
        int granted = 0;
        disarm_and_wait_idle();
        axi_write(IRQ_STATUS, 32'h1F);
        for (int delay = 0; delay <= ARM_SWEEP; delay++) begin
            fork
                axi_write(CTRL, 32'h1);
                begin
                    repeat (delay) @(negedge clk_core);
                    bist_en_i = 1'b1;
                end
            join
            repeat (30) @(negedge clk_core);
            axi_read(STATUS, status);
            if (status[0] === 1'b1 && status[2] === 1'b1) begin
                fail($sformatf("STATUS 0x%08h: armed during a BIST session, bist_en_i raised %0d cycles into the CTRL write",
                               status, delay));
            end
            if (status[0] !== 1'b1 && status[2] !== 1'b1) begin
                fail($sformatf("STATUS 0x%08h: neither armed nor in BIST, bist_en_i raised %0d cycles into the CTRL write",
                               status, delay));
            end
            if (status[2] === 1'b1) granted++;
            @(negedge clk_core);
            bist_en_i = 1'b0;
            repeat (10) @(negedge clk_core);
            axi_write(CTRL, 32'h0);
            axi_write(IRQ_STATUS, 32'h1F);
            repeat (20) @(negedge clk_core);
        end
        $display("arm against BIST: %0d of %0d offsets granted", granted, ARM_SWEEP + 1);
        if (granted == 0 || granted > ARM_SWEEP) begin
            fail($sformatf("%0d of %0d offsets granted BIST: the sweep does not cross the race",
                           granted, ARM_SWEEP + 1));
        end
    endtask

    // from a random start the registers are arbitrary until the reset pins have
    // passed both synchronizers, so the design's assertions wait for that
    initial begin
        $assertoff(0, dut);
        repeat (3) @(posedge clk_fabric);
        $asserton(0, dut);
    end

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("cases=%s", case_directory));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        case_name = test_name;
        if (test_name == "stalls" || test_name == "bist" || test_name == "registers"
            || test_name == "resets" || test_name == "reset_cycles" || test_name == "passthrough"
            || test_name == "test_mode") begin
            case_name = "workload";
        end
        void'($value$plusargs("case=%s", case_name));
        $display("test %s, case %s from %s, seed %0d, core period %0.4f ns", test_name, case_name,
                 case_directory, seed, period_ns);
        load_case(case_directory, case_name);

        case (test_name)
            "workload", "wide": test_workload();
            "stalls": test_stalls();
            "registers": test_registers();
            "resets": test_resets();
            "reset_cycles": test_reset_cycles();
            "passthrough": test_passthrough();
            "bist": test_bist();
            "test_mode": test_test_mode();
            "levels": run_stream();
            "doppler": test_doppler();
            "arming": begin
                run_stream();
                test_rearming();
            end
            default: fail({"unknown test ", test_name});
        endcase

        if (test_name != "passthrough") drain_link();
        finish_run();
    end

endmodule
