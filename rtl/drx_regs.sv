module drx_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable = 1'b0,

    input  logic [11:0] axi_awaddr,
    input  logic [2:0]  axi_awprot,
    input  logic        axi_awvalid,
    output logic        axi_awready,
    input  logic [31:0] axi_wdata,
    input  logic [3:0]  axi_wstrb,
    input  logic        axi_wvalid,
    output logic        axi_wready,
    output logic [1:0]  axi_bresp,
    output logic        axi_bvalid,
    input  logic        axi_bready,
    input  logic [11:0] axi_araddr,
    input  logic [2:0]  axi_arprot,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp,
    output logic        axi_rvalid,
    input  logic        axi_rready,
    output logic        irq_o,

    output logic        cfg_arm,
    output logic [7:0]  cfg_threshold,
    output logic [15:0] cfg_carrier,
    output logic [23:0] cfg_rate,

    input  logic        st_armed,
    input  logic        st_busy,
    input  logic        st_bist,
    input  logic [2:0]  st_block,
    input  logic [15:0] cnt_packets,
    input  logic [15:0] cnt_misses,
    input  logic [15:0] cnt_drops,
    input  logic [15:0] cnt_sats,
    input  logic [16:0] last_dist,
    input  logic [25:0] last_scale,
    input  logic [20:0] last_cands,
    input  logic [27:0] last_exps,
    input  logic        core_in_reset,

    input  logic        ev_packet,
    input  logic        ev_miss,
    input  logic        ev_drop,
    input  logic        ev_sat,
    input  logic        ev_bist_refused
);

    localparam logic [31:0] ID_VALUE = 32'h4452_5831;
    localparam logic [7:0]  THRESHOLD_RESET = 8'd128;

    localparam logic [3:0] ADDR_ID          = 4'h0;
    localparam logic [3:0] ADDR_CTRL        = 4'h1;
    localparam logic [3:0] ADDR_STATUS      = 4'h2;
    localparam logic [3:0] ADDR_IRQ_STATUS  = 4'h3;
    localparam logic [3:0] ADDR_IRQ_ENABLE  = 4'h4;
    localparam logic [3:0] ADDR_THRESHOLD   = 4'h5;
    localparam logic [3:0] ADDR_CARRIER     = 4'h6;
    localparam logic [3:0] ADDR_RATE        = 4'h7;
    localparam logic [3:0] ADDR_PACKETS     = 4'h8;
    localparam logic [3:0] ADDR_MISSES      = 4'h9;
    localparam logic [3:0] ADDR_DROPS       = 4'hA;
    localparam logic [3:0] ADDR_SATURATIONS = 4'hB;
    localparam logic [3:0] ADDR_DIST        = 4'hC;
    localparam logic [3:0] ADDR_SCALE       = 4'hD;
    localparam logic [3:0] ADDR_CANDIDATES  = 4'hE;
    localparam logic [3:0] ADDR_EXPONENTS   = 4'hF;

    logic        awready_q;
    logic        wready_q;
    logic        bvalid_q;
    logic        aw_held;
    logic        w_held;
    logic [9:0]  write_word;
    logic [23:0] write_data;
    logic [2:0]  write_strobe;
    logic        aw_fire;
    logic        w_fire;
    logic        b_fire;
    logic        commit;
    logic        aw_held_next;
    logic        w_held_next;
    logic        bvalid_next;

    logic        arready_q;
    logic        rvalid_q;
    logic        ar_held;
    logic [9:0]  read_word;
    logic [31:0] rdata_q;
    logic        ar_fire;
    logic        r_fire;
    logic        ar_held_next;
    logic        rvalid_next;
    logic [31:0] read_value;

    logic        arm;
    logic [4:0]  irq_status;
    logic [4:0]  irq_enable;
    logic [7:0]  threshold;
    logic [15:0] carrier;
    logic [23:0] rate;
    logic        irq_q;

    logic [23:0] byte_mask;
    logic        write_hit;
    logic [4:0]  irq_clear;

    logic [4:0]  events;
    logic [4:0]  events_last;
    logic        tracking;
    logic [4:0]  irq_set;

    // write channel
    assign aw_fire = axi_awvalid && awready_q;
    assign w_fire = axi_wvalid && wready_q;
    assign b_fire = bvalid_q && axi_bready;
    assign commit = aw_held && w_held;

    always_comb begin
        aw_held_next = aw_held;
        w_held_next = w_held;
        bvalid_next = bvalid_q;

        if (commit) begin
            aw_held_next = 1'b0;
            w_held_next = 1'b0;
            bvalid_next = 1'b1;
        end else if (b_fire) begin
            bvalid_next = 1'b0;
        end

        if (aw_fire) begin
            aw_held_next = 1'b1;
        end

        if (w_fire) begin
            w_held_next = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            awready_q <= 1'b0;
            wready_q <= 1'b0;
            bvalid_q <= 1'b0;
            aw_held <= 1'b0;
            w_held <= 1'b0;
        end else begin
            awready_q <= !aw_held_next && !bvalid_next;
            wready_q <= !w_held_next && !bvalid_next;
            bvalid_q <= bvalid_next;
            aw_held <= aw_held_next;
            w_held <= w_held_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_word <= '0;
        end else if (aw_fire) begin
            write_word <= axi_awaddr[11:2];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_data <= '0;
            write_strobe <= '0;
        end else if (w_fire) begin
            write_data <= axi_wdata[23:0];
            write_strobe <= axi_wstrb[2:0];
        end
    end

    assign axi_awready = awready_q;
    assign axi_wready = wready_q;
    assign axi_bvalid = bvalid_q;
    assign axi_bresp = 2'b00;

    // read channel
    assign ar_fire = axi_arvalid && arready_q;
    assign r_fire = rvalid_q && axi_rready;

    always_comb begin
        ar_held_next = ar_held;
        rvalid_next = rvalid_q;

        if (ar_held) begin
            ar_held_next = 1'b0;
            rvalid_next = 1'b1;
        end else if (r_fire) begin
            rvalid_next = 1'b0;
        end

        if (ar_fire) begin
            ar_held_next = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arready_q <= 1'b0;
            rvalid_q <= 1'b0;
            ar_held <= 1'b0;
        end else begin
            arready_q <= !ar_held_next && !rvalid_next;
            rvalid_q <= rvalid_next;
            ar_held <= ar_held_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word <= '0;
        end else if (ar_fire) begin
            read_word <= axi_araddr[11:2];
        end
    end

    // read multiplexer
    always_comb begin
        read_value = '0;
        if (read_word[9:4] == 6'd0) begin
            case (read_word[3:0])
                ADDR_ID:          read_value = ID_VALUE;
                ADDR_CTRL:        read_value = {31'd0, arm};
                ADDR_STATUS:      read_value = {25'd0, st_block, 1'b0, st_bist, st_busy, st_armed};
                ADDR_IRQ_STATUS:  read_value = {27'd0, irq_status};
                ADDR_IRQ_ENABLE:  read_value = {27'd0, irq_enable};
                ADDR_THRESHOLD:   read_value = {24'd0, threshold};
                ADDR_CARRIER:     read_value = {16'd0, carrier};
                ADDR_RATE:        read_value = {8'd0, rate};
                ADDR_PACKETS:     read_value = {16'd0, cnt_packets};
                ADDR_MISSES:      read_value = {16'd0, cnt_misses};
                ADDR_DROPS:       read_value = {16'd0, cnt_drops};
                ADDR_SATURATIONS: read_value = {16'd0, cnt_sats};
                ADDR_DIST:        read_value = {15'd0, last_dist};
                ADDR_SCALE:       read_value = {6'd0, last_scale};
                ADDR_CANDIDATES:  read_value = {11'd0, last_cands};
                ADDR_EXPONENTS:   read_value = {4'd0, last_exps};
                default:          read_value = '0;
            endcase
        end
    end

    logic read_clk;

    cg_icg u_cg_read (
        .clk         (clk),
        .enable      (ar_held),
        .test_enable (test_enable),
        .gclk        (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata_q <= '0;
        end else begin
            rdata_q <= read_value;
        end
    end

    assign axi_arready = arready_q;
    assign axi_rvalid = rvalid_q;
    assign axi_rdata = rdata_q;
    assign axi_rresp = 2'b00;

    // register writes
    // the widest writable field is 24 bits, so byte lane 3 is never stored
    assign byte_mask = {{8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
    assign write_hit = commit && write_word[9:4] == 6'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arm <= 1'b0;
            irq_enable <= '0;
            threshold <= THRESHOLD_RESET;
            carrier <= '0;
            rate <= '0;
        end else if (write_hit) begin
            case (write_word[3:0])
                ADDR_CTRL: begin
                    arm <= (arm & ~byte_mask[0]) | (write_data[0] & byte_mask[0]);
                end
                ADDR_IRQ_ENABLE: begin
                    irq_enable <= (irq_enable & ~byte_mask[4:0]) | (write_data[4:0] & byte_mask[4:0]);
                end
                ADDR_THRESHOLD: begin
                    threshold <= (threshold & ~byte_mask[7:0]) | (write_data[7:0] & byte_mask[7:0]);
                end
                ADDR_CARRIER: begin
                    carrier <= (carrier & ~byte_mask[15:0]) | (write_data[15:0] & byte_mask[15:0]);
                end
                ADDR_RATE: begin
                    rate <= (rate & ~byte_mask[23:0]) | (write_data[23:0] & byte_mask[23:0]);
                end
                default: begin
                end
            endcase
        end
    end

    assign cfg_arm = arm;
    assign cfg_threshold = threshold;
    assign cfg_carrier = carrier;
    assign cfg_rate = rate;

    // event toggles
    // the toggles are loaded without comparing in the first cycle after reset and
    // while the core is in reset, because either reset can flip them
    assign events = {ev_bist_refused, ev_sat, ev_drop, ev_miss, ev_packet};
    assign irq_set = (tracking && !core_in_reset) ? (events ^ events_last) : 5'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            events_last <= '0;
            tracking <= 1'b0;
        end else begin
            events_last <= events;
            tracking <= 1'b1;
        end
    end

    // interrupt status and line
    // a set in the same cycle as a clear wins, so no event is lost
    assign irq_clear = (write_hit && write_word[3:0] == ADDR_IRQ_STATUS) ? (write_data[4:0] & byte_mask[4:0]) : 5'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= '0;
            irq_q <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_set;
            irq_q <= |(irq_status & irq_enable);
        end
    end

    assign irq_o = irq_q;

endmodule
