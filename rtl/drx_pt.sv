module drx_pt (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [127:0] pt_data_i,
    input  logic         pt_valid_i,
    output logic         pt_credit_o,
    output logic [127:0] pt_data_o,
    output logic         pt_valid_o,
    input  logic         pt_credit_i
);

    logic [127:0] data_west;
    logic         valid_west;
    logic [127:0] data_east;
    logic         valid_east;
    logic         credit_east;
    logic         credit_west;

    // word path, west stage then east stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_west  <= '0;
            valid_west <= 1'b0;
            data_east  <= '0;
            valid_east <= 1'b0;
        end else begin
            data_west  <= pt_data_i;
            valid_west <= pt_valid_i;
            data_east  <= data_west;
            valid_east <= valid_west;
        end
    end

    // credit path, east stage then west stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_east <= 1'b0;
            credit_west <= 1'b0;
        end else begin
            credit_east <= pt_credit_i;
            credit_west <= credit_east;
        end
    end

    assign pt_data_o   = data_east;
    assign pt_valid_o  = valid_east;
    assign pt_credit_o = credit_west;

endmodule
