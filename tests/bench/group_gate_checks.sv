// bound into the top by make bench-gates only, once for every gate of a
// register group; load is the group's load condition as the free-clock
// design wrote it, and q is the group itself
module group_gate_check #(
    parameter string NAME = "",
    parameter int WIDTH = 1
) (
    input logic             clk,
    input logic             gclk,
    input logic             rst_n,
    input logic             test_mode,
    input logic             scan_en,
    input logic             enable,
    input logic             load,
    input logic [WIDTH-1:0] q
);

    int edges = 0;
    int edges_seen = 0;
    logic test_q = 1'b0;
    logic checked_q = 1'b0;
    logic load_q = 1'b0;
    logic reset_seen = 1'b0;
    logic [WIDTH-1:0] value_q;

    always @(posedge gclk) edges++;
    always @(negedge rst_n) reset_seen = 1'b1;

    task automatic report(input string message);
        $error("group gates at %0t: %s %s", $time, NAME, message);
    endtask

    // gated clock open in every cycle of test mode and scan shift
    always @(negedge clk) begin
        logic test_now;
        test_now = test_mode || scan_en;
        if (rst_n && test_now && test_q && edges == edges_seen) begin
            report($sformatf("clock stopped with test_mode_i %b and scan_en_i %b", test_mode, scan_en));
        end
        edges_seen = edges;
        test_q = test_now;
    end

    always @(posedge clk) begin
        logic functional;
        functional = rst_n === 1'b1 && !(test_mode || scan_en);

        // enable equal to the load condition in every functional cycle
        if (functional && enable !== load) begin
            report($sformatf("enable %b with load condition %b", enable, load));
        end

        // group unchanged across every edge without a load, unless a reset pulse came between
        if (functional && checked_q && !reset_seen && !load_q && q !== value_q) begin
            report($sformatf("registers changed from %h to %h without a load", value_q, q));
        end

        checked_q = functional;
        reset_seen = 1'b0;
        load_q = load;
        value_q = q;
    end

endmodule

// sequencer on the free core clock
bind frangipani_drx group_gate_check #(.NAME("sequencer shadow"), .WIDTH(48)) u_group_shadow_check (
    .clk       (clk_core),
    .gclk      (u_seq.shadow_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode_i),
    .scan_en   (scan_en_i),
    .enable    (u_seq.u_cg_shadow.enable),
    .load      (u_seq.packet_next == 2'd1 && u_seq.packet_state != 2'd1),
    .q         ({u_seq.threshold, u_seq.carrier, u_seq.rate})
);

bind frangipani_drx group_gate_check #(.NAME("sequencer measurement"), .WIDTH(60)) u_group_measure_check (
    .clk       (clk_core),
    .gclk      (u_seq.measure_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode_i),
    .scan_en   (scan_en_i),
    .enable    (u_seq.u_cg_measure.enable),
    .load      (u_seq.packet_state == 2'd2 && u_seq.found),
    .q         ({u_seq.packet_pre_pos, u_seq.packet_dist, u_seq.packet_scale})
);

bind frangipani_drx group_gate_check #(.NAME("packet counter"), .WIDTH(16)) u_group_packets_check (
    .clk       (clk_core),
    .gclk      (u_seq.count_clk[0]),
    .rst_n     (core_rst_n),
    .test_mode (test_mode_i),
    .scan_en   (scan_en_i),
    .enable    (u_seq.g_count[0].u_cg_count.enable),
    .load      (u_seq.packet_state == 2'd3 && u_seq.block_end && u_seq.out_block == 3'd6),
    .q         (u_seq.cnt_packets)
);

bind frangipani_drx group_gate_check #(.NAME("miss counter"), .WIDTH(16)) u_group_misses_check (
    .clk       (clk_core),
    .gclk      (u_seq.count_clk[1]),
    .rst_n     (core_rst_n),
    .test_mode (test_mode_i),
    .scan_en   (scan_en_i),
    .enable    (u_seq.g_count[1].u_cg_count.enable),
    .load      (u_seq.miss),
    .q         (u_seq.cnt_misses)
);

bind frangipani_drx group_gate_check #(.NAME("drop counter"), .WIDTH(16)) u_group_drops_check (
    .clk       (clk_core),
    .gclk      (u_seq.count_clk[2]),
    .rst_n     (core_rst_n),
    .test_mode (test_mode_i),
    .scan_en   (scan_en_i),
    .enable    (u_seq.g_count[2].u_cg_count.enable),
    .load      (u_seq.dropped),
    .q         (u_seq.cnt_drops)
);

bind frangipani_drx group_gate_check #(.NAME("saturation counter"), .WIDTH(16)) u_group_sats_check (
    .clk       (clk_core),
    .gclk      (u_seq.count_clk[3]),
    .rst_n     (core_rst_n),
    .test_mode (test_mode_i),
    .scan_en   (scan_en_i),
    .enable    (u_seq.g_count[3].u_cg_count.enable),
    .load      (u_seq.saturated),
    .q         (u_seq.cnt_sats)
);

// transform engine, under fft_clk
bind frangipani_drx group_gate_check #(.NAME("coarse step"), .WIDTH(151)) u_group_coarse_check (
    .clk       (fft_clk),
    .gclk      (u_fft.u_coarse.work_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode_i),
    .scan_en   (scan_en_i),
    .enable    (u_fft.u_coarse.u_cg_work.enable),
    .load      (((u_fft.state == 3'd0 || u_fft.state == 3'd3) && u_fft.coarse_start)
                || u_fft.u_coarse.launch || u_fft.u_coarse.busy),
    .q         ({u_fft.u_coarse.count, u_fft.u_coarse.multiplicand, u_fft.u_coarse.multiplier,
                 u_fft.u_coarse.accumulator})
);

bind frangipani_drx group_gate_check #(.NAME("tail fold"), .WIDTH(36)) u_group_tail_check (
    .clk       (fft_clk),
    .gclk      (u_fft.fold_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode_i),
    .scan_en   (scan_en_i),
    .enable    (u_fft.u_cg_fold.enable),
    .load      (u_fft.state == 3'd6),
    .q         ({u_fft.fold_re, u_fft.fold_im})
);

bind frangipani_drx group_gate_check #(.NAME("null fold"), .WIDTH(80)) u_group_fold_check (
    .clk       (fft_clk),
    .gclk      (u_fft.u_null.fold_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode_i),
    .scan_en   (scan_en_i),
    .enable    (u_fft.u_null.u_cg_fold.enable),
    .load      (u_fft.tag_valid[7] && (u_fft.state == 3'd1 || u_fft.state == 3'd2)),
    .q         ({u_fft.u_null.fold_a_re, u_fft.u_null.fold_a_im, u_fft.u_null.fold_b_re,
                 u_fft.u_null.fold_b_im})
);

bind frangipani_drx group_gate_check #(.NAME("coarse rounding"), .WIDTH(33)) u_group_round_check (
    .clk       (fft_clk),
    .gclk      (u_fft.u_coarse.round_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode_i),
    .scan_en   (scan_en_i),
    .enable    (u_fft.u_coarse.u_cg_round.enable),
    .load      (u_fft.u_coarse.finish),
    .q         ({u_fft.u_coarse.carry, u_fft.u_coarse.low, u_fft.u_coarse.high})
);

bind frangipani_drx group_gate_check #(.NAME("coarse result"), .WIDTH(32)) u_group_result_check (
    .clk       (fft_clk),
    .gclk      (u_fft.u_coarse.result_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode_i),
    .scan_en   (scan_en_i),
    .enable    (u_fft.u_coarse.u_cg_result.enable),
    .load      (u_fft.u_coarse.settle && !u_fft.u_coarse.second),
    .q         (u_fft.u_coarse.coarse)
);

bind frangipani_drx group_gate_check #(.NAME("coarse turn"), .WIDTH(22)) u_group_turn_check (
    .clk       (fft_clk),
    .gclk      (u_fft.u_coarse.turn_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode_i),
    .scan_en   (scan_en_i),
    .enable    (u_fft.u_coarse.u_cg_turn.enable),
    .load      (u_fft.u_coarse.settle && u_fft.u_coarse.second),
    .q         (u_fft.u_coarse.turn)
);

bind frangipani_drx group_gate_check #(.NAME("rotation start"), .WIDTH(33)) u_group_rotation_check (
    .clk       (fft_clk),
    .gclk      (u_fft.rotation_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode_i),
    .scan_en   (scan_en_i),
    .enable    (u_fft.u_cg_rotation.enable),
    .load      ((u_fft.state == 3'd0 || u_fft.state == 3'd3) && !u_fft.fold_start
                && (u_fft.coarse_start || u_fft.fft_start)),
    .q         ({u_fft.rotation_start, u_fft.rotation_fresh})
);

bind frangipani_drx group_gate_check #(.NAME("transform step"), .WIDTH(32)) u_group_step_check (
    .clk       (fft_clk),
    .gclk      (u_fft.step_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode_i),
    .scan_en   (scan_en_i),
    .enable    (u_fft.u_cg_step.enable),
    .load      (((u_fft.state == 3'd0 || u_fft.state == 3'd3) && !u_fft.fold_start
                 && (u_fft.search_start || u_fft.fft_start))
                || (u_fft.state == 3'd2 && u_fft.null_done && u_fft.candidate != 3'd7)),
    .q         (u_fft.step)
);

bind frangipani_drx group_gate_check #(.NAME("search leader"), .WIDTH(48)) u_group_leader_check (
    .clk       (fft_clk),
    .gclk      (u_fft.leader_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode_i),
    .scan_en   (scan_en_i),
    .enable    (u_fft.u_cg_leader.enable),
    .load      (u_fft.state == 3'd2 && u_fft.null_done
                && (u_fft.candidate == 3'd0 || u_fft.energy < u_fft.leader_energy)),
    .q         ({u_fft.leader, u_fft.leader_energy})
);

// sync, under sync_clk
bind frangipani_drx group_gate_check #(.NAME("sync sizes"), .WIDTH(38)) u_group_size_check (
    .clk       (sync_clk),
    .gclk      (u_sync.size_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode_i),
    .scan_en   (scan_en_i),
    .enable    (u_sync.u_cg_size.enable),
    .load      (u_sync.u_corr.corr_valid),
    .q         ({u_sync.size_sum, u_sync.size_max, u_sync.floored})
);

bind frangipani_drx group_gate_check #(.NAME("sync metric"), .WIDTH(34)) u_group_metric_check (
    .clk       (sync_clk),
    .gclk      (u_sync.metric_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode_i),
    .scan_en   (scan_en_i),
    .enable    (u_sync.u_cg_metric.enable),
    .load      (u_sync.sized),
    .q         ({u_sync.metric, u_sync.limit})
);

// register file on the free fabric clock
bind frangipani_drx group_gate_check #(.NAME("read data"), .WIDTH(32)) u_group_read_check (
    .clk       (clk_fabric),
    .gclk      (u_regs.read_clk),
    .rst_n     (fabric_rst_n),
    .test_mode (test_mode_i),
    .scan_en   (scan_en_i),
    .enable    (u_regs.u_cg_read.enable),
    .load      (u_regs.ar_held),
    .q         (u_regs.rdata_q)
);
