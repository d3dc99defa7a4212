module drx_sync_fit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [13:0] left,
    input  logic [13:0] centre,
    input  logic [13:0] right,
    input  logic [12:0] index,
    output logic        done,
    output logic [16:0] pos
);

    localparam logic [16:0] MODULUS = 17'd98304;

    // operands
    logic        negative;
    logic [14:0] denominator;
    logic [16:0] base;

    logic signed [17:0] difference;
    logic [16:0]        magnitude;

    assign difference = (18'(right) - 18'(left)) <<< 3;
    assign magnitude = difference[17] ? 17'(-difference) : 17'(difference);

    // quotient is at most 8, so four restoring steps are enough
    logic [16:0] remainder;
    logic [3:0]  quotient;
    logic [2:0]  step;
    logic        busy;
    logic        rounding;

    logic [17:0] trial;
    logic        fits;

    assign fits = 18'(remainder) >= trial;

    logic        up;
    logic [4:0]  offset;
    logic signed [18:0] sum;

    assign up = ({remainder, 1'b0} > 18'(denominator)) || (({remainder, 1'b0} == 18'(denominator)) && quotient[0]);
    assign offset = 5'(quotient) + 5'(up);
    assign sum = negative ? 19'(base) - 19'(offset) : 19'(base) + 19'(offset);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            negative <= 1'b0;
            denominator <= '0;
            base <= '0;
            remainder <= '0;
            quotient <= '0;
            step <= '0;
            trial <= '0;
            busy <= 1'b0;
            rounding <= 1'b0;
            done <= 1'b0;
            pos <= '0;
        end else begin
            done <= 1'b0;
            rounding <= 1'b0;

            if (start) begin
                remainder <= magnitude;
                negative <= difference[17];
                denominator <= 15'({centre, 1'b0}) - 15'(left) - 15'(right);
                trial <= {3'd0, 15'({centre, 1'b0}) - 15'(left) - 15'(right)} << 3;
                base <= {index, 4'd0};
                quotient <= '0;
                step <= 3'd3;
                busy <= 1'b1;
            end else if (busy) begin
                if (fits) begin
                    remainder <= remainder - 17'(trial);
                end
                quotient[step[1:0]] <= fits;
                step <= step - 3'd1;
                trial <= trial >> 1;
                if (step == 3'd0) begin
                    busy <= 1'b0;
                    rounding <= 1'b1;
                end
            end

            // 16 x 6,143 + 8 stays below the modulus, so only a negative sum wraps
            if (rounding) begin
                done <= 1'b1;
                pos <= (sum < 0) ? 17'(sum + 19'(MODULUS)) : 17'(sum);
            end
        end
    end

endmodule
