module drx_chmem (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    input  logic         ch0_men,
    input  logic         ch0_wen,
    input  logic [7:0]   ch0_addr,
    input  logic [63:0]  ch0_wdata,
    input  logic         ch1_men,
    input  logic         ch1_wen,
    input  logic [7:0]   ch1_addr,
    input  logic [63:0]  ch1_wdata,

    output logic [63:0]  ch0_rdata,
    output logic [63:0]  ch1_rdata,

    input  logic [1:0]   bist_en,
    input  logic [1:0]   bist_men,
    input  logic [1:0]   bist_wen,
    input  logic [1:0]   bist_ren,
    input  logic [15:0]  bist_addr,
    input  logic [127:0] bist_din,
    input  logic [127:0] bist_bm
);

    // the pilot estimator is the only requester, so the merge is a plain register
    logic [1:0]       req_men;
    logic [1:0]       req_wen;
    logic [1:0][7:0]  req_addr;
    logic [1:0][63:0] req_wdata;

    logic [1:0]       men_q;
    logic [1:0]       wen_q;
    logic [1:0]       ren_q;
    logic [1:0][7:0]  addr_q;
    logic [1:0][63:0] wdata_q;
    logic [1:0][63:0] dout;
    logic [1:0][63:0] rdata_q;
    logic [1:0]       bank_read;
    logic [1:0]       bank_read_q;
    logic [1:0]       data_clk;

    assign req_men = {ch1_men, ch0_men};
    assign req_wen = {ch1_wen, ch0_wen};
    assign req_addr = {ch1_addr, ch0_addr};
    assign req_wdata = {ch1_wdata, ch0_wdata};

    // request register beside the bank
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            men_q <= '0;
            wen_q <= '0;
            ren_q <= '0;
            addr_q <= '0;
            wdata_q <= '0;
        end else begin
            men_q <= req_men;
            wen_q <= req_wen & req_men;
            ren_q <= req_men & ~req_wen;
            addr_q <= req_addr;
            wdata_q <= req_wdata;
        end
    end

    // banks, even subcarriers in CH0
    sram_sp_256x64 u_bank0 (
        .clk       (clk),
        .men       (men_q[0]),
        .wen       (wen_q[0]),
        .ren       (ren_q[0]),
        .addr      (addr_q[0]),
        .din       (wdata_q[0]),
        .bm        ({64{1'b1}}),
        .dout      (dout[0]),
        .bist_en   (bist_en[0]),
        .bist_men  (bist_men[0]),
        .bist_wen  (bist_wen[0]),
        .bist_ren  (bist_ren[0]),
        .bist_addr (bist_addr[7:0]),
        .bist_din  (bist_din[63:0]),
        .bist_bm   (bist_bm[63:0])
    );

    sram_sp_256x64 u_bank1 (
        .clk       (clk),
        .men       (men_q[1]),
        .wen       (wen_q[1]),
        .ren       (ren_q[1]),
        .addr      (addr_q[1]),
        .din       (wdata_q[1]),
        .bm        ({64{1'b1}}),
        .dout      (dout[1]),
        .bist_en   (bist_en[1]),
        .bist_men  (bist_men[1]),
        .bist_wen  (bist_wen[1]),
        .bist_ren  (bist_ren[1]),
        .bist_addr (bist_addr[15:8]),
        .bist_din  (bist_din[127:64]),
        .bist_bm   (bist_bm[127:64])
    );

    // read data register beside the bank
    // clocked in the cycle after a functional or BIST read of its bank, since
    // the macro's output holds between reads
    assign bank_read = (bist_en & bist_men & bist_ren) | (~bist_en & men_q & ren_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_read_q <= '0;
        end else begin
            bank_read_q <= bank_read;
        end
    end

    for (genvar bank = 0; bank < 2; bank++) begin : g_data
        cg_icg u_cg_data (
            .clk         (clk),
            .enable      (bank_read_q[bank]),
            .test_enable (test_enable),
            .gclk        (data_clk[bank])
        );

        always_ff @(posedge data_clk[bank] or negedge rst_n) begin
            if (!rst_n) begin
                rdata_q[bank] <= '0;
            end else begin
                rdata_q[bank] <= dout[bank];
            end
        end
    end

    assign ch0_rdata = rdata_q[0];
    assign ch1_rdata = rdata_q[1];

    // checks start two cycles after reset and stay off while the reset is
    // still unknown, before the synchronizer has settled
    logic [1:0] checking;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            checking <= '0;
        end else begin
            checking <= {checking[0], 1'b1};
        end
    end

    // one owner per bank port per cycle, the test port counting as an owner
    for (genvar bank = 0; bank < 2; bank++) begin : gen_bist_check
        bist_owner: assert property (@(posedge clk) disable iff (checking[1] !== 1'b1)
            !(bist_en[bank] && men_q[bank]))
            else $error("functional request on CH%0d during test access", bank);
        bist_quiet: assert property (@(posedge clk) disable iff (checking[1] !== 1'b1)
            (bist_en[bank] != $past(bist_en[bank])) |->
            (!men_q[bank] && !$past(men_q[bank]) && !bist_men[bank] && !$past(bist_men[bank])))
            else $error("memory enable active while the test select of CH%0d changed", bank);
    end

endmodule
