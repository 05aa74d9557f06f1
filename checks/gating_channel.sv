// Stand-in for corr_channel in the gating check: gives the dft_ beats that gating_tb asks for
module corr_channel #(
    parameter int LAGS = neman_pkg::LAGS
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,

    input  logic        smp_l1_valid,
    input  logic [3:0]  smp_l1_i,
    input  logic [3:0]  smp_l1_q,
    input  logic [13:0] smp_l1_count,
    input  logic [2:0]  smp_l1_apply,
    input  logic        smp_l5_valid,
    input  logic [3:0]  smp_l5_i,
    input  logic [3:0]  smp_l5_q,
    input  logic [15:0] smp_l5_count,
    input  logic [2:0]  smp_l5_apply,
    input  logic        smp_restart,

    input  logic        ctl_valid,
    input  logic        ctl_we,
    input  logic [4:0]  ctl_addr,
    input  logic [31:0] ctl_wdata,
    output logic [31:0] ctl_rdata,

    output logic        dft_valid,
    input  logic        dft_ready,
    output logic        dft_hdr,
    output logic        dft_start,
    output logic        dft_band,
    output logic [4:0]  dft_lag,
    output logic [2:0]  dft_bin,
    output logic [15:0] dft_i,
    output logic [15:0] dft_q,

    output logic        sts_running
);

    localparam int BEATS = 1 + 8 * LAGS;

    // The bench ties each channel's scan inputs to its number.
    int channel;
    assign channel = int'(scan_in);

    assign scan_out = '0;
    assign ctl_rdata = '0;

    // run, written by ASSIGN over ctl_
    logic run;
    logic fresh;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run <= 1'b0;
            sts_running <= 1'b0;
        end else begin
            if (ctl_valid && ctl_we && ctl_addr == 5'd0) begin
                run <= ctl_wdata[0];
            end
            sts_running <= run;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && ctl_valid && ctl_we) begin
            gating_tb.note_write(channel, ctl_addr, ctl_wdata);
        end
    end

    // Beats of the intervals the bench asks for: per band a header and 8 LAGS bins. A beat
    // is raised after the bench's gap, or, for the first beats of an interval after its header
    // in fall mode, only at an edge where the maps enable register falls.
    int  asked;
    int  done;
    int  position;
    int  number;
    int  bin_index;
    int  wait_cycles;
    bit  band;
    bit  may_raise;
    bit  pop;

    assign asked = gating_tb.intervals_asked[channel];
    assign number = position + (band ? BEATS : 0);
    assign bin_index = position - 1;

    always_comb begin
        may_raise = (asked > done) && (wait_cycles == 0);
        if (number > 0 && gating_tb.fall_beats[channel] > number) begin
            may_raise = may_raise && gating_tb.maps_falling;
        end
        pop = run && may_raise && (!dft_valid || dft_ready);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 0;
            position <= 0;
            band <= 1'b0;
            wait_cycles <= 0;
            fresh <= 1'b1;
            dft_valid <= 1'b0;
            dft_hdr <= 1'b0;
            dft_start <= 1'b0;
            dft_band <= 1'b0;
            dft_lag <= '0;
            dft_bin <= '0;
            dft_i <= '0;
            dft_q <= '0;
        end else if (!run) begin
            fresh <= 1'b1;
            position <= 0;
            band <= 1'b0;
            dft_valid <= 1'b0;
        end else begin
            if (wait_cycles != 0) begin
                wait_cycles <= wait_cycles - 1;
            end
            if (pop) begin
                dft_valid <= 1'b1;
                dft_hdr <= position == 0;
                dft_start <= position == 0 && fresh;
                dft_band <= band;
                dft_lag <= 5'(bin_index / 8);
                dft_bin <= 3'(bin_index % 8);
                dft_i <= (position == 0) ? 16'(done) : 16'(1000 + 37 * channel + 11 * bin_index);
                dft_q <= (position == 0) ? 16'(256 * done) : 16'(500 - 13 * bin_index + (band ? 40 : 0));
                wait_cycles <= (number == 2 * BEATS - 2) ? gating_tb.last_gap[channel] : gating_tb.gap[channel];
                if (position == BEATS - 1) begin
                    position <= 0;
                    band <= !band;
                    if (band) begin
                        done <= done + 1;
                        fresh <= 1'b0;
                    end
                end else begin
                    position <= position + 1;
                end
            end else if (dft_ready) begin
                dft_valid <= 1'b0;
            end
        end
    end

endmodule
