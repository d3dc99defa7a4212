module drx_pbuf (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,
    input  logic         smp_valid,
    input  logic [15:0]  smp_re,
    input  logic [15:0]  smp_im,
    input  logic         capture,
    input  logic         count_drops,
    output logic         smp_valid_q,
    output logic [31:0]  smp_q,
    output logic [12:0]  smp_index_q,
    output logic         dropped,
    input  logic         rd_req,
    input  logic [8:0]   rd_row,
    output logic [383:0] rd_data,
    input  logic         wr_req,
    input  logic [8:0]   wr_row,
    input  logic [3:0]   wr_column,
    input  logic [31:0]  wr_data,
    input  logic [5:0]   bist_en,
    input  logic [5:0]   bist_men,
    input  logic [5:0]   bist_wen,
    input  logic [5:0]   bist_ren,
    input  logic [53:0]  bist_addr,
    input  logic [383:0] bist_din,
    input  logic [383:0] bist_bm
);

    logic [383:0]     bank_dout;
    logic [8:0]       row_q;
    logic [3:0]       column_q;
    logic             tail_q;
    logic             sample_write;
    logic             write;
    logic [8:0]       write_row;
    logic [3:0]       write_column;
    logic             read;

    logic [5:0]       men_q;
    logic [5:0]       wen_q;
    logic [5:0]       ren_q;
    logic [5:0][8:0]  addr_q;
    logic [5:0][31:0] din_q;
    logic [5:0]       upper_q;
    logic [5:0][63:0] bank_bm;
    logic [5:0]       bank_read;
    logic [5:0]       bank_read_q;
    logic [5:0]       data_clk;

    // sample register and write pointer
    // a tail output from the resampler takes the sample register while capture
    // is low, so the bank requests keep their single data source. Its row and
    // column come from the resampler in the next cycle, with the write
    assign sample_write = smp_valid_q & capture;
    assign write = sample_write | tail_q;
    assign write_row = tail_q ? wr_row : row_q;
    assign write_column = tail_q ? wr_column : column_q;
    assign read = rd_req & ~write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_valid_q <= 1'b0;
            smp_q <= '0;
            smp_index_q <= '0;
            row_q <= '0;
            column_q <= '0;
            tail_q <= 1'b0;
            dropped <= 1'b0;
        end else begin
            smp_valid_q <= smp_valid;
            if (wr_req) begin
                smp_q <= wr_data;
            end else if (smp_valid) begin
                smp_q <= {smp_re, smp_im};
            end
            tail_q <= wr_req;
            if (sample_write) begin
                if (column_q == 4'd11) begin
                    column_q <= '0;
                    row_q <= row_q + 9'd1;
                end else begin
                    column_q <= column_q + 4'd1;
                end
                smp_index_q <= (smp_index_q == 13'd6143) ? 13'd0 : smp_index_q + 13'd1;
            end
            dropped <= smp_valid_q & ~capture & count_drops;
        end
    end

    // bank requests, registered beside each bank
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            men_q <= '0;
            wen_q <= '0;
            ren_q <= '0;
            addr_q <= '0;
            din_q <= '0;
            upper_q <= '0;
        end else begin
            for (int j = 0; j < 6; j++) begin
                if (write && write_column[3:1] == 3'(j)) begin
                    men_q[j] <= 1'b1;
                    wen_q[j] <= 1'b1;
                    ren_q[j] <= 1'b0;
                    addr_q[j] <= write_row;
                    din_q[j] <= smp_q;
                    upper_q[j] <= write_column[0];
                end else if (read) begin
                    men_q[j] <= 1'b1;
                    wen_q[j] <= 1'b0;
                    ren_q[j] <= 1'b1;
                    addr_q[j] <= rd_row;
                end else begin
                    men_q[j] <= 1'b0;
                    wen_q[j] <= 1'b0;
                    ren_q[j] <= 1'b0;
                end
            end
        end
    end

    for (genvar j = 0; j < 6; j++) begin : g_mask
        assign bank_bm[j] = upper_q[j] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end

    // banks
    sram_sp_512x64 u_bank0 (
        .clk       (clk),
        .men       (men_q[0]),
        .wen       (wen_q[0]),
        .ren       (ren_q[0]),
        .addr      (addr_q[0]),
        .din       ({din_q[0], din_q[0]}),
        .bm        (bank_bm[0]),
        .dout      (bank_dout[63:0]),
        .bist_en   (bist_en[0]),
        .bist_men  (bist_men[0]),
        .bist_wen  (bist_wen[0]),
        .bist_ren  (bist_ren[0]),
        .bist_addr (bist_addr[8:0]),
        .bist_din  (bist_din[63:0]),
        .bist_bm   (bist_bm[63:0])
    );

    sram_sp_512x64 u_bank1 (
        .clk       (clk),
        .men       (men_q[1]),
        .wen       (wen_q[1]),
        .ren       (ren_q[1]),
        .addr      (addr_q[1]),
        .din       ({din_q[1], din_q[1]}),
        .bm        (bank_bm[1]),
        .dout      (bank_dout[127:64]),
        .bist_en   (bist_en[1]),
        .bist_men  (bist_men[1]),
        .bist_wen  (bist_wen[1]),
        .bist_ren  (bist_ren[1]),
        .bist_addr (bist_addr[17:9]),
        .bist_din  (bist_din[127:64]),
        .bist_bm   (bist_bm[127:64])
    );

    sram_sp_512x64 u_bank2 (
        .clk       (clk),
        .men       (men_q[2]),
        .wen       (wen_q[2]),
        .ren       (ren_q[2]),
        .addr      (addr_q[2]),
        .din       ({din_q[2], din_q[2]}),
        .bm        (bank_bm[2]),
        .dout      (bank_dout[191:128]),
        .bist_en   (bist_en[2]),
        .bist_men  (bist_men[2]),
        .bist_wen  (bist_wen[2]),
        .bist_ren  (bist_ren[2]),
        .bist_addr (bist_addr[26:18]),
        .bist_din  (bist_din[191:128]),
        .bist_bm   (bist_bm[191:128])
    );

    sram_sp_512x64 u_bank3 (
        .clk       (clk),
        .men       (men_q[3]),
        .wen       (wen_q[3]),
        .ren       (ren_q[3]),
        .addr      (addr_q[3]),
        .din       ({din_q[3], din_q[3]}),
        .bm        (bank_bm[3]),
        .dout      (bank_dout[255:192]),
        .bist_en   (bist_en[3]),
        .bist_men  (bist_men[3]),
        .bist_wen  (bist_wen[3]),
        .bist_ren  (bist_ren[3]),
        .bist_addr (bist_addr[35:27]),
        .bist_din  (bist_din[255:192]),
        .bist_bm   (bist_bm[255:192])
    );

    sram_sp_512x64 u_bank4 (
        .clk       (clk),
        .men       (men_q[4]),
        .wen       (wen_q[4]),
        .ren       (ren_q[4]),
        .addr      (addr_q[4]),
        .din       ({din_q[4], din_q[4]}),
        .bm        (bank_bm[4]),
        .dout      (bank_dout[319:256]),
        .bist_en   (bist_en[4]),
        .bist_men  (bist_men[4]),
        .bist_wen  (bist_wen[4]),
        .bist_ren  (bist_ren[4]),
        .bist_addr (bist_addr[44:36]),
        .bist_din  (bist_din[319:256]),
        .bist_bm   (bist_bm[319:256])
    );

    sram_sp_512x64 u_bank5 (
        .clk       (clk),
        .men       (men_q[5]),
        .wen       (wen_q[5]),
        .ren       (ren_q[5]),
        .addr      (addr_q[5]),
        .din       ({din_q[5], din_q[5]}),
        .bm        (bank_bm[5]),
        .dout      (bank_dout[383:320]),
        .bist_en   (bist_en[5]),
        .bist_men  (bist_men[5]),
        .bist_wen  (bist_wen[5]),
        .bist_ren  (bist_ren[5]),
        .bist_addr (bist_addr[53:45]),
        .bist_din  (bist_din[383:320]),
        .bist_bm   (bist_bm[383:320])
    );

    // read data, registered beside the banks
    // a macro's output changes only after a read, so each read register is
    // clocked only in the cycle after its bank has read, in function or BIST.
    // A gate rather than a load enable keeps the mux off the access path.
    always_comb begin
        for (int j = 0; j < 6; j++) begin
            bank_read[j] = bist_en[j] ? bist_men[j] & bist_ren[j] : men_q[j] & ren_q[j];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_read_q <= '0;
        end else begin
            bank_read_q <= bank_read;
        end
    end

    for (genvar j = 0; j < 6; j++) begin : g_data
        cg_icg u_cg_data (
            .clk         (clk),
            .enable      (bank_read_q[j]),
            .test_enable (test_enable),
            .gclk        (data_clk[j])
        );

        always_ff @(posedge data_clk[j] or negedge rst_n) begin
            if (!rst_n) begin
                rd_data[j*64 +: 64] <= '0;
            end else begin
                rd_data[j*64 +: 64] <= bank_dout[j*64 +: 64];
            end
        end
    end

    // checks start one cycle after reset, so the reset stays out of their sampled logic
    logic checking;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            checking <= 1'b0;
        end else begin
            checking <= 1'b1;
        end
    end

    // a bank is never read and written in one cycle, so no read is dropped
    no_collision: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checking !== 1'b1)
        !(write && rd_req));

    tail_while_capture: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checking !== 1'b1)
        !(wr_req && capture));

endmodule
