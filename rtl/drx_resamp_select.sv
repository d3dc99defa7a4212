(* keep_hierarchy *)
module drx_resamp_select (
    input  logic carry,
    input  logic enable,
    output logic select
);

    assign select = carry & enable;

endmodule
