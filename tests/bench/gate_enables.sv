// bound into the bench by make bench-enables only
module gate_enables (
    input logic clk,
    input logic enable,
    input logic test_enable,
    input logic gclk
);

    longint cycles = 0;
    longint enabled = 0;
    longint pulses = 0;

    always @(posedge clk) begin
        cycles++;
        if (enable || test_enable) begin
            enabled++;
        end
    end

    always @(posedge gclk) pulses++;

    final $display("- enables %m %0d %0d %0d", cycles, enabled, pulses);

endmodule

bind cg_icg gate_enables u_enables (.*);

// enabled cycles of a gate by the state of the unit that opens it
module gate_phases (
    input logic       clk,
    input logic [3:0] state,
    input logic       enable
);

    longint counts [16];
    string path;

    initial begin
        path = $sformatf("%m");
        for (int i = 0; i < 16; i++) begin
            counts[i] = 0;
        end
    end

    always @(posedge clk) begin
        if (enable) begin
            counts[state]++;
        end
    end

    final begin
        for (int i = 0; i < 16; i++) begin
            if (counts[i] != 0) begin
                $display("- phases %s %0d %0d", path, i, counts[i]);
            end
        end
    end

endmodule

bind drx_seq gate_phases u_resamp_phases (.clk(clk), .state(4'(front_state)), .enable(resamp_clock_en));
bind drx_seq gate_phases u_fft_phases (.clk(clk), .state(4'(front_state)), .enable(fft_clock_en));
bind drx_seq gate_phases u_chain_phases (.clk(clk), .state(4'(chain_state)), .enable(chain_clock_en));
bind drx_pilot gate_phases u_pilot_phases (.clk(clk), .state(4'(state)), .enable(1'b1));
