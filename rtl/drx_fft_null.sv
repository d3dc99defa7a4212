module drx_fft_null (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable = 1'b0,
    input  logic        clear,
    input  logic        valid,
    input  logic        first,
    input  logic        last,
    input  logic        pass_end,
    input  logic [31:0] sample_a,
    input  logic [31:0] sample_b,
    output logic [44:0] energy,
    output logic        done
);

    // fold accumulators
    logic signed [19:0] fold_a_re;
    logic signed [19:0] fold_a_im;
    logic signed [19:0] fold_b_re;
    logic signed [19:0] fold_b_im;
    logic signed [19:0] next_a_re;
    logic signed [19:0] next_a_im;
    logic signed [19:0] next_b_re;
    logic signed [19:0] next_b_im;

    assign next_a_re = (first ? 20'sd0 : fold_a_re) + 20'($signed(sample_a[31:16]));
    assign next_a_im = (first ? 20'sd0 : fold_a_im) + 20'($signed(sample_a[15:0]));
    assign next_b_re = (first ? 20'sd0 : fold_b_re) + 20'($signed(sample_b[31:16]));
    assign next_b_im = (first ? 20'sd0 : fold_b_im) + 20'($signed(sample_b[15:0]));

    logic fold_clk;

    cg_icg u_cg_fold (
        .clk         (clk),
        .enable      (valid),
        .test_enable (test_enable),
        .gclk        (fold_clk)
    );

    always_ff @(posedge fold_clk or negedge rst_n) begin
        if (!rst_n) begin
            fold_a_re <= '0;
            fold_a_im <= '0;
            fold_b_re <= '0;
            fold_b_im <= '0;
        end else begin
            fold_a_re <= next_a_re;
            fold_a_im <= next_a_im;
            fold_b_re <= next_b_re;
            fold_b_im <= next_b_im;
        end
    end

    // completed pair, squared one half a cycle
    logic [79:0] held;
    logic [3:0]  square_valid;
    logic [3:0]  square_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= '0;
            square_valid <= '0;
            square_end <= '0;
        end else if (valid && last) begin
            held <= {next_a_re, next_a_im, next_b_re, next_b_im};
            square_valid <= 4'b1111;
            square_end <= {3'b000, pass_end};
        end else begin
            held <= {held[59:0], 20'd0};
            square_valid <= {square_valid[2:0], 1'b0};
            square_end <= {square_end[2:0], 1'b0};
        end
    end

    logic signed [19:0] operand;
    logic               operand_valid;
    logic               operand_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand <= '0;
            operand_valid <= 1'b0;
            operand_end <= 1'b0;
        end else begin
            operand <= held[79:60];
            operand_valid <= square_valid[3];
            operand_end <= square_end[3];
        end
    end

    logic [38:0] square;
    logic        square_q_valid;
    logic        square_q_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square <= '0;
            square_q_valid <= 1'b0;
            square_q_end <= 1'b0;
        end else begin
            square <= 39'(operand * operand);
            square_q_valid <= operand_valid;
            square_q_end <= operand_end;
        end
    end

    // energy of the pass, in two halves with the carry between them a cycle late
    logic [22:0] energy_low;
    logic [21:0] energy_high;
    logic        carry;
    logic [15:0] square_high;
    logic        settle;

    assign square_high = square_q_valid ? square[38:23] : 16'd0;
    assign energy = {energy_high, energy_low};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            energy_low <= '0;
            energy_high <= '0;
            carry <= 1'b0;
            settle <= 1'b0;
            done <= 1'b0;
        end else begin
            if (clear) begin
                energy_low <= '0;
                energy_high <= '0;
                carry <= 1'b0;
            end else begin
                if (square_q_valid) begin
                    {carry, energy_low} <= 24'(energy_low) + 24'(square[22:0]);
                end else begin
                    carry <= 1'b0;
                end
                energy_high <= energy_high + 22'(square_high) + 22'(carry);
            end
            settle <= square_q_valid & square_q_end;
            done <= settle;
        end
    end

endmodule
