    localparam logic [11:0] REG_CTRL = 12'h004;
    localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
    localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
    localparam logic [11:0] REG_THRESHOLD = 12'h014;
    localparam logic [11:0] REG_CARRIER = 12'h018;
    localparam logic [11:0] REG_RATE = 12'h01C;

    // a read meeting a write of the same register
    task automatic test_read_write_races();
        logic [31:0] value;
        logic [7:0]  old_value;
        logic [7:0]  new_value;
        int          write_cycle;
        int          cases;

        cases = 0;
        for (int order = 0; order < 3; order++) begin
            for (int gap = 0; gap < 3; gap++) begin
                for (int delay = 0; delay < 4; delay++) begin
                    if ((order == 0) != (gap == 0)) begin
                        continue;
                    end
                    old_value = 8'($urandom);
                    new_value = ~old_value;
                    write_register(REG_THRESHOLD, {24'd0, old_value});
                    write_cycle = gap;
                    fork
                        axi_write(REG_THRESHOLD, {24'd0, new_value}, 4'hF, order, gap, 0);
                        begin
                            if (delay > 0) begin
                                fabric_cycles(delay);
                            end
                            axi_read(REG_THRESHOLD, value, 0);
                        end
                    join
                    expect_equal($sformatf("read %0d cycles after the write's later half", delay - write_cycle),
                                 value, delay > write_cycle ? new_value : old_value);
                    check_register("threshold after the race", REG_THRESHOLD, {24'd0, new_value});
                    cases++;
                end
            end
        end
        $display("read and write races: %0d cases", cases);
    endtask

    // handshake spacing of back-to-back writes with bready held high
    realtime aw_times [$];

    always @(posedge clk_fabric) begin
        if (axi_awvalid && axi_awready) begin
            aw_times.push_back($realtime);
        end
    end

    task automatic test_back_to_back();
        aw_times.delete();
        write_register(REG_CARRIER, 32'h1234);
        write_register(REG_CARRIER, 32'h5678);
        write_register(REG_CARRIER, 32'h9ABC);
        expect_equal("writes in a row", aw_times.size(), 3);
        expect_equal("cycles between writes", int'((aw_times[1] - aw_times[0]) / FABRIC_PERIOD), 3);
        expect_equal("cycles between writes", int'((aw_times[2] - aw_times[1]) / FABRIC_PERIOD), 3);
        check_register("carrier", REG_CARRIER, 32'h9ABC);
    endtask

    // irq_o is registered after IRQ_ENABLE, so it rises one cycle after the write takes effect
    task automatic test_irq_timing();
        logic first_cycle;
        logic second_cycle;

        write_register(REG_IRQ_ENABLE, 32'h0);
        core_event(5'b00010);
        fork
            axi_write(REG_IRQ_ENABLE, 32'h2, 4'hF, 0, 0, 3);
            begin
                do @(posedge clk_fabric); while (!axi_bvalid);
                first_cycle = irq_o;
                @(posedge clk_fabric);
                second_cycle = irq_o;
            end
        join
        expect_equal("irq_o in the cycle the enable is written", first_cycle, 1'b0);
        expect_equal("irq_o one cycle later", second_cycle, 1'b1);
        write_register(REG_IRQ_STATUS, 32'h1F);
        fabric_cycles(1);
        expect_equal("irq_o after the clear", irq_o, 1'b0);
    endtask

    // W1C of DROP against a DROP event, the event launched at core edge j after the write starts
    task automatic test_w1c_race();
        logic [31:0] value;

        write_register(REG_IRQ_STATUS, 32'h1F);
        for (int edge_index = 1; edge_index <= 6; edge_index++) begin
            core_event(5'b00100);
            check_register("drop set", REG_IRQ_STATUS, 32'h4);
            fork
                axi_write(REG_IRQ_STATUS, 32'h4, 4'hF, 0, 0, 0);
                begin
                    core_cycles(edge_index - 1);
                    event_flip = 5'b00100;
                    core_cycles(1);
                    event_flip = '0;
                end
            join
            fabric_cycles(2);
            axi_read(REG_IRQ_STATUS, value, 0);
            expect_equal($sformatf("drop after a clear raced by core edge %0d", edge_index),
                         value[2], edge_index >= 2);
            write_register(REG_IRQ_STATUS, 32'h1F);
        end
        $display("W1C races: 6 cases");
    endtask

    // neither reset may invent an event
    task automatic test_reset_events();
        logic irq_seen;

        write_register(REG_IRQ_ENABLE, 32'h1F);

        for (int phase = 0; phase < 16; phase += 3) begin
            core_event(5'h1F);
            write_register(REG_IRQ_STATUS, 32'h1F);
            check_register("status before the core reset", REG_IRQ_STATUS, 32'h0);
            irq_seen = 1'b0;
            fork
                begin
                    #(phase + 1);
                    rst_core_n = 1'b0;
                    #(CORE_RESET_MIN);
                    rst_core_n = 1'b1;
                end
                repeat (10) begin
                    @(posedge clk_fabric);
                    irq_seen |= irq_o;
                end
            join
            fabric_cycles(1);
            expect_equal("toggles cleared by the core reset", events, 5'd0);
            check_register("status after the core reset", REG_IRQ_STATUS, 32'h0);
            expect_equal("irq_o through the core reset", irq_seen, 1'b0);

            core_event(5'b00001);
            check_register("event in the first cycles after the core reset", REG_IRQ_STATUS, 32'h1);
            write_register(REG_IRQ_STATUS, 32'h1F);
        end

        for (int phase = 0; phase < 16; phase += 5) begin
            core_event(5'h1F);
            write_register(REG_THRESHOLD, 32'h55);
            #(phase + 1);
            rst_fabric_n = 1'b0;
            #(FABRIC_RESET_MIN / 2);
            event_flip = 5'b00010;
            core_cycles(1);
            event_flip = '0;
            #(FABRIC_RESET_MIN / 2);
            rst_fabric_n = 1'b1;
            fork
                axi_write(REG_IRQ_ENABLE, 32'h1F, 4'hF, 0, 0, 0);
                check_register("threshold back to its reset value", REG_THRESHOLD, 32'd128);
            join
            check_register("status after the fabric reset", REG_IRQ_STATUS, 32'h0);
            expect_equal("irq_o after the fabric reset", irq_o, 1'b0);
            core_event(5'b01000);
            check_register("event after the fabric reset", REG_IRQ_STATUS, 32'h8);
            write_register(REG_IRQ_STATUS, 32'h1F);
        end

        core_event(5'h1F);
        #3;
        rst_core_n = 1'b0;
        rst_fabric_n = 1'b0;
        #(FABRIC_RESET_MIN);
        rst_core_n = 1'b1;
        rst_fabric_n = 1'b1;
        fabric_cycles(6);
        check_register("status after both resets", REG_IRQ_STATUS, 32'h0);
        check_register("arm after both resets", REG_CTRL, 32'h0);
        check_register("rate after both resets", REG_RATE, 32'h0);
        $display("resets: core and fabric alone and together");
    endtask

    // BIST port
    int   bist_last_sel = -1;
    logic bist_last_port_b = 1'b0;
    logic bist_last_read = 1'b0;

    task automatic bist_drive(input int sel, input logic port_b, input logic write, input int addr,
                              input logic [63:0] data, input logic [63:0] mask);
        bist_sel_i = 4'(sel);
        bist_port_b_i = port_b;
        bist_last_sel = sel;
        bist_last_port_b = port_b;
        bist_last_read = !write;
        bist_men_i = 1'b1;
        bist_wen_i = write;
        bist_ren_i = !write;
        bist_addr_i = 9'(addr);
        bist_wdata_i = data;
        bist_mask_i = mask;
        core_cycles(1);
        bist_men_i = 1'b0;
        bist_wen_i = 1'b0;
        bist_ren_i = 1'b0;
    endtask

    task automatic bist_read(input int sel, input logic port_b, input int addr, input logic [63:0] want);
        logic [63:0] earlier;
        logic        same_bank;
        earlier = bist_rdata_o;
        same_bank = bist_last_read && sel == bist_last_sel && port_b == bist_last_port_b;
        bist_drive(sel, port_b, 1'b0, addr, '0, '0);
        core_cycles(3);
        if (same_bank && earlier !== want) begin
            expect_equal("bist_rdata_o a cycle early", bist_rdata_o, earlier);
        end
        core_cycles(1);
        expect_equal($sformatf("bist read of bank %0d port %0d at %0d", sel, port_b, addr), bist_rdata_o, want);
    endtask

    task automatic bist_begin(input logic want_grant);
        logic granted;
        logic refused;
        granted = 1'b0;
        refused = 1'b0;
        bist_en_i = 1'b1;
        repeat (4) begin
            @(posedge clk_core);
            granted |= bist_active;
            refused |= bist_refused;
        end
        #1;
        expect_equal("bist granted", granted, want_grant);
        expect_equal("bist refused", refused, !want_grant);
    endtask

    task automatic bist_end();
        bist_en_i = 1'b0;
        core_cycles(6);
        expect_equal("bist released", bist_active, 1'b0);
        expect_equal("bist_en released", pin_en, 12'd0);
    endtask

    logic no_bank_access = 1'b0;

    always @(posedge clk_core) begin
        if (no_bank_access && (pin_en != 0 || {ch_bist_men, fd_bist_men, pb_bist_men} != 0)) begin
            fail("a refused BIST request reached a bank");
        end
    end

    task automatic test_bist();
        logic [63:0] width_mask;
        logic [63:0] first;
        logic [63:0] second;
        logic [63:0] patch;
        logic [63:0] mask;
        logic [63:0] pb0_word;
        int          addr;

        bist_begin(1'b1);
        for (int sel = 0; sel < 10; sel++) begin
            width_mask = (sel == 6 || sel == 7) ? 64'hFFFF_FFFF : '1;
            addr = sel * 23 + 5;
            first = {$urandom, $urandom} & width_mask;
            second = {$urandom, $urandom} & width_mask;
            patch = {$urandom, $urandom} & width_mask;
            mask = {$urandom, $urandom} & width_mask;
            bist_drive(sel, 1'b0, 1'b1, addr, first, '1);
            bist_drive(sel, 1'b0, 1'b1, addr + 64, second, '1);
            bist_drive(sel, 1'b0, 1'b1, addr, patch, mask);
            bist_read(sel, 1'b0, addr, (first & ~mask) | (patch & mask));
            bist_read(sel, 1'b0, addr + 64, second);
            if (sel == 6 || sel == 7) begin
                bist_read(sel, 1'b1, addr + 64, second);
                bist_drive(sel, 1'b1, 1'b1, addr + 128, first, '1);
                bist_read(sel, 1'b0, addr + 128, first);
            end
            if (sel == 0) begin
                pb0_word = (first & ~mask) | (patch & mask);
            end
        end
        for (int sel = 10; sel < 16; sel++) begin
            bist_read(sel, 1'b0, 3, 64'd0);
        end
        bist_end();
        expect_equal("bist_rdata_o after the session", bist_rdata_o, 64'd0);

        sequencer_busy = 1'b1;
        core_cycles(4);
        no_bank_access = 1'b1;
        bist_begin(1'b0);
        bist_drive(0, 1'b0, 1'b1, 5, ~pb0_word, '1);
        bist_end();
        no_bank_access = 1'b0;
        sequencer_busy = 1'b0;
        check_register("refusal flagged", REG_IRQ_STATUS, 32'h10);
        write_register(REG_IRQ_STATUS, 32'h1F);

        write_register(REG_CTRL, 32'h1);
        no_bank_access = 1'b1;
        bist_begin(1'b0);
        bist_end();
        no_bank_access = 1'b0;
        write_register(REG_CTRL, 32'h0);
        check_register("refusal while armed flagged", REG_IRQ_STATUS, 32'h10);
        write_register(REG_IRQ_STATUS, 32'h1F);

        no_bank_access = 1'b1;
        bist_en_i = 1'b1;
        core_cycles(1);
        bist_en_i = 1'b0;
        core_cycles(8);
        no_bank_access = 1'b0;
        check_register("withdrawn request not flagged", REG_IRQ_STATUS, 32'h0);

        bist_begin(1'b1);
        bist_read(0, 1'b0, 5, pb0_word);
        bist_end();

        core_cycles(1);
        bist_en_i = 1'b1;
        core_cycles(5);
        bist_drive(1, 1'b0, 1'b1, 9, 64'h0123_4567_89AB_CDEF, '1);
        bist_read(1, 1'b0, 9, 64'h0123_4567_89AB_CDEF);
        bist_end();
        $display("BIST: every bank granted, refusals while busy and armed");
    endtask

    initial begin
        string vectors;

        if (!$value$plusargs("vectors=%s", vectors)) begin
            vectors = "build/fabric/regs.vec";
        end

        fabric_cycles(4);
        four_state_armed = 1'b1;
        rst_core_n = 1'b1;
        rst_fabric_n = 1'b1;
        fabric_cycles(6);

        test_register_vectors(vectors);
        test_read_write_races();
        test_back_to_back();
        test_irq_timing();
        test_w1c_race();
        test_reset_events();
        test_link();
        test_bist();

        if (errors == 0) begin
            $display("PASS unit-fabric: %0d checks", checks);
        end else begin
            $error("FAIL unit-fabric: %0d of %0d checks failed", errors, checks);
        end
        $finish;
    end

    initial begin
        #5ms;
        $error("FAIL unit-fabric: timeout");
        $finish;
    end
