module pt_source #(
    parameter int CREDITS = 6
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         enable,
    input  logic [6:0]   send_percent,
    output logic         valid,
    output logic [127:0] data,
    input  logic         credit,
    output int           sent,
    output int           credits,
    output int           errors
);

    int holdoff;
    int unsigned sequence_number;

    initial begin
        valid = 1'b0;
        data = '0;
        sent = 0;
        credits = CREDITS;
        errors = 0;
        holdoff = 3;
        sequence_number = 0;
    end

    // the credit counter follows the fabric reset pin, and nothing is driven
    // until the third rising edge after the pin rises
    always @(negedge clk) begin
        if (!rst_n) begin
            valid = 1'b0;
            credits = CREDITS;
            holdoff = 3;
            sent = 0;
        end else begin
            if (credit) begin
                credits++;
                if (credits > CREDITS) begin
                    errors++;
                    $display("ERROR %0t pt_source: credit returned beyond %0d", $time, CREDITS);
                end
            end
            if (holdoff > 0) begin
                valid = 1'b0;
            end else if (enable && credits > 0 && $urandom_range(99) < send_percent) begin
                valid = 1'b1;
                data = {sequence_number, $urandom, $urandom, $urandom};
                sequence_number++;
                credits--;
                sent++;
            end else begin
                valid = 1'b0;
                data = {$urandom, $urandom, $urandom, $urandom};
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            holdoff = 3;
        end else if (holdoff > 0) begin
            holdoff--;
        end
    end

endmodule
