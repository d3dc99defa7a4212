module drx_sync_scale (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        search,
    input  logic        start,
    input  logic [16:0] distance,
    output logic        done,
    output logic [25:0] scale
);

    // u = distance * 2^24 / 92,160 = distance * 2^13 / 45, one quotient bit a cycle
    localparam logic [6:0] DIVISOR = 7'd45;

    logic [29:0] work;
    logic [5:0]  remainder;
    logic [4:0]  count;
    logic        busy;
    logic        last;
    logic        carry;
    logic [12:0] low;
    logic [12:0] high;
    logic        finish;

    logic [6:0] trial;
    logic       fits;

    assign trial = {remainder, work[29]};
    assign fits = trial >= DIVISOR;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            work <= '0;
            remainder <= '0;
            count <= '0;
            busy <= 1'b0;
            last <= 1'b0;
            carry <= 1'b0;
            low <= '0;
            high <= '0;
            finish <= 1'b0;
            done <= 1'b0;
            scale <= '0;
        end else begin
            last <= 1'b0;
            finish <= 1'b0;
            done <= 1'b0;
            if (start) begin
                work <= {distance, 13'd0};
                remainder <= '0;
                count <= 5'd29;
                busy <= 1'b1;
            end else if (busy) begin
                remainder <= fits ? 6'(trial - DIVISOR) : trial[5:0];
                work <= {work[28:0], fits};
                count <= count - 5'd1;
                if (count == 5'd0) begin
                    busy <= 1'b0;
                    last <= 1'b1;
                end
            end

            // a pairing in flight is dropped when search falls
            if (!search) begin
                busy <= 1'b0;
            end

            // the divisor is odd, so a remainder never lies exactly half way
            // the rounding carry crosses the word in two halves, one a cycle
            if (last) begin
                {carry, low} <= 14'(work[12:0]) + 14'(remainder >= 6'd23);
                high <= work[25:13];
                finish <= 1'b1;
            end
            if (finish) begin
                scale <= {high + 13'(carry), low};
                done <= 1'b1;
            end
        end
    end

endmodule
