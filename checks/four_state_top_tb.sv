// Four-state reset simulation of neman_corr (Icarus): no control output unknown after reset
`timescale 1ns/1ps

module four_state_top_tb;

    localparam real CORE_NS = 8.695;
    localparam real L1_NS = 61.094;
    localparam real L5_NS = 24.437;
    localparam real HOST_NS = 20.0;
    localparam real RESET_NS = 500.0;
    localparam real ALONE_NS = 300.0;
    localparam int WATCH_CYCLES = 200;
    localparam int ACK_TIMEOUT = 200;
    localparam int REPORT_LIMIT = 20;

    logic        core_clk = 1'b0;
    logic        l1_clk = 1'b0;
    logic        l5_clk = 1'b0;
    logic        host_clk = 1'b0;
    logic        core_rst_n = 1'bx;
    logic        l1_rst_n = 1'bx;
    logic        l5_rst_n = 1'bx;
    logic        host_rst_n = 1'bx;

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
    logic [22:0] scan_in = '0;
    logic [22:0] scan_out;

    neman_corr dut (.*);

    // clocks, started out of phase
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

    // front-end samples on every edge, known values only
    always @(posedge l1_clk) begin
        l1_valid <= 1'b1;
        l1_i <= l1_i + 4'd1;
        l1_q <= l1_q - 4'd3;
    end

    always @(posedge l5_clk) begin
        l5_valid <= 1'b1;
        l5_i <= l5_i + 4'd5;
        l5_q <= l5_q + 4'd1;
    end

    // channel outputs inside the top
    wire [3:0] ch_dft_valid = {dut.u_ch3.dft_valid, dut.u_ch2.dft_valid, dut.u_ch1.dft_valid, dut.u_ch0.dft_valid};
    wire [3:0] ch_dft_hdr = {dut.u_ch3.dft_hdr, dut.u_ch2.dft_hdr, dut.u_ch1.dft_hdr, dut.u_ch0.dft_hdr};
    wire [3:0] ch_dft_start = {dut.u_ch3.dft_start, dut.u_ch2.dft_start, dut.u_ch1.dft_start, dut.u_ch0.dft_start};
    wire [3:0] ch_sts_running = {dut.u_ch3.sts_running, dut.u_ch2.sts_running, dut.u_ch1.sts_running, dut.u_ch0.sts_running};
    wire [15:0] ch_scan_out = {dut.u_ch3.scan_out, dut.u_ch2.scan_out, dut.u_ch1.scan_out, dut.u_ch0.scan_out};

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

    task automatic sample_outputs();
        samples++;
        judge("reg_ack", 32'(reg_ack), $isunknown(reg_ack));
        judge("map_valid", 32'(map_valid), $isunknown(map_valid));
        judge("map_last", 32'(map_last), $isunknown(map_last));
        judge("scan_out", 32'(scan_out), $isunknown(scan_out));
        if (reg_ack === 1'b1) begin
            judge("reg_rdata", reg_rdata, $isunknown(reg_rdata));
        end
        if (map_valid === 1'b1) begin
            judge("map_data", map_data, $isunknown(map_data));
        end
        judge("u_ch*.dft_valid", 32'(ch_dft_valid), $isunknown(ch_dft_valid));
        judge("u_ch*.dft_hdr", 32'(ch_dft_hdr), $isunknown(ch_dft_hdr));
        judge("u_ch*.dft_start", 32'(ch_dft_start), $isunknown(ch_dft_start));
        judge("u_ch*.sts_running", 32'(ch_sts_running), $isunknown(ch_sts_running));
        judge("u_ch*.scan_out", 32'(ch_scan_out), $isunknown(ch_scan_out));
    endtask

    function automatic int count_unknown();
        return int'($isunknown(reg_ack)) + int'($isunknown(map_valid)) + int'($isunknown(map_last))
             + int'($isunknown(scan_out)) + int'($isunknown(ch_dft_valid)) + int'($isunknown(ch_dft_hdr))
             + int'($isunknown(ch_dft_start)) + int'($isunknown(ch_sts_running)) + int'($isunknown(ch_scan_out));
    endfunction

    always @(negedge core_clk) begin
        if (watching) sample_outputs();
    end

    always @(negedge host_clk) begin
        if (watching) sample_outputs();
    end

    // register read over the 4-phase handshake
    task automatic read_register(input logic [7:0] addr, input string name);
        int waited;
        @(posedge host_clk);
        reg_we <= 1'b0;
        reg_addr <= addr;
        reg_wdata <= '0;
        reg_req <= 1'b1;
        waited = 0;
        while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
            @(posedge host_clk);
            waited++;
        end
        if (reg_ack !== 1'b1) begin
            $display("NO_ACK read of 0x%02h (%s) after %0d host cycles, reg_ack = %b", addr, name, waited, reg_ack);
        end else begin
            reads++;
            $display("READ 0x%02h %s = %h", addr, name, reg_rdata);
        end
        reg_req <= 1'b0;
        waited = 0;
        while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
            @(posedge host_clk);
            waited++;
        end
    endtask

    task automatic watch_core(input int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    // every reset alone, held while the other domains run
    task automatic reset_alone(input int domain, input string name);
        phase = {name, " alone"};
        #(ALONE_NS / 3.1);  // off every clock edge
        case (domain)
            0: core_rst_n = 1'b0;
            1: l1_rst_n = 1'b0;
            2: l5_rst_n = 1'b0;
            default: host_rst_n = 1'b0;
        endcase
        #ALONE_NS;
        case (domain)
            0: core_rst_n = 1'b1;
            1: l1_rst_n = 1'b1;
            2: l5_rst_n = 1'b1;
            default: host_rst_n = 1'b1;
        endcase
        watch_core(WATCH_CYCLES);
    endtask

    initial begin
        // every reset together from the start, with the clocks running
        #0.4;
        unknown_before = count_unknown();
        #0.1;
        core_rst_n = 1'b0;
        l1_rst_n = 1'b0;
        l5_rst_n = 1'b0;
        host_rst_n = 1'b0;
        #RESET_NS;
        core_rst_n = 1'b1;
        l1_rst_n = 1'b1;
        l5_rst_n = 1'b1;
        host_rst_n = 1'b1;
        watching = 1'b1;
        phase = "after all resets";
        watch_core(WATCH_CYCLES);

        // accesses that open each channel's gate
        phase = "register reads";
        read_register(8'h00, "ID");
        read_register(8'h02, "STATUS");
        read_register(8'h80, "u_ch0 RUN");
        read_register(8'hA0, "u_ch1 RUN");
        read_register(8'hC0, "u_ch2 RUN");
        read_register(8'hE0, "u_ch3 RUN");
        read_register(8'h02, "STATUS");
        watch_core(WATCH_CYCLES);

        reset_alone(0, "core_rst_n");
        reset_alone(1, "l1_rst_n");
        reset_alone(2, "l5_rst_n");
        reset_alone(3, "host_rst_n");

        $display("FOUR_STATE top unknown_before_reset=%0d", unknown_before);
        $display("FOUR_STATE top samples=%0d unknown=%0d reads=%0d of 7", samples, unknown, reads);
        if (unknown == 0 && reads == 7 && samples > 0 && unknown_before > 0) begin
            $display("FOUR_STATE top PASS");
        end else begin
            $display("FOUR_STATE top FAIL");
        end
        $finish;
    end

endmodule
