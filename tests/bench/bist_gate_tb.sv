// BIST cases that the sign-off bench does not make, with the gate checks
// bound into the top
module bist_gate_tb;

    localparam real PERIOD = 7.8125;
    localparam logic [11:0] CTRL = 12'h004;
    localparam logic [11:0] STATUS = 12'h008;
    localparam logic [11:0] IRQ_STATUS = 12'h00C;
    localparam int ARM_SWEEP = 24;
    localparam int IDLE_CYCLES = 3000;

    logic clk_core = 1'b0;
    logic clk_fabric = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_fabric_n = 1'b0;

    logic [11:0] axi_awaddr = '0;
    logic        axi_awvalid = 1'b0;
    logic        axi_awready;
    logic [31:0] axi_wdata = '0;
    logic        axi_wvalid = 1'b0;
    logic        axi_wready;
    logic [1:0]  axi_bresp;
    logic        axi_bvalid;
    logic        axi_bready = 1'b0;
    logic [11:0] axi_araddr = '0;
    logic        axi_arvalid = 1'b0;
    logic        axi_arready;
    logic [31:0] axi_rdata;
    logic [1:0]  axi_rresp;
    logic        axi_rvalid;
    logic        axi_rready = 1'b0;

    logic        bist_en_i = 1'b0;
    logic [3:0]  bist_sel_i = '0;
    logic        bist_port_b_i = 1'b0;
    logic        bist_men_i = 1'b0;
    logic        bist_wen_i = 1'b0;
    logic        bist_ren_i = 1'b0;
    logic [8:0]  bist_addr_i = '0;
    logic [63:0] bist_wdata_i = '0;
    logic [63:0] bist_mask_i = '0;
    logic [63:0] bist_rdata_o;

    int errors = 0;
    int granted = 0;

    initial begin
        forever begin
            #(PERIOD / 2.0);
            clk_core = 1'b1;
            clk_fabric = ~clk_fabric;
            #(PERIOD / 2.0);
            clk_core = 1'b0;
        end
    end

    frangipani_drx dut (
        .clk_core      (clk_core),
        .clk_fabric    (clk_fabric),
        .rst_core_n    (rst_core_n),
        .rst_fabric_n  (rst_fabric_n),
        .smp_valid_i   (1'b0),
        .smp_re_i      (16'd0),
        .smp_im_i      (16'd0),
        .pt_data_i     (128'd0),
        .pt_valid_i    (1'b0),
        .pt_credit_o   (),
        .pt_data_o     (),
        .pt_valid_o    (),
        .pt_credit_i   (1'b0),
        .soft_valid_o  (),
        .soft_ready_i  (1'b1),
        .soft_re_o     (),
        .soft_im_o     (),
        .soft_exp_o    (),
        .soft_last_o   (),
        .axi_awaddr    (axi_awaddr),
        .axi_awprot    (3'd0),
        .axi_awvalid   (axi_awvalid),
        .axi_awready   (axi_awready),
        .axi_wdata     (axi_wdata),
        .axi_wstrb     (4'hF),
        .axi_wvalid    (axi_wvalid),
        .axi_wready    (axi_wready),
        .axi_bresp     (axi_bresp),
        .axi_bvalid    (axi_bvalid),
        .axi_bready    (axi_bready),
        .axi_araddr    (axi_araddr),
        .axi_arprot    (3'd0),
        .axi_arvalid   (axi_arvalid),
        .axi_arready   (axi_arready),
        .axi_rdata     (axi_rdata),
        .axi_rresp     (axi_rresp),
        .axi_rvalid    (axi_rvalid),
        .axi_rready    (axi_rready),
        .irq_o         (),
        .scan_en_i     (1'b0),
        .test_mode_i   (1'b0),
        .scan_in_i     (8'd0),
        .scan_out_o    (),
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

    task automatic fail(input string message);
        errors++;
        $error("bist gate bench at %0t: %s", $time, message);
    endtask

    // AXI4-Lite, inputs moved at falling edges of the fabric clock
    task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
        bit address_pending = 1'b1;
        bit data_pending = 1'b1;
        @(negedge clk_fabric);
        axi_awaddr = address;
        axi_wdata = data;
        while (address_pending || data_pending) begin
            axi_awvalid = address_pending;
            axi_wvalid = data_pending;
            if (address_pending && axi_awready) address_pending = 1'b0;
            if (data_pending && axi_wready) data_pending = 1'b0;
            @(negedge clk_fabric);
        end
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b1;
        while (!axi_bvalid) @(negedge clk_fabric);
        @(negedge clk_fabric);
        axi_bready = 1'b0;
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
        @(negedge clk_fabric);
        axi_araddr = address;
        axi_arvalid = 1'b1;
        while (!axi_arready) @(negedge clk_fabric);
        @(negedge clk_fabric);
        axi_arvalid = 1'b0;
        axi_rready = 1'b1;
        while (!axi_rvalid) @(negedge clk_fabric);
        data = axi_rdata;
        @(negedge clk_fabric);
        axi_rready = 1'b0;
    endtask

    // one access in cycle n, the cycles counted at falling edges of clk_core
    task automatic access(input logic [3:0] select, input logic write, input logic [8:0] address,
                          input logic [63:0] data);
        @(negedge clk_core);
        bist_sel_i = select;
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
    endtask

    // a granted session with a write and a read of one word; the word must be
    // on bist_rdata_o from n + 5 until m + 5 and zero at m + 6
    task automatic session(input logic [3:0] select, input logic [8:0] address, input logic [63:0] pattern);
        @(negedge clk_core);
        bist_en_i = 1'b1;
        repeat (4) @(negedge clk_core);
        access(select, 1'b1, address, pattern);
        access(select, 1'b0, address, '0);
        repeat (4) @(negedge clk_core);
        if (bist_rdata_o !== pattern) begin
            fail($sformatf("bank %0d read 0x%016h at n + 5, 0x%016h written", select, bist_rdata_o, pattern));
        end
        repeat (4) @(negedge clk_core);
        bist_en_i = 1'b0;
        repeat (5) begin
            @(negedge clk_core);
            if (bist_rdata_o !== pattern) fail("bist_rdata_o left the word before m + 6");
        end
        @(negedge clk_core);
        if (bist_rdata_o !== '0) fail($sformatf("bist_rdata_o 0x%016h at m + 6", bist_rdata_o));
        repeat (8) @(negedge clk_core);
    endtask

    initial begin
        logic [31:0] data;

        repeat (8) @(negedge clk_fabric);
        rst_core_n = 1'b1;
        rst_fabric_n = 1'b1;
        repeat (8) @(negedge clk_fabric);

        // a request after a long idle, with the request inputs moving meanwhile
        for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
            @(negedge clk_core);
            bist_sel_i = 4'($urandom);
            bist_addr_i = 9'($urandom);
            bist_wdata_i = {$urandom, $urandom};
        end
        session(4'd3, 9'd77, 64'h0123_4567_89ab_cdef);
        session(4'd7, 9'd300, 64'h0000_0000_5a5a_c3c3);

        // a request refused in its last cycle: bist_en_i is low again when the
        // refusal is flagged, and the flag must still clear
        axi_write(CTRL, 32'h1);
        repeat (4) @(negedge clk_core);
        axi_write(IRQ_STATUS, 32'h10);
        @(negedge clk_core);
        bist_en_i = 1'b1;
        repeat (2) @(negedge clk_core);
        bist_en_i = 1'b0;
        repeat (20) @(negedge clk_core);
        axi_read(IRQ_STATUS, data);
        if (data[4] !== 1'b1) fail($sformatf("IRQ_STATUS 0x%08h after a refused request", data));
        axi_write(IRQ_STATUS, 32'h10);
        repeat (20) @(negedge clk_core);
        axi_read(IRQ_STATUS, data);
        if (data[4] !== 1'b0) fail($sformatf("IRQ_STATUS 0x%08h: refusals go on after one request", data));

        // and the next request after it is granted
        axi_write(CTRL, 32'h0);
        repeat (8) @(negedge clk_core);
        session(4'd9, 9'd12, 64'hfeed_f00d_dead_beef);

        // arming against a BIST request: CTRL.ARM is written while bist_en_i
        // rises 0 to ARM_SWEEP core cycles after the write starts, so that the
        // arm reaches the sequencer in each cycle of the request, the grant and
        // the cycles after it; whichever comes first wins, and the receiver is
        // never armed while BIST holds the banks
        for (int delay = 0; delay <= ARM_SWEEP; delay++) begin
            fork
                axi_write(CTRL, 32'h1);
                begin
                    repeat (delay) @(negedge clk_core);
                    bist_en_i = 1'b1;
                end
            join
            repeat (30) @(negedge clk_core);
            axi_read(STATUS, data);
            if (data[0] === 1'b1 && data[2] === 1'b1) begin
                fail($sformatf("STATUS 0x%08h: armed during a BIST session, bist_en_i raised %0d cycles into the CTRL write",
                               data, delay));
            end
            if (data[0] !== 1'b1 && data[2] !== 1'b1) begin
                fail($sformatf("STATUS 0x%08h: neither armed nor in BIST, bist_en_i raised %0d cycles into the CTRL write",
                               data, delay));
            end
            if (data[2] === 1'b1) granted++;
            bist_en_i = 1'b0;
            repeat (10) @(negedge clk_core);
            axi_write(CTRL, 32'h0);
            axi_write(IRQ_STATUS, 32'h1f);
            repeat (20) @(negedge clk_core);
        end
        $display("- arm sweep: %0d of %0d steps granted BIST", granted, ARM_SWEEP + 1);
        // both outcomes must have been seen, or the sweep missed the race
        if (granted == 0 || granted > ARM_SWEEP) begin
            fail($sformatf("%0d of %0d sweep steps granted BIST: the sweep does not cross the race", granted, ARM_SWEEP + 1));
        end

        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #(2ms);
        $error("bist gate bench timed out");
        $finish;
    end

endmodule
