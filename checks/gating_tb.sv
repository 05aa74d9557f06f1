// Directed test of the maps and estimator gates, with checks/gating_channel.sv for the channels
`timescale 1ns/1ps

module gating_tb;

    localparam int LAGS = neman_pkg::LAGS;
    localparam int BEATS = 1 + 8 * LAGS;
    localparam int MAP_WORDS = 1 + 16 * LAGS;
    localparam real CORE_NS = 8.695;
    localparam real L1_NS = 61.094;
    localparam real L5_NS = 24.437;
    localparam real HOST_NS = 20.0;
    localparam real RESET_NS = 500.0;
    localparam int ACK_TIMEOUT = 400;
    localparam int WATCHDOG = 60000;

    // cycles from u_ch0's last beat to the end of its map, and from an aiding word to its write
    localparam int DONE_LIMIT = 40;
    localparam int AID_LIMIT = 8;

    // beats of an interval raised as the maps enable falls, in the PR-1 runs
    localparam int FALL_BEATS = 24;

    logic        core_clk = 1'b0;
    logic        l1_clk = 1'b0;
    logic        l5_clk = 1'b0;
    logic        host_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        l1_rst_n = 1'b0;
    logic        l5_rst_n = 1'b0;
    logic        host_rst_n = 1'b0;

    logic [3:0]  l1_i = '0;
    logic [3:0]  l1_q = '0;
    logic        l1_valid = 1'b0;
    logic [3:0]  l5_i = '0;
    logic [3:0]  l5_q = '0;
    logic        l5_valid = 1'b0;
    logic [63:0] aid_data = '0;
    logic        aid_valid = 1'b0;
    logic        reg_req = 1'b0;
    logic        reg_we = 1'b0;
    logic [7:0]  reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic [31:0] map_data;
    logic        map_valid;
    logic        map_last;
    logic        map_ready = 1'b1;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [22:0] scan_in = {7'd0, 4'd3, 4'd2, 4'd1, 4'd0};
    logic [22:0] scan_out;

    neman_corr dut (.*);

    initial begin
        #1.3;
        forever #(CORE_NS / 2.0) core_clk = ~core_clk;
    end

    initial begin
        #7.1;
        forever #(L1_NS / 2.0) l1_clk = ~l1_clk;
    end

    initial begin
        #3.9;
        forever #(L5_NS / 2.0) l5_clk = ~l5_clk;
    end

    initial begin
        #5.2;
        forever #(HOST_NS / 2.0) host_clk = ~host_clk;
    end

    // what the channel stand-ins are asked for
    int intervals_asked [4] = '{0, 0, 0, 0};
    int fall_beats [4] = '{0, 0, 0, 0};
    int gap [4] = '{0, 0, 0, 0};
    int last_gap [4] = '{0, 0, 0, 0};

    wire maps_falling = dut.u_gates.maps_open && !dut.u_gates.maps_en_next;

    // ctl_ writes seen by the channels
    int          writes [4][32];
    logic [31:0] written [4][32];
    int          write_cycle [4][32];

    initial begin
        foreach (writes[c, r]) begin
            writes[c][r] = 0;
            written[c][r] = '0;
            write_cycle[c][r] = -1;
        end
    end

    int cycle = 0;
    int problems = 0;

    task automatic note_write(input int channel, input logic [4:0] addr, input logic [31:0] data);
        writes[channel][addr]++;
        written[channel][addr] = data;
        write_cycle[channel][addr] = cycle;
    endtask

    task automatic problem(input string text);
        problems++;
        $display("ERROR cycle %0d: %s", cycle, text);
    endtask

    // Core edges are counted at the rising edge and everything is sampled at the falling edge,
    // where it shows the state left by the last rising edge.
    always @(posedge core_clk) cycle <= cycle + 1;

    // beat scoreboard: every beat a channel gives is taken by map_unit once, in order
    logic [42:0] given [4][4096];
    int          given_head [4] = '{0, 0, 0, 0};
    int          given_count [4] = '{0, 0, 0, 0};
    int          taken_count [4] = '{0, 0, 0, 0};
    int          last_given [4] = '{-1, -1, -1, -1};

    function automatic logic [42:0] channel_beat(input int c);
        return {dut.ch_dft_hdr[c], dut.ch_dft_start[c], dut.ch_dft_band[c], dut.ch_dft_lag[c], dut.ch_dft_bin[c],
                dut.ch_dft_i[c], dut.ch_dft_q[c]};
    endfunction

    function automatic logic [42:0] region_beat(input int c);
        return {dut.dft_hdr[c], dut.dft_start[c], dut.dft_band[c], dut.dft_lag[c], dut.dft_bin[c],
                dut.dft_i[c], dut.dft_q[c]};
    endfunction

    // PR-1 and PR-2 events, gate counts
    bit  falling_before = 1'b0;
    bit  valid_before [4] = '{0, 0, 0, 0};
    int  fall_rises [4] = '{0, 0, 0, 0};
    int  maps_open_cycles = 0;
    int  est_open_cycles = 0;
    int  done_count [4] = '{0, 0, 0, 0};
    int  done_cycle [4] = '{-1, -1, -1, -1};
    int  skid_entry_cycles = 0;
    int  stage_alone_cycles = 0;
    bit  last_alone = 1'b0;
    bit  stage_holding;
    bit  counting = 1'b0;

    int          taker;
    logic [42:0] expected;

    always @(negedge core_clk) begin
        for (int c = 0; c < 4; c++) begin
            if (dut.ch_dft_valid[c] && dut.ch_dft_ready[c]) begin
                given[c][given_count[c] % 4096] = channel_beat(c);
                given_count[c]++;
                last_given[c] = cycle;
            end

            // the enable register fell at the last edge, as this channel raised dft_valid
            if (falling_before && dut.ch_dft_valid[c] && !valid_before[c]) begin
                fall_rises[c]++;
                if (!dut.maps_gate_en) begin
                    problem($sformatf("u_ch%0d raised dft_valid as the maps enable fell, and the maps region gets no edge", c));
                end
            end
            valid_before[c] = dut.ch_dft_valid[c];
        end
        falling_before = maps_falling;

        if (dut.maps_gate_en && dut.u_map.take_now) begin
            taker = int'(dut.u_map.take_from);
            if (taken_count[taker] == given_count[taker]) begin
                problem($sformatf("map_unit took a beat of u_ch%0d that the channel never gave", taker));
            end else begin
                expected = given[taker][taken_count[taker] % 4096];
                taken_count[taker]++;
                if (region_beat(taker) !== expected) begin
                    problem($sformatf("map_unit took %h from u_ch%0d, expected %h", region_beat(taker), taker,
                                      expected));
                end
            end
        end

        if (dut.done_valid && dut.maps_clocked) begin
            done_count[dut.done_ch]++;
            done_cycle[dut.done_ch] = cycle;
        end

        // u_ch0's top stage and skid entry, and whether nothing else keeps the maps gate open
        stage_holding = dut.dft_valid[0] || dut.u_ch0_skid.skid_valid;
        skid_entry_cycles += int'(dut.u_ch0_skid.skid_valid);
        if (stage_holding && !dut.maps_gate_en) begin
            problem("u_ch0's top stage holds a beat while the maps gate is shut");
        end
        if (stage_holding && !(|dut.ch_dft_valid) && !dut.map_unit_busy) begin
            stage_alone_cycles++;
            if (given_count[0] == 2 * BEATS && last_given[0] == cycle - 1) begin
                last_alone = 1'b1;
            end
        end

        if (dut.aid_busy && !dut.est_gate_en) begin
            problem("aid_in holds a word while the estimator gate is shut");
        end
        if (dut.aid_overflow || dut.aid_reject) begin
            problem("aiding word lost or rejected");
        end

        if (counting) begin
            maps_open_cycles += int'(dut.maps_gate_en);
            est_open_cycles += int'(dut.est_gate_en);
        end
    end

    // map stream
    int stream_words = 0;
    int stream_maps = 0;

    always @(posedge host_clk) begin
        if (host_rst_n && map_valid && map_ready) begin
            stream_words++;
            if (map_last) begin
                stream_maps++;
                if (stream_words != stream_maps * MAP_WORDS) begin
                    problem($sformatf("map %0d ends after %0d words", stream_maps, stream_words));
                end
            end
        end
    end

    // register access over the 4-phase handshake
    task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] data, output logic [31:0] value);
        int waited = 0;
        @(posedge host_clk);
        reg_we <= write;
        reg_addr <= addr;
        reg_wdata <= data;
        reg_req <= 1'b1;
        while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
            @(posedge host_clk);
            waited++;
        end
        value = reg_rdata;
        if (reg_ack !== 1'b1) begin
            problem($sformatf("no reg_ack for 0x%02h", addr));
        end
        reg_req <= 1'b0;
        waited = 0;
        while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
            @(posedge host_clk);
            waited++;
        end
    endtask

    task automatic write_reg(input logic [7:0] addr, input logic [31:0] data);
        logic [31:0] value;
        access(1'b1, addr, data, value);
    endtask

    // both gates shut for a number of cycles in a row, or a problem after a time-out
    task automatic wait_shut(input int cycles, input int limit);
        int quiet = 0;
        int waited = 0;
        while (quiet < cycles && waited < limit) begin
            @(negedge core_clk);
            quiet = (dut.maps_gate_en || dut.est_gate_en) ? 0 : quiet + 1;
            waited++;
        end
        if (quiet < cycles) begin
            problem($sformatf("gates not shut for %0d cycles within %0d", cycles, limit));
        end
    endtask

    task automatic wait_maps(input int count, input int limit);
        int waited = 0;
        while (stream_maps < count && waited < limit) begin
            @(negedge core_clk);
            waited++;
        end
        if (stream_maps < count) begin
            problem($sformatf("%0d of %0d maps on the stream after %0d cycles", stream_maps, count, limit));
        end
    endtask

    task automatic check_beats();
        for (int c = 0; c < 4; c++) begin
            if (taken_count[c] != given_count[c]) begin
                problem($sformatf("%0d beats of u_ch%0d never taken", given_count[c] - taken_count[c], c));
            end
        end
    endtask

    // aiding word: channel, band, kind, target, value
    function automatic logic [63:0] aid_word(input int c, input int band, input int kind, input int target,
                                             input logic [31:0] value);
        return {2'(c), 1'(band), 2'(kind), 3'd0, 24'(target), value};
    endfunction

    // cases
    string test_case;
    int    channel;

    task automatic case_idle();
        logic [31:0] value;
        counting = 1'b1;
        write_reg(8'h04, 32'h601);
        access(1'b0, 8'h02, '0, value);
        access(1'b0, 8'h10, '0, value);
        write_reg(8'h0B, 32'h80);
        repeat (2000) @(negedge core_clk);
        counting = 1'b0;
        $display("GATING idle maps_open_cycles %0d est_open_cycles %0d of %0d", maps_open_cycles, est_open_cycles,
                 cycle);
        if (maps_open_cycles != 0 || est_open_cycles != 0) begin
            problem("a gate opened with no channel assigned");
        end
    endtask

    task automatic case_pr1(input int c);
        write_reg(8'h04, 32'h601);
        write_reg(8'h01, 32'(1 << c));
        wait_shut(20, 2000);
        fall_beats[c] = FALL_BEATS;
        intervals_asked[c] = 1;
        wait_maps(1, 20000);
        wait_shut(20, 4000);
        check_beats();
        $display("GATING pr1 u_ch%0d beats %0d given %0d taken, %0d raised as the enable fell, %0d maps", c,
                 given_count[c], taken_count[c], fall_rises[c], stream_maps);
        if (fall_rises[c] < FALL_BEATS - 1) begin
            problem($sformatf("only %0d beats of u_ch%0d raised as the enable fell", fall_rises[c], c));
        end
        if (given_count[c] != 2 * BEATS || done_count[c] != 1) begin
            problem("the interval did not end in one map");
        end
    endtask

    task automatic case_pr2();
        int late;
        write_reg(8'h04, 32'h601);
        write_reg(8'h01, 32'h1);
        wait_shut(20, 2000);
        gap[0] = 0;
        last_gap[0] = 30;
        intervals_asked[0] = 1;
        wait_maps(1, 20000);
        wait_shut(20, 4000);
        check_beats();
        late = done_cycle[0] - last_given[0];
        $display({"GATING pr2 u_ch0 skid entry full %0d cycles, top stage alone %0d cycles, last beat alone %0d, ",
                  "map ended %0d cycles after the last beat (limit %0d), %0d maps"},
                 skid_entry_cycles, stage_alone_cycles, last_alone, late, DONE_LIMIT, stream_maps);
        if (skid_entry_cycles == 0 || !last_alone) begin
            problem("u_ch0's beats never waited in the skid entry, or its last beat was never alone in the top stage");
        end
        if (done_count[0] != 1 || late > DONE_LIMIT) begin
            problem("u_ch0's map did not end on time");
        end
    endtask

    task automatic case_pr3_aiding();
        int burst;
        int slow;
        write_reg(8'h04, 32'h601);
        write_reg(8'h01, 32'h6);
        wait_shut(20, 2000);
        intervals_asked[1] = 1;
        wait_maps(1, 20000);
        wait_shut(20, 4000);

        // eight words on successive cycles, each to its own pending slot, well ahead of the counts
        @(posedge core_clk);
        burst = cycle;
        for (int w = 0; w < 8; w++) begin
            aid_valid <= 1'b1;
            aid_data <= aid_word(w % 4, (w / 4) % 2, w % 3, 100000, 32'h1000 * (w + 1) + w);
            @(posedge core_clk);
        end
        aid_valid <= 1'b0;
        repeat (100) @(negedge core_clk);
        slow = 0;
        for (int w = 0; w < 8; w++) begin
            int register;
            int due;
            register = 16 + 3 * ((w / 4) % 2) + w % 3;
            due = burst + AID_LIMIT * (w + 1);
            if (writes[w % 4][register] != 1 || written[w % 4][register] !== 32'h1000 * (w + 1) + w) begin
                problem($sformatf("aiding word %0d not written to u_ch%0d register %0d", w, w % 4, register));
            end else if (write_cycle[w % 4][register] > due) begin
                slow++;
                problem($sformatf("aiding word %0d written at cycle %0d, due by %0d", w, write_cycle[w % 4][register], due));
            end
        end

        intervals_asked[1] = 2;
        wait_maps(2, 20000);
        wait_shut(20, 4000);
        check_beats();
        $display("GATING pr3 aiding: 8 words in 8 cycles between maps, %0d late, %0d maps", slow, stream_maps);
    endtask

    task automatic case_pr3_assign();
        write_reg(8'h04, 32'h601);
        write_reg(8'h01, 32'h2);
        wait_shut(20, 2000);
        intervals_asked[1] = 1;
        wait_maps(1, 20000);
        wait_shut(20, 4000);
        for (int c = 0; c < 4; c++) begin
            writes[c][9] = 0;
            writes[c][10] = 0;
        end

        // u_ch3 assigned and u_ch1 released while both gates are shut
        write_reg(8'h01, 32'h8);
        repeat (200) @(negedge core_clk);
        for (int c = 1; c < 4; c += 2) begin
            begin
                if (writes[c][9] != 1 || writes[c][10] != 1 || written[c][9] !== '0 || written[c][10] !== '0) begin
                    problem($sformatf("u_ch%0d's loop corrections not cleared (%0d and %0d writes)", c, writes[c][9],
                                      writes[c][10]));
                end
            end
        end
        wait_shut(20, 2000);

        intervals_asked[3] = 1;
        wait_maps(2, 20000);
        check_beats();
        $display("GATING pr3 assign: loop corrections of u_ch1 and u_ch3 cleared with the gates shut, %0d maps",
                 stream_maps);
    endtask

    initial begin
        if (!$value$plusargs("case=%s", test_case)) begin
            test_case = "idle";
        end
        if (!$value$plusargs("channel=%d", channel)) begin
            channel = 0;
        end

        #RESET_NS;
        core_rst_n = 1'b1;
        l1_rst_n = 1'b1;
        l5_rst_n = 1'b1;
        host_rst_n = 1'b1;
        repeat (200) @(posedge core_clk);

        if (test_case == "idle") begin
            case_idle();
        end else if (test_case == "pr1") begin
            case_pr1(channel);
        end else if (test_case == "pr2") begin
            case_pr2();
        end else if (test_case == "pr3_aiding") begin
            case_pr3_aiding();
        end else if (test_case == "pr3_assign") begin
            case_pr3_assign();
        end else begin
            problem({"unknown case ", test_case});
        end

        $display("GATING %s %s problems %0d", test_case, (problems == 0) ? "PASS" : "FAIL", problems);
        $finish;
    end

    initial begin
        repeat (WATCHDOG) @(posedge core_clk);
        problem("watchdog");
        $display("GATING %s FAIL problems %0d", test_case, problems);
        $finish;
    end

endmodule
