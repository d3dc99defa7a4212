// bound into the top by make bench-gates only: the sign-off bench must not
// reach inside the design, and these checks watch the gated clocks themselves
module clock_gate_checks (
    input logic clk,
    input logic rst_n,
    input logic test_mode,
    input logic scan_en,
    input logic sync_clk,
    input logic resamp_clk,
    input logic fft_clk,
    input logic chain_clk,
    input logic history_clk,
    input logic cancel_clk,
    input logic advance,
    input logic head_valid,
    input logic last_valid,
    input logic search,
    input logic resamp_start,
    input logic resamp_done,
    input logic coarse_start,
    input logic coarse_done,
    input logic fold_start,
    input logic fold_done,
    input logic search_start,
    input logic search_done,
    input logic fft_start,
    input logic fft_done,
    input logic pilot_start,
    input logic pilot_done,
    input logic block_end
);

    localparam int UNITS = 4;
    localparam int GATES = 6;
    localparam int LAG = 5;
    localparam int SETTLE = 3;

    string names[GATES] = '{"sync", "resampler", "transform engine", "chain", "sync history", "canceller"};

    // a rising edge of each gated clock since the last falling edge of clk
    int edges [GATES];
    int edges_seen [GATES];
    logic [GATES-1:0] pulsed;

    always @(posedge sync_clk) edges[0]++;
    always @(posedge resamp_clk) edges[1]++;
    always @(posedge fft_clk) edges[2]++;
    always @(posedge chain_clk) edges[3]++;
    always @(posedge history_clk) edges[4]++;
    always @(posedge cancel_clk) edges[5]++;

    // unit activity from the start and done handshakes
    logic resamp_running = 1'b0;
    logic coarse_running = 1'b0;
    logic search_running = 1'b0;
    logic fold_running = 1'b0;
    logic transform_running = 1'b0;
    logic pilot_running = 1'b0;
    int blocks_in_chain = 0;
    logic [UNITS-1:0] busy;

    assign busy[0] = search;
    assign busy[1] = resamp_start || resamp_running || fold_start || fold_running;
    assign busy[2] = coarse_start || coarse_running || fold_start || fold_running || search_start || search_running
                     || fft_start || transform_running;
    assign busy[3] = pilot_start || pilot_running || blocks_in_chain != 0;

    // busy over the last LAG + 1 cycles, newest in bit 0
    logic [LAG:0] recent [UNITS];
    logic [UNITS-1:0] pulse_q = '0;
    logic test_q = 1'b0;
    int quiet = 0;

    // valid items inside the canceller stages, counted from the stream at
    // both ends, and the estimate from pilot_start to the head's first item
    int items_held = 0;
    logic estimating = 1'b0;
    logic advance_q = 1'b0;
    logic head_valid_q = 1'b0;
    logic last_valid_q = 1'b0;
    logic reset_seen = 1'b0;

    // a core pulse in test mode can fall between two falling edges of clk
    always @(negedge rst_n) reset_seen = 1'b1;

    initial begin
        for (int gate = 0; gate < GATES; gate++) begin
            edges[gate] = 0;
            edges_seen[gate] = 0;
        end
        for (int unit = 0; unit < UNITS; unit++) recent[unit] = '0;
    end

    task automatic report(input string message);
        $error("clock gates at %0t: %s", $time, message);
    endtask

    always @(negedge clk) begin
        logic test_now;
        test_now = test_mode || scan_en;
        for (int gate = 0; gate < GATES; gate++) begin
            pulsed[gate] = edges[gate] != edges_seen[gate];
            edges_seen[gate] = edges[gate];
        end

        // every gate open in test mode and scan shift
        if (rst_n && test_now && test_q) begin
            for (int gate = 0; gate < GATES; gate++) begin
                if (!pulsed[gate]) begin
                    report($sformatf("%s clock stopped with test_mode_i %b and scan_en_i %b", names[gate],
                                     test_mode, scan_en));
                end
            end
        end

        // the canceller clock pulses only with the chain clock, and on every chain edge on
        // which advance moves a valid item into or through a stage
        if (rst_n && !reset_seen) begin
            if (pulsed[5] && !pulsed[3]) begin
                report("canceller clock pulsed without the chain clock");
            end
            if (pulsed[3] && advance_q && (head_valid_q || items_held != 0) && !pulsed[5]) begin
                report($sformatf("canceller clock stopped with %0d items in the stages and %0d at the head",
                                 items_held, head_valid_q));
            end
        end

        // a unit's clock runs at most one cycle before it starts and LAG cycles after it ends;
        // a pulse is judged one cycle late so that the start can be seen
        if (!rst_n || test_now) begin
            quiet = SETTLE;
        end else if (quiet > 0) begin
            quiet--;
        end else begin
            for (int unit = 0; unit < UNITS; unit++) begin
                if (pulse_q[unit] && !busy[unit] && recent[unit] == '0) begin
                    report($sformatf("%s clock running while the sequencer idles it", names[unit]));
                end
            end
            if (estimating && items_held == 0 && pulsed[5]) begin
                report("canceller clock running while the chain estimates");
            end
        end

        // items moved by this edge
        if (!rst_n || reset_seen) begin
            items_held = 0;
            estimating = 1'b0;
        end else if (pulsed[3] && advance_q) begin
            items_held += int'(head_valid_q) - int'(last_valid_q);
            if (items_held < 0) begin
                report("an item left the canceller that was not counted in");
                items_held = 0;
            end
        end
        reset_seen = 1'b0;
        advance_q = advance;
        head_valid_q = head_valid;
        last_valid_q = last_valid;

        for (int unit = 0; unit < UNITS; unit++) begin
            recent[unit] = {recent[unit][LAG-1:0], busy[unit]};
        end
        pulse_q = pulsed[UNITS-1:0];
        test_q = test_now;

        // handshakes of this cycle
        if (!rst_n) begin
            resamp_running = 1'b0;
            coarse_running = 1'b0;
            search_running = 1'b0;
            fold_running = 1'b0;
            transform_running = 1'b0;
            pilot_running = 1'b0;
            blocks_in_chain = 0;
        end else begin
            if (resamp_start) resamp_running = 1'b1;
            if (resamp_done) resamp_running = 1'b0;
            if (coarse_start) coarse_running = 1'b1;
            if (coarse_done) coarse_running = 1'b0;
            if (fold_start) fold_running = 1'b1;
            if (fold_done) fold_running = 1'b0;
            if (search_start) search_running = 1'b1;
            if (search_done) search_running = 1'b0;
            if (fft_start) transform_running = 1'b1;
            if (fft_done) transform_running = 1'b0;
            if (pilot_start) pilot_running = 1'b1;
            if (pilot_done) pilot_running = 1'b0;
            blocks_in_chain += int'(pilot_start) - int'(block_end);
            if (pilot_start) estimating = 1'b1;
            if (head_valid) estimating = 1'b0;
        end
    end

endmodule

bind frangipani_drx clock_gate_checks u_clock_gate_checks (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode_i),
    .scan_en      (scan_en_i),
    .sync_clk     (sync_clk),
    .resamp_clk   (resamp_clk),
    .fft_clk      (fft_clk),
    .chain_clk    (chain_clk),
    .history_clk  (u_sync.u_corr.history_clk),
    .cancel_clk   (cancel_clk),
    .advance      (advance),
    .head_valid   (stream_valid[0]),
    .last_valid   (stream_valid[ICI_STAGES]),
    .search       (search),
    .resamp_start (resamp_start),
    .resamp_done  (resamp_done),
    .coarse_start (coarse_start),
    .coarse_done  (coarse_done),
    .fold_start   (fold_start),
    .fold_done    (fold_done),
    .search_start (search_start),
    .search_done  (search_done),
    .fft_start    (fft_start),
    .fft_done     (fft_done),
    .pilot_start  (pilot_start),
    .pilot_done   (pilot_done),
    .block_end    (block_end)
);
