// Channel partition testbench, checked against the model's vector files
`timescale 1ns/1ps

module corr_channel_tb;

    localparam int LAGS = neman_pkg::LAGS;
    localparam int CFG_DEPTH = 256;
    localparam int SMP_DEPTH = 1 << 18;
    localparam int EXP_DEPTH = 1 << 17;
    localparam int MAX_ERRORS = 30;

    // clock and reset
    real  period_ns = 8.695;
    logic clk = 1'b0;
    logic rst_n = 1'b1;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // partition ports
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
    logic        dft_ready = 1'b0;
    logic        dft_hdr;
    logic        dft_start;
    logic        dft_band;
    logic [4:0]  dft_lag;
    logic [2:0]  dft_bin;
    logic [15:0] dft_i;
    logic [15:0] dft_q;
    logic        sts_running;
    logic [3:0]  scan_out;

    corr_channel dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (4'b0),
        .scan_out     (scan_out),
        .smp_l1_valid (smp_l1_valid),
        .smp_l1_i     (smp_l1_i),
        .smp_l1_q     (smp_l1_q),
        .smp_l1_count (smp_l1_count),
        .smp_l1_apply (smp_l1_apply),
        .smp_l5_valid (smp_l5_valid),
        .smp_l5_i     (smp_l5_i),
        .smp_l5_q     (smp_l5_q),
        .smp_l5_count (smp_l5_count),
        .smp_l5_apply (smp_l5_apply),
        .smp_restart  (smp_restart),
        .ctl_valid    (ctl_valid),
        .ctl_we       (ctl_we),
        .ctl_addr     (ctl_addr),
        .ctl_wdata    (ctl_wdata),
        .ctl_rdata    (ctl_rdata),
        .dft_valid    (dft_valid),
        .dft_ready    (dft_ready),
        .dft_hdr      (dft_hdr),
        .dft_start    (dft_start),
        .dft_band     (dft_band),
        .dft_lag      (dft_lag),
        .dft_bin      (dft_bin),
        .dft_i        (dft_i),
        .dft_q        (dft_q),
        .sts_running  (sts_running)
    );

    // error reporting
    int errors = 0;

    function automatic void fail(string msg);
        errors++;
        if (errors <= MAX_ERRORS) $display("ERROR at %0.3f ns: %s", $realtime, msg);
    endfunction

    task automatic finish_run();
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", errors);
        $finish;
        wait (1'b0);
    endtask

    // pseudo-random source for dft_ready
    int unsigned rng = 32'h2545_F491;
    int unsigned ready_pct = 70;

    function automatic int unsigned rand32();
        rng ^= rng << 13;
        rng ^= rng >> 17;
        rng ^= rng << 5;
        return rng;
    endfunction

    // vector memories, preset to the end marker so a short file ends cleanly
    logic [39:0] cfg_mem [CFG_DEPTH];
    logic [63:0] smp_mem [SMP_DEPTH];
    logic [47:0] exp_mem [EXP_DEPTH];

    int exp_pos [2][$];
    int exp_next [2] = '{0, 0};
    int exp_total = 0;
    int beats_seen = 0;

    // register model of what was written
    localparam logic [31:0] REG_MASK [32] = '{
        32'h0000_0001, 32'h0000_03FF, 32'h0000_1FFF, 32'hFFFF_FFFF,
        32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h3FFF_3FFF,
        32'h0000_00FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0,
        32'h0, 32'h0, 32'h0, 32'h0,
        32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
        32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF,
        32'hFFFF_FFFF, 32'h0, 32'h0, 32'h0,
        32'h0, 32'h0, 32'h0, 32'h0
    };
    localparam logic [31:0] REG_RESET [32] = '{
        32'h0, 32'h0000_03FF, 32'h0000_1FFF, 32'h0,
        32'h0, 32'h1000_0000, 32'h4000_0000, 32'h27F6_0FFC,
        32'h0000_0054, 32'h0, 32'h0, 32'h0,
        32'h0, 32'h0, 32'h0, 32'h0,
        32'h0, 32'h0, 32'h0, 32'h0,
        32'h0, 32'h0, 32'h0, 32'h0,
        32'h0, 32'h0, 32'h0, 32'h0,
        32'h0, 32'h0, 32'h0, 32'h0
    };

    logic [31:0] written [32];
    bit          was_written [32] = '{default: 1'b0};
    bit          applied [2][3] = '{'{1'b0, 1'b0, 1'b0}, '{1'b0, 1'b0, 1'b0}};
    longint      l1_valid_count = 0;
    longint      l5_valid_count = 0;

    // control bus, one access per cycle
    // Inputs change on the falling edge. Verilator lets a nonblocking write made just after
    // a rising edge reach some flops at that same edge, so a netlist and the RTL would take
    // different cycles.
    task automatic ctl_write(input int r, input logic [31:0] data);
        @(negedge clk);
        ctl_valid <= 1'b1;
        ctl_we <= 1'b1;
        ctl_addr <= 5'(r);
        ctl_wdata <= data;
        @(negedge clk);
        ctl_valid <= 1'b0;
        ctl_we <= 1'b0;
    endtask

    task automatic ctl_read(input int r, output logic [31:0] data);
        logic [31:0] later;
        @(negedge clk);
        ctl_valid <= 1'b1;
        ctl_we <= 1'b0;
        ctl_addr <= 5'(r);
        @(negedge clk);
        ctl_valid <= 1'b0;
        repeat (3) @(posedge clk);
        data = ctl_rdata;
        repeat (2) @(posedge clk);
        later = ctl_rdata;
        if (later !== data) fail($sformatf("ctl_rdata of register %0d did not hold (0x%08h then 0x%08h)", r, data, later));
    endtask

    task automatic expect_ctl(input int r, input logic [31:0] value, input logic [31:0] mask, input string what);
        logic [31:0] data;
        ctl_read(r, data);
        if ((data & mask) !== (value & mask))
            fail($sformatf("%s: register %0d reads 0x%08h, expected 0x%08h", what, r, data & mask, value & mask));
    endtask

    // expected value of a configuration register once the stream has run
    function automatic logic [31:0] final_value(int r);
        int band;
        int kind;
        band = (r == 4 || r == 6) ? 1 : 0;
        kind = (r == 5 || r == 6) ? 1 : 2;
        if ((r >= 3 && r <= 6) && applied[band][kind] && was_written[16 + 3 * band + kind])
            return written[16 + 3 * band + kind];
        return written[r];
    endfunction

    // dft_ stream check; the directed checks keep their beats instead
    bit   directed = 1'b0;
    logic [43:0] directed_beats [$];
    bit   stream_active = 1'b0;
    int   active_band = -1;
    int   bins_left = 0;
    int   restart_quiet = 0;
    bit   prev_stall = 1'b0;
    logic [43:0] prev_beat = '0;

    always @(posedge clk) begin
        logic [43:0] beat;
        logic [47:0] expect_beat;
        int band;
        beat = {dft_valid, dft_hdr, dft_start, dft_band, dft_lag, dft_bin, dft_i, dft_q};
        if (restart_quiet > 0) restart_quiet--;

        if (rst_n && prev_stall && restart_quiet == 0) begin
            if (!dft_valid) fail("dft_valid fell before the beat was taken");
            else if (beat !== prev_beat) fail("dft_ beat changed while stalled");
        end
        prev_stall = rst_n && dft_valid && !dft_ready;
        prev_beat = beat;

        if (rst_n && dft_valid && dft_ready && directed) begin
            directed_beats.push_back(beat);
        end else if (rst_n && dft_valid && dft_ready) begin
            beats_seen++;
            band = int'(dft_band);
            if (!stream_active) fail("dft_ beat while the channel should be quiet");
            if (dft_hdr) begin
                if (bins_left != 0 && restart_quiet == 0)
                    fail($sformatf("band %0d header while band %0d still owes %0d bins", band, active_band, bins_left));
                active_band = band;
                bins_left = 8 * LAGS;
            end else begin
                if (bins_left == 0 || band != active_band)
                    fail($sformatf("band %0d bin beat outside its interval", band));
                else
                    bins_left--;
            end
            if (exp_next[band] >= exp_pos[band].size()) begin
                fail($sformatf("band %0d: beat beyond the %0d expected", band, exp_pos[band].size()));
            end else begin
                expect_beat = exp_mem[exp_pos[band][exp_next[band]]];
                if (dft_hdr !== expect_beat[42])
                    fail($sformatf("band %0d beat %0d: hdr %0b, expected %0b", band, exp_next[band], dft_hdr, expect_beat[42]));
                else if (dft_hdr) begin
                    if (dft_start !== expect_beat[41] || dft_i !== expect_beat[31:16] || dft_q !== expect_beat[15:0])
                        fail($sformatf("band %0d header %0d: start %0b epoch %04h%04h, expected start %0b epoch %04h%04h",
                                       band, exp_next[band], dft_start, dft_i, dft_q, expect_beat[41], expect_beat[31:16], expect_beat[15:0]));
                end else begin
                    if (dft_lag !== expect_beat[39:35] || dft_bin !== expect_beat[34:32]
                        || dft_i !== expect_beat[31:16] || dft_q !== expect_beat[15:0])
                        fail($sformatf("band %0d beat %0d: lag %0d bin %0d (%0d, %0d), expected lag %0d bin %0d (%0d, %0d)",
                                       band, exp_next[band], dft_lag, dft_bin, $signed(dft_i), $signed(dft_q),
                                       expect_beat[39:35], expect_beat[34:32], $signed(expect_beat[31:16]), $signed(expect_beat[15:0])));
                end
                exp_next[band]++;
            end
        end

        dft_ready <= (rand32() % 100) < ready_pct;
    end

    // vector files
    function automatic bit file_exists(string path);
        int fd;
        fd = $fopen(path, "r");
        if (fd == 0) return 1'b0;
        $fclose(fd);
        return 1'b1;
    endfunction

    task automatic load_vectors(input string name, output int n_cfg, output int n_smp);
        string base;
        base = {"tests/cases/channel_", name};
        for (int k = 0; k < CFG_DEPTH; k++) cfg_mem[k] = '1;
        for (int k = 0; k < SMP_DEPTH; k++) smp_mem[k] = '1;
        for (int k = 0; k < EXP_DEPTH; k++) exp_mem[k] = '1;
        n_cfg = -1;
        n_smp = -1;
        if (!file_exists({base, "_cfg.hex"}) || !file_exists({base, "_smp.hex"}) || !file_exists({base, "_exp.hex"})) begin
            fail($sformatf("vector files %s_{cfg,smp,exp}.hex not found", base));
            return;
        end
        $readmemh({base, "_cfg.hex"}, cfg_mem);
        $readmemh({base, "_smp.hex"}, smp_mem);
        $readmemh({base, "_exp.hex"}, exp_mem);

        for (int k = 0; k < CFG_DEPTH; k++) begin
            if (cfg_mem[k][39:32] == 8'hFF) begin
                n_cfg = k;
                break;
            end
        end
        for (int k = 0; k < SMP_DEPTH; k++) begin
            if (smp_mem[k] == '1) begin
                n_smp = k;
                break;
            end
        end
        for (int k = 0; k < EXP_DEPTH; k++) begin
            if (exp_mem[k] == '1) break;
            exp_pos[exp_mem[k][40]].push_back(k);
            exp_total++;
        end
        if (n_cfg < 1) fail("configuration file has no end marker or no entries");
        if (n_smp < 0) fail("sample file has no end marker");
        if (exp_total == 0 || exp_mem[exp_total] != '1) fail("expected-beat file is empty or has no end marker");
        if (n_cfg >= 1 && (cfg_mem[n_cfg - 1][39:32] != 8'h00 || cfg_mem[n_cfg - 1][0] != 1'b1))
            fail("the last configuration entry does not set run");
    endtask

    // sample stream, one word per cycle
    task automatic play_samples(input int n_smp);
        logic [63:0] word;
        for (int k = 0; k < n_smp; k++) begin
            @(negedge clk);
            word = smp_mem[k];
            smp_l1_valid <= word[0];
            smp_l1_i <= word[4:1];
            smp_l1_q <= word[8:5];
            smp_l1_count <= word[22:9];
            smp_l1_apply <= word[25:23];
            smp_l5_valid <= word[26];
            smp_l5_i <= word[30:27];
            smp_l5_q <= word[34:31];
            smp_l5_count <= word[50:35];
            smp_l5_apply <= word[53:51];
            smp_restart <= word[54];
            if (word[0]) begin
                l1_valid_count++;
                for (int kind = 0; kind < 3; kind++) if (word[23 + kind]) applied[0][kind] = 1'b1;
            end
            if (word[26]) begin
                l5_valid_count++;
                for (int kind = 0; kind < 3; kind++) if (word[51 + kind]) applied[1][kind] = 1'b1;
            end
            // a restart empties the output buffer, so stall and interleave checks pause for a moment
            if (word[54]) begin
                restart_quiet = 8;
                bins_left = 0;
            end
        end
        @(negedge clk);
        smp_l1_valid <= 1'b0;
        smp_l5_valid <= 1'b0;
        smp_l1_apply <= '0;
        smp_l5_apply <= '0;
        smp_restart <= 1'b0;
    endtask

    // directed checks
    localparam int L5_COUNT_MODULUS = 40920;
    localparam int INTERVAL_BEATS = 8 * LAGS + 1;

    task automatic release_channel();
        int waited;
        ctl_write(0, 32'h0);
        waited = 0;
        while (sts_running && waited < 4000) begin
            @(posedge clk);
            waited++;
        end
        if (sts_running) fail("sts_running still high 4000 cycles after release");
    endtask

    // L5 samples on consecutive cycles, L1 idle
    task automatic send_l5(input int count, input logic [3:0] i, input logic [3:0] q, input int first_count);
        for (int n = 0; n < count; n++) begin
            @(negedge clk);
            smp_l5_valid <= 1'b1;
            smp_l5_i <= i;
            smp_l5_q <= q;
            smp_l5_count <= 16'((first_count + n) % L5_COUNT_MODULUS);
        end
        @(negedge clk);
        smp_l5_valid <= 1'b0;
    endtask

    task automatic pulse_restart();
        @(negedge clk);
        smp_restart <= 1'b1;
        restart_quiet = 8;
        @(negedge clk);
        smp_restart <= 1'b0;
    endtask

    // A restart that lands while the last partial of an L5 interval is on its way to the SRAM
    // must drop the interval. Offsets 0 to 3 count cycles from that last sample to the restart.
    task automatic check_restart_at_last_dump();
        int length;
        length = LAGS + 8;
        watchdog_ns = $realtime + 200000.0 * period_ns;
        directed = 1'b1;
        ctl_write(7, {2'b00, 14'(length), 2'b00, 14'(length)});
        for (int offset = 0; offset < 4; offset++) begin
            release_channel();
            directed_beats.delete();
            ctl_write(0, 32'h1);
            repeat (4) @(posedge clk);
            send_l5(8 * length + LAGS - 1, 4'd3, 4'd2, 0);
            fork
                send_l5(1, 4'd3, 4'd2, 8 * length + LAGS - 1);
                begin
                    repeat (offset) @(negedge clk);
                    pulse_restart();
                end
            join
            for (int k = 0; k < 30 * INTERVAL_BEATS; k++) begin
                @(posedge clk);
                if (dft_valid) begin
                    fail($sformatf("restart %0d cycles after the last L5 sample of an interval: dft_valid rose", offset));
                    break;
                end
            end
        end
        release_channel();
        directed = 1'b0;
    endtask

    // The L5 code with its Neuman-Hoffman overlay repeats every 20 code periods (204,600 chips).
    // At a code rate of 2^31 - 1 that is 409,200 samples, exactly 25 intervals of 16,368, and
    // the millisecond count repeats too, so intervals 1 to 6 must come out again as 26 to 31.
    // Interval 0 is left out because its first sample is the only one whose chip does not
    // repeat (its phase is a whole chip). A wrong overlay wrap shows from code period 20 on.
    // The samples then go on until L5_SAMPLES has carried into bit 21 (2,097,152 samples).
    task automatic check_overlay_wrap();
        localparam int LENGTH = 2046;
        localparam int REPEAT = 25;
        localparam int INTERVALS = 32;
        localparam int COUNTED = (1 << 21) + 48;
        int total;
        int extra_samples;
        int waited;
        int first;
        int second;
        directed = 1'b1;
        release_channel();
        ctl_write(4, 32'h0);
        ctl_write(6, 32'h7FFF_FFFF);
        ctl_write(7, {2'b00, 14'(LENGTH), 2'b00, 14'(LAGS + 8)});
        ctl_write(8, 32'h0000_0030);
        directed_beats.delete();
        ctl_write(0, 32'h1);
        repeat (4) @(posedge clk);
        total = 8 * LENGTH * INTERVALS + LAGS;
        extra_samples = COUNTED - total;
        watchdog_ns = $realtime + (real'(total + extra_samples) + 100000.0) * period_ns;
        send_l5(total, 4'd5, 4'hD, 0);
        waited = 0;
        while (directed_beats.size() < INTERVALS * INTERVAL_BEATS && waited < 20000) begin
            @(posedge clk);
            waited++;
        end
        if (directed_beats.size() != INTERVALS * INTERVAL_BEATS) begin
            fail($sformatf("overlay wrap: %0d L5 beats, expected %0d", directed_beats.size(), INTERVALS * INTERVAL_BEATS));
        end else begin
            for (int j = 1; j + REPEAT < INTERVALS; j++) begin
                for (int b = 0; b < INTERVAL_BEATS; b++) begin
                    first = j * INTERVAL_BEATS + b;
                    second = (j + REPEAT) * INTERVAL_BEATS + b;
                    if (directed_beats[second] !== directed_beats[first] || directed_beats[first][40] !== 1'b1) begin
                        fail($sformatf("overlay wrap: interval %0d beat %0d is %011h, interval %0d gave %011h",
                                       j + REPEAT, b, directed_beats[second], j, directed_beats[first]));
                        break;
                    end
                end
            end
        end

        // sample count past bit 21
        send_l5(extra_samples, 4'd5, 4'hD, total);
        expect_ctl(24, 32'(COUNTED), '1, "L5_SAMPLES after the overlay check");
        release_channel();
        directed = 1'b0;
    endtask

    // watchdog
    real watchdog_ns = 5.0e6;

    initial begin
        while ($realtime < watchdog_ns) #1000.0;
        fail("watchdog expired");
        finish_run();
    end

    initial begin : main
        string case_name;
        int n_cfg;
        int n_smp;
        int unsigned seed;
        int waited;

        case_name = "basic";
        seed = 1;
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("ready_pct=%d", ready_pct));
        rng = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
        if (rng == 0) rng = 1;
        for (int r = 0; r < 32; r++) written[r] = REG_RESET[r];

        load_vectors(case_name, n_cfg, n_smp);
        if (n_cfg < 1 || n_smp < 0 || exp_total == 0) finish_run();
        watchdog_ns = (real'(n_smp) + 20.0 * real'(exp_total) + 50000.0) * period_ns;
        $display("case %s: %0d writes, %0d sample cycles, %0d beats expected (%0d L1, %0d L5)",
                 case_name, n_cfg, n_smp, exp_total, exp_pos[0].size(), exp_pos[1].size());

        // The flops start from whatever the simulator gave them, and the reset falls before the
        // first clock edge, so the outputs must clear from the reset alone.
        #(period_ns * 0.1);
        rst_n = 1'b0;
        #(period_ns * 0.1);
        if (dft_valid !== 1'b0) fail("dft_valid not cleared by the reset alone");
        if (sts_running !== 1'b0) fail("sts_running not cleared by the reset alone");
        repeat (12) @(negedge clk);
        rst_n <= 1'b1;
        repeat (4) @(posedge clk);
        if (dft_valid !== 1'b0) fail("dft_valid set after reset");
        if (sts_running !== 1'b0) fail("sts_running set after reset");

        // reset values
        for (int r = 0; r < 32; r++) expect_ctl(r, REG_RESET[r], '1, "reset value");

        // writes leave the last read on ctl_rdata
        expect_ctl(6, REG_RESET[6], '1, "reset value");
        ctl_write(1, REG_RESET[1]);
        ctl_write(2, REG_RESET[2]);
        repeat (3) @(posedge clk);
        if (ctl_rdata !== REG_RESET[6]) fail($sformatf("ctl_rdata 0x%08h after two writes, expected the last read's 0x%08h", ctl_rdata, REG_RESET[6]));

        // configuration, run last
        for (int k = 0; k < n_cfg - 1; k++) begin
            int r;
            r = int'(cfg_mem[k][36:32]);
            ctl_write(r, cfg_mem[k][31:0]);
            written[r] = cfg_mem[k][31:0];
            was_written[r] = 1'b1;
        end
        for (int r = 1; r < 32; r++) begin
            if (was_written[r] && REG_MASK[r] != 0)
                expect_ctl(r, written[r], REG_MASK[r], "configuration read back");
        end
        ctl_write(0, cfg_mem[n_cfg - 1][31:0]);
        stream_active = 1'b1;
        repeat (4) @(posedge clk);
        expect_ctl(0, 32'h1, 32'h1, "run after the write");
        if (sts_running !== 1'b1) fail("sts_running low with run set");

        // samples, then drain the expected beats
        play_samples(n_smp);
        waited = 0;
        while ((exp_next[0] < exp_pos[0].size() || exp_next[1] < exp_pos[1].size()) && waited < 20 * exp_total + 20000) begin
            @(posedge clk);
            waited++;
        end
        if (exp_next[0] < exp_pos[0].size() || exp_next[1] < exp_pos[1].size())
            fail($sformatf("stream ended short: L1 %0d of %0d beats, L5 %0d of %0d",
                           exp_next[0], exp_pos[0].size(), exp_next[1], exp_pos[1].size()));
        repeat (500) @(posedge clk);

        // counters
        expect_ctl(23, 32'(l1_valid_count), '1, "L1_SAMPLES");
        expect_ctl(24, 32'(l5_valid_count), '1, "L5_SAMPLES");

        // release
        ctl_write(0, 32'h0);
        repeat (4) @(posedge clk);
        stream_active = 1'b0;
        waited = 0;
        while (sts_running && waited < 2000) begin
            @(posedge clk);
            waited++;
        end
        if (sts_running) fail("sts_running still high 2000 cycles after run was cleared");
        repeat (50) @(posedge clk);
        if (dft_valid) fail("dft_valid set after release");
        expect_ctl(0, 32'h0, 32'h1, "run after release");

        // configuration survives release
        for (int r = 1; r <= 8; r++) expect_ctl(r, final_value(r), REG_MASK[r], "configuration after release");

        $display("beats checked: %0d of %0d", beats_seen, exp_total);

        // directed checks, once the vectors have passed
        if (errors == 0 && case_name == "restart") check_restart_at_last_dump();
        if (errors == 0 && case_name == "basic") check_overlay_wrap();
        finish_run();
    end

endmodule
