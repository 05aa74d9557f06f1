// Leading-edge estimator, one completed map at a time.
// For each band we read the whole map for the peak bin, then four words of that bin
// for the floor, then the bin's column for the first threshold crossing, which a
// restoring divider refines to 1/256 lag. Both edges are then placed on the absolute
// delay grid, their difference is wrapped and scaled to the ionospheric delay, and
// the result goes to the channel's registers, the delay loop and the readout queue.
// Peak and crossing tests have their own comparator. Sums and division steps share one
// 40-bit adder whose operands are registered and whose halves add in successive cycles,
// so a result is ready three cycles after its operands are chosen; runs of additions
// into the accumulator still go one a cycle.
module edge_est #(
    parameter int LAGS = neman_pkg::LAGS
) (
    input  logic             clk,
    input  logic             rst_n,

    // completed maps from map_unit
    input  logic             done_valid,
    input  logic [1:0]       done_ch,
    input  logic             done_half,
    input  logic             done_swapped,
    input  logic             done_overrun,
    input  logic [23:0]      done_epoch_l1,
    input  logic [23:0]      done_epoch_l5,

    // map read port
    output logic             est_req,
    output logic [1:0]       est_ch,
    output logic             est_band,
    output logic [8:0]       est_addr,
    input  logic             est_gnt,
    input  logic             est_rvalid,
    input  logic [31:0]      est_rdata,

    // configuration
    input  logic [3:0]       clear,
    input  logic [23:0]      cal_l1,
    input  logic [3:0][1:0][23:0] offset,

    // results per channel
    output logic [3:0][12:0] edge_l1,
    output logic [3:0][12:0] edge_l5,
    output logic [3:0][23:0] iono,
    output logic [3:0][2:0]  peak_l1,
    output logic [3:0][2:0]  peak_l5,
    output logic [3:0]       not_found_l1,
    output logic [3:0]       not_found_l5,
    output logic [3:0][15:0] est_count,

    // to the delay loop, one pulse per estimate
    output logic             loop_valid,
    output logic [1:0]       loop_ch,
    output logic [12:0]      loop_edge_l5,

    // to the readout, one pulse per swapped map once estimated
    output logic             rd_valid,
    output logic [1:0]       rd_ch,
    output logic             rd_half,
    output logic [7:0]       rd_mu_l1,
    output logic [7:0]       rd_mu_l5,
    output logic             rd_not_found,
    output logic             rd_overrun,

    output logic             busy,

    // sequence number of the completed map, passed on to the readout
    input  logic [7:0]       done_sequence,
    output logic [7:0]       rd_sequence
);

    // one millisecond and half of it, in u/256
    localparam logic [39:0] MODULUS = 40'd10475520;
    localparam logic signed [39:0] HALF_MODULUS = 40'sd5237760;

    localparam logic [8:0] PEAK_READS = 9'(8 * LAGS);
    localparam logic [8:0] FLOOR_READS = 9'd4;
    localparam logic [8:0] SCAN_READS = 9'(LAGS);

    typedef enum logic [3:0] {
        IDLE,
        PEAK,
        FLOOR,
        SPREAD,
        THRESHOLD,
        SCAN,
        DENOMINATOR,
        NUMERATOR,
        DIVIDE,
        BAND_END,
        PLACE,
        WRAP,
        SCALE,
        FINISH
    } state_t;

    state_t state;

    // waiting maps, one slot per channel
    logic [3:0]       slot_full;
    logic [3:0]       slot_half;
    logic [3:0]       slot_swapped;
    logic [3:0]       slot_overrun;
    logic [3:0]       slot_stale;
    logic [3:0][23:0] slot_epoch_l1;
    logic [3:0][23:0] slot_epoch_l5;
    logic [3:0][7:0]  slot_sequence;
    logic [1:0]       last_job;
    logic [1:0]       next_job;
    logic             next_valid;

    // current job
    logic [1:0]       job_ch;
    logic [3:0]       job_select;
    logic [3:0]       finish_select;
    logic             job_half;
    logic             job_swapped;
    logic             job_overrun;
    logic             job_stale;
    logic             band;
    logic [3:0]       step;
    logic             step_open;

    // reads
    logic             issue_active;
    logic [8:0]       issue_index;
    logic [8:0]       issue_last;
    logic [8:0]       return_index;
    logic             return_valid;
    logic [31:0]      return_word;
    logic [8:0]       reads_expected;

    // waveform and divider; reference is the peak so far, and the threshold during the scan
    logic [31:0]      reference;
    logic [2:0]       peak_bin;
    logic [31:0]      threshold;
    logic             spread_negative;
    logic [31:0]      previous_word;
    logic             crossed;
    logic             edge_at_zero;
    logic [4:0]       cross_lag;
    logic [31:0]      cross_low;
    logic [31:0]      cross_high;
    logic [31:0]      divisor;
    logic [31:0]      trial_kept;
    logic [8:0]       quotient;
    logic [7:0][23:0] offset_flat;

    // per band results of the job
    logic [12:0]      result_l1;
    logic [12:0]      result_l5;
    logic [2:0]       result_peak_l1;
    logic [2:0]       result_peak_l5;
    logic             result_nf_l1;
    logic             result_nf_l5;

    // the adder: operands, low half, high half, and the accumulator it writes
    logic signed [39:0] acc;
    logic               issue;
    logic               issue_to_acc;
    logic [39:0]        issue_a;
    logic [39:0]        issue_b;
    logic               issue_carry;
    logic               low_valid;
    logic               low_to_acc;
    logic [39:0]        operand_a;
    logic [39:0]        operand_b;
    logic               operand_carry;
    logic               high_valid;
    logic               high_to_acc;
    logic [19:0]        high_a;
    logic [19:0]        high_b;
    logic               high_carry;
    logic [20:0]        low_sum;
    logic [19:0]        high_sum;
    logic               adder_idle;
    logic               acc_clear;

    // slot selection
    always_comb begin
        next_job = last_job;
        next_valid = 1'b0;
        for (int distance = 4; distance >= 1; distance--) begin
            if (slot_full[2'(last_job + 2'(distance))]) begin
                next_job = 2'(last_job + 2'(distance));
                next_valid = 1'b1;
            end
        end
    end

    logic job_start;
    assign job_start = state == IDLE && next_valid;

    // A second map of one channel before the first is started replaces it; at one map
    // per 2 ms and about a thousand cycles a job this does not occur.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_full <= '0;
            slot_half <= '0;
            slot_swapped <= '0;
            slot_overrun <= '0;
            slot_stale <= '0;
            slot_epoch_l1 <= '0;
            slot_epoch_l5 <= '0;
            slot_sequence <= '0;
            last_job <= '0;
        end else begin
            if (job_start) begin
                slot_full[next_job] <= 1'b0;
                last_job <= next_job;
            end
            slot_stale <= slot_stale | clear;
            if (done_valid) begin
                slot_full[done_ch] <= 1'b1;
                slot_half[done_ch] <= done_half;
                slot_swapped[done_ch] <= done_swapped;
                slot_overrun[done_ch] <= done_overrun;
                slot_stale[done_ch] <= clear[done_ch];
                slot_epoch_l1[done_ch] <= done_epoch_l1;
                slot_epoch_l5[done_ch] <= done_epoch_l5;
                slot_sequence[done_ch] <= done_sequence;
            end
        end
    end

    // read issue, one pass at a time
    always_comb begin
        case (state)
            PEAK:    issue_last = PEAK_READS - 9'd1;
            FLOOR:   issue_last = FLOOR_READS - 9'd1;
            default: issue_last = SCAN_READS - 9'd1;
        endcase
    end

    assign est_req = issue_active;
    assign est_ch = job_ch;
    assign est_band = band;
    assign est_addr = (state == PEAK) ? {job_half, issue_index[7:0]}
                                      : {job_half, issue_index[4:0], peak_bin};

    // read data, registered before use
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_valid <= 1'b0;
            return_word <= '0;
        end else begin
            return_valid <= est_rvalid;
            return_word <= est_rdata;
        end
    end

    logic pass_done;
    assign pass_done = !issue_active && return_index == reads_expected && !return_valid;

    // Peak and crossing tests, word against the reference, in two halves whose results
    // are joined at the end. The peak takes a later word only when strictly larger.
    logic upper_greater;
    logic upper_equal;
    logic lower_greater;
    logic lower_equal;
    logic word_greater;
    logic word_not_less;
    assign upper_greater = return_word[31:16] > reference[31:16];
    assign upper_equal = return_word[31:16] == reference[31:16];
    assign lower_greater = return_word[15:0] > reference[15:0];
    assign lower_equal = return_word[15:0] == reference[15:0];
    assign word_greater = upper_greater || (upper_equal && lower_greater);
    assign word_not_less = upper_greater || (upper_equal && (lower_greater || lower_equal));

    // operands of an addition chosen this cycle
    logic [23:0] epoch_l1;
    logic [23:0] epoch_l5;
    logic [32:0] trial;
    logic [31:0] remainder;
    logic [23:0] place_term;
    logic [39:0] scale_term;
    logic        wrap_high;
    logic        wrap_low;
    logic        divide_negative;
    logic [12:0] edge_sum;

    assign offset_flat = offset;

    // the job's epochs and offsets, picked by the one-hot channel
    logic [23:0] offset_l1;
    logic [23:0] offset_l5;

    always_comb begin
        epoch_l1 = '0;
        epoch_l5 = '0;
        offset_l1 = '0;
        offset_l5 = '0;
        for (int c = 0; c < 4; c++) begin
            epoch_l1 = epoch_l1 | (slot_epoch_l1[c] & {24{job_select[c]}});
            epoch_l5 = epoch_l5 | (slot_epoch_l5[c] & {24{job_select[c]}});
            offset_l1 = offset_l1 | (offset_flat[2 * c] & {24{job_select[c]}});
            offset_l5 = offset_l5 | (offset_flat[2 * c + 1] & {24{job_select[c]}});
        end
    end

    assign wrap_high = acc >= HALF_MODULUS;
    assign wrap_low = acc < -HALF_MODULUS;

    // a negative trial is kept, so the next one shifts the kept value
    assign divide_negative = acc[39];
    assign remainder = (step_open && divide_negative) ? trial_kept : acc[31:0];
    assign trial = step_open ? {remainder, 1'b0} : {1'b0, acc[31:0]};
    assign edge_sum = {cross_lag - 5'd1, 8'd0} + {4'd0, quotient};

    // tau5 - tau1 = E5 + e5 + OFFSET1 - E1 - CAL - OFFSET5 - 2 e1 - e1/2
    always_comb begin
        case (step[2:0])
            3'd0:    place_term = epoch_l5;
            3'd1:    place_term = {11'd0, result_l5};
            3'd2:    place_term = offset_l1;
            3'd3:    place_term = epoch_l1;
            3'd4:    place_term = cal_l1;
            3'd5:    place_term = offset_l5;
            3'd6:    place_term = {10'd0, result_l1, 1'b0};
            default: place_term = {12'd0, result_l1[12:1]};
        endcase
    end

    // d * 20654, with 20654 = 2^14 + 2^12 + 2^7 + 2^5 + 2^4 - 2^1
    always_comb begin
        case (step[2:0])
            3'd0:    scale_term = 40'(signed'(divisor)) <<< 14;
            3'd1:    scale_term = 40'(signed'(divisor)) <<< 12;
            3'd2:    scale_term = 40'(signed'(divisor)) <<< 7;
            3'd3:    scale_term = 40'(signed'(divisor)) <<< 5;
            3'd4:    scale_term = 40'(signed'(divisor)) <<< 4;
            default: scale_term = ~(40'(signed'(divisor)) <<< 1);
        endcase
    end

    // Each state issues its additions when the adder has finished the previous ones;
    // the accumulator runs of FLOOR, PLACE and SCALE issue on consecutive cycles.
    assign adder_idle = !low_valid && !high_valid;

    always_comb begin
        issue = 1'b0;
        issue_to_acc = 1'b0;
        issue_a = '0;
        issue_b = '0;
        issue_carry = 1'b0;
        case (state)
            FLOOR: begin
                issue = return_valid;
                issue_to_acc = 1'b1;
                issue_b = {8'd0, return_word};
            end

            // peak minus floor
            SPREAD: begin
                issue = adder_idle && !step_open;
                issue_a = {8'd0, reference};
                issue_b = ~{8'd0, acc[33:2]};
                issue_carry = 1'b1;
            end

            // floor plus half the spread
            THRESHOLD: begin
                issue = adder_idle && !step_open;
                issue_a = {8'd0, threshold};
                issue_b = {8'd0, acc[32:1]};
            end

            DENOMINATOR: begin
                issue = adder_idle && !step_open;
                issue_a = {8'd0, cross_high};
                issue_b = ~{8'd0, cross_low};
                issue_carry = 1'b1;
            end

            NUMERATOR: begin
                issue = adder_idle && !step_open;
                issue_a = {8'd0, threshold};
                issue_b = ~{8'd0, cross_low};
                issue_carry = 1'b1;
            end

            // 256 (t - w[k-1]) / (w[k] - w[k-1]), nine quotient bits
            DIVIDE: begin
                issue = adder_idle && !(step_open && step == 4'd8);
                issue_a = {7'd0, trial};
                issue_b = ~{8'd0, divisor};
                issue_carry = 1'b1;
            end

            // the last five terms are subtracted
            PLACE: begin
                issue = !step_open;
                issue_to_acc = 1'b1;
                if (step[2:0] >= 3'd3) begin
                    issue_b = ~{16'd0, place_term};
                    issue_carry = 1'b1;
                end else begin
                    issue_b = {16'd0, place_term};
                end
            end

            // into -M/2 .. M/2, one modulus at a time
            WRAP: begin
                issue = adder_idle && (wrap_high || wrap_low);
                issue_to_acc = 1'b1;
                issue_b = wrap_high ? ~MODULUS : MODULUS;
                issue_carry = wrap_high;
            end

            SCALE: begin
                issue = !step_open;
                issue_to_acc = 1'b1;
                issue_b = scale_term;
                issue_carry = step[2:0] == 3'd5;
            end

            default: begin
            end
        endcase
    end

    // Adder stages. The operand registers load on every cycle and only the issue bit
    // says whether they hold an addition; the upper halves move on with the low half.
    assign low_sum = {1'b0, low_to_acc ? acc[19:0] : operand_a[19:0]} + {1'b0, operand_b[19:0]}
                   + {20'd0, operand_carry};
    assign high_sum = (high_to_acc ? acc[39:20] : high_a) + high_b + {19'd0, high_carry};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_valid <= 1'b0;
            low_to_acc <= 1'b0;
            operand_a <= '0;
            operand_b <= '0;
            operand_carry <= 1'b0;
            high_valid <= 1'b0;
            high_to_acc <= 1'b0;
            high_a <= '0;
            high_b <= '0;
            high_carry <= 1'b0;
        end else begin
            low_valid <= issue;
            high_valid <= low_valid;
            low_to_acc <= issue_to_acc;
            operand_a <= issue_a;
            operand_b <= issue_b;
            operand_carry <= issue_carry;
            high_to_acc <= low_to_acc;
            high_a <= operand_a[39:20];
            high_b <= operand_b[39:20];
            high_carry <= low_sum[20];
        end
    end

    // accumulator, and the trial of the division step in the adder
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc <= '0;
            trial_kept <= '0;
        end else begin
            if (low_valid) begin
                trial_kept <= operand_a[31:0];
            end
            if (acc_clear) begin
                acc <= '0;
            end else begin
                if (low_valid) begin
                    acc[19:0] <= low_sum[19:0];
                end
                if (high_valid) begin
                    acc[39:20] <= high_sum;
                end
            end
        end
    end

    assign acc_clear = (state == PEAK && pass_done)
                    || (state == BAND_END && band)
                    || (state == WRAP && adder_idle && !wrap_high && !wrap_low);

    // sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            job_ch <= '0;
            job_select <= '0;
            finish_select <= '0;
            job_half <= 1'b0;
            job_swapped <= 1'b0;
            job_overrun <= 1'b0;
            job_stale <= 1'b0;
            band <= 1'b0;
            step <= '0;
            step_open <= 1'b0;
            issue_active <= 1'b0;
            issue_index <= '0;
            return_index <= '0;
            reads_expected <= '0;
            reference <= '0;
            peak_bin <= '0;
            threshold <= '0;
            spread_negative <= 1'b0;
            previous_word <= '0;
            crossed <= 1'b0;
            edge_at_zero <= 1'b0;
            cross_lag <= '0;
            cross_low <= '0;
            cross_high <= '0;
            divisor <= '0;
            quotient <= '0;
            result_l1 <= '0;
            result_l5 <= '0;
            result_peak_l1 <= '0;
            result_peak_l5 <= '0;
            result_nf_l1 <= 1'b0;
            result_nf_l5 <= 1'b0;
        end else begin
            if (|(clear & job_select)) begin
                job_stale <= 1'b1;
            end

            // read issue
            if (issue_active && est_gnt) begin
                issue_index <= issue_index + 9'd1;
                if (issue_index == issue_last) begin
                    issue_active <= 1'b0;
                end
            end
            if (return_valid) begin
                return_index <= return_index + 9'd1;
            end

            case (state)
                // the peak search restarts from zero, cleared here whether or not a job starts
                IDLE: begin
                    reference <= '0;
                    peak_bin <= '0;
                    if (next_valid) begin
                        job_ch <= next_job;
                        for (int c = 0; c < 4; c++) begin
                            job_select[c] <= next_job == 2'(c);
                        end
                        job_half <= slot_half[next_job];
                        job_swapped <= slot_swapped[next_job];
                        job_overrun <= slot_overrun[next_job];
                        job_stale <= slot_stale[next_job] || clear[next_job];
                        band <= 1'b0;
                        state <= PEAK;
                        issue_active <= 1'b1;
                        issue_index <= '0;
                        return_index <= '0;
                        reads_expected <= PEAK_READS;
                    end
                end

                PEAK: begin
                    if (return_valid && word_greater) begin
                        reference <= return_word;
                        peak_bin <= return_index[2:0];
                    end
                    if (pass_done) begin
                        state <= FLOOR;
                        issue_active <= 1'b1;
                        issue_index <= '0;
                        return_index <= '0;
                        reads_expected <= FLOOR_READS;
                    end
                end

                // the floor waits in threshold, peak minus floor goes to the accumulator
                FLOOR: begin
                    if (pass_done && adder_idle) begin
                        threshold <= acc[33:2];
                        step_open <= 1'b0;
                        state <= SPREAD;
                    end
                end

                SPREAD: begin
                    if (issue) begin
                        step_open <= 1'b1;
                    end else if (step_open && adder_idle) begin
                        spread_negative <= acc[39];
                        step_open <= 1'b0;
                        state <= THRESHOLD;
                    end
                end

                THRESHOLD: begin
                    if (issue) begin
                        step_open <= 1'b1;
                    end else if (step_open && adder_idle) begin
                        threshold <= spread_negative ? 32'd0 : acc[31:0];
                        reference <= spread_negative ? 32'd0 : acc[31:0];
                        step_open <= 1'b0;
                        state <= SCAN;
                        issue_active <= 1'b1;
                        issue_index <= '0;
                        return_index <= '0;
                        reads_expected <= SCAN_READS;
                        crossed <= 1'b0;
                        edge_at_zero <= 1'b0;
                    end
                end

                // first lag at or above the threshold
                SCAN: begin
                    if (return_valid && !crossed) begin
                        previous_word <= return_word;
                        if (word_not_less) begin
                            crossed <= 1'b1;
                            edge_at_zero <= return_index == 9'd0;
                            cross_lag <= return_index[4:0];
                            cross_low <= previous_word;
                            cross_high <= return_word;
                        end
                    end
                    if (pass_done) begin
                        if (crossed && !edge_at_zero) begin
                            state <= DENOMINATOR;
                        end else begin
                            state <= BAND_END;
                        end
                        quotient <= '0;
                    end
                end

                DENOMINATOR: begin
                    if (issue) begin
                        step_open <= 1'b1;
                    end else if (step_open && adder_idle) begin
                        divisor <= acc[31:0];
                        step_open <= 1'b0;
                        state <= NUMERATOR;
                    end
                end

                NUMERATOR: begin
                    if (issue) begin
                        step_open <= 1'b1;
                    end else if (step_open && adder_idle) begin
                        step <= '0;
                        step_open <= 1'b0;
                        state <= DIVIDE;
                    end
                end

                // Step s ends when its sum is back; its quotient bit is taken as step s + 1
                // is issued, or as the divider leaves after step 8.
                DIVIDE: begin
                    if (adder_idle) begin
                        if (step_open) begin
                            quotient <= {quotient[7:0], !divide_negative};
                        end
                        if (issue) begin
                            step_open <= 1'b1;
                            if (step_open) begin
                                step <= step + 4'd1;
                            end
                        end else begin
                            step_open <= 1'b0;
                            state <= BAND_END;
                        end
                    end
                end

                BAND_END: begin
                    if (band) begin
                        result_l5 <= (crossed && !edge_at_zero) ? edge_sum : 13'd0;
                        result_peak_l5 <= peak_bin;
                        result_nf_l5 <= !crossed || edge_at_zero;
                        step <= '0;
                        step_open <= 1'b0;
                        state <= PLACE;
                    end else begin
                        result_l1 <= (crossed && !edge_at_zero) ? edge_sum : 13'd0;
                        result_peak_l1 <= peak_bin;
                        result_nf_l1 <= !crossed || edge_at_zero;
                        band <= 1'b1;
                        state <= PEAK;
                        issue_active <= 1'b1;
                        issue_index <= '0;
                        return_index <= '0;
                        reads_expected <= PEAK_READS;
                        reference <= '0;
                        peak_bin <= '0;
                    end
                end

                // eight terms on consecutive cycles, then the adder drains
                PLACE: begin
                    if (issue) begin
                        step <= step + 4'd1;
                        if (step[2:0] == 3'd7) begin
                            step_open <= 1'b1;
                        end
                    end else if (adder_idle) begin
                        step_open <= 1'b0;
                        state <= WRAP;
                    end
                end

                // the wrapped difference moves to divisor for the scaling
                WRAP: begin
                    if (adder_idle && !wrap_high && !wrap_low) begin
                        divisor <= acc[31:0];
                        step <= '0;
                        step_open <= 1'b0;
                        state <= SCALE;
                    end
                end

                SCALE: begin
                    if (issue) begin
                        step <= step + 4'd1;
                        if (step[2:0] == 3'd5) begin
                            step_open <= 1'b1;
                        end
                    end else if (adder_idle) begin
                        step_open <= 1'b0;
                        finish_select <= job_select;
                        state <= FINISH;
                    end
                end

                FINISH: begin
                    finish_select <= '0;
                    state <= IDLE;
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // results and events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_l1 <= '0;
            edge_l5 <= '0;
            iono <= '0;
            peak_l1 <= '0;
            peak_l5 <= '0;
            not_found_l1 <= '0;
            not_found_l5 <= '0;
            est_count <= '0;
            loop_valid <= 1'b0;
            loop_ch <= '0;
            loop_edge_l5 <= '0;
            rd_valid <= 1'b0;
            rd_ch <= '0;
            rd_half <= 1'b0;
            rd_mu_l1 <= '0;
            rd_mu_l5 <= '0;
            rd_not_found <= 1'b0;
            rd_overrun <= 1'b0;
            rd_sequence <= '0;
        end else begin
            loop_valid <= 1'b0;
            rd_valid <= 1'b0;

            // the channel's results, enabled by a one-hot copy of the job taken as it finishes
            for (int c = 0; c < 4; c++) begin
                if (finish_select[c] && !job_stale && !clear[c]) begin
                    edge_l1[c] <= result_l1;
                    edge_l5[c] <= result_l5;
                    iono[c] <= acc[37:14];
                    peak_l1[c] <= result_peak_l1;
                    peak_l5[c] <= result_peak_l5;
                    not_found_l1[c] <= result_nf_l1;
                    not_found_l5[c] <= result_nf_l5;
                    est_count[c] <= est_count[c] + 16'd1;
                end
            end

            if (state == FINISH) begin
                if (!job_stale && !(|(clear & job_select))) begin
                    loop_valid <= 1'b1;
                    loop_ch <= job_ch;
                    loop_edge_l5 <= result_l5;
                end

                // a swapped map always goes on to the readout, so that its half is freed
                rd_valid <= job_swapped;
                rd_ch <= job_ch;
                rd_half <= job_half;
                rd_mu_l1 <= result_l1[7:0];
                rd_mu_l5 <= result_l5[7:0];
                rd_not_found <= result_nf_l1 || result_nf_l5;
                rd_overrun <= job_overrun;
                rd_sequence <= slot_sequence[job_ch];
            end

            for (int c = 0; c < 4; c++) begin
                if (clear[c]) begin
                    edge_l1[c] <= '0;
                    edge_l5[c] <= '0;
                    iono[c] <= '0;
                    peak_l1[c] <= '0;
                    peak_l5[c] <= '0;
                    not_found_l1[c] <= 1'b0;
                    not_found_l5[c] <= 1'b0;
                    est_count[c] <= '0;
                end
            end
        end
    end

    assign busy = |slot_full || state != IDLE;

endmodule
