module rst_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic stage1;
    logic stage2;

    // the pin is sampled as data, so the domain's reset both asserts and
    // releases on a clock edge and reaches other domains only through timed paths
    always_ff @(posedge clk) begin
        stage1 <= rst_in_n;
        stage2 <= stage1;
    end

    // test mode hands the pin straight to the flops so scan controls reset
    assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
