module drx_fft_coarse (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable = 1'b0,
    input  logic        start,
    input  logic [16:0] distance,
    input  logic [15:0] carrier,
    output logic        done,
    output logic [31:0] coarse,
    output logic [21:0] turn
);

    // round(2^37 / 5625), so that coarse = rhe(P * CONSTANT, 22)
    localparam logic [24:0] CONSTANT = 25'd24433592;
    localparam logic [17:0] NOMINAL = 18'd92160;
    // round(0.6 * 2^22), so that turn = rhe(coarse * TURN_CONSTANT, 22); the
    // block turn takes it times 1,024, so only its low 22 bits are kept
    localparam logic [24:0] TURN_CONSTANT = 25'd2516582;

    logic               busy;
    logic               finish;
    logic               second;
    logic               launch;
    logic [5:0]         count;
    logic signed [59:0] multiplicand;
    logic [24:0]        multiplier;
    logic signed [59:0] accumulator;
    logic signed [59:0] partial;
    logic signed [17:0] difference;

    assign difference = NOMINAL - {1'b0, distance};
    assign partial = multiplier[0] ? accumulator + multiplicand : accumulator;

    // shift and add, carrier bits first, then the constant; the second
    // product takes the rounded coarse step by the turn constant
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            finish <= 1'b0;
            second <= 1'b0;
        end else begin
            finish <= 1'b0;
            if (start) begin
                busy <= 1'b1;
                second <= 1'b0;
            end else if (launch) begin
                busy <= 1'b1;
                second <= 1'b1;
            end else if (busy && count == (second ? 6'd24 : 6'd40)) begin
                busy <= 1'b0;
                finish <= 1'b1;
            end
        end
    end

    logic work_clk;

    cg_icg u_cg_work (
        .clk         (clk),
        .enable      (start || launch || busy),
        .test_enable (test_enable),
        .gclk        (work_clk)
    );

    always_ff @(posedge work_clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
            multiplicand <= '0;
            multiplier <= '0;
            accumulator <= '0;
        end else if (start) begin
            count <= '0;
            multiplicand <= 60'(difference);
            multiplier <= {9'd0, carrier};
            accumulator <= '0;
        end else if (launch) begin
            count <= '0;
            multiplicand <= 60'($signed(coarse));
            multiplier <= TURN_CONSTANT;
            accumulator <= '0;
        end else begin
            count <= count + 6'd1;
            if (!second && count == 6'd15) begin
                multiplicand <= partial;
                multiplier <= CONSTANT;
                accumulator <= '0;
            end else begin
                multiplicand <= multiplicand <<< 1;
                multiplier <= multiplier >> 1;
                accumulator <= partial;
            end
        end
    end

    // round half to even by 2^22, keep 32 bits
    // the rounding carry crosses the word in two halves, one a cycle
    logic [31:0] quotient;
    logic        round_up;
    logic        carry;
    logic [15:0] low;
    logic [15:0] high;
    logic        settle;

    assign quotient = accumulator[53:22];
    assign round_up = accumulator[21] & ((|accumulator[20:0]) | accumulator[22]);

    logic round_clk;
    logic result_clk;

    cg_icg u_cg_round (
        .clk         (clk),
        .enable      (finish),
        .test_enable (test_enable),
        .gclk        (round_clk)
    );

    cg_icg u_cg_result (
        .clk         (clk),
        .enable      (settle && !second),
        .test_enable (test_enable),
        .gclk        (result_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= 1'b0;
            launch <= 1'b0;
            done <= 1'b0;
        end else begin
            settle <= finish;
            launch <= settle && !second;
            done <= settle && second;
        end
    end

    always_ff @(posedge round_clk or negedge rst_n) begin
        if (!rst_n) begin
            carry <= 1'b0;
            low <= '0;
            high <= '0;
        end else begin
            {carry, low} <= 17'(quotient[15:0]) + 17'(round_up);
            high <= quotient[31:16];
        end
    end

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            coarse <= '0;
        end else begin
            coarse <= {high + 16'(carry), low};
        end
    end

    logic turn_clk;

    cg_icg u_cg_turn (
        .clk         (clk),
        .enable      (settle && second),
        .test_enable (test_enable),
        .gclk        (turn_clk)
    );

    always_ff @(posedge turn_clk or negedge rst_n) begin
        if (!rst_n) begin
            turn <= '0;
        end else begin
            turn <= {6'(high + 16'(carry)), low};
        end
    end

endmodule
