module pt_sink #(
    parameter int DEPTH = 6
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [6:0]   drain_percent,
    input  logic         valid,
    input  logic [127:0] data,
    output logic         credit,
    output int           received,
    output int           level,
    output int           errors
);

    int holdoff;
    int unsigned expected;
    bit synced;
    logic [127:0] queue[$];

    initial begin
        credit = 1'b0;
        received = 0;
        level = 0;
        errors = 0;
        holdoff = 3;
        synced = 1'b0;
    end

    // after a reset the first word sets the expected sequence, and every
    // word after it must follow without a gap or a repeat
    always @(negedge clk) begin
        if (!rst_n) begin
            credit = 1'b0;
            queue.delete();
            level = 0;
            received = 0;
            holdoff = 3;
            synced = 1'b0;
        end else begin
            if (valid) begin
                if (synced && data[127:96] != expected) begin
                    errors++;
                    $display("ERROR %0t pt_sink: word %0d arrived, %0d expected",
                             $time, data[127:96], expected);
                end
                expected = data[127:96] + 1;
                synced = 1'b1;
                received++;
                if (queue.size() >= DEPTH) begin
                    errors++;
                    $display("ERROR %0t pt_sink: word arrived without a credit", $time);
                end else begin
                    queue.push_back(data);
                end
            end
            credit = 1'b0;
            if (holdoff == 0 && queue.size() > 0 && $urandom_range(99) < drain_percent) begin
                void'(queue.pop_front());
                credit = 1'b1;
            end
            level = queue.size();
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
