// The locked bench under a wrapper that records the activity of every net
// of the netlist in SAIF, since the bench itself writes no files.
module power_tb;

    tof_ranging_tb bench ();

    string saif_path;

    initial begin
        if (!$value$plusargs("saif=%s", saif_path)) begin
            $fatal(1, "power_tb: +saif=PATH is required");
        end
        $dumpfile(saif_path);
        $dumpvars(0, power_tb.bench.dut);
    end

endmodule
