module bank_model (
    input  logic        clk,
    input  logic        a_men,
    input  logic        a_wen,
    input  logic [8:0]  a_addr,
    input  logic [31:0] a_wdata,
    output logic [31:0] a_rdata,
    input  logic        b_men,
    input  logic        b_wen,
    input  logic [8:0]  b_addr,
    input  logic [31:0] b_wdata,
    output logic [31:0] b_rdata
);

    logic [31:0] memory [512];

    // request register beside the bank
    logic        a_men_q;
    logic        a_wen_q;
    logic [8:0]  a_addr_q;
    logic [31:0] a_wdata_q;
    logic        b_men_q;
    logic        b_wen_q;
    logic [8:0]  b_addr_q;
    logic [31:0] b_wdata_q;

    always_ff @(posedge clk) begin
        a_men_q <= a_men;
        a_wen_q <= a_wen;
        a_addr_q <= a_addr;
        a_wdata_q <= a_wdata;
        b_men_q <= b_men;
        b_wen_q <= b_wen;
        b_addr_q <= b_addr;
        b_wdata_q <= b_wdata;
    end

    // bank, then the read data register
    logic [31:0] a_dout;
    logic [31:0] b_dout;

    always_ff @(posedge clk) begin
        if (a_men_q && a_wen_q) begin
            memory[a_addr_q] <= a_wdata_q;
        end
        if (b_men_q && b_wen_q) begin
            memory[b_addr_q] <= b_wdata_q;
        end
        a_dout <= (a_men_q && !a_wen_q) ? memory[a_addr_q] : 'x;
        b_dout <= (b_men_q && !b_wen_q) ? memory[b_addr_q] : 'x;
        a_rdata <= a_dout;
        b_rdata <= b_dout;
    end

    same_address: assert property (@(posedge clk) !(a_men_q === 1'b1 && b_men_q === 1'b1 && (a_wen_q || b_wen_q) && a_addr_q == b_addr_q))
        else $error("bank_model: both ports on one address with a write");

endmodule
