`timescale 1ns/1ps

module tb;

    localparam int CORE_HALF = 4;
    localparam int FABRIC_PERIOD = 16;
    localparam int CORE_RESET_MIN = 5 * 2 * CORE_HALF;
    localparam int FABRIC_RESET_MIN = 5 * FABRIC_PERIOD;
    localparam int LINK_CREDITS = 4;

    int errors = 0;
    int checks = 0;

    // clocks, rising edges aligned
    logic clk_core = 1'b0;
    logic clk_fabric = 1'b0;

    always begin
        #CORE_HALF clk_core = 1'b1;
        #CORE_HALF clk_core = 1'b0;
    end

    always begin
        #CORE_HALF clk_fabric = 1'b1;
        #(2 * CORE_HALF) clk_fabric = 1'b0;
        #CORE_HALF;
    end

    // resets
    logic rst_core_n = 1'b0;
    logic rst_fabric_n = 1'b0;
    logic core_rst_n;
    logic fabric_rst_n;
    logic core_in_reset;

    rst_sync u_core_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (1'b0),
        .rst_out_n (core_rst_n)
    );

    rst_sync u_fabric_sync (
        .clk       (clk_fabric),
        .rst_in_n  (rst_fabric_n),
        .test_mode (1'b0),
        .rst_out_n (fabric_rst_n)
    );

    assign core_in_reset = !core_rst_n;

    // register file
    logic [11:0] axi_awaddr = '0;
    logic        axi_awvalid = 1'b0;
    logic        axi_awready;
    logic [31:0] axi_wdata = '0;
    logic [3:0]  axi_wstrb = '0;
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
    logic        irq_o;

    logic        cfg_arm;
    logic [7:0]  cfg_threshold;
    logic [15:0] cfg_carrier;
    logic [23:0] cfg_rate;

    logic [6:0]  status_word = '0;
    logic [15:0] cnt_packets = '0;
    logic [15:0] cnt_misses = '0;
    logic [15:0] cnt_drops = '0;
    logic [15:0] cnt_sats = '0;
    logic [16:0] last_dist = '0;
    logic [25:0] last_scale = '0;
    logic [20:0] last_cands = '0;
    logic [27:0] last_exps = '0;

    logic [4:0]  events;
    logic [4:0]  event_flip = '0;

    drx_regs u_regs (
        .clk             (clk_fabric),
        .rst_n           (fabric_rst_n),
        .axi_awaddr      (axi_awaddr),
        .axi_awprot      (3'd0),
        .axi_awvalid     (axi_awvalid),
        .axi_awready     (axi_awready),
        .axi_wdata       (axi_wdata),
        .axi_wstrb       (axi_wstrb),
        .axi_wvalid      (axi_wvalid),
        .axi_wready      (axi_wready),
        .axi_bresp       (axi_bresp),
        .axi_bvalid      (axi_bvalid),
        .axi_bready      (axi_bready),
        .axi_araddr      (axi_araddr),
        .axi_arprot      (3'd0),
        .axi_arvalid     (axi_arvalid),
        .axi_arready     (axi_arready),
        .axi_rdata       (axi_rdata),
        .axi_rresp       (axi_rresp),
        .axi_rvalid      (axi_rvalid),
        .axi_rready      (axi_rready),
        .irq_o           (irq_o),
        .cfg_arm         (cfg_arm),
        .cfg_threshold   (cfg_threshold),
        .cfg_carrier     (cfg_carrier),
        .cfg_rate        (cfg_rate),
        .st_armed        (status_word[0]),
        .st_busy         (status_word[1]),
        .st_bist         (status_word[2]),
        .st_block        (status_word[6:4]),
        .cnt_packets     (cnt_packets),
        .cnt_misses      (cnt_misses),
        .cnt_drops       (cnt_drops),
        .cnt_sats        (cnt_sats),
        .last_dist       (last_dist),
        .last_scale      (last_scale),
        .last_cands      (last_cands),
        .last_exps       (last_exps),
        .core_in_reset   (core_in_reset),
        .ev_packet       (events[0]),
        .ev_miss         (events[1]),
        .ev_drop         (events[2]),
        .ev_sat          (events[3]),
        .ev_bist_refused (events[4])
    );

    // core event toggles, as the sequencer keeps them
    logic bist_refused;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            events <= '0;
        end else begin
            events <= events ^ event_flip ^ {bist_refused, 4'd0};
        end
    end

    // pass-through
    logic [127:0] pt_data_i;
    logic         pt_valid_i;
    logic         pt_credit_o;
    logic [127:0] pt_data_o;
    logic         pt_valid_o;
    logic         pt_credit_i;

    drx_pt u_pt (
        .clk         (clk_fabric),
        .rst_n       (fabric_rst_n),
        .pt_data_i   (pt_data_i),
        .pt_valid_i  (pt_valid_i),
        .pt_credit_o (pt_credit_o),
        .pt_data_o   (pt_data_o),
        .pt_valid_o  (pt_valid_o),
        .pt_credit_i (pt_credit_i)
    );

    // BIST access and the banks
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
    logic        bist_request;
    logic        bist_allow;
    logic        bist_active;

    logic [5:0]   pb_bist_en;
    logic [5:0]   pb_bist_men;
    logic         pb_bist_wen;
    logic         pb_bist_ren;
    logic [8:0]   pb_bist_addr;
    logic [63:0]  pb_bist_din;
    logic [63:0]  pb_bist_bm;
    logic [383:0] pb_dout;
    logic [3:0]   fd_bist_en;
    logic [3:0]   fd_bist_men;
    logic         fd_bist_wen;
    logic         fd_bist_ren;
    logic [8:0]   fd_bist_addr;
    logic [31:0]  fd_bist_din;
    logic [31:0]  fd_bist_bm;
    logic [127:0] fd_dout;
    logic [1:0]   ch_bist_en;
    logic [1:0]   ch_bist_men;
    logic         ch_bist_wen;
    logic         ch_bist_ren;
    logic [7:0]   ch_bist_addr;
    logic [63:0]  ch_bist_din;
    logic [63:0]  ch_bist_bm;
    logic [127:0] ch_dout;

    // read registers beside the banks, as in the memory modules
    logic [383:0] pb_rdata;
    logic [127:0] fd_rdata;
    logic [127:0] ch_rdata;

    always_ff @(posedge clk_core) begin
        pb_rdata <= pb_dout;
        fd_rdata <= fd_dout;
        ch_rdata <= ch_dout;
    end

    drx_bist u_bist (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .bist_en_i     (bist_en_i),
        .bist_sel_i    (bist_sel_i),
        .bist_port_b_i (bist_port_b_i),
        .bist_men_i    (bist_men_i),
        .bist_wen_i    (bist_wen_i),
        .bist_ren_i    (bist_ren_i),
        .bist_addr_i   (bist_addr_i),
        .bist_wdata_i  (bist_wdata_i),
        .bist_mask_i   (bist_mask_i),
        .bist_rdata_o  (bist_rdata_o),
        .bist_request  (bist_request),
        .bist_allow    (bist_allow),
        .bist_active   (bist_active),
        .bist_refused  (bist_refused),
        .pb_bist_en    (pb_bist_en),
        .pb_bist_men   (pb_bist_men),
        .pb_bist_wen   (pb_bist_wen),
        .pb_bist_ren   (pb_bist_ren),
        .pb_bist_addr  (pb_bist_addr),
        .pb_bist_din   (pb_bist_din),
        .pb_bist_bm    (pb_bist_bm),
        .pb_rdata      (pb_rdata),
        .fd_bist_en    (fd_bist_en),
        .fd_bist_men   (fd_bist_men),
        .fd_bist_wen   (fd_bist_wen),
        .fd_bist_ren   (fd_bist_ren),
        .fd_bist_addr  (fd_bist_addr),
        .fd_bist_din   (fd_bist_din),
        .fd_bist_bm    (fd_bist_bm),
        .fd_rdata      (fd_rdata),
        .ch_bist_en    (ch_bist_en),
        .ch_bist_men   (ch_bist_men),
        .ch_bist_wen   (ch_bist_wen),
        .ch_bist_ren   (ch_bist_ren),
        .ch_bist_addr  (ch_bist_addr),
        .ch_bist_din   (ch_bist_din),
        .ch_bist_bm    (ch_bist_bm),
        .ch_rdata      (ch_rdata)
    );

    // functional requests of a busy sequencer: reads only, so BIST data survives
    logic        sequencer_busy = 1'b0;
    logic [11:0] functional_men;
    logic [8:0]  functional_addr;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            functional_men <= '0;
            functional_addr <= '0;
        end else begin
            functional_men <= sequencer_busy ? 12'($urandom) : 12'd0;
            functional_addr <= 9'($urandom);
        end
    end

    assign bist_allow = !sequencer_busy && !cfg_arm;

    genvar bank;
    generate
        for (bank = 0; bank < 6; bank++) begin : g_pb
            sram_sp_512x64 u_bank (
                .clk       (clk_core),
                .men       (functional_men[bank]),
                .wen       (1'b0),
                .ren       (1'b1),
                .addr      (functional_addr),
                .din       (64'd0),
                .bm        (64'd0),
                .dout      (pb_dout[64 * bank +: 64]),
                .bist_en   (pb_bist_en[bank]),
                .bist_men  (pb_bist_men[bank]),
                .bist_wen  (pb_bist_wen),
                .bist_ren  (pb_bist_ren),
                .bist_addr (pb_bist_addr),
                .bist_din  (pb_bist_din),
                .bist_bm   (pb_bist_bm)
            );
        end

        for (bank = 0; bank < 2; bank++) begin : g_fd
            sram_dp_512x32 u_bank (
                .clk         (clk_core),
                .a_men       (functional_men[6 + 2 * bank]),
                .a_wen       (1'b0),
                .a_ren       (1'b1),
                .a_addr      (functional_addr),
                .a_din       (32'd0),
                .a_bm        (32'd0),
                .a_dout      (fd_dout[64 * bank +: 32]),
                .b_men       (functional_men[7 + 2 * bank]),
                .b_wen       (1'b0),
                .b_ren       (1'b1),
                .b_addr      (~functional_addr),
                .b_din       (32'd0),
                .b_bm        (32'd0),
                .b_dout      (fd_dout[64 * bank + 32 +: 32]),
                .a_bist_en   (fd_bist_en[2 * bank]),
                .a_bist_men  (fd_bist_men[2 * bank]),
                .a_bist_wen  (fd_bist_wen),
                .a_bist_ren  (fd_bist_ren),
                .a_bist_addr (fd_bist_addr),
                .a_bist_din  (fd_bist_din),
                .a_bist_bm   (fd_bist_bm),
                .b_bist_en   (fd_bist_en[2 * bank + 1]),
                .b_bist_men  (fd_bist_men[2 * bank + 1]),
                .b_bist_wen  (fd_bist_wen),
                .b_bist_ren  (fd_bist_ren),
                .b_bist_addr (fd_bist_addr),
                .b_bist_din  (fd_bist_din),
                .b_bist_bm   (fd_bist_bm)
            );
        end

        for (bank = 0; bank < 2; bank++) begin : g_ch
            sram_sp_256x64 u_bank (
                .clk       (clk_core),
                .men       (functional_men[10 + bank]),
                .wen       (1'b0),
                .ren       (1'b1),
                .addr      (functional_addr[7:0]),
                .din       (64'd0),
                .bm        (64'd0),
                .dout      (ch_dout[64 * bank +: 64]),
                .bist_en   (ch_bist_en[bank]),
                .bist_men  (ch_bist_men[bank]),
                .bist_wen  (ch_bist_wen),
                .bist_ren  (ch_bist_ren),
                .bist_addr (ch_bist_addr),
                .bist_din  (ch_bist_din),
                .bist_bm   (ch_bist_bm)
            );
        end
    endgenerate

    // guard cycles at the bank pins, functional and BIST enables alike
    logic [11:0] pin_en;
    logic [11:0] pin_men;
    logic [11:0] last_en = '0;
    logic [11:0] last_men = '0;

    assign pin_en = {ch_bist_en, fd_bist_en, pb_bist_en};
    assign pin_men = {ch_bist_men, fd_bist_men, pb_bist_men} | functional_men;

    always @(posedge clk_core) begin
        if (core_rst_n === 1'b1) begin
            for (int index = 0; index < 12; index++) begin
                if (pin_en[index] !== last_en[index] && (pin_men[index] || last_men[index])) begin
                    fail($sformatf("bank %0d: memory enable high next to a BIST_EN change", index));
                end
            end
        end
        last_en <= pin_en;
        last_men <= pin_men;
    end

    // no unknown on the register outputs once both resets have been applied
    logic four_state_armed = 1'b0;

    always @(posedge clk_fabric) begin
        if (four_state_armed) begin
            if ($isunknown({irq_o, axi_rdata, axi_rvalid, axi_bvalid, axi_awready, axi_wready, axi_arready,
                            axi_bresp, axi_rresp, cfg_arm, cfg_threshold, cfg_carrier, cfg_rate,
                            pt_valid_o, pt_credit_o, pt_data_o})) begin
                fail("unknown on a fabric output after reset");
            end
        end
    end

    // bist_rdata_o is left out because it carries the macros' own unknowns until a word is written
    always @(posedge clk_core) begin
        if (four_state_armed) begin
            if ($isunknown({bist_request, bist_active, bist_refused, pin_en,
                            pb_bist_men, fd_bist_men, ch_bist_men})) begin
                fail("unknown on a BIST output after reset");
            end
        end
    end

    task automatic fail(input string message);
        errors++;
        $display("ERROR %0t: %s", $time, message);
    endtask

    task automatic expect_equal(input string what, input logic [127:0] got, input logic [127:0] want);
        checks++;
        if (got !== want) begin
            fail($sformatf("%s: got %0h, want %0h", what, got, want));
        end
    endtask

    task automatic fabric_cycles(input int count);
        repeat (count) @(posedge clk_fabric);
        #1;
    endtask

    task automatic core_cycles(input int count);
        repeat (count) @(posedge clk_core);
        #1;
    endtask

    `include "tb_fabric_axi.svh"
    `include "tb_fabric_link.svh"
    `include "tb_fabric_cases.svh"

endmodule
