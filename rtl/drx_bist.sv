module drx_bist (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          test_enable,

    input  logic          bist_en_i,
    input  logic [3:0]    bist_sel_i,
    input  logic          bist_port_b_i,
    input  logic          bist_men_i,
    input  logic          bist_wen_i,
    input  logic          bist_ren_i,
    input  logic [8:0]    bist_addr_i,
    input  logic [63:0]   bist_wdata_i,
    input  logic [63:0]   bist_mask_i,
    output logic [63:0]   bist_rdata_o,

    output logic          bist_request,
    input  logic          bist_allow,
    output logic          bist_active,
    output logic          bist_refused,

    output logic [5:0]    pb_bist_en,
    output logic [5:0]    pb_bist_men,
    output logic [5:0]    pb_bist_wen,
    output logic [5:0]    pb_bist_ren,
    output logic [53:0]   pb_bist_addr,
    output logic [383:0]  pb_bist_din,
    output logic [383:0]  pb_bist_bm,
    input  logic [383:0]  pb_rdata,

    output logic [3:0]    fd_bist_en,
    output logic [3:0]    fd_bist_men,
    output logic [1:0]    fd_bist_wen,
    output logic [1:0]    fd_bist_ren,
    output logic [17:0]   fd_bist_addr,
    output logic [63:0]   fd_bist_din,
    output logic [63:0]   fd_bist_bm,
    input  logic [127:0]  fd_rdata,

    output logic [1:0]    ch_bist_en,
    output logic [1:0]    ch_bist_men,
    output logic [1:0]    ch_bist_wen,
    output logic [1:0]    ch_bist_ren,
    output logic [15:0]   ch_bist_addr,
    output logic [127:0]  ch_bist_din,
    output logic [127:0]  ch_bist_bm,
    input  logic [127:0]  ch_rdata
);

    typedef enum logic [2:0] {
        IDLE,
        ASK,
        GRANT,
        RAISE,
        ON,
        LOWER,
        CLEAR,
        REFUSED
    } state_t;

    state_t       state;
    state_t       state_next;

    logic         en_q;
    logic [3:0]   sel_q;
    logic         port_b_q;
    logic         men_q;
    logic         wen_q;
    logic         ren_q;
    logic [8:0]   addr_q;
    logic [63:0]  wdata_q;
    logic [63:0]  mask_q;

    logic         bank_en;
    logic         bank_open;
    logic [11:0]  bank_select;
    logic [11:0]  bank_men;
    logic         refused_q;
    logic         early_request;

    logic         bank_en_q;
    logic [11:0]  bank_men_q;
    logic [8:0]   en_pin;
    logic [8:0]   wen_pin;
    logic [8:0]   ren_pin;
    logic [5:0][8:0]   pb_addr_pin;
    logic [5:0][63:0]  pb_din_pin;
    logic [5:0][63:0]  pb_bm_pin;
    logic [1:0][8:0]   fd_addr_pin;
    logic [1:0][31:0]  fd_din_pin;
    logic [1:0][31:0]  fd_bm_pin;
    logic [7:0]   ch_addr_pin;
    logic [63:0]  ch_din_pin;
    logic [63:0]  ch_bm_pin;
    logic [3:0]   sel_pin;
    logic         port_b_pin;

    logic         bank_open_q;
    logic [3:0]   sel_bank;
    logic         port_b_bank;
    logic         data_open;
    logic [3:0]   sel_data;
    logic         port_b_data;
    logic         data_last;
    logic [63:0]  read_word;
    logic [63:0]  rdata_q;

    logic         clock_en;
    logic         bist_clk;

    // port registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            en_q <= 1'b0;
            sel_q <= '0;
            port_b_q <= 1'b0;
            men_q <= 1'b0;
            wen_q <= 1'b0;
            ren_q <= 1'b0;
            addr_q <= '0;
            wdata_q <= '0;
            mask_q <= '0;
        end else begin
            en_q <= bist_en_i;
            sel_q <= bist_sel_i;
            port_b_q <= bist_port_b_i;
            men_q <= bist_men_i;
            wen_q <= bist_wen_i;
            ren_q <= bist_ren_i;
            addr_q <= bist_addr_i;
            wdata_q <= bist_wdata_i;
            mask_q <= bist_mask_i;
        end
    end

    // clock gate
    // en_q starts a request, so the port registers stay on the free clock.
    // The gate stays open until bist_rdata_o is back to zero. The request
    // copies beside the banks then keep stale values, which no bank uses
    // while BIST_EN is low.
    assign clock_en = en_q || state != IDLE || refused_q || bank_en_q || bank_open_q || data_open || data_last;

    cg_icg u_cg_bist (
        .clk         (clk),
        .enable      (clock_en),
        .test_enable (test_enable),
        .gclk        (bist_clk)
    );

    // grant and sequencing
    // the grant is decided in the cycle after the request is raised, so the
    // sequencer has seen the request before it can start anything
    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (en_q) begin
                    state_next = ASK;
                end
            end
            ASK: begin
                if (!en_q) begin
                    state_next = IDLE;
                end else if (bist_allow) begin
                    state_next = GRANT;
                end else begin
                    state_next = REFUSED;
                end
            end
            GRANT: begin
                state_next = RAISE;
            end
            RAISE: begin
                state_next = ON;
            end
            ON: begin
                if (!en_q) begin
                    state_next = LOWER;
                end
            end
            LOWER: begin
                state_next = CLEAR;
            end
            // a new request after one low cycle has en_q high since LOWER and
            // is decided here, and one after two low cycles is asked next, so
            // that both keep the timeline from their own first cycle
            CLEAR: begin
                if (!en_q) begin
                    state_next = IDLE;
                end else if (!early_request) begin
                    state_next = ASK;
                end else if (bist_allow) begin
                    state_next = GRANT;
                end else begin
                    state_next = REFUSED;
                end
            end
            default: begin
                if (!en_q) begin
                    state_next = IDLE;
                end
            end
        endcase
    end

    always_ff @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            refused_q <= 1'b0;
            early_request <= 1'b0;
        end else begin
            state <= state_next;
            refused_q <= state != REFUSED && state_next == REFUSED;
            early_request <= state == LOWER && en_q;
        end
    end

    assign bist_request = state == ASK || (state == CLEAR && early_request);
    assign bist_active = state == GRANT || state == RAISE || state == ON || state == LOWER || state == CLEAR;
    assign bist_refused = refused_q;

    // bank requests
    // memory enables are held low in the last cycle before BIST_EN changes and
    // the first cycle after, as the macros require
    assign bank_en = state == RAISE || state == ON;
    assign bank_open = state == ON && en_q;

    always_comb begin
        bank_select = '0;
        case (sel_q)
            4'd0: bank_select[0] = 1'b1;
            4'd1: bank_select[1] = 1'b1;
            4'd2: bank_select[2] = 1'b1;
            4'd3: bank_select[3] = 1'b1;
            4'd4: bank_select[4] = 1'b1;
            4'd5: bank_select[5] = 1'b1;
            4'd6: bank_select[port_b_q ? 7 : 6] = 1'b1;
            4'd7: bank_select[port_b_q ? 9 : 8] = 1'b1;
            4'd8: bank_select[10] = 1'b1;
            4'd9: bank_select[11] = 1'b1;
            default: begin
            end
        endcase
    end

    assign bank_men = (bank_open && men_q) ? bank_select : 12'd0;

    always_ff @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_en_q <= 1'b0;
            bank_men_q <= '0;
            sel_pin <= '0;
            port_b_pin <= 1'b0;
        end else begin
            bank_en_q <= bank_en;
            bank_men_q <= bank_men;
            sel_pin <= sel_q;
            port_b_pin <= port_b_q;
        end
    end

    // request registers, one set for each bank
    // each set is placed beside its bank, because a single set could not
    // reach banks on three sides of the die within the macros' setup times;
    // CH0 and CH1 face each other across a narrow channel and share one set
    // at its mouth, since two sets crowded the channel
    // each set has a clock gate of its own beside it, with the unit's enable;
    // one gate for all nine sets drove a subtree across the die and raised
    // the insertion delay of the whole core tree by about 0.2 ns
    logic [8:0] set_clk;

    for (genvar set = 0; set < 9; set++) begin : g_set_gate
        cg_icg u_cg_set (
            .clk         (clk),
            .enable      (clock_en),
            .test_enable (test_enable),
            .gclk        (set_clk[set])
        );

        always_ff @(posedge set_clk[set] or negedge rst_n) begin
            if (!rst_n) begin
                en_pin[set] <= 1'b0;
                wen_pin[set] <= 1'b0;
                ren_pin[set] <= 1'b0;
            end else begin
                en_pin[set] <= bank_en;
                wen_pin[set] <= wen_q;
                ren_pin[set] <= ren_q;
            end
        end
    end

    for (genvar bank = 0; bank < 6; bank++) begin : g_pb_set
        always_ff @(posedge set_clk[bank] or negedge rst_n) begin
            if (!rst_n) begin
                pb_addr_pin[bank] <= '0;
                pb_din_pin[bank] <= '0;
                pb_bm_pin[bank] <= '0;
            end else begin
                pb_addr_pin[bank] <= addr_q;
                pb_din_pin[bank] <= wdata_q;
                pb_bm_pin[bank] <= mask_q;
            end
        end
    end

    for (genvar bank = 0; bank < 2; bank++) begin : g_fd_set
        always_ff @(posedge set_clk[6 + bank] or negedge rst_n) begin
            if (!rst_n) begin
                fd_addr_pin[bank] <= '0;
                fd_din_pin[bank] <= '0;
                fd_bm_pin[bank] <= '0;
            end else begin
                fd_addr_pin[bank] <= addr_q;
                fd_din_pin[bank] <= wdata_q[31:0];
                fd_bm_pin[bank] <= mask_q[31:0];
            end
        end
    end

    always_ff @(posedge set_clk[8] or negedge rst_n) begin
        if (!rst_n) begin
            ch_addr_pin <= '0;
            ch_din_pin <= '0;
            ch_bm_pin <= '0;
        end else begin
            ch_addr_pin <= addr_q[7:0];
            ch_din_pin <= wdata_q;
            ch_bm_pin <= mask_q;
        end
    end

    assign pb_bist_en = en_pin[5:0];
    assign pb_bist_men = bank_men_q[5:0];
    assign pb_bist_wen = wen_pin[5:0];
    assign pb_bist_ren = ren_pin[5:0];
    assign pb_bist_addr = pb_addr_pin;
    assign pb_bist_din = pb_din_pin;
    assign pb_bist_bm = pb_bm_pin;

    assign fd_bist_en = {en_pin[7], en_pin[7], en_pin[6], en_pin[6]};
    assign fd_bist_men = bank_men_q[9:6];
    assign fd_bist_wen = wen_pin[7:6];
    assign fd_bist_ren = ren_pin[7:6];
    assign fd_bist_addr = fd_addr_pin;
    assign fd_bist_din = fd_din_pin;
    assign fd_bist_bm = fd_bm_pin;

    assign ch_bist_en = {2{en_pin[8]}};
    assign ch_bist_men = bank_men_q[11:10];
    assign ch_bist_wen = {2{wen_pin[8]}};
    assign ch_bist_ren = {2{ren_pin[8]}};
    assign ch_bist_addr = {2{ch_addr_pin}};
    assign ch_bist_din = {2{ch_din_pin}};
    assign ch_bist_bm = {2{ch_bm_pin}};

    // read data
    // the words come from the read registers beside the banks, one cycle after
    // the macros' outputs, because the access time leaves no room for a wire
    // across the die and a multiplexer behind the raw outputs
    always_ff @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_open_q <= 1'b0;
            sel_bank <= '0;
            port_b_bank <= 1'b0;
            data_open <= 1'b0;
            sel_data <= '0;
            port_b_data <= 1'b0;
            data_last <= 1'b0;
        end else begin
            bank_open_q <= bank_en_q;
            sel_bank <= sel_pin;
            port_b_bank <= port_b_pin;
            data_open <= bank_open_q;
            sel_data <= sel_bank;
            port_b_data <= port_b_bank;
            data_last <= data_open;
        end
    end

    always_comb begin
        case (sel_data)
            4'd0: read_word = pb_rdata[63:0];
            4'd1: read_word = pb_rdata[127:64];
            4'd2: read_word = pb_rdata[191:128];
            4'd3: read_word = pb_rdata[255:192];
            4'd4: read_word = pb_rdata[319:256];
            4'd5: read_word = pb_rdata[383:320];
            4'd6: read_word = {32'd0, port_b_data ? fd_rdata[63:32] : fd_rdata[31:0]};
            4'd7: read_word = {32'd0, port_b_data ? fd_rdata[127:96] : fd_rdata[95:64]};
            4'd8: read_word = ch_rdata[63:0];
            4'd9: read_word = ch_rdata[127:64];
            default: read_word = '0;
        endcase
    end

    always_ff @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata_q <= '0;
        end else begin
            rdata_q <= data_open ? read_word : 64'd0;
        end
    end

    assign bist_rdata_o = rdata_q;

    // guards around BIST_EN
    logic in_reset;

    assign in_reset = !rst_n;

    property men_low_around_en;
        @(posedge clk) disable iff (in_reset)
        (bank_en_q != $past(bank_en_q)) |-> (bank_men_q == 12'd0 && $past(bank_men_q) == 12'd0);
    endproperty

    assert property (men_low_around_en)
        else $error("bist: memory enable high next to a BIST_EN change");

    property en_only_when_active;
        @(posedge clk) disable iff (in_reset)
        bank_en_q |-> bist_active;
    endproperty

    assert property (en_only_when_active)
        else $error("bist: BIST_EN high without a grant");

endmodule
