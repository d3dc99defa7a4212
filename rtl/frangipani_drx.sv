module frangipani_drx #(
    parameter int ICI_STAGES = 1
) (
    input  logic         clk_core,
    input  logic         clk_fabric,
    input  logic         rst_core_n,
    input  logic         rst_fabric_n,

    input  logic         smp_valid_i,
    input  logic [15:0]  smp_re_i,
    input  logic [15:0]  smp_im_i,

    input  logic [127:0] pt_data_i,
    input  logic         pt_valid_i,
    output logic         pt_credit_o,
    output logic [127:0] pt_data_o,
    output logic         pt_valid_o,
    input  logic         pt_credit_i,

    output logic         soft_valid_o,
    input  logic         soft_ready_i,
    output logic [9:0]   soft_re_o,
    output logic [9:0]   soft_im_o,
    output logic [3:0]   soft_exp_o,
    output logic         soft_last_o,

    input  logic [11:0]  axi_awaddr,
    input  logic [2:0]   axi_awprot,
    input  logic         axi_awvalid,
    output logic         axi_awready,
    input  logic [31:0]  axi_wdata,
    input  logic [3:0]   axi_wstrb,
    input  logic         axi_wvalid,
    output logic         axi_wready,
    output logic [1:0]   axi_bresp,
    output logic         axi_bvalid,
    input  logic         axi_bready,
    input  logic [11:0]  axi_araddr,
    input  logic [2:0]   axi_arprot,
    input  logic         axi_arvalid,
    output logic         axi_arready,
    output logic [31:0]  axi_rdata,
    output logic [1:0]   axi_rresp,
    output logic         axi_rvalid,
    input  logic         axi_rready,
    output logic         irq_o,

    input  logic         scan_en_i,
    input  logic         test_mode_i,
    input  logic [7:0]   scan_in_i,
    output logic [7:0]   scan_out_o,

    input  logic         bist_en_i,
    input  logic [3:0]   bist_sel_i,
    input  logic         bist_port_b_i,
    input  logic         bist_men_i,
    input  logic         bist_wen_i,
    input  logic         bist_ren_i,
    input  logic [8:0]   bist_addr_i,
    input  logic [63:0]  bist_wdata_i,
    input  logic [63:0]  bist_mask_i,
    output logic [63:0]  bist_rdata_o
);

    // resets and clocks
    logic core_rst_n;
    logic fabric_rst_n;
    logic core_in_reset;
    logic test_enable;
    logic sync_clk;
    logic resamp_clk;
    logic fft_clk;
    logic chain_clk;
    logic cancel_clk;

    // configuration and status
    logic        cfg_arm;
    logic [7:0]  cfg_threshold;
    logic [15:0] cfg_carrier;
    logic [23:0] cfg_rate;
    logic [7:0]  threshold;
    logic [15:0] carrier;
    logic [23:0] rate;
    logic        st_armed;
    logic        st_busy;
    logic [2:0]  st_block;
    logic [15:0] cnt_packets;
    logic [15:0] cnt_misses;
    logic [15:0] cnt_drops;
    logic [15:0] cnt_sats;
    logic [20:0] last_cands;
    logic [27:0] last_exps;
    logic        ev_packet;
    logic        ev_miss;
    logic        ev_drop;
    logic        ev_sat;
    logic        ev_bist_refused;

    // sequencer controls
    logic        capture;
    logic        count_drops;
    logic        dropped;
    logic        search;
    logic        sync_clock_en;
    logic        resamp_clock_en;
    logic        fft_clock_en;
    logic        chain_clock_en;
    logic [16:0] packet_pre_pos;
    logic [16:0] packet_dist;
    logic [25:0] packet_scale;
    logic        coarse_start;
    logic        coarse_done;
    logic [31:0] coarse;
    logic        resamp_start;
    logic [2:0]  resamp_block;
    logic        resamp_done;
    logic        fold_start;
    logic        fold_second;
    logic        fold_done;
    logic        search_start;
    logic        search_done;
    logic [2:0]  cand;
    logic        fft_start;
    logic        fft_done;
    logic        pilot_start;
    logic        pilot_first;
    logic        pilot_final;
    logic        fd1_free;
    logic        pilot_done;
    logic [3:0]  block_exp;
    logic        block_end;
    logic        saturated;

    // samples
    logic        smp_valid_q;
    logic [31:0] smp_q;
    logic [12:0] smp_index_q;
    logic        sync_found;
    logic        sync_miss;
    logic [16:0] sync_pre_pos;
    logic [16:0] sync_dist;
    logic [25:0] sync_scale;

    // packet buffer reads and tail writes, tail stream
    logic         pbuf_rd_req;
    logic [8:0]   pbuf_rd_row;
    logic [383:0] pbuf_rd_data;
    logic         pbuf_wr_req;
    logic [8:0]   pbuf_wr_row;
    logic [3:0]   pbuf_wr_column;
    logic [31:0]  pbuf_wr_data;
    logic         tail_request;
    logic         tail_valid;
    logic [31:0]  tail_word;

    // bank requests and read data
    logic        resamp_a_men;
    logic        resamp_a_wen;
    logic [8:0]  resamp_a_addr;
    logic [31:0] resamp_a_wdata;
    logic        resamp_b_men;
    logic        resamp_b_wen;
    logic [8:0]  resamp_b_addr;
    logic [31:0] resamp_b_wdata;
    logic        fft_fd0_a_men;
    logic        fft_fd0_a_wen;
    logic [8:0]  fft_fd0_a_addr;
    logic [31:0] fft_fd0_a_wdata;
    logic        fft_fd0_b_men;
    logic        fft_fd0_b_wen;
    logic [8:0]  fft_fd0_b_addr;
    logic [31:0] fft_fd0_b_wdata;
    logic        fft_fd1_a_men;
    logic        fft_fd1_a_wen;
    logic [8:0]  fft_fd1_a_addr;
    logic [31:0] fft_fd1_a_wdata;
    logic        fft_fd1_b_men;
    logic        fft_fd1_b_wen;
    logic [8:0]  fft_fd1_b_addr;
    logic [31:0] fft_fd1_b_wdata;
    logic        pilot_a_men;
    logic        pilot_a_wen;
    logic [8:0]  pilot_a_addr;
    logic [31:0] pilot_a_wdata;
    logic        pilot_b_men;
    logic        pilot_b_wen;
    logic [8:0]  pilot_b_addr;
    logic [31:0] pilot_b_wdata;
    logic [31:0] fd0_a_rdata;
    logic [31:0] fd0_b_rdata;
    logic [31:0] fd1_a_rdata;
    logic [31:0] fd1_b_rdata;
    logic        ch0_men;
    logic        ch0_wen;
    logic [7:0]  ch0_addr;
    logic [63:0] ch0_wdata;
    logic        ch1_men;
    logic        ch1_wen;
    logic [7:0]  ch1_addr;
    logic [63:0] ch1_wdata;
    logic [63:0] ch0_rdata;
    logic [63:0] ch1_rdata;

    // BIST pins of the banks
    logic         bist_request;
    logic         bist_allow;
    logic         bist_active;
    logic         bist_refused;
    logic [5:0]   pb_bist_en;
    logic [5:0]   pb_bist_men;
    logic [5:0]   pb_bist_wen;
    logic [5:0]   pb_bist_ren;
    logic [53:0]  pb_bist_addr;
    logic [383:0] pb_bist_din;
    logic [383:0] pb_bist_bm;
    logic [3:0]   fd_bist_en;
    logic [3:0]   fd_bist_men;
    logic [1:0]   fd_bist_wen;
    logic [1:0]   fd_bist_ren;
    logic [17:0]  fd_bist_addr;
    logic [63:0]  fd_bist_din;
    logic [63:0]  fd_bist_bm;
    logic [1:0]   ch_bist_en;
    logic [1:0]   ch_bist_men;
    logic [1:0]   ch_bist_wen;
    logic [1:0]   ch_bist_ren;
    logic [15:0]  ch_bist_addr;
    logic [127:0] ch_bist_din;
    logic [127:0] ch_bist_bm;

    // chain stream, position 0 from the chain head, position i + 1 from stage i
    logic        advance;
    logic        stream_valid [ICI_STAGES + 1];
    logic [8:0]  stream_k [ICI_STAGES + 1];
    logic [1:0]  stream_kind [ICI_STAGES + 1];
    logic        stream_ext [ICI_STAGES + 1];
    logic        stream_last [ICI_STAGES + 1];
    logic        stream_final [ICI_STAGES + 1];
    logic [3:0]  stream_exp [ICI_STAGES + 1];
    logic [31:0] stream_y [ICI_STAGES + 1];
    logic [31:0] stream_h [ICI_STAGES + 1];
    logic [31:0] stream_g [ICI_STAGES + 1];
    logic [3:0]  stream_d [ICI_STAGES + 1];
    logic [65:0] stream_s [ICI_STAGES];
    logic [ICI_STAGES-1:0] stage_busy;
    logic        cancel_clock_en;

    // resets and clock gates
    rst_sync u_rst_core (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode_i),
        .rst_out_n (core_rst_n)
    );

    rst_sync u_rst_fabric (
        .clk       (clk_fabric),
        .rst_in_n  (rst_fabric_n),
        .test_mode (test_mode_i),
        .rst_out_n (fabric_rst_n)
    );

    assign core_in_reset = !core_rst_n;
    assign test_enable = test_mode_i | scan_en_i;

    cg_icg u_cg_sync (
        .clk         (clk_core),
        .enable      (sync_clock_en),
        .test_enable (test_enable),
        .gclk        (sync_clk)
    );

    cg_icg u_cg_resamp (
        .clk         (clk_core),
        .enable      (resamp_clock_en),
        .test_enable (test_enable),
        .gclk        (resamp_clk)
    );

    cg_icg u_cg_fft (
        .clk         (clk_core),
        .enable      (fft_clock_en),
        .test_enable (test_enable),
        .gclk        (fft_clk)
    );

    cg_icg u_cg_chain (
        .clk         (clk_core),
        .enable      (chain_clock_en),
        .test_enable (test_enable),
        .gclk        (chain_clk)
    );

    // canceller stages, clocked only while they hold or receive a valid item.
    // their registers keep the advance enables, because test mode opens this
    // gate
    assign cancel_clock_en = chain_clock_en && advance && |stage_busy;

    cg_icg u_cg_cancel (
        .clk         (clk_core),
        .enable      (cancel_clock_en),
        .test_enable (test_enable),
        .gclk        (cancel_clk)
    );

    // scan chains are stitched in the layout
    assign scan_out_o = '0;

    // sequencer
    drx_seq u_seq (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .test_enable     (test_enable),
        .cfg_arm         (cfg_arm),
        .cfg_threshold   (cfg_threshold),
        .cfg_carrier     (cfg_carrier),
        .cfg_rate        (cfg_rate),
        .threshold       (threshold),
        .carrier         (carrier),
        .rate            (rate),
        .capture         (capture),
        .count_drops     (count_drops),
        .dropped         (dropped),
        .search          (search),
        .found           (sync_found),
        .miss            (sync_miss),
        .sync_pre_pos    (sync_pre_pos),
        .sync_dist       (sync_dist),
        .sync_scale      (sync_scale),
        .packet_pre_pos  (packet_pre_pos),
        .packet_dist     (packet_dist),
        .packet_scale    (packet_scale),
        .coarse_start    (coarse_start),
        .coarse_done     (coarse_done),
        .resamp_start    (resamp_start),
        .resamp_block    (resamp_block),
        .resamp_done     (resamp_done),
        .fold_start      (fold_start),
        .fold_second     (fold_second),
        .fold_done       (fold_done),
        .search_start    (search_start),
        .search_done     (search_done),
        .cand            (cand),
        .fft_start       (fft_start),
        .fft_done        (fft_done),
        .pilot_start     (pilot_start),
        .pilot_first     (pilot_first),
        .pilot_final     (pilot_final),
        .fd1_free        (fd1_free),
        .pilot_done      (pilot_done),
        .block_exp       (block_exp),
        .block_end       (block_end),
        .saturated       (saturated),
        .sync_clock_en   (sync_clock_en),
        .resamp_clock_en (resamp_clock_en),
        .fft_clock_en    (fft_clock_en),
        .chain_clock_en  (chain_clock_en),
        .bist_request    (bist_request),
        .bist_allow      (bist_allow),
        .bist_active     (bist_active),
        .bist_refused    (bist_refused),
        .st_armed        (st_armed),
        .st_busy         (st_busy),
        .st_block        (st_block),
        .cnt_packets     (cnt_packets),
        .cnt_misses      (cnt_misses),
        .cnt_drops       (cnt_drops),
        .cnt_sats        (cnt_sats),
        .last_cands      (last_cands),
        .last_exps       (last_exps),
        .ev_packet       (ev_packet),
        .ev_miss         (ev_miss),
        .ev_drop         (ev_drop),
        .ev_sat          (ev_sat),
        .ev_bist_refused (ev_bist_refused)
    );

    // capture
    drx_pbuf u_pbuf (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .test_enable (test_enable),
        .smp_valid   (smp_valid_i),
        .smp_re      (smp_re_i),
        .smp_im      (smp_im_i),
        .capture     (capture),
        .count_drops (count_drops),
        .smp_valid_q (smp_valid_q),
        .smp_q       (smp_q),
        .smp_index_q (smp_index_q),
        .dropped     (dropped),
        .rd_req      (pbuf_rd_req),
        .rd_row      (pbuf_rd_row),
        .rd_data     (pbuf_rd_data),
        .wr_req      (pbuf_wr_req),
        .wr_row      (pbuf_wr_row),
        .wr_column   (pbuf_wr_column),
        .wr_data     (pbuf_wr_data),
        .bist_en     (pb_bist_en),
        .bist_men    (pb_bist_men),
        .bist_wen    (pb_bist_wen),
        .bist_ren    (pb_bist_ren),
        .bist_addr   (pb_bist_addr),
        .bist_din    (pb_bist_din),
        .bist_bm     (pb_bist_bm)
    );

    drx_sync u_sync (
        .clk         (sync_clk),
        .rst_n       (core_rst_n),
        .test_enable (test_enable),
        .smp_valid   (smp_valid_q),
        .smp         (smp_q),
        .smp_index   (smp_index_q),
        .search      (search),
        .threshold   (threshold),
        .found       (sync_found),
        .pre_pos     (sync_pre_pos),
        .distance    (sync_dist),
        .scale       (sync_scale),
        .miss        (sync_miss)
    );

    // resampler and transform engine
    drx_resamp u_resamp (
        .clk         (resamp_clk),
        .rst_n       (core_rst_n),
        .start       (resamp_start),
        .block       (resamp_block),
        .pre_pos     (packet_pre_pos),
        .scale       (packet_scale),
        .coarse      (coarse),
        .rate        (rate),
        .done        (resamp_done),
        .tail_start  (tail_request),
        .tail_valid  (tail_valid),
        .tail_word   (tail_word),
        .rd_req      (pbuf_rd_req),
        .rd_row      (pbuf_rd_row),
        .rd_data     (pbuf_rd_data),
        .wr_req      (pbuf_wr_req),
        .wr_row      (pbuf_wr_row),
        .wr_column   (pbuf_wr_column),
        .wr_data     (pbuf_wr_data),
        .fd0_a_men   (resamp_a_men),
        .fd0_a_wen   (resamp_a_wen),
        .fd0_a_addr  (resamp_a_addr),
        .fd0_a_wdata (resamp_a_wdata),
        .fd0_b_men   (resamp_b_men),
        .fd0_b_wen   (resamp_b_wen),
        .fd0_b_addr  (resamp_b_addr),
        .fd0_b_wdata (resamp_b_wdata)
    );

    drx_fft u_fft (
        .clk          (fft_clk),
        .rst_n        (core_rst_n),
        .test_enable  (test_enable),
        .coarse_start (coarse_start),
        .coarse_done  (coarse_done),
        .coarse       (coarse),
        .fold_start   (fold_start),
        .fold_second  (fold_second),
        .fold_done    (fold_done),
        .tail_request (tail_request),
        .tail_valid   (tail_valid),
        .tail_word    (tail_word),
        .search_start (search_start),
        .distance     (packet_dist),
        .carrier      (carrier),
        .search_done  (search_done),
        .cand         (cand),
        .fft_start    (fft_start),
        .fft_done     (fft_done),
        .fd0_a_men    (fft_fd0_a_men),
        .fd0_a_wen    (fft_fd0_a_wen),
        .fd0_a_addr   (fft_fd0_a_addr),
        .fd0_a_wdata  (fft_fd0_a_wdata),
        .fd0_a_rdata  (fd0_a_rdata),
        .fd0_b_men    (fft_fd0_b_men),
        .fd0_b_wen    (fft_fd0_b_wen),
        .fd0_b_addr   (fft_fd0_b_addr),
        .fd0_b_wdata  (fft_fd0_b_wdata),
        .fd0_b_rdata  (fd0_b_rdata),
        .fd1_a_men    (fft_fd1_a_men),
        .fd1_a_wen    (fft_fd1_a_wen),
        .fd1_a_addr   (fft_fd1_a_addr),
        .fd1_a_wdata  (fft_fd1_a_wdata),
        .fd1_a_rdata  (fd1_a_rdata),
        .fd1_b_men    (fft_fd1_b_men),
        .fd1_b_wen    (fft_fd1_b_wen),
        .fd1_b_addr   (fft_fd1_b_addr),
        .fd1_b_wdata  (fft_fd1_b_wdata),
        .fd1_b_rdata  (fd1_b_rdata)
    );

    // frequency-domain and channel banks
    // the chain head reads FD1 on port A only, so its port B bundle is zero
    drx_fdmem u_fdmem (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .test_enable     (test_enable),
        .resamp_a_men    (resamp_a_men),
        .resamp_a_wen    (resamp_a_wen),
        .resamp_a_addr   (resamp_a_addr),
        .resamp_a_wdata  (resamp_a_wdata),
        .resamp_b_men    (resamp_b_men),
        .resamp_b_wen    (resamp_b_wen),
        .resamp_b_addr   (resamp_b_addr),
        .resamp_b_wdata  (resamp_b_wdata),
        .fft_fd0_a_men   (fft_fd0_a_men),
        .fft_fd0_a_wen   (fft_fd0_a_wen),
        .fft_fd0_a_addr  (fft_fd0_a_addr),
        .fft_fd0_a_wdata (fft_fd0_a_wdata),
        .fft_fd0_b_men   (fft_fd0_b_men),
        .fft_fd0_b_wen   (fft_fd0_b_wen),
        .fft_fd0_b_addr  (fft_fd0_b_addr),
        .fft_fd0_b_wdata (fft_fd0_b_wdata),
        .fft_fd1_a_men   (fft_fd1_a_men),
        .fft_fd1_a_wen   (fft_fd1_a_wen),
        .fft_fd1_a_addr  (fft_fd1_a_addr),
        .fft_fd1_a_wdata (fft_fd1_a_wdata),
        .fft_fd1_b_men   (fft_fd1_b_men),
        .fft_fd1_b_wen   (fft_fd1_b_wen),
        .fft_fd1_b_addr  (fft_fd1_b_addr),
        .fft_fd1_b_wdata (fft_fd1_b_wdata),
        .pilot_a_men     (pilot_a_men),
        .pilot_a_wen     (pilot_a_wen),
        .pilot_a_addr    (pilot_a_addr),
        .pilot_a_wdata   (pilot_a_wdata),
        .pilot_b_men     (pilot_b_men),
        .pilot_b_wen     (pilot_b_wen),
        .pilot_b_addr    (pilot_b_addr),
        .pilot_b_wdata   (pilot_b_wdata),
        .fd0_a_rdata     (fd0_a_rdata),
        .fd0_b_rdata     (fd0_b_rdata),
        .fd1_a_rdata     (fd1_a_rdata),
        .fd1_b_rdata     (fd1_b_rdata),
        .bist_en         (fd_bist_en),
        .bist_men        (fd_bist_men),
        .bist_wen        (fd_bist_wen),
        .bist_ren        (fd_bist_ren),
        .bist_addr       (fd_bist_addr),
        .bist_din        (fd_bist_din),
        .bist_bm         (fd_bist_bm)
    );

    drx_chmem u_chmem (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .test_enable (test_enable),
        .ch0_men   (ch0_men),
        .ch0_wen   (ch0_wen),
        .ch0_addr  (ch0_addr),
        .ch0_wdata (ch0_wdata),
        .ch1_men   (ch1_men),
        .ch1_wen   (ch1_wen),
        .ch1_addr  (ch1_addr),
        .ch1_wdata (ch1_wdata),
        .ch0_rdata (ch0_rdata),
        .ch1_rdata (ch1_rdata),
        .bist_en   (ch_bist_en),
        .bist_men  (ch_bist_men),
        .bist_wen  (ch_bist_wen),
        .bist_ren  (ch_bist_ren),
        .bist_addr (ch_bist_addr),
        .bist_din  (ch_bist_din),
        .bist_bm   (ch_bist_bm)
    );

    // chain
    drx_pilot #(
        .ICI_STAGES (ICI_STAGES)
    ) u_pilot (
        .clk         (chain_clk),
        .rst_n       (core_rst_n),
        .start       (pilot_start),
        .first       (pilot_first),
        .final_block (pilot_final),
        .fd1_free    (fd1_free),
        .done        (pilot_done),
        .block_exp   (block_exp),
        .fd1_a_men   (pilot_a_men),
        .fd1_a_wen   (pilot_a_wen),
        .fd1_a_addr  (pilot_a_addr),
        .fd1_a_wdata (pilot_a_wdata),
        .fd1_a_rdata (fd1_a_rdata),
        .fd1_b_men   (pilot_b_men),
        .fd1_b_wen   (pilot_b_wen),
        .fd1_b_addr  (pilot_b_addr),
        .fd1_b_wdata (pilot_b_wdata),
        .fd1_b_rdata (fd1_b_rdata),
        .ch0_men     (ch0_men),
        .ch0_wen     (ch0_wen),
        .ch0_addr    (ch0_addr),
        .ch0_wdata   (ch0_wdata),
        .ch1_men     (ch1_men),
        .ch1_wen     (ch1_wen),
        .ch1_addr    (ch1_addr),
        .ch1_wdata   (ch1_wdata),
        .ch0_rdata   (ch0_rdata),
        .ch1_rdata   (ch1_rdata),
        .advance     (advance),
        .out_valid   (stream_valid[0]),
        .out_k       (stream_k[0]),
        .out_kind    (stream_kind[0]),
        .out_ext     (stream_ext[0]),
        .out_last    (stream_last[0]),
        .out_final   (stream_final[0]),
        .out_exp     (stream_exp[0]),
        .out_y       (stream_y[0]),
        .out_h       (stream_h[0]),
        .out_g       (stream_g[0]),
        .out_d       (stream_d[0])
    );

    for (genvar stage = 0; stage < ICI_STAGES; stage++) begin : gen_ici
        drx_ici u_ici (
            .clk       (cancel_clk),
            .rst_n     (core_rst_n),
            .advance   (advance),
            .in_valid  (stream_valid[stage]),
            .in_k      (stream_k[stage]),
            .in_kind   (stream_kind[stage]),
            .in_ext    (stream_ext[stage]),
            .in_last   (stream_last[stage]),
            .in_final  (stream_final[stage]),
            .in_exp    (stream_exp[stage]),
            .in_y      (stream_y[stage]),
            .in_h      (stream_h[stage]),
            .in_g      (stream_g[stage]),
            .in_d      (stream_d[stage]),
            .out_valid (stream_valid[stage + 1]),
            .out_k     (stream_k[stage + 1]),
            .out_kind  (stream_kind[stage + 1]),
            .out_ext   (stream_ext[stage + 1]),
            .out_last  (stream_last[stage + 1]),
            .out_final (stream_final[stage + 1]),
            .out_exp   (stream_exp[stage + 1]),
            .out_y     (stream_y[stage + 1]),
            .out_h     (stream_h[stage + 1]),
            .out_g     (stream_g[stage + 1]),
            .out_d     (stream_d[stage + 1]),
            .out_s     (stream_s[stage]),
            .busy      (stage_busy[stage])
        );
    end

    drx_out u_out (
        .clk          (chain_clk),
        .rst_n        (core_rst_n),
        .in_valid     (stream_valid[ICI_STAGES]),
        .in_kind      (stream_kind[ICI_STAGES]),
        .in_ext       (stream_ext[ICI_STAGES]),
        .in_last      (stream_last[ICI_STAGES]),
        .in_exp       (stream_exp[ICI_STAGES]),
        .in_s         (stream_s[ICI_STAGES - 1]),
        .advance      (advance),
        .soft_valid_o (soft_valid_o),
        .soft_ready_i (soft_ready_i),
        .soft_re_o    (soft_re_o),
        .soft_im_o    (soft_im_o),
        .soft_exp_o   (soft_exp_o),
        .soft_last_o  (soft_last_o),
        .saturated    (saturated),
        .block_end    (block_end)
    );

    // fabric side
    drx_regs u_regs (
        .clk             (clk_fabric),
        .rst_n           (fabric_rst_n),
        .test_enable     (test_enable),
        .axi_awaddr      (axi_awaddr),
        .axi_awprot      (axi_awprot),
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
        .axi_arprot      (axi_arprot),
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
        .st_armed        (st_armed),
        .st_busy         (st_busy),
        .st_bist         (bist_active),
        .st_block        (st_block),
        .cnt_packets     (cnt_packets),
        .cnt_misses      (cnt_misses),
        .cnt_drops       (cnt_drops),
        .cnt_sats        (cnt_sats),
        .last_dist       (packet_dist),
        .last_scale      (packet_scale),
        .last_cands      (last_cands),
        .last_exps       (last_exps),
        .core_in_reset   (core_in_reset),
        .ev_packet       (ev_packet),
        .ev_miss         (ev_miss),
        .ev_drop         (ev_drop),
        .ev_sat          (ev_sat),
        .ev_bist_refused (ev_bist_refused)
    );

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

    drx_bist u_bist (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .test_enable   (test_enable),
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
        .pb_rdata        (pbuf_rd_data),
        .fd_bist_en    (fd_bist_en),
        .fd_bist_men   (fd_bist_men),
        .fd_bist_wen   (fd_bist_wen),
        .fd_bist_ren   (fd_bist_ren),
        .fd_bist_addr  (fd_bist_addr),
        .fd_bist_din   (fd_bist_din),
        .fd_bist_bm    (fd_bist_bm),
        .fd_rdata        ({fd1_b_rdata, fd1_a_rdata, fd0_b_rdata, fd0_a_rdata}),
        .ch_bist_en    (ch_bist_en),
        .ch_bist_men   (ch_bist_men),
        .ch_bist_wen   (ch_bist_wen),
        .ch_bist_ren   (ch_bist_ren),
        .ch_bist_addr  (ch_bist_addr),
        .ch_bist_din   (ch_bist_din),
        .ch_bist_bm    (ch_bist_bm),
        .ch_rdata        ({ch1_rdata, ch0_rdata})
    );

endmodule
