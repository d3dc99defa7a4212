module drx_fdmem (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    input  logic         resamp_a_men,
    input  logic         resamp_a_wen,
    input  logic [8:0]   resamp_a_addr,
    input  logic [31:0]  resamp_a_wdata,
    input  logic         resamp_b_men,
    input  logic         resamp_b_wen,
    input  logic [8:0]   resamp_b_addr,
    input  logic [31:0]  resamp_b_wdata,

    input  logic         fft_fd0_a_men,
    input  logic         fft_fd0_a_wen,
    input  logic [8:0]   fft_fd0_a_addr,
    input  logic [31:0]  fft_fd0_a_wdata,
    input  logic         fft_fd0_b_men,
    input  logic         fft_fd0_b_wen,
    input  logic [8:0]   fft_fd0_b_addr,
    input  logic [31:0]  fft_fd0_b_wdata,
    input  logic         fft_fd1_a_men,
    input  logic         fft_fd1_a_wen,
    input  logic [8:0]   fft_fd1_a_addr,
    input  logic [31:0]  fft_fd1_a_wdata,
    input  logic         fft_fd1_b_men,
    input  logic         fft_fd1_b_wen,
    input  logic [8:0]   fft_fd1_b_addr,
    input  logic [31:0]  fft_fd1_b_wdata,

    input  logic         pilot_a_men,
    input  logic         pilot_a_wen,
    input  logic [8:0]   pilot_a_addr,
    input  logic [31:0]  pilot_a_wdata,
    input  logic         pilot_b_men,
    input  logic         pilot_b_wen,
    input  logic [8:0]   pilot_b_addr,
    input  logic [31:0]  pilot_b_wdata,

    output logic [31:0]  fd0_a_rdata,
    output logic [31:0]  fd0_b_rdata,
    output logic [31:0]  fd1_a_rdata,
    output logic [31:0]  fd1_b_rdata,

    input  logic [3:0]   bist_en,
    input  logic [3:0]   bist_men,
    input  logic [1:0]   bist_wen,
    input  logic [1:0]   bist_ren,
    input  logic [17:0]  bist_addr,
    input  logic [63:0]  bist_din,
    input  logic [63:0]  bist_bm
);

    // bank ports in the order FD0 A, FD0 B, FD1 A, FD1 B
    logic [3:0]       req_men;
    logic [3:0]       req_wen;
    logic [3:0][8:0]  req_addr;
    logic [3:0][31:0] req_wdata;

    logic [3:0]       men_q;
    logic [3:0]       wen_q;
    logic [3:0]       ren_q;
    logic [3:0][8:0]  addr_q;
    logic [3:0][31:0] wdata_q;
    logic [3:0][31:0] dout;
    logic [3:0][31:0] rdata_q;
    logic [3:0]       port_read;
    logic [3:0]       port_read_q;
    logic [3:0]       data_clk;

    // request merge
    assign req_men[0] = resamp_a_men | fft_fd0_a_men;
    assign req_wen[0] = resamp_a_wen | fft_fd0_a_wen;
    assign req_addr[0] = resamp_a_addr | fft_fd0_a_addr;
    assign req_wdata[0] = resamp_a_wdata | fft_fd0_a_wdata;

    assign req_men[1] = resamp_b_men | fft_fd0_b_men;
    assign req_wen[1] = resamp_b_wen | fft_fd0_b_wen;
    assign req_addr[1] = resamp_b_addr | fft_fd0_b_addr;
    assign req_wdata[1] = resamp_b_wdata | fft_fd0_b_wdata;

    assign req_men[2] = fft_fd1_a_men | pilot_a_men;
    assign req_wen[2] = fft_fd1_a_wen | pilot_a_wen;
    assign req_addr[2] = fft_fd1_a_addr | pilot_a_addr;
    assign req_wdata[2] = fft_fd1_a_wdata | pilot_a_wdata;

    assign req_men[3] = fft_fd1_b_men | pilot_b_men;
    assign req_wen[3] = fft_fd1_b_wen | pilot_b_wen;
    assign req_addr[3] = fft_fd1_b_addr | pilot_b_addr;
    assign req_wdata[3] = fft_fd1_b_wdata | pilot_b_wdata;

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

    // banks
    sram_dp_512x32 u_bank0 (
        .clk         (clk),
        .a_men       (men_q[0]),
        .a_wen       (wen_q[0]),
        .a_ren       (ren_q[0]),
        .a_addr      (addr_q[0]),
        .a_din       (wdata_q[0]),
        .a_bm        ({32{1'b1}}),
        .a_dout      (dout[0]),
        .b_men       (men_q[1]),
        .b_wen       (wen_q[1]),
        .b_ren       (ren_q[1]),
        .b_addr      (addr_q[1]),
        .b_din       (wdata_q[1]),
        .b_bm        ({32{1'b1}}),
        .b_dout      (dout[1]),
        .a_bist_en   (bist_en[0]),
        .a_bist_men  (bist_men[0]),
        .a_bist_wen  (bist_wen[0]),
        .a_bist_ren  (bist_ren[0]),
        .a_bist_addr (bist_addr[8:0]),
        .a_bist_din  (bist_din[31:0]),
        .a_bist_bm   (bist_bm[31:0]),
        .b_bist_en   (bist_en[1]),
        .b_bist_men  (bist_men[1]),
        .b_bist_wen  (bist_wen[0]),
        .b_bist_ren  (bist_ren[0]),
        .b_bist_addr (bist_addr[8:0]),
        .b_bist_din  (bist_din[31:0]),
        .b_bist_bm   (bist_bm[31:0])
    );

    sram_dp_512x32 u_bank1 (
        .clk         (clk),
        .a_men       (men_q[2]),
        .a_wen       (wen_q[2]),
        .a_ren       (ren_q[2]),
        .a_addr      (addr_q[2]),
        .a_din       (wdata_q[2]),
        .a_bm        ({32{1'b1}}),
        .a_dout      (dout[2]),
        .b_men       (men_q[3]),
        .b_wen       (wen_q[3]),
        .b_ren       (ren_q[3]),
        .b_addr      (addr_q[3]),
        .b_din       (wdata_q[3]),
        .b_bm        ({32{1'b1}}),
        .b_dout      (dout[3]),
        .a_bist_en   (bist_en[2]),
        .a_bist_men  (bist_men[2]),
        .a_bist_wen  (bist_wen[1]),
        .a_bist_ren  (bist_ren[1]),
        .a_bist_addr (bist_addr[17:9]),
        .a_bist_din  (bist_din[63:32]),
        .a_bist_bm   (bist_bm[63:32]),
        .b_bist_en   (bist_en[3]),
        .b_bist_men  (bist_men[3]),
        .b_bist_wen  (bist_wen[1]),
        .b_bist_ren  (bist_ren[1]),
        .b_bist_addr (bist_addr[17:9]),
        .b_bist_din  (bist_din[63:32]),
        .b_bist_bm   (bist_bm[63:32])
    );

    // read data register beside the bank
    // a port's output changes only after it reads, so its register is clocked
    // only in the cycle after a functional or BIST read. A load enable would
    // put a mux after the macro's access time, which leaves the least slack.
    always_comb begin
        for (int port = 0; port < 4; port++) begin
            port_read[port] = bist_en[port] ? bist_men[port] & bist_ren[port / 2] : men_q[port] & ren_q[port];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_read_q <= '0;
        end else begin
            port_read_q <= port_read;
        end
    end

    for (genvar port = 0; port < 4; port++) begin : g_data
        cg_icg u_cg_data (
            .clk         (clk),
            .enable      (port_read_q[port]),
            .test_enable (test_enable),
            .gclk        (data_clk[port])
        );

        always_ff @(posedge data_clk[port] or negedge rst_n) begin
            if (!rst_n) begin
                rdata_q[port] <= '0;
            end else begin
                rdata_q[port] <= dout[port];
            end
        end
    end

    assign fd0_a_rdata = rdata_q[0];
    assign fd0_b_rdata = rdata_q[1];
    assign fd1_a_rdata = rdata_q[2];
    assign fd1_b_rdata = rdata_q[3];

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

    // one owner per bank port per cycle
    fd0_a_owner: assert property (@(posedge clk) disable iff (checking[1] !== 1'b1)
        $onehot0({resamp_a_men, fft_fd0_a_men}))
        else $error("FD0 port A requested by two units");
    fd0_b_owner: assert property (@(posedge clk) disable iff (checking[1] !== 1'b1)
        $onehot0({resamp_b_men, fft_fd0_b_men}))
        else $error("FD0 port B requested by two units");
    fd1_a_owner: assert property (@(posedge clk) disable iff (checking[1] !== 1'b1)
        $onehot0({fft_fd1_a_men, pilot_a_men}))
        else $error("FD1 port A requested by two units");
    fd1_b_owner: assert property (@(posedge clk) disable iff (checking[1] !== 1'b1)
        $onehot0({fft_fd1_b_men, pilot_b_men}))
        else $error("FD1 port B requested by two units");

    // a bundle left nonzero by the idle requester would corrupt the owner's request
    fd0_a_idle_zero: assert property (@(posedge clk) disable iff (checking[1] !== 1'b1)
        (resamp_a_men | fft_fd0_a_men) |->
        ({resamp_a_wen, resamp_a_addr, resamp_a_wdata} == '0 || {fft_fd0_a_wen, fft_fd0_a_addr, fft_fd0_a_wdata} == '0))
        else $error("FD0 port A bundles overlap");
    fd0_b_idle_zero: assert property (@(posedge clk) disable iff (checking[1] !== 1'b1)
        (resamp_b_men | fft_fd0_b_men) |->
        ({resamp_b_wen, resamp_b_addr, resamp_b_wdata} == '0 || {fft_fd0_b_wen, fft_fd0_b_addr, fft_fd0_b_wdata} == '0))
        else $error("FD0 port B bundles overlap");
    fd1_a_idle_zero: assert property (@(posedge clk) disable iff (checking[1] !== 1'b1)
        (fft_fd1_a_men | pilot_a_men) |->
        ({fft_fd1_a_wen, fft_fd1_a_addr, fft_fd1_a_wdata} == '0 || {pilot_a_wen, pilot_a_addr, pilot_a_wdata} == '0))
        else $error("FD1 port A bundles overlap");
    fd1_b_idle_zero: assert property (@(posedge clk) disable iff (checking[1] !== 1'b1)
        (fft_fd1_b_men | pilot_b_men) |->
        ({fft_fd1_b_wen, fft_fd1_b_addr, fft_fd1_b_wdata} == '0 || {pilot_b_wen, pilot_b_addr, pilot_b_wdata} == '0))
        else $error("FD1 port B bundles overlap");

    // functional and test enables quiet around every change of the test select
    for (genvar port = 0; port < 4; port++) begin : gen_bist_check
        bist_quiet: assert property (@(posedge clk) disable iff (checking[1] !== 1'b1)
            (bist_en[port] != $past(bist_en[port])) |->
            (!men_q[port] && !$past(men_q[port]) && !bist_men[port] && !$past(bist_men[port])))
            else $error("memory enable active while the test select of FD port %0d changed", port);
        bist_owner: assert property (@(posedge clk) disable iff (checking[1] !== 1'b1)
            !(bist_en[port] && men_q[port]))
            else $error("functional request on FD port %0d during test access", port);
    end

endmodule
