module drx_resamp_adder (
    input  logic [39:0] a,
    input  logic [39:0] b,
    output logic [39:0] sum,
    output logic        carry
);

    localparam int WIDTH = 40;
    localparam int LEVELS = 6;

    logic [LEVELS:0][WIDTH-1:0] group_generate;
    logic [LEVELS:0][WIDTH-1:0] group_propagate;

    assign group_generate[0] = a & b;
    assign group_propagate[0] = a ^ b;

    // kogge-stone prefix tree
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int SPAN = 1 << level;
        for (genvar position = 0; position < WIDTH; position++) begin : g_position
            if (position >= SPAN) begin : g_merge
                assign group_generate[level+1][position] = group_generate[level][position] | (group_propagate[level][position] & group_generate[level][position-SPAN]);
                assign group_propagate[level+1][position] = group_propagate[level][position] & group_propagate[level][position-SPAN];
            end else begin : g_pass
                assign group_generate[level+1][position] = group_generate[level][position];
                assign group_propagate[level+1][position] = group_propagate[level][position];
            end
        end
    end

    assign sum = group_propagate[0] ^ {group_generate[LEVELS][WIDTH-2:0], 1'b0};
    assign carry = group_generate[LEVELS][WIDTH-1];

endmodule
