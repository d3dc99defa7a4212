    // AXI4-Lite master; every task starts and ends 1 ns after a fabric edge
    task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                             input int order, input int gap, input int response_delay);
        fork
            begin
                if (order == 2) begin
                    fabric_cycles(gap);
                end
                axi_awaddr = addr;
                axi_awvalid = 1'b1;
                do @(posedge clk_fabric); while (!axi_awready);
                #1;
                axi_awvalid = 1'b0;
            end
            begin
                if (order == 1) begin
                    fabric_cycles(gap);
                end
                axi_wdata = data;
                axi_wstrb = strobe;
                axi_wvalid = 1'b1;
                do @(posedge clk_fabric); while (!axi_wready);
                #1;
                axi_wvalid = 1'b0;
            end
        join

        if (response_delay > 0) begin
            fabric_cycles(response_delay);
        end
        axi_bready = 1'b1;
        do @(posedge clk_fabric); while (!axi_bvalid);
        expect_equal("bresp", axi_bresp, 2'b00);
        #1;
        axi_bready = 1'b0;
    endtask

    task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, input int response_delay);
        axi_araddr = addr;
        axi_arvalid = 1'b1;
        do @(posedge clk_fabric); while (!axi_arready);
        #1;
        axi_arvalid = 1'b0;

        if (response_delay > 0) begin
            fabric_cycles(response_delay);
        end
        axi_rready = 1'b1;
        do @(posedge clk_fabric); while (!axi_rvalid);
        data = axi_rdata;
        expect_equal("rresp", axi_rresp, 2'b00);
        #1;
        axi_rready = 1'b0;
    endtask

    task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
        axi_write(addr, data, 4'hF, 0, 0, 0);
    endtask

    task automatic check_register(input string what, input logic [11:0] addr, input logic [31:0] want);
        logic [31:0] value;
        axi_read(addr, value, 0);
        expect_equal(what, value, want);
    endtask

    // one core event; the toggles flip at the next core edge
    task automatic core_event(input logic [4:0] mask);
        @(posedge clk_core);
        #1;
        event_flip = mask;
        @(posedge clk_core);
        #1;
        event_flip = '0;
        fabric_cycles(2);
    endtask

    // register traffic against the model's vectors
    task automatic test_register_vectors(input string path);
        int          stream;
        string       line;
        logic [31:0] addr;
        logic [31:0] data;
        logic [31:0] want;
        logic [31:0] got;
        logic [31:0] strobe;
        int          order;
        int          gap;
        int          level;
        logic [31:0] fields [9];
        int          steps;

        stream = $fopen(path, "r");
        if (stream == 0) begin
            fail($sformatf("cannot open %s", path));
            return;
        end

        steps = 0;
        while ($fgets(line, stream) > 0) begin
            steps++;
            case (line[0])
                "S": begin
                    void'($sscanf(line, "S %h %h %h %h %h %h %h %h %h", fields[0], fields[1], fields[2],
                                  fields[3], fields[4], fields[5], fields[6], fields[7], fields[8]));
                    status_word = fields[0][6:0];
                    cnt_packets = fields[1][15:0];
                    cnt_misses = fields[2][15:0];
                    cnt_drops = fields[3][15:0];
                    cnt_sats = fields[4][15:0];
                    last_dist = fields[5][16:0];
                    last_scale = fields[6][25:0];
                    last_cands = fields[7][20:0];
                    last_exps = fields[8][27:0];
                end
                "W": begin
                    void'($sscanf(line, "W %h %h %h %d %d", addr, data, strobe, order, gap));
                    axi_write(addr[11:0], data, strobe[3:0], order, gap, $urandom_range(0, 2));
                end
                "R": begin
                    void'($sscanf(line, "R %h %h", addr, want));
                    axi_read(addr[11:0], got, $urandom_range(0, 2));
                    expect_equal($sformatf("read of %03h", addr[11:0]), got, want);
                end
                "E": begin
                    void'($sscanf(line, "E %h", data));
                    core_event(data[4:0]);
                end
                "I": begin
                    void'($sscanf(line, "I %d", level));
                    fabric_cycles(3);
                    expect_equal("irq_o", irq_o, level[0]);
                end
                default: begin
                end
            endcase
        end
        $fclose(stream);
        $display("register vectors: %0d steps", steps);
    endtask
