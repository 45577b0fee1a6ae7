`timescale 1ns/1ps
module power_trace;
    string file;

    initial begin
        if ($value$plusargs("vcd=%s", file)) begin
            $dumpfile(file);
            $dumpvars(0, tof_ranging_tb.dut);
        end
    end
endmodule

bind tof_ranging_tb power_trace u_power_trace();
