// Map accumulation into the eight map memories, one per channel and band.
// One assigned channel at a time is offered dft_ready, on every other cycle, and the
// beat it gives is squared in a pipeline that shares its multipliers between I and Q.
// The old word is read from the square stage and the sum written five cycles later;
// because beats enter only on even cycles, a read never meets a write. The estimator
// and the readout borrow any memory that the pipeline leaves free in a cycle, each
// its own, with data two cycles after their grant. Interval counts and the half swap are
// decided in the cycle after a beat is taken, before the next beat can be.
module map_unit #(
    parameter int LAGS = neman_pkg::LAGS
) (
    input  logic             clk,
    input  logic             rst_n,

    // channel streams
    input  logic [3:0]       dft_valid,
    output logic [3:0]       dft_ready,
    input  logic [3:0]       dft_hdr,
    input  logic [3:0]       dft_start,
    input  logic [3:0]       dft_band,
    input  logic [3:0][4:0]  dft_lag,
    input  logic [3:0][2:0]  dft_bin,
    input  logic [3:0][15:0] dft_i,
    input  logic [3:0][15:0] dft_q,

    // configuration
    input  logic [3:0]       assigned,
    input  logic [7:0]       map_intervals,
    input  logic [3:0]       power_shift,

    // completed map, one pulse per map
    output logic             done_valid,
    output logic [1:0]       done_ch,
    output logic             done_half,
    output logic             done_swapped,
    output logic             done_overrun,
    output logic [23:0]      done_epoch_l1,
    output logic [23:0]      done_epoch_l5,

    // readout of a channel's read half has finished
    input  logic [3:0]       readout_done,

    // estimator read port (second priority), data two cycles after the grant
    input  logic             est_req,
    input  logic [1:0]       est_ch,
    input  logic             est_band,
    input  logic [8:0]       est_addr,
    output logic             est_gnt,
    output logic             est_rvalid,
    output logic [31:0]      est_rdata,

    // readout read port (third priority), data two cycles after the grant
    input  logic             rd_req,
    input  logic [1:0]       rd_ch,
    input  logic             rd_band,
    input  logic [8:0]       rd_addr,
    output logic             rd_gnt,
    output logic             rd_rvalid,
    output logic [31:0]      rd_rdata,

    output logic [3:0]       overrun_event,
    output logic             busy,

    // completed maps of the channel since its assignment, with done_valid
    output logic [7:0]       done_sequence
);

    localparam logic [4:0] LAST_LAG = 5'(LAGS - 1);

    // Pipeline data registers load on every cycle, so that none needs a load enable.
    // Their contents matter only while the stage's valid bit is set.

    // offer and take
    logic             even_cycle;
    logic [3:0]       offer;
    logic [1:0]       last_taken;
    logic [1:0]       next_offer;
    logic             next_offer_valid;
    logic             take_now;
    logic [1:0]       take_from;

    logic             take_valid;
    logic             take_hdr;
    logic             take_start;
    logic [1:0]       take_ch;
    logic             take_band;
    logic [4:0]       take_lag;
    logic [2:0]       take_bin;
    logic [15:0]      take_i;
    logic [15:0]      take_q;

    // decision stage, the taken beat one cycle later
    logic             decide_valid;
    logic             decide_hdr;
    logic             decide_start;
    logic [1:0]       decide_ch;
    logic             decide_band;
    logic [4:0]       decide_lag;
    logic [2:0]       decide_bin;
    logic [15:0]      decide_i;
    logic [15:0]      decide_q;
    logic             decide_free;
    logic [7:0]       decide_next;
    logic             decide_first;
    logic             decide_enough;
    logic             decide_last;

    // magnitude stage
    logic             mag_valid;
    logic [1:0]       mag_ch;
    logic             mag_band;
    logic [8:0]       mag_addr;
    logic             mag_first;
    logic             mag_end;
    logic             mag_swapped;
    logic             mag_overrun;
    logic [15:0]      mag_q;

    // I products, Q waiting for the multipliers
    logic             iprod_valid;
    logic [1:0]       iprod_ch;
    logic             iprod_band;
    logic [8:0]       iprod_addr;
    logic             iprod_first;
    logic             iprod_end;
    logic             iprod_swapped;
    logic             iprod_overrun;
    logic [15:0]      iprod_high;
    logic [15:0]      iprod_cross;
    logic [15:0]      iprod_low;

    // Q products, I squared
    logic             qprod_valid;
    logic [1:0]       qprod_ch;
    logic             qprod_band;
    logic [8:0]       qprod_addr;
    logic             qprod_first;
    logic             qprod_end;
    logic             qprod_swapped;
    logic             qprod_overrun;
    logic [15:0]      qprod_high;
    logic [15:0]      qprod_cross;
    logic [15:0]      qprod_low;
    logic [31:0]      qprod_square_i;

    // both squares; the old word is read from here
    logic             square_valid;
    logic [1:0]       square_ch;
    logic             square_band;
    logic [8:0]       square_addr;
    logic             square_first;
    logic             square_end;
    logic             square_swapped;
    logic             square_overrun;
    logic [31:0]      square_i;
    logic [31:0]      square_q;

    // i^2 + q^2, at most 2^31
    logic             sum_valid;
    logic [1:0]       sum_ch;
    logic             sum_band;
    logic [8:0]       sum_addr;
    logic             sum_first;
    logic             sum_end;
    logic             sum_swapped;
    logic             sum_overrun;
    logic [31:0]      sum_power;

    // shifted power, old word in the capture registers
    logic             power_valid;
    logic [1:0]       power_ch;
    logic             power_band;
    logic [8:0]       power_addr;
    logic             power_first;
    logic             power_end;
    logic             power_swapped;
    logic             power_overrun;
    logic [31:0]      power_value;

    // old word selected, then the low half of the sum
    logic [7:0]       power_pick;
    logic             merge_valid;
    logic [1:0]       merge_ch;
    logic             merge_band;
    logic [8:0]       merge_addr;
    logic             merge_end;
    logic             merge_swapped;
    logic             merge_overrun;
    logic [31:0]      merge_old;
    logic [31:0]      merge_value;
    logic             carry_valid;
    logic [1:0]       carry_ch;
    logic             carry_band;
    logic [8:0]       carry_addr;
    logic             carry_end;
    logic             carry_swapped;
    logic             carry_overrun;
    logic [15:0]      carry_low;
    logic             carry_bit;
    logic [15:0]      carry_old_high;
    logic [15:0]      carry_value_high;

    // write
    logic             write_valid;
    logic [1:0]       write_ch;
    logic [8:0]       write_addr;
    logic             write_end;
    logic             write_swapped;
    logic             write_overrun;
    logic [31:0]      write_data;

    // per channel map state
    logic [3:0]            half;
    logic [3:0]            read_busy;
    logic [3:0]            dropped;
    logic [7:0][7:0]       intervals;
    logic [7:0][23:0]      epoch;
    logic [3:0][7:0]       sequence_number;
    logic [3:0]            assigned_before;
    logic [3:0]            assigning;

    // memories
    logic [7:0]       mem_ce;
    logic [7:0]       mem_we;
    logic [7:0][8:0]  mem_addr;
    logic [7:0][31:0] mem_rdata;
    logic [7:0][31:0] mem_capture;
    logic [7:0]       map_busy;
    logic [7:0]       est_select_d1;
    logic [7:0]       est_select_d2;
    logic [7:0]       rd_select_d1;
    logic [7:0]       rd_select_d2;
    logic             est_gnt_d1;
    logic             rd_gnt_d1;

    // Offers. An unassigned channel is always ready and its beats are dropped. An
    // assigned one is offered ready for a single even cycle, chosen in round robin
    // among those with a beat waiting.
    assign take_now = |(offer & dft_valid & assigned);
    assign dft_ready = offer | ~assigned;

    always_comb begin
        take_from = 2'd0;
        for (int c = 0; c < 4; c++) begin
            if (offer[c]) begin
                take_from = 2'(c);
            end
        end
    end

    always_comb begin
        next_offer = last_taken;
        next_offer_valid = 1'b0;
        for (int distance = 4; distance >= 1; distance--) begin
            if (dft_valid[2'(last_taken + 2'(distance))] && assigned[2'(last_taken + 2'(distance))]) begin
                next_offer = 2'(last_taken + 2'(distance));
                next_offer_valid = 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            even_cycle <= 1'b0;
            offer <= '0;
            last_taken <= '0;
            take_valid <= 1'b0;
        end else begin
            even_cycle <= !even_cycle;
            offer <= '0;
            if (!even_cycle && next_offer_valid) begin
                offer[next_offer] <= 1'b1;
            end
            if (take_now) begin
                last_taken <= take_from;
            end
            take_valid <= take_now;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_hdr <= '0;
            take_start <= '0;
            take_ch <= '0;
            take_band <= '0;
            take_lag <= '0;
            take_bin <= '0;
            take_i <= '0;
            take_q <= '0;
        end else begin
            take_hdr <= dft_hdr[take_from];
            take_start <= dft_start[take_from];
            take_ch <= take_from;
            take_band <= dft_band[take_from];
            take_lag <= dft_lag[take_from];
            take_bin <= dft_bin[take_from];
            take_i <= dft_i[take_from];
            take_q <= dft_q[take_from];
        end
    end

    // The readout's state is sampled as the beat is taken, so the swap sees it as it
    // stood then.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decide_valid <= 1'b0;
            decide_hdr <= '0;
            decide_start <= '0;
            decide_ch <= '0;
            decide_band <= '0;
            decide_lag <= '0;
            decide_bin <= '0;
            decide_i <= '0;
            decide_q <= '0;
            decide_free <= 1'b0;
        end else begin
            decide_valid <= take_valid;
            decide_hdr <= take_hdr;
            decide_start <= take_start;
            decide_ch <= take_ch;
            decide_band <= take_band;
            decide_lag <= take_lag;
            decide_bin <= take_bin;
            decide_i <= take_i;
            decide_q <= take_q;
            decide_free <= !read_busy[take_ch] || readout_done[take_ch];
        end
    end

    // Interval counting and swap decision. The counts are read and compared as the beat is
    // taken, and acted on in the decision stage; the next beat is taken no earlier than the
    // cycle after that, so it sees the counts written.
    logic [7:0] intervals_needed;
    logic [7:0] own_count;
    logic [7:0] own_next;
    logic [7:0] other_count;
    logic       decide_bin_beat;
    logic       interval_end;
    logic       map_end;
    logic       readout_free;
    logic       swap;

    assign intervals_needed = (map_intervals == 8'd0) ? 8'd1 : map_intervals;
    assign own_count = intervals[{take_ch, take_band}];
    assign other_count = intervals[{take_ch, !take_band}];
    assign own_next = (own_count == 8'hFF) ? own_count : own_count + 8'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decide_next <= '0;
            decide_first <= 1'b0;
            decide_enough <= 1'b0;
            decide_last <= 1'b0;
        end else begin
            decide_next <= own_next;
            decide_first <= own_count == 8'd0;
            decide_enough <= own_next >= intervals_needed && other_count >= intervals_needed;
            decide_last <= take_lag == LAST_LAG && take_bin == 3'd7;
        end
    end

    assign decide_bin_beat = decide_valid && !decide_hdr;
    assign interval_end = decide_bin_beat && decide_last;
    assign map_end = interval_end && decide_enough;
    assign readout_free = decide_free;
    assign swap = map_end && readout_free;

    // An assignment restarts the channel's sequence and overrun flag. The halves and a
    // readout still running from before are kept, so that no half being read is summed.
    assign assigning = assigned & ~assigned_before;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half <= '0;
            read_busy <= '0;
            dropped <= '0;
            intervals <= '0;
            epoch <= '0;
            sequence_number <= '0;
            assigned_before <= '0;
        end else begin
            read_busy <= read_busy & ~readout_done;
            assigned_before <= assigned;
            dropped <= dropped & ~assigning;
            for (int c = 0; c < 4; c++) begin
                if (assigning[c]) begin
                    sequence_number[c] <= 8'd0;
                end
            end

            if (decide_valid && decide_hdr) begin
                epoch[{decide_ch, decide_band}] <= {decide_i[7:0], decide_q};
                if (decide_start) begin
                    intervals[{decide_ch, decide_band}] <= 8'd0;
                end
            end

            if (interval_end) begin
                if (map_end) begin
                    intervals[{decide_ch, 1'b0}] <= 8'd0;
                    intervals[{decide_ch, 1'b1}] <= 8'd0;
                end else begin
                    intervals[{decide_ch, decide_band}] <= decide_next;
                end
            end

            for (int c = 0; c < 4; c++) begin
                if (map_end && decide_ch == 2'(c)) begin
                    sequence_number[c] <= sequence_number[c] + 8'd1;
                    if (swap) begin
                        half[c] <= ~half[c];
                        read_busy[c] <= 1'b1;
                        dropped[c] <= 1'b0;
                    end else begin
                        dropped[c] <= 1'b1;
                    end
                end
            end
        end
    end

    // pipeline valid bits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mag_valid <= 1'b0;
            iprod_valid <= 1'b0;
            qprod_valid <= 1'b0;
            square_valid <= 1'b0;
            sum_valid <= 1'b0;
            power_valid <= 1'b0;
            merge_valid <= 1'b0;
            carry_valid <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            mag_valid <= decide_bin_beat;
            iprod_valid <= mag_valid;
            qprod_valid <= iprod_valid;
            square_valid <= qprod_valid;
            sum_valid <= square_valid;
            power_valid <= sum_valid;
            merge_valid <= power_valid;
            carry_valid <= merge_valid;
            write_valid <= carry_valid;
        end
    end

    // The three partial squares of one 16-bit magnitude,
    // |x|^2 = high^2 2^16 + 2 high low 2^8 + low^2. I and Q take turns.
    logic [15:0] multiplier_in;
    logic [15:0] multiplier_high;
    logic [15:0] multiplier_cross;
    logic [15:0] multiplier_low;
    logic [15:0] decide_mag_i;
    assign decide_mag_i = decide_i[15] ? 16'(-decide_i) : decide_i;

    // operand register: |I| as the beat enters the magnitude stage, |Q| as it leaves
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            multiplier_in <= '0;
        end else begin
            multiplier_in <= mag_valid ? mag_q : decide_mag_i;
        end
    end
    assign multiplier_high = multiplier_in[15:8] * multiplier_in[15:8];
    assign multiplier_cross = multiplier_in[15:8] * multiplier_in[7:0];
    assign multiplier_low = multiplier_in[7:0] * multiplier_in[7:0];

    logic [31:0] square_from_iprod;
    logic [31:0] square_from_qprod;
    assign square_from_iprod = {iprod_high, 16'd0} + {7'd0, iprod_cross, 9'd0} + {16'd0, iprod_low};
    assign square_from_qprod = {qprod_high, 16'd0} + {7'd0, qprod_cross, 9'd0} + {16'd0, qprod_low};

    // Saturating accumulate, or a plain write in the first interval, where the old word is
    // taken as zero. The old word is picked by a one-hot register and the sum is taken in
    // two halves.
    logic [31:0] old_word;
    logic [16:0] low_sum;
    logic [16:0] high_sum;

    always_comb begin
        old_word = '0;
        for (int m = 0; m < 8; m++) begin
            old_word = old_word | (mem_capture[m] & {32{power_pick[m]}});
        end
    end

    assign low_sum = {1'b0, merge_old[15:0]} + {1'b0, merge_value[15:0]};
    assign high_sum = {1'b0, carry_old_high} + {1'b0, carry_value_high} + {16'd0, carry_bit};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mag_ch <= '0;
            mag_band <= '0;
            mag_addr <= '0;
            mag_first <= '0;
            mag_end <= '0;
            mag_swapped <= '0;
            mag_overrun <= '0;
            mag_q <= '0;
            iprod_ch <= '0;
            iprod_band <= '0;
            iprod_addr <= '0;
            iprod_first <= '0;
            iprod_end <= '0;
            iprod_swapped <= '0;
            iprod_overrun <= '0;
            iprod_high <= '0;
            iprod_cross <= '0;
            iprod_low <= '0;
            qprod_ch <= '0;
            qprod_band <= '0;
            qprod_addr <= '0;
            qprod_first <= '0;
            qprod_end <= '0;
            qprod_swapped <= '0;
            qprod_overrun <= '0;
            qprod_high <= '0;
            qprod_cross <= '0;
            qprod_low <= '0;
            qprod_square_i <= '0;
            square_ch <= '0;
            square_band <= '0;
            square_addr <= '0;
            square_first <= '0;
            square_end <= '0;
            square_swapped <= '0;
            square_overrun <= '0;
            square_i <= '0;
            square_q <= '0;
            sum_ch <= '0;
            sum_band <= '0;
            sum_addr <= '0;
            sum_first <= '0;
            sum_end <= '0;
            sum_swapped <= '0;
            sum_overrun <= '0;
            sum_power <= '0;
            power_ch <= '0;
            power_band <= '0;
            power_addr <= '0;
            power_first <= '0;
            power_end <= '0;
            power_swapped <= '0;
            power_overrun <= '0;
            power_value <= '0;
            power_pick <= '0;
            merge_ch <= '0;
            merge_band <= '0;
            merge_addr <= '0;
            merge_end <= '0;
            merge_swapped <= '0;
            merge_overrun <= '0;
            merge_old <= '0;
            merge_value <= '0;
            carry_ch <= '0;
            carry_band <= '0;
            carry_addr <= '0;
            carry_end <= '0;
            carry_swapped <= '0;
            carry_overrun <= '0;
            carry_low <= '0;
            carry_bit <= '0;
            carry_old_high <= '0;
            carry_value_high <= '0;
            write_ch <= '0;
            write_addr <= '0;
            write_end <= '0;
            write_swapped <= '0;
            write_overrun <= '0;
            write_data <= '0;
        end else begin
            mag_ch <= decide_ch;
            mag_band <= decide_band;
            mag_addr <= {half[decide_ch], decide_lag, decide_bin};
            mag_first <= decide_first;
            mag_end <= map_end;
            mag_swapped <= swap;
            mag_overrun <= dropped[decide_ch];
            mag_q <= decide_q[15] ? 16'(-decide_q) : decide_q;

            iprod_ch <= mag_ch;
            iprod_band <= mag_band;
            iprod_addr <= mag_addr;
            iprod_first <= mag_first;
            iprod_end <= mag_end;
            iprod_swapped <= mag_swapped;
            iprod_overrun <= mag_overrun;
            iprod_high <= multiplier_high;
            iprod_cross <= multiplier_cross;
            iprod_low <= multiplier_low;

            qprod_ch <= iprod_ch;
            qprod_band <= iprod_band;
            qprod_addr <= iprod_addr;
            qprod_first <= iprod_first;
            qprod_end <= iprod_end;
            qprod_swapped <= iprod_swapped;
            qprod_overrun <= iprod_overrun;
            qprod_high <= multiplier_high;
            qprod_cross <= multiplier_cross;
            qprod_low <= multiplier_low;
            qprod_square_i <= square_from_iprod;

            square_ch <= qprod_ch;
            square_band <= qprod_band;
            square_addr <= qprod_addr;
            square_first <= qprod_first;
            square_end <= qprod_end;
            square_swapped <= qprod_swapped;
            square_overrun <= qprod_overrun;
            square_i <= qprod_square_i;
            square_q <= square_from_qprod;

            sum_ch <= square_ch;
            sum_band <= square_band;
            sum_addr <= square_addr;
            sum_first <= square_first;
            sum_end <= square_end;
            sum_swapped <= square_swapped;
            sum_overrun <= square_overrun;
            sum_power <= square_i + square_q;

            power_ch <= sum_ch;
            power_band <= sum_band;
            power_addr <= sum_addr;
            power_first <= sum_first;
            power_end <= sum_end;
            power_swapped <= sum_swapped;
            power_overrun <= sum_overrun;
            power_value <= sum_power >> power_shift;
            for (int m = 0; m < 8; m++) begin
                power_pick[m] <= {sum_ch, sum_band} == 3'(m);
            end

            merge_ch <= power_ch;
            merge_band <= power_band;
            merge_addr <= power_addr;
            merge_end <= power_end;
            merge_swapped <= power_swapped;
            merge_overrun <= power_overrun;
            merge_old <= power_first ? 32'd0 : old_word;
            merge_value <= power_value;

            carry_ch <= merge_ch;
            carry_band <= merge_band;
            carry_addr <= merge_addr;
            carry_end <= merge_end;
            carry_swapped <= merge_swapped;
            carry_overrun <= merge_overrun;
            carry_low <= low_sum[15:0];
            carry_bit <= low_sum[16];
            carry_old_high <= merge_old[31:16];
            carry_value_high <= merge_value[31:16];

            write_ch <= carry_ch;
            write_addr <= carry_addr;
            write_end <= carry_end;
            write_swapped <= carry_swapped;
            write_overrun <= carry_overrun;
            if (high_sum[16]) begin
                write_data <= 32'hFFFF_FFFF;
            end else begin
                write_data <= {high_sum[15:0], carry_low};
            end
        end
    end

    // completed map, sent as its last word is written
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_valid <= 1'b0;
            done_ch <= '0;
            done_half <= 1'b0;
            done_swapped <= 1'b0;
            done_overrun <= 1'b0;
            done_epoch_l1 <= '0;
            done_epoch_l5 <= '0;
            done_sequence <= '0;
            overrun_event <= '0;
        end else begin
            done_valid <= write_valid && write_end;
            overrun_event <= '0;
            if (write_valid && write_end) begin
                done_ch <= write_ch;
                done_half <= write_addr[8];
                done_swapped <= write_swapped;
                done_overrun <= write_overrun;
                done_epoch_l1 <= epoch[{write_ch, 1'b0}];
                done_epoch_l5 <= epoch[{write_ch, 1'b1}];
                // counted as the map was taken, and no other map of the channel ends between
                done_sequence <= sequence_number[write_ch] - 8'd1;
                overrun_event[write_ch] <= !write_swapped;
            end
        end
    end

    // Memory ports: the pipeline first, then the estimator, then the readout. The two
    // borrowers are served in one cycle when they want different memories.
    logic [2:0] est_memory;
    logic [2:0] rd_memory;
    assign est_memory = {est_ch, est_band};
    assign rd_memory = {rd_ch, rd_band};

    // The pipeline's read and write memories are decoded a stage early, one bit each.
    logic [7:0] square_hit;
    logic [7:0] write_hit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_hit <= '0;
            write_hit <= '0;
        end else begin
            for (int m = 0; m < 8; m++) begin
                square_hit[m] <= qprod_valid && {qprod_ch, qprod_band} == 3'(m);
                write_hit[m] <= carry_valid && {carry_ch, carry_band} == 3'(m);
            end
        end
    end

    assign map_busy = square_hit | write_hit;

    assign est_gnt = est_req && !map_busy[est_memory];
    assign rd_gnt = rd_req && !map_busy[rd_memory] && !(est_req && est_memory == rd_memory);

    always_comb begin
        for (int s = 0; s < 8; s++) begin
            mem_we[s] = write_hit[s];
            mem_ce[s] = map_busy[s] || (est_gnt && est_memory == 3'(s)) || (rd_gnt && rd_memory == 3'(s));
            if (write_hit[s]) begin
                mem_addr[s] = write_addr;
            end else if (square_hit[s]) begin
                mem_addr[s] = square_addr;
            end else if (est_req && est_memory == 3'(s)) begin
                mem_addr[s] = est_addr;
            end else begin
                mem_addr[s] = rd_addr;
            end
        end
    end

    for (genvar s = 0; s < 8; s++) begin : g_mem
        sram_512x32 u_map (
            .clk   (clk),
            .ce    (mem_ce[s]),
            .we    (mem_we[s]),
            .addr  (mem_addr[s]),
            .wdata (write_data),
            .rdata (mem_rdata[s])
        );
    end

    // Read data goes straight into these registers: the slow-corner read leaves no
    // room for logic in front of them.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_capture <= '0;
        end else begin
            mem_capture <= mem_rdata;
        end
    end

    // borrowed reads return
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            est_gnt_d1 <= 1'b0;
            est_rvalid <= 1'b0;
            rd_gnt_d1 <= 1'b0;
            rd_rvalid <= 1'b0;
        end else begin
            est_gnt_d1 <= est_gnt;
            est_rvalid <= est_gnt_d1;
            rd_gnt_d1 <= rd_gnt;
            rd_rvalid <= rd_gnt_d1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            est_select_d1 <= '0;
            est_select_d2 <= '0;
            rd_select_d1 <= '0;
            rd_select_d2 <= '0;
        end else begin
            for (int m = 0; m < 8; m++) begin
                est_select_d1[m] <= est_memory == 3'(m);
                rd_select_d1[m] <= rd_memory == 3'(m);
            end
            est_select_d2 <= est_select_d1;
            rd_select_d2 <= rd_select_d1;
        end
    end

    always_comb begin
        est_rdata = '0;
        rd_rdata = '0;
        for (int m = 0; m < 8; m++) begin
            est_rdata = est_rdata | (mem_capture[m] & {32{est_select_d2[m]}});
            rd_rdata = rd_rdata | (mem_capture[m] & {32{rd_select_d2[m]}});
        end
    end

    assign busy = |offer || take_valid || decide_valid || mag_valid || iprod_valid || qprod_valid
        || square_valid || sum_valid || power_valid || merge_valid || carry_valid || write_valid || done_valid
        || est_gnt_d1 || est_rvalid || rd_gnt_d1 || rd_rvalid;

endmodule
