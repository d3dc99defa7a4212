// bound into the bench by the netlist activity build only; the nets of the
// flat netlist sit at the first level below the design, and the cell models'
// own nets below them are left out
module power_trace_nets;
    string path;

    initial begin
        if ($value$plusargs("saif=%s", path)) begin
            $dumpfile(path);
            $dumpvars(1, frangipani_drx_tb.dut);
        end
    end
endmodule

bind frangipani_drx_tb power_trace_nets u_power_trace_nets ();
