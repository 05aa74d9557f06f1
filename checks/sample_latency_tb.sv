// Sample latency from the FIFO output to the lag accumulators of every channel and band
`timescale 1ns/1ps

module sample_latency_tb;

    localparam int LAGS = neman_pkg::LAGS;
    localparam real CORE_NS = 8.695;
    localparam real L1_NS = 61.094;
    localparam real L5_NS = 24.437;
    localparam real HOST_NS = 20.0;
    localparam real RESET_NS = 500.0;
    localparam int LIMIT = 6;
    localparam int ACK_TIMEOUT = 200;
    localparam int NEVER = -1;

    // marked samples, far from zero in both halves
    localparam logic [3:0] MARK_L1_I = 4'sd5;
    localparam logic [3:0] MARK_L1_Q = -4'sd3;
    localparam logic [3:0] MARK_L5_I = -4'sd6;
    localparam logic [3:0] MARK_L5_Q = 4'sd3;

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

    // accumulators and FIFO heads
    logic [LAGS-1:0][23:0] acc_i [4][2];
    logic [LAGS-1:0][23:0] acc_q [4][2];

    assign acc_i[0][0] = dut.u_ch0.u_l1_lags.acc_i;
    assign acc_q[0][0] = dut.u_ch0.u_l1_lags.acc_q;
    assign acc_i[0][1] = dut.u_ch0.u_l5_lags.acc_i;
    assign acc_q[0][1] = dut.u_ch0.u_l5_lags.acc_q;
    assign acc_i[1][0] = dut.u_ch1.u_l1_lags.acc_i;
    assign acc_q[1][0] = dut.u_ch1.u_l1_lags.acc_q;
    assign acc_i[1][1] = dut.u_ch1.u_l5_lags.acc_i;
    assign acc_q[1][1] = dut.u_ch1.u_l5_lags.acc_q;
    assign acc_i[2][0] = dut.u_ch2.u_l1_lags.acc_i;
    assign acc_q[2][0] = dut.u_ch2.u_l1_lags.acc_q;
    assign acc_i[2][1] = dut.u_ch2.u_l5_lags.acc_i;
    assign acc_q[2][1] = dut.u_ch2.u_l5_lags.acc_q;
    assign acc_i[3][0] = dut.u_ch3.u_l1_lags.acc_i;
    assign acc_q[3][0] = dut.u_ch3.u_l1_lags.acc_q;
    assign acc_i[3][1] = dut.u_ch3.u_l5_lags.acc_i;
    assign acc_q[3][1] = dut.u_ch3.u_l5_lags.acc_q;

    wire       l1_leaving = dut.u_l1_fifo.pop && dut.u_l1_fifo.head_valid;
    wire [7:0] l1_head = {dut.u_l1_fifo.head_i, dut.u_l1_fifo.head_q};
    wire       l5_leaving = dut.u_l5_fifo.pop && dut.u_l5_fifo.head_valid;
    wire [7:0] l5_head = {dut.u_l5_fifo.head_i, dut.u_l5_fifo.head_q};

    // zero samples on every front-end edge, with one marked sample per band on request
    bit send_l1_mark = 1'b0;
    bit send_l5_mark = 1'b0;
    int l1_marks_sent = 0;
    int l5_marks_sent = 0;

    always @(posedge l1_clk) begin
        l1_valid <= l1_rst_n;
        if (send_l1_mark) begin
            l1_i <= MARK_L1_I;
            l1_q <= MARK_L1_Q;
            send_l1_mark <= 1'b0;
            l1_marks_sent++;
        end else begin
            l1_i <= '0;
            l1_q <= '0;
        end
    end

    always @(posedge l5_clk) begin
        l5_valid <= l5_rst_n;
        if (send_l5_mark) begin
            l5_i <= MARK_L5_I;
            l5_q <= MARK_L5_Q;
            send_l5_mark <= 1'b0;
            l5_marks_sent++;
        end else begin
            l5_i <= '0;
            l5_q <= '0;
        end
    end

    // Core edges are counted at the rising edge and everything is sampled at the falling edge,
    // where it shows the state left by the last rising edge.
    int  cycle = 0;
    bit  watching = 1'b0;
    int  leave [2] = '{NEVER, NEVER};
    int  leave_count [2] = '{0, 0};
    int  react [4][2][LAGS];
    int  early = 0;
    int  problems = 0;

    initial begin
        foreach (react[c, b, k]) react[c][b][k] = NEVER;
    end

    always @(posedge core_clk) cycle <= cycle + 1;

    always @(negedge core_clk) begin
        if (watching) begin
            // the pop takes effect at the next rising edge
            if (l1_leaving && l1_head == {MARK_L1_I, MARK_L1_Q}) begin
                leave[0] = cycle + 1;
                leave_count[0]++;
            end
            if (l5_leaving && l5_head == {MARK_L5_I, MARK_L5_Q}) begin
                leave[1] = cycle + 1;
                leave_count[1]++;
            end
            for (int c = 0; c < 4; c++) begin
                for (int b = 0; b < 2; b++) begin
                    for (int k = 0; k < LAGS; k++) begin
                        if (react[c][b][k] == NEVER && (acc_i[c][b][k] !== '0 || acc_q[c][b][k] !== '0)) begin
                            react[c][b][k] = cycle;
                            if (leave[b] == NEVER) early++;
                        end
                    end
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
            problems++;
            $display("ERROR no reg_ack for 0x%02h", addr);
        end
        reg_req <= 1'b0;
        waited = 0;
        while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
            @(posedge host_clk);
            waited++;
        end
    endtask

    string band_name [2] = '{"L1", "L5"};
    int    latency [4][2];

    initial begin
        logic [31:0] status;
        int low;
        int high;
        int reference;

        #0.5;
        core_rst_n = 1'b0;
        l1_rst_n = 1'b0;
        l5_rst_n = 1'b0;
        host_rst_n = 1'b0;
        #RESET_NS;
        core_rst_n = 1'b1;
        l1_rst_n = 1'b1;
        l5_rst_n = 1'b1;
        host_rst_n = 1'b1;
        repeat (50) @(posedge core_clk);

        // assign all four channels at their reset configuration
        access(1'b1, 8'h01, 32'hF, status);
        repeat (100) @(posedge core_clk);
        access(1'b0, 8'h02, '0, status);
        $display("STATUS after assignment = %h", status);
        if (status[3:0] !== 4'hF) begin
            problems++;
            $display("ERROR channels not running after assignment (STATUS[3:0] = %b)", status[3:0]);
        end

        // accumulators must be quiet before the marked samples
        watching = 1'b1;
        repeat (100) @(posedge core_clk);
        send_l1_mark = 1'b1;
        send_l5_mark = 1'b1;
        repeat (200) @(posedge core_clk);
        watching = 1'b0;

        for (int b = 0; b < 2; b++) begin
            if (leave_count[b] != 1) begin
                problems++;
                $display("ERROR the marked %s sample left its FIFO %0d times", band_name[b], leave_count[b]);
            end else begin
                $display("LEAVE %s marked sample popped at core edge %0d", band_name[b], leave[b]);
            end
        end
        if (early != 0) begin
            problems++;
            $display("ERROR %0d accumulators moved before the marked sample left its FIFO", early);
        end

        // latency per channel and band, identical over the lags
        for (int b = 0; b < 2; b++) begin
            reference = NEVER;
            for (int c = 0; c < 4; c++) begin
                low = NEVER;
                high = NEVER;
                for (int k = 0; k < LAGS; k++) begin
                    if (react[c][b][k] == NEVER) begin
                        problems++;
                        $display("ERROR ch%0d %s lag %0d never took the marked sample", c, band_name[b], k);
                    end else begin
                        if (low == NEVER || react[c][b][k] - leave[b] < low) low = react[c][b][k] - leave[b];
                        if (high == NEVER || react[c][b][k] - leave[b] > high) high = react[c][b][k] - leave[b];
                    end
                end
                latency[c][b] = high;
                $display("LATENCY ch%0d %s lags=%0d min=%0d max=%0d", c, band_name[b], LAGS, low, high);
                if (low != high) begin
                    problems++;
                    $display("ERROR ch%0d %s lags differ (%0d to %0d cycles)", c, band_name[b], low, high);
                end
                if (high == NEVER || high > LIMIT || low < 1) begin
                    problems++;
                    $display("ERROR ch%0d %s latency %0d to %0d outside 1 to %0d cycles", c, band_name[b], low, high, LIMIT);
                end
                if (reference == NEVER) begin
                    reference = high;
                end else if (high != reference) begin
                    problems++;
                    $display("ERROR ch%0d %s latency %0d differs from ch0's %0d", c, band_name[b], high, reference);
                end
            end
        end

        $display("SAMPLE_LATENCY L1 %0d %0d %0d %0d L5 %0d %0d %0d %0d limit %0d problems %0d",
                 latency[0][0], latency[1][0], latency[2][0], latency[3][0],
                 latency[0][1], latency[1][1], latency[2][1], latency[3][1], LIMIT, problems);
        $display("SAMPLE_LATENCY %s", (problems == 0) ? "PASS" : "FAIL");
        $finish;
    end

endmodule
