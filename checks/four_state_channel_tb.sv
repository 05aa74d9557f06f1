// Four-state reset simulation of corr_channel alone (Icarus), on a free-running clock
`timescale 1ns/1ps

module four_state_channel_tb;

    localparam real CLK_NS = 8.695;
    localparam real RESET_NS = 250.0;
    localparam int WATCH_CYCLES = 200;
    localparam int REPORT_LIMIT = 20;

    logic        clk = 1'b0;
    logic        rst_n = 1'bx;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [3:0]  scan_in = '0;
    logic [3:0]  scan_out;
    logic        smp_l1_valid = 1'b0;
    logic [3:0]  smp_l1_i = '0;
    logic [3:0]  smp_l1_q = '0;
    logic [13:0] smp_l1_count = '0;
    logic [2:0]  smp_l1_apply = '0;
    logic        smp_l5_valid = 1'b0;
    logic [3:0]  smp_l5_i = '0;
    logic [3:0]  smp_l5_q = '0;
    logic [15:0] smp_l5_count = '0;
    logic [2:0]  smp_l5_apply = '0;
    logic        smp_restart = 1'b0;
    logic        ctl_valid = 1'b0;
    logic        ctl_we = 1'b0;
    logic [4:0]  ctl_addr = '0;
    logic [31:0] ctl_wdata = '0;
    logic [31:0] ctl_rdata;
    logic        dft_valid;
    logic        dft_ready = 1'b1;
    logic        dft_hdr;
    logic        dft_start;
    logic        dft_band;
    logic [4:0]  dft_lag;
    logic [2:0]  dft_bin;
    logic [15:0] dft_i;
    logic [15:0] dft_q;
    logic        sts_running;

    corr_channel dut (.*);

    initial begin
        #2.1;
        forever #(CLK_NS / 2.0) clk = ~clk;
    end

    // samples at about the front end's rates (one L1 in 7 cycles, one L5 in 3)
    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        smp_l1_valid <= (cycle % 7 == 0);
        smp_l5_valid <= (cycle % 3 == 0);
        if (cycle % 7 == 0) begin
            smp_l1_i <= smp_l1_i + 4'd3;
            smp_l1_q <= smp_l1_q - 4'd1;
            smp_l1_count <= smp_l1_count + 14'd1;
        end
        if (cycle % 3 == 0) begin
            smp_l5_i <= smp_l5_i - 4'd5;
            smp_l5_q <= smp_l5_q + 4'd7;
            smp_l5_count <= smp_l5_count + 16'd1;
        end
    end

    // checks
    bit     watching = 1'b0;
    int     samples = 0;
    int     unknown = 0;
    int     unknown_before = 0;
    int     reads = 0;
    string  phase = "power-up";

    task automatic judge(input string name, input logic [31:0] value, input bit unknown_now);
        if (unknown_now) begin
            unknown++;
            if (unknown <= REPORT_LIMIT) begin
                $display("UNKNOWN %s = %h at %0.3f ns (%s)", name, value, $realtime, phase);
            end
        end
    endtask

    function automatic int count_unknown();
        return int'($isunknown(dft_valid)) + int'($isunknown(dft_hdr)) + int'($isunknown(dft_start))
             + int'($isunknown(sts_running)) + int'($isunknown(scan_out));
    endfunction

    always @(negedge clk) begin
        if (watching) begin
            samples++;
            judge("dft_valid", 32'(dft_valid), $isunknown(dft_valid));
            judge("dft_hdr", 32'(dft_hdr), $isunknown(dft_hdr));
            judge("dft_start", 32'(dft_start), $isunknown(dft_start));
            judge("sts_running", 32'(sts_running), $isunknown(sts_running));
            judge("scan_out", 32'(scan_out), $isunknown(scan_out));
            if (dft_valid === 1'b1) begin
                judge("dft_band", 32'(dft_band), $isunknown(dft_band));
                judge("dft_lag", 32'(dft_lag), $isunknown(dft_lag));
                judge("dft_bin", 32'(dft_bin), $isunknown(dft_bin));
                judge("dft_i", 32'(dft_i), $isunknown(dft_i));
                judge("dft_q", 32'(dft_q), $isunknown(dft_q));
            end
        end
    end

    // ctl_ accesses, one cycle each; read data comes two cycles later
    task automatic write_register(input logic [4:0] addr, input logic [31:0] data);
        @(posedge clk);
        ctl_valid <= 1'b1;
        ctl_we <= 1'b1;
        ctl_addr <= addr;
        ctl_wdata <= data;
        @(posedge clk);
        ctl_valid <= 1'b0;
        ctl_we <= 1'b0;
    endtask

    task automatic read_register(input logic [4:0] addr, input string name);
        @(posedge clk);
        ctl_valid <= 1'b1;
        ctl_we <= 1'b0;
        ctl_addr <= addr;
        @(posedge clk);
        ctl_valid <= 1'b0;
        repeat (2) @(posedge clk);
        #1;
        judge({"ctl_rdata of ", name}, ctl_rdata, $isunknown(ctl_rdata));
        reads++;
        $display("READ %0d %s = %h", addr, name, ctl_rdata);
    endtask

    task automatic watch(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    initial begin
        // the reset from the start, with the clock running
        #0.4;
        unknown_before = count_unknown();
        #0.1;
        rst_n = 1'b0;
        #RESET_NS;
        rst_n = 1'b1;
        watching = 1'b1;
        phase = "after reset";
        watch(WATCH_CYCLES);

        // running, stopped again, then reset while running
        phase = "run";
        write_register(5'd0, 32'd1);
        watch(WATCH_CYCLES);
        read_register(5'd0, "RUN");
        read_register(5'd23, "L1_SAMPLES");
        read_register(5'd24, "L5_SAMPLES");
        phase = "stop";
        write_register(5'd0, 32'd0);
        watch(WATCH_CYCLES);
        read_register(5'd0, "RUN");
        phase = "reset while running";
        write_register(5'd0, 32'd1);
        watch(50);
        rst_n = 1'b0;
        #RESET_NS;
        rst_n = 1'b1;
        watch(WATCH_CYCLES);

        $display("FOUR_STATE channel unknown_before_reset=%0d", unknown_before);
        $display("FOUR_STATE channel samples=%0d unknown=%0d reads=%0d of 4", samples, unknown, reads);
        if (unknown == 0 && reads == 4 && samples > 0 && unknown_before > 0) begin
            $display("FOUR_STATE channel PASS");
        end else begin
            $display("FOUR_STATE channel FAIL");
        end
        $finish;
    end

endmodule
