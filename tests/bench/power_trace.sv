// bound into the bench by make power-activity only, so that the sign-off
// bench itself never writes a trace
module power_trace;
    string path;

    initial begin
        if ($value$plusargs("saif=%s", path)) begin
            $dumpfile(path);
            $dumpvars(0, frangipani_drx_tb.dut);
        end
    end
endmodule

bind frangipani_drx_tb power_trace u_power_trace ();
