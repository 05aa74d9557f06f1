// The top testbench with the design's activity saved from time 0 up to +trace_ns
module power_trace;

    neman_corr_tb bench ();

    real   stop_ns = 0.0;
    string file = "activity.saif";

    initial begin
        if (!$value$plusargs("trace_ns=%f", stop_ns) || !$value$plusargs("trace_file=%s", file)) begin
            $display("POWER_TRACE ERROR: +trace_ns and +trace_file are required");
            $finish;
        end
        $dumpfile(file);
        $dumpvars(0, bench.dut);
        #(stop_ns);
        $dumpflush;
        $display("POWER_TRACE saved %s at %0.1f ns", file, $realtime);
        $finish;
    end

endmodule
