// bound into the top by make bench-gates only, beside the other gate checks.
// Bank ports are numbered PB0 to PB5, FD0 A, FD0 B, FD1 A, FD1 B, CH0, CH1.
module bank_gate_checks (
    input logic               clk,
    input logic               rst_n,
    input logic               test_mode,
    input logic               scan_en,

    // BIST unit
    input logic               bist_clk,
    input logic [8:0]         set_clk,
    input logic               en_q,
    input logic [2:0]         state,
    input logic [2:0]         state_next,
    input logic               refused_q,
    input logic               early_request,
    input logic               bank_en,
    input logic               bank_en_q,
    input logic [11:0]        bank_men,
    input logic [11:0]        bank_men_q,
    input logic [8:0]         en_pin,
    input logic               bank_open_q,
    input logic               data_open,
    input logic               data_last,
    input logic [3:0]         sel_q,
    input logic               port_b_q,
    input logic [3:0]         sel_data,
    input logic               port_b_data,
    input logic               wen_q,
    input logic               ren_q,
    input logic [8:0]         addr_q,
    input logic [63:0]        wdata_q,
    input logic [63:0]        mask_q,
    input logic [8:0]         wen_pin,
    input logic [8:0]         ren_pin,
    input logic [5:0][8:0]    pb_addr_pin,
    input logic [5:0][63:0]   pb_din_pin,
    input logic [5:0][63:0]   pb_bm_pin,
    input logic [1:0][8:0]    fd_addr_pin,
    input logic [1:0][31:0]   fd_din_pin,
    input logic [1:0][31:0]   fd_bm_pin,
    input logic [7:0]         ch_addr_pin,
    input logic [63:0]        ch_din_pin,
    input logic [63:0]        ch_bm_pin,
    input logic [63:0]        read_word,
    input logic [63:0]        rdata_q,

    // bank ports, at the macro wrappers
    input logic [11:0]        data_clk,
    input logic [11:0]        men,
    input logic [11:0]        ren,
    input logic [11:0]        bist_en,
    input logic [11:0]        bist_men,
    input logic [11:0]        bist_ren,
    input logic [11:0][63:0]  dout,
    input logic [11:0][63:0]  data_q,

    // request registers and what loads them
    input logic               pb_write,
    input logic               pb_read,
    input logic [3:0]         pb_column,
    input logic [5:0]         pb_men_q,
    input logic [5:0]         pb_wen_q,
    input logic [5:0]         pb_ren_q,
    input logic [5:0]         mem_req_men,
    input logic [5:0]         mem_req_wen,
    input logic [5:0]         mem_men_q,
    input logic [5:0]         mem_wen_q,
    input logic [5:0]         mem_ren_q
);

    localparam int PORTS = 12;
    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] ASK = 3'd1;
    localparam logic [2:0] LOWER = 3'd5;
    localparam logic [2:0] REFUSED = 3'd7;

    string names[PORTS] = '{"PB0", "PB1", "PB2", "PB3", "PB4", "PB5",
                            "FD0 A", "FD0 B", "FD1 A", "FD1 B", "CH0", "CH1"};

    task automatic report(input string message);
        $error("bank gates at %0t: %s", $time, message);
    endtask

    // rising edges of each gated clock since the last falling edge of clk
    int bist_edges = 0;
    int bist_edges_seen = 0;
    int data_edges [PORTS];
    int data_edges_seen [PORTS];

    initial begin
        for (int port = 0; port < PORTS; port++) begin
            data_edges[port] = 0;
            data_edges_seen[port] = 0;
        end
    end

    always @(posedge bist_clk) bist_edges++;

    int set_edges [9];
    int set_edges_seen [9];
    initial begin
        for (int set = 0; set < 9; set++) begin
            set_edges[set] = 0;
            set_edges_seen[set] = 0;
        end
    end
    for (genvar set = 0; set < 9; set++) begin : g_set_edges
        always @(posedge set_clk[set]) set_edges[set]++;
    end

    for (genvar port = 0; port < PORTS; port++) begin : g_edges
        always @(posedge data_clk[port]) data_edges[port]++;
    end

    // free-clock copies of what each gated register loads
    logic [2:0]  state_free;
    logic        refused_free;
    logic        early_free;
    logic        bank_en_free;
    logic [11:0] bank_men_free;
    logic [8:0]  en_pin_free;
    logic        bank_open_free;
    logic        data_open_free;
    logic        data_last_free;
    logic [63:0] rdata_free;
    logic [3:0]  sel_1, sel_2, sel_3;
    logic        port_b_1, port_b_2, port_b_3;
    logic        wen_1, ren_1;
    logic [8:0]  addr_1;
    logic [63:0] wdata_1, mask_1;

    logic                    test_free;
    logic [PORTS-1:0]        read;
    logic [PORTS-1:0]        read_q;
    logic [PORTS-1:0]        read_seen;
    logic [PORTS-1:0][63:0]  data_free;

    logic [5:0] pb_men_free, pb_wen_free, pb_ren_free;
    logic [5:0] mem_men_free, mem_wen_free, mem_ren_free;
    logic [5:0] pb_select;

    // a read at the macro, on the port the BIST select chooses
    assign read = (bist_en & bist_men & bist_ren) | (~bist_en & men & ren);

    for (genvar j = 0; j < 6; j++) begin : g_select
        assign pb_select[j] = pb_write && pb_column[3:1] == 3'(j);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_free <= IDLE;
            refused_free <= 1'b0;
            early_free <= 1'b0;
            bank_en_free <= 1'b0;
            bank_men_free <= '0;
            en_pin_free <= '0;
            bank_open_free <= 1'b0;
            data_open_free <= 1'b0;
            data_last_free <= 1'b0;
            rdata_free <= '0;
            {sel_1, sel_2, sel_3} <= '0;
            {port_b_1, port_b_2, port_b_3} <= '0;
            {wen_1, ren_1, addr_1, wdata_1, mask_1} <= '0;
            test_free <= 1'b0;
            read_q <= '0;
            read_seen <= '0;
            data_free <= '0;
            {pb_men_free, pb_wen_free, pb_ren_free} <= '0;
            {mem_men_free, mem_wen_free, mem_ren_free} <= '0;
        end else begin
            state_free <= state_next;
            refused_free <= state != REFUSED && state_next == REFUSED;
            early_free <= state == LOWER && en_q;
            bank_en_free <= bank_en;
            bank_men_free <= bank_men;
            en_pin_free <= {9{bank_en}};
            bank_open_free <= bank_en_q;
            data_open_free <= bank_open_q;
            data_last_free <= data_open;
            rdata_free <= data_open ? read_word : 64'd0;
            {sel_3, sel_2, sel_1} <= {sel_2, sel_1, sel_q};
            {port_b_3, port_b_2, port_b_1} <= {port_b_2, port_b_1, port_b_q};
            {wen_1, ren_1, addr_1, wdata_1, mask_1} <= {wen_q, ren_q, addr_q, wdata_q, mask_q};
            read_q <= read;
            test_free <= test_mode || scan_en;
            read_seen <= read_seen | read_q | {PORTS{test_free && (test_mode || scan_en)}};
            data_free <= dout;
            pb_men_free <= pb_select | {6{pb_read}};
            pb_wen_free <= pb_select;
            pb_ren_free <= ~pb_select & {6{pb_read}};
            mem_men_free <= mem_req_men;
            mem_wen_free <= mem_req_wen & mem_req_men;
            mem_ren_free <= mem_req_men & ~mem_req_wen;
        end
    end

    // history sampled at falling edges, newest in bit 0
    logic [5:0]       en_history = '0;
    logic [PORTS-1:0] read_history [2];
    logic [PORTS-1:0] bist_en_last = '0;
    logic [PORTS-1:0] men_last = '0;
    logic [PORTS-1:0] bist_men_last = '0;
    logic             expect_ask = 1'b0;
    logic [2:0]       state_last = IDLE;
    logic             refused_last = 1'b0;
    logic             test_q = 1'b0;
    logic             running = 1'b0;

    initial begin
        read_history[0] = '0;
        read_history[1] = '0;
    end

    always @(negedge clk) begin
        logic test_now;
        logic bist_pulsed;
        logic [8:0] set_pulsed;
        logic [PORTS-1:0] data_pulsed;

        test_now = test_mode || scan_en;
        bist_pulsed = bist_edges != bist_edges_seen;
        bist_edges_seen = bist_edges;
        set_pulsed = '0;
        for (int set = 0; set < 9; set++) begin
            set_pulsed[set] = set_edges[set] != set_edges_seen[set];
            set_edges_seen[set] = set_edges[set];
        end
        for (int port = 0; port < PORTS; port++) begin
            data_pulsed[port] = data_edges[port] != data_edges_seen[port];
            data_edges_seen[port] = data_edges[port];
        end

        // every gate open in test mode and scan shift
        if (rst_n && test_now && test_q) begin
            if (!bist_pulsed) report("BIST clock stopped in test mode or scan shift");
            if (set_pulsed != '1) report($sformatf("BIST request set clocks %b stopped in test mode or scan shift", set_pulsed));
            for (int port = 0; port < PORTS; port++) begin
                if (!data_pulsed[port]) report($sformatf("%s read data clock stopped in test mode or scan shift",
                                                         names[port]));
            end
        end

        if (rst_n && running && !test_now && !test_q) begin
            // the BIST clock pulses at most from the edge after en_q rises to the
            // sixth edge after it falls, when bist_rdata_o has returned to zero
            if (bist_pulsed && en_history == '0) report("BIST clock running with no request for six cycles");

            // a read data clock pulses exactly at the second edge after its port
            // reads at the macro, which is the edge after the macro's output changes
            for (int port = 0; port < PORTS; port++) begin
                if (data_pulsed[port] != read_history[1][port]) begin
                    report($sformatf("%s read data clock %0s", names[port],
                                     data_pulsed[port] ? "pulsed with no read before it" : "missed a read"));
                end
            end
        end

        if (rst_n && running) begin
            // BIST registers as on the free clock
            if (state != state_free) report($sformatf("BIST state %0d, %0d on the free clock", state, state_free));
            if (refused_q != refused_free) report("BIST refusal flag differs from the free clock");
            if (early_request != early_free) report("BIST early request flag differs from the free clock");
            if (bank_en_q != bank_en_free || en_pin != en_pin_free) report("BIST_EN registers differ from the free clock");
            if (bank_men_q != bank_men_free) report("BIST memory enables differ from the free clock");
            if (bank_open_q != bank_open_free || data_open != data_open_free || data_last != data_last_free) begin
                report("BIST read pipeline flags differ from the free clock");
            end
            if (rdata_q != rdata_free) report($sformatf("bist_rdata_o 0x%016h, 0x%016h on the free clock",
                                                        rdata_q, rdata_free));

            // the request copies hold while BIST is off, which no bank and no
            // read sees; they must match the free clock wherever they are used
            if (data_open && (sel_data != sel_3 || port_b_data != port_b_3)) begin
                report("BIST read select differs from the free clock while read data returns");
            end
            if (en_pin != '0 && ({wen_pin, ren_pin} != {{9{wen_1}}, {9{ren_1}}}
                    || pb_addr_pin != {6{addr_1}} || pb_din_pin != {6{wdata_1}} || pb_bm_pin != {6{mask_1}}
                    || fd_addr_pin != {2{addr_1}} || fd_din_pin != {2{wdata_1[31:0]}} || fd_bm_pin != {2{mask_1[31:0]}}
                    || ch_addr_pin != addr_1[7:0] || ch_din_pin != wdata_1 || ch_bm_pin != mask_1)) begin
                report("BIST bank requests differ from the free clock while BIST_EN is high");
            end

            // R1.1-2 cases
            if (expect_ask && state != ASK) report("BIST request not decided in the cycle after en_q rose");
            if (refused_q && refused_last) report("BIST refusal flag set for two cycles");
            if (en_history[4:0] == '0 && !en_q && rdata_q != '0) begin
                report("bist_rdata_o not zero six cycles after bist_en_i fell");
            end

            // read data registers as on the free clock once their port has read
            // since reset, or test mode has held the gates open for two edges;
            // the word before that is undefined
            for (int port = 0; port < PORTS; port++) begin
                if (read_seen[port] && data_q[port] != data_free[port]) begin
                    report($sformatf("%s read data 0x%016h, 0x%016h on the free clock", names[port],
                                     data_q[port], data_free[port]));
                end
            end

            // R1.1-3 cases: request registers load every cycle, and every
            // memory enable is low in the cycles on both sides of a BIST_EN change
            if (pb_men_q != pb_men_free || pb_wen_q != pb_wen_free || pb_ren_q != pb_ren_free) begin
                report("PB request registers differ from their requests");
            end
            if (mem_men_q != mem_men_free || mem_wen_q != mem_wen_free || mem_ren_q != mem_ren_free) begin
                report("FD or CH request registers differ from their requests");
            end
            for (int port = 0; port < PORTS; port++) begin
                if (bist_en[port] != bist_en_last[port]
                        && (men[port] || men_last[port] || bist_men[port] || bist_men_last[port])) begin
                    report($sformatf("%s memory enable high beside a BIST_EN change", names[port]));
                end
            end
        end

        expect_ask = rst_n && en_q && !en_history[0] && state == IDLE;
        en_history = {en_history[4:0], en_q};
        read_history[1] = read_history[0];
        read_history[0] = read;
        bist_en_last = bist_en;
        men_last = men;
        bist_men_last = bist_men;
        refused_last = refused_q;
        test_q = test_now;
        running = rst_n;
    end

endmodule

bind frangipani_drx bank_gate_checks u_bank_gate_checks (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode_i),
    .scan_en      (scan_en_i),
    .bist_clk     (u_bist.bist_clk),
    .set_clk      (u_bist.set_clk),
    .en_q         (u_bist.en_q),
    .state        (u_bist.state),
    .state_next   (u_bist.state_next),
    .refused_q    (u_bist.refused_q),
    .early_request (u_bist.early_request),
    .bank_en      (u_bist.bank_en),
    .bank_en_q    (u_bist.bank_en_q),
    .bank_men     (u_bist.bank_men),
    .bank_men_q   (u_bist.bank_men_q),
    .en_pin       (u_bist.en_pin),
    .bank_open_q  (u_bist.bank_open_q),
    .data_open    (u_bist.data_open),
    .data_last    (u_bist.data_last),
    .sel_q        (u_bist.sel_q),
    .port_b_q     (u_bist.port_b_q),
    .sel_data     (u_bist.sel_data),
    .port_b_data  (u_bist.port_b_data),
    .wen_q        (u_bist.wen_q),
    .ren_q        (u_bist.ren_q),
    .addr_q       (u_bist.addr_q),
    .wdata_q      (u_bist.wdata_q),
    .mask_q       (u_bist.mask_q),
    .wen_pin      (u_bist.wen_pin),
    .ren_pin      (u_bist.ren_pin),
    .pb_addr_pin  (u_bist.pb_addr_pin),
    .pb_din_pin   (u_bist.pb_din_pin),
    .pb_bm_pin    (u_bist.pb_bm_pin),
    .fd_addr_pin  (u_bist.fd_addr_pin),
    .fd_din_pin   (u_bist.fd_din_pin),
    .fd_bm_pin    (u_bist.fd_bm_pin),
    .ch_addr_pin  (u_bist.ch_addr_pin),
    .ch_din_pin   (u_bist.ch_din_pin),
    .ch_bm_pin    (u_bist.ch_bm_pin),
    .read_word    (u_bist.read_word),
    .rdata_q      (u_bist.rdata_q),
    .data_clk     ({u_chmem.data_clk, u_fdmem.data_clk, u_pbuf.data_clk}),
    .men          ({u_chmem.u_bank1.men, u_chmem.u_bank0.men,
                    u_fdmem.u_bank1.b_men, u_fdmem.u_bank1.a_men, u_fdmem.u_bank0.b_men, u_fdmem.u_bank0.a_men,
                    u_pbuf.u_bank5.men, u_pbuf.u_bank4.men, u_pbuf.u_bank3.men,
                    u_pbuf.u_bank2.men, u_pbuf.u_bank1.men, u_pbuf.u_bank0.men}),
    .ren          ({u_chmem.u_bank1.ren, u_chmem.u_bank0.ren,
                    u_fdmem.u_bank1.b_ren, u_fdmem.u_bank1.a_ren, u_fdmem.u_bank0.b_ren, u_fdmem.u_bank0.a_ren,
                    u_pbuf.u_bank5.ren, u_pbuf.u_bank4.ren, u_pbuf.u_bank3.ren,
                    u_pbuf.u_bank2.ren, u_pbuf.u_bank1.ren, u_pbuf.u_bank0.ren}),
    .bist_en      ({u_chmem.u_bank1.bist_en, u_chmem.u_bank0.bist_en,
                    u_fdmem.u_bank1.b_bist_en, u_fdmem.u_bank1.a_bist_en,
                    u_fdmem.u_bank0.b_bist_en, u_fdmem.u_bank0.a_bist_en,
                    u_pbuf.u_bank5.bist_en, u_pbuf.u_bank4.bist_en, u_pbuf.u_bank3.bist_en,
                    u_pbuf.u_bank2.bist_en, u_pbuf.u_bank1.bist_en, u_pbuf.u_bank0.bist_en}),
    .bist_men     ({u_chmem.u_bank1.bist_men, u_chmem.u_bank0.bist_men,
                    u_fdmem.u_bank1.b_bist_men, u_fdmem.u_bank1.a_bist_men,
                    u_fdmem.u_bank0.b_bist_men, u_fdmem.u_bank0.a_bist_men,
                    u_pbuf.u_bank5.bist_men, u_pbuf.u_bank4.bist_men, u_pbuf.u_bank3.bist_men,
                    u_pbuf.u_bank2.bist_men, u_pbuf.u_bank1.bist_men, u_pbuf.u_bank0.bist_men}),
    .bist_ren     ({u_chmem.u_bank1.bist_ren, u_chmem.u_bank0.bist_ren,
                    u_fdmem.u_bank1.b_bist_ren, u_fdmem.u_bank1.a_bist_ren,
                    u_fdmem.u_bank0.b_bist_ren, u_fdmem.u_bank0.a_bist_ren,
                    u_pbuf.u_bank5.bist_ren, u_pbuf.u_bank4.bist_ren, u_pbuf.u_bank3.bist_ren,
                    u_pbuf.u_bank2.bist_ren, u_pbuf.u_bank1.bist_ren, u_pbuf.u_bank0.bist_ren}),
    .dout         ({u_chmem.u_bank1.dout, u_chmem.u_bank0.dout,
                    32'd0, u_fdmem.u_bank1.b_dout, 32'd0, u_fdmem.u_bank1.a_dout,
                    32'd0, u_fdmem.u_bank0.b_dout, 32'd0, u_fdmem.u_bank0.a_dout,
                    u_pbuf.u_bank5.dout, u_pbuf.u_bank4.dout, u_pbuf.u_bank3.dout,
                    u_pbuf.u_bank2.dout, u_pbuf.u_bank1.dout, u_pbuf.u_bank0.dout}),
    .data_q       ({u_chmem.rdata_q[1], u_chmem.rdata_q[0],
                    32'd0, u_fdmem.rdata_q[3], 32'd0, u_fdmem.rdata_q[2],
                    32'd0, u_fdmem.rdata_q[1], 32'd0, u_fdmem.rdata_q[0],
                    u_pbuf.rd_data}),
    .pb_write     (u_pbuf.write),
    .pb_read      (u_pbuf.read),
    .pb_column    (u_pbuf.write_column),
    .pb_men_q     (u_pbuf.men_q),
    .pb_wen_q     (u_pbuf.wen_q),
    .pb_ren_q     (u_pbuf.ren_q),
    .mem_req_men  ({u_chmem.req_men, u_fdmem.req_men}),
    .mem_req_wen  ({u_chmem.req_wen, u_fdmem.req_wen}),
    .mem_men_q    ({u_chmem.men_q, u_fdmem.men_q}),
    .mem_wen_q    ({u_chmem.wen_q, u_fdmem.wen_q}),
    .mem_ren_q    ({u_chmem.ren_q, u_fdmem.ren_q})
);
