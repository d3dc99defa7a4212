module drx_seq (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable = 1'b0,

    input  logic         cfg_arm,
    input  logic [7:0]   cfg_threshold,
    input  logic [15:0]  cfg_carrier,
    input  logic [23:0]  cfg_rate,
    output logic [7:0]   threshold,
    output logic [15:0]  carrier,
    output logic [23:0]  rate,

    output logic         capture,
    output logic         count_drops,
    input  logic         dropped,

    output logic         search,
    input  logic         found,
    input  logic         miss,
    input  logic [16:0]  sync_pre_pos,
    input  logic [16:0]  sync_dist,
    input  logic [25:0]  sync_scale,
    output logic [16:0]  packet_pre_pos,
    output logic [16:0]  packet_dist,
    output logic [25:0]  packet_scale,

    output logic         coarse_start,
    input  logic         coarse_done,
    output logic         resamp_start,
    output logic [2:0]   resamp_block,
    input  logic         resamp_done,

    output logic         fold_start,
    output logic         fold_second,
    input  logic         fold_done,
    output logic         search_start,
    input  logic         search_done,
    input  logic [2:0]   cand,
    output logic         fft_start,
    input  logic         fft_done,

    output logic         pilot_start,
    output logic         pilot_first,
    output logic         pilot_final,
    input  logic         fd1_free,
    input  logic         pilot_done,
    input  logic [3:0]   block_exp,

    input  logic         block_end,
    input  logic         saturated,

    output logic         sync_clock_en,
    output logic         resamp_clock_en,
    output logic         fft_clock_en,
    output logic         chain_clock_en,

    input  logic         bist_request,
    output logic         bist_allow,
    input  logic         bist_active,
    input  logic         bist_refused,

    output logic         st_armed,
    output logic         st_busy,
    output logic [2:0]   st_block,
    output logic [15:0]  cnt_packets,
    output logic [15:0]  cnt_misses,
    output logic [15:0]  cnt_drops,
    output logic [15:0]  cnt_sats,
    output logic [20:0]  last_cands,
    output logic [27:0]  last_exps,
    output logic         ev_packet,
    output logic         ev_miss,
    output logic         ev_drop,
    output logic         ev_sat,
    output logic         ev_bist_refused
);

    localparam logic [1:0] PACKET_IDLE = 2'd0;
    localparam logic [1:0] PACKET_ARM = 2'd1;
    localparam logic [1:0] PACKET_CAPTURE = 2'd2;
    localparam logic [1:0] PACKET_PROCESS = 2'd3;

    localparam logic [3:0] FRONT_IDLE = 4'd0;
    localparam logic [3:0] FRONT_RESAMPLE_PREP = 4'd1;
    localparam logic [3:0] FRONT_RESAMPLE = 4'd2;
    localparam logic [3:0] FRONT_SEARCH_PREP = 4'd3;
    localparam logic [3:0] FRONT_SEARCH = 4'd4;
    localparam logic [3:0] FRONT_WAIT_FD1 = 4'd5;
    localparam logic [3:0] FRONT_TRANSFORM_PREP = 4'd6;
    localparam logic [3:0] FRONT_TRANSFORM = 4'd7;
    localparam logic [3:0] FRONT_FOLD1_PREP = 4'd8;
    localparam logic [3:0] FRONT_FOLD1 = 4'd9;
    localparam logic [3:0] FRONT_FOLD2_PREP = 4'd10;
    localparam logic [3:0] FRONT_FOLD2 = 4'd11;
    localparam logic [3:0] FRONT_COARSE_PREP = 4'd12;
    localparam logic [3:0] FRONT_COARSE = 4'd13;

    localparam logic [1:0] CHAIN_IDLE = 2'd0;
    localparam logic [1:0] CHAIN_PREP = 2'd1;
    localparam logic [1:0] CHAIN_RUN = 2'd2;

    localparam logic [2:0] LAST_BLOCK = 3'd6;

    logic [1:0] packet_state;
    logic [1:0] packet_next;
    logic [3:0] front_state;
    logic [3:0] front_next;
    logic [1:0] chain_state;
    logic [1:0] chain_next;

    logic [2:0] front_block;
    logic [2:0] chain_block;
    logic [2:0] out_block;
    logic [1:0] chain_blocks;
    logic       fd1_is_free;
    logic       fd1_is_full;
    logic       cand_load;

    logic       packet_found;
    logic       packet_end;
    logic       chain_busy_next;

    logic       sync_want;
    logic       resamp_want;
    logic       fft_want;
    logic       chain_want;
    logic [1:0] sync_hold;
    logic [1:0] resamp_hold;
    logic [1:0] fft_hold;
    logic [1:0] chain_hold;

    logic [4:0] events;
    logic [4:0] toggles;
    logic [4:0] toggled;
    logic [4:0] pending;

    assign packet_found = (packet_state == PACKET_CAPTURE) && found;
    assign packet_end = (packet_state == PACKET_PROCESS) && block_end && (out_block == LAST_BLOCK);

    // packet states
    always_comb begin
        packet_next = packet_state;
        case (packet_state)
            PACKET_IDLE: begin
                if (cfg_arm && !bist_request && !bist_active) begin
                    packet_next = PACKET_ARM;
                end
            end
            PACKET_ARM: begin
                packet_next = PACKET_CAPTURE;
            end
            PACKET_CAPTURE: begin
                if (found) begin
                    packet_next = PACKET_PROCESS;
                end else if (!cfg_arm) begin
                    packet_next = PACKET_IDLE;
                end
            end
            default: begin
                if (packet_end) begin
                    packet_next = cfg_arm ? PACKET_ARM : PACKET_IDLE;
                end
            end
        endcase
    end

    // block loop through the resampler and the transform engine
    always_comb begin
        front_next = front_state;
        case (front_state)
            FRONT_IDLE: begin
                if (packet_found) begin
                    front_next = FRONT_COARSE_PREP;
                end
            end
            FRONT_COARSE_PREP: begin
                front_next = FRONT_COARSE;
            end
            FRONT_COARSE: begin
                if (coarse_done) begin
                    front_next = FRONT_RESAMPLE_PREP;
                end
            end
            FRONT_RESAMPLE_PREP: begin
                front_next = FRONT_RESAMPLE;
            end
            FRONT_RESAMPLE: begin
                if (resamp_done) begin
                    front_next = FRONT_FOLD1_PREP;
                end
            end
            FRONT_FOLD1_PREP: begin
                front_next = FRONT_FOLD1;
            end
            FRONT_FOLD1: begin
                if (fold_done) begin
                    front_next = FRONT_SEARCH_PREP;
                end
            end
            FRONT_SEARCH_PREP: begin
                front_next = FRONT_SEARCH;
            end
            FRONT_SEARCH: begin
                if (search_done) begin
                    front_next = FRONT_FOLD2_PREP;
                end
            end
            FRONT_FOLD2_PREP: begin
                front_next = FRONT_FOLD2;
            end
            FRONT_FOLD2: begin
                if (fold_done) begin
                    front_next = FRONT_WAIT_FD1;
                end
            end
            FRONT_WAIT_FD1: begin
                if (fd1_is_free) begin
                    front_next = FRONT_TRANSFORM_PREP;
                end
            end
            FRONT_TRANSFORM_PREP: begin
                front_next = FRONT_TRANSFORM;
            end
            FRONT_TRANSFORM: begin
                if (fft_done) begin
                    front_next = (front_block == LAST_BLOCK) ? FRONT_IDLE : FRONT_RESAMPLE_PREP;
                end
            end
            default: begin
                front_next = FRONT_IDLE;
            end
        endcase
    end

    // chain head, one block at a time
    always_comb begin
        chain_next = chain_state;
        case (chain_state)
            CHAIN_IDLE: begin
                if (fd1_is_full) begin
                    chain_next = CHAIN_PREP;
                end
            end
            CHAIN_PREP: begin
                chain_next = CHAIN_RUN;
            end
            default: begin
                if (pilot_done) begin
                    chain_next = CHAIN_IDLE;
                end
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_state <= PACKET_IDLE;
            front_state <= FRONT_IDLE;
            chain_state <= CHAIN_IDLE;
        end else begin
            packet_state <= packet_next;
            front_state <= front_next;
            chain_state <= chain_next;
        end
    end

    // configuration shadow, taken as capture starts
    logic shadow_load;
    logic shadow_clk;

    assign shadow_load = packet_next == PACKET_ARM && packet_state != PACKET_ARM;

    cg_icg u_cg_shadow (
        .clk         (clk),
        .enable      (shadow_load),
        .test_enable (test_enable),
        .gclk        (shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold <= '0;
            carrier <= '0;
            rate <= '0;
        end else begin
            threshold <= cfg_threshold;
            carrier <= cfg_carrier;
            rate <= cfg_rate;
        end
    end

    // packet measurement from the sync
    logic measure_clk;

    cg_icg u_cg_measure (
        .clk         (clk),
        .enable      (packet_found),
        .test_enable (test_enable),
        .gclk        (measure_clk)
    );

    always_ff @(posedge measure_clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_pre_pos <= '0;
            packet_dist <= '0;
            packet_scale <= '0;
        end else begin
            packet_pre_pos <= sync_pre_pos;
            packet_dist <= sync_dist;
            packet_scale <= sync_scale;
        end
    end

    // capture control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture <= 1'b0;
            search <= 1'b0;
            count_drops <= 1'b0;
        end else begin
            capture <= packet_next == PACKET_CAPTURE;
            search <= packet_next == PACKET_CAPTURE;
            count_drops <= packet_next == PACKET_PROCESS || (packet_next == PACKET_ARM && packet_state == PACKET_PROCESS);
        end
    end

    // block counters and bank interlocks
    assign chain_busy_next = chain_next != CHAIN_IDLE;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_block <= '0;
            chain_block <= '0;
            out_block <= '0;
            chain_blocks <= '0;
            fd1_is_free <= 1'b0;
            fd1_is_full <= 1'b0;
        end else if (packet_found) begin
            front_block <= '0;
            chain_block <= '0;
            out_block <= '0;
            chain_blocks <= '0;
            fd1_is_free <= 1'b1;
            fd1_is_full <= 1'b0;
        end else begin
            if (front_state == FRONT_TRANSFORM && fft_done && front_block != LAST_BLOCK) begin
                front_block <= front_block + 3'd1;
            end

            if (chain_state == CHAIN_RUN && pilot_done && chain_block != LAST_BLOCK) begin
                chain_block <= chain_block + 3'd1;
            end

            if (packet_state == PACKET_PROCESS && block_end && out_block != LAST_BLOCK) begin
                out_block <= out_block + 3'd1;
            end

            if (chain_state == CHAIN_PREP && !block_end) begin
                chain_blocks <= chain_blocks + 2'd1;
            end else if (chain_state != CHAIN_PREP && block_end && chain_blocks != 2'd0) begin
                chain_blocks <= chain_blocks - 2'd1;
            end

            // FD1 is released by the chain head and taken by the transform
            if (front_state == FRONT_TRANSFORM_PREP) begin
                fd1_is_free <= 1'b0;
            end else if (chain_state == CHAIN_RUN && fd1_free) begin
                fd1_is_free <= 1'b1;
            end

            // a finished transform waits in FD1 until the chain head takes it
            if (front_state == FRONT_TRANSFORM && fft_done) begin
                fd1_is_full <= 1'b1;
            end else if (chain_state == CHAIN_PREP) begin
                fd1_is_full <= 1'b0;
            end
        end
    end

    // start pulses, one cycle after the unit's clock is enabled
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coarse_start <= 1'b0;
            resamp_start <= 1'b0;
            fold_start <= 1'b0;
            fold_second <= 1'b0;
            search_start <= 1'b0;
            fft_start <= 1'b0;
            pilot_start <= 1'b0;
            pilot_first <= 1'b0;
            pilot_final <= 1'b0;
        end else begin
            coarse_start <= front_state == FRONT_COARSE_PREP;
            resamp_start <= front_state == FRONT_RESAMPLE_PREP;
            fold_start <= front_state == FRONT_FOLD1_PREP || front_state == FRONT_FOLD2_PREP;
            fold_second <= front_state == FRONT_FOLD2_PREP;
            search_start <= front_state == FRONT_SEARCH_PREP;
            fft_start <= front_state == FRONT_TRANSFORM_PREP;
            pilot_start <= chain_state == CHAIN_PREP;
            if (chain_state == CHAIN_PREP) begin
                pilot_first <= chain_block == 3'd0;
                pilot_final <= chain_block == LAST_BLOCK;
            end
        end
    end

    assign resamp_block = front_block;

    // clock enables
    // each gate stays open three cycles after its unit finishes, so the unit's
    // done pulse and request bundle return to zero before the clock stops
    // the resampler streams the tail to the transform engine in both fold passes
    assign sync_want = packet_next == PACKET_ARM || packet_next == PACKET_CAPTURE;
    assign resamp_want = front_next == FRONT_RESAMPLE_PREP || front_next == FRONT_RESAMPLE
                      || front_next == FRONT_FOLD1_PREP || front_next == FRONT_FOLD1
                      || front_next == FRONT_FOLD2_PREP || front_next == FRONT_FOLD2;
    assign fft_want = front_next == FRONT_COARSE_PREP || front_next == FRONT_COARSE
                   || front_next == FRONT_FOLD1_PREP || front_next == FRONT_FOLD1
                   || front_next == FRONT_SEARCH_PREP || front_next == FRONT_SEARCH
                   || front_next == FRONT_FOLD2_PREP || front_next == FRONT_FOLD2
                   || front_next == FRONT_TRANSFORM_PREP || front_next == FRONT_TRANSFORM;
    assign chain_want = chain_busy_next || chain_blocks != 2'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_hold <= '0;
            resamp_hold <= '0;
            fft_hold <= '0;
            chain_hold <= '0;
            sync_clock_en <= 1'b0;
            resamp_clock_en <= 1'b0;
            fft_clock_en <= 1'b0;
            chain_clock_en <= 1'b0;
        end else begin
            sync_hold <= sync_want ? 2'd3 : sync_hold - {1'b0, sync_hold != 2'd0};
            resamp_hold <= resamp_want ? 2'd3 : resamp_hold - {1'b0, resamp_hold != 2'd0};
            fft_hold <= fft_want ? 2'd3 : fft_hold - {1'b0, fft_hold != 2'd0};
            chain_hold <= chain_want ? 2'd3 : chain_hold - {1'b0, chain_hold != 2'd0};
            sync_clock_en <= sync_want || sync_hold != 2'd0;
            resamp_clock_en <= resamp_want || resamp_hold != 2'd0;
            fft_clock_en <= fft_want || fft_hold != 2'd0;
            chain_clock_en <= chain_want || chain_hold != 2'd0;
        end
    end

    // test access only while idle and disarmed
    assign bist_allow = packet_state == PACKET_IDLE && !cfg_arm;

    // status
    assign st_armed = capture;
    assign st_busy = count_drops;
    assign st_block = front_block;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cand_load <= 1'b0;
            last_cands <= '0;
            last_exps <= '0;
        end else begin
            cand_load <= front_state == FRONT_SEARCH && search_done;
            for (int block = 0; block < 7; block++) begin
                if (cand_load && front_block == 3'(block)) begin
                    last_cands[3 * block +: 3] <= cand;
                end
                if (chain_state == CHAIN_RUN && pilot_done && chain_block == 3'(block)) begin
                    last_exps[4 * block +: 4] <= block_exp;
                end
            end
        end
    end

    // event counters, each on its own gate
    // the enable is added rather than muxed, so a counter holds while test
    // mode opens its gate
    logic [3:0] count_load;
    logic [3:0] count_clk;

    assign count_load = {saturated, dropped, miss, packet_end};

    for (genvar counter = 0; counter < 4; counter++) begin : g_count
        cg_icg u_cg_count (
            .clk         (clk),
            .enable      (count_load[counter]),
            .test_enable (test_enable),
            .gclk        (count_clk[counter])
        );
    end

    always_ff @(posedge count_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            cnt_packets <= '0;
        end else begin
            cnt_packets <= cnt_packets + 16'(count_load[0]);
        end
    end

    always_ff @(posedge count_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            cnt_misses <= '0;
        end else begin
            cnt_misses <= cnt_misses + 16'(count_load[1]);
        end
    end

    always_ff @(posedge count_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            cnt_drops <= '0;
        end else begin
            cnt_drops <= cnt_drops + 16'(count_load[2]);
        end
    end

    always_ff @(posedge count_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            cnt_sats <= '0;
        end else begin
            cnt_sats <= cnt_sats + 16'(count_load[3]);
        end
    end

    // event toggles
    // the fabric samples every second core edge, so a toggle changes at most
    // once in two cycles and events in between are merged into one change
    assign events = {bist_refused, saturated, dropped, miss, packet_end};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggles <= '0;
            toggled <= '0;
            pending <= '0;
        end else begin
            for (int kind = 0; kind < 5; kind++) begin
                if ((events[kind] || pending[kind]) && !toggled[kind]) begin
                    toggles[kind] <= !toggles[kind];
                    toggled[kind] <= 1'b1;
                    pending[kind] <= 1'b0;
                end else begin
                    toggled[kind] <= 1'b0;
                    pending[kind] <= events[kind] || pending[kind];
                end
            end
        end
    end

    assign ev_packet = toggles[0];
    assign ev_miss = toggles[1];
    assign ev_drop = toggles[2];
    assign ev_sat = toggles[3];
    assign ev_bist_refused = toggles[4];

endmodule
