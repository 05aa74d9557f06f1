// Delay tracking loop, one filter time-shared over the four channels.
// Each estimate of an enabled channel waits in that channel's slot until the loop
// takes it. A large error becomes a code phase step on both bands: both step slots are
// reserved, the values are written over ctl_ and the slots are armed with a target
// ahead of the absolute counts. A small error moves the rate correction, which is
// written to the channel's two LOOP_CORR registers.
module delay_loop (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             est_valid,
    input  logic [1:0]       est_ch,
    input  logic [12:0]      est_edge_l5,

    // configuration
    input  logic [3:0]       loop_enable,
    input  logic [12:0]      loop_target,
    input  logic [15:0]      loop_gain,
    input  logic [12:0]      loop_step_min,
    input  logic [15:0]      loop_lead,
    input  logic [3:0]       clear,

    // absolute counts
    input  logic [23:0]      l1_count,
    input  logic [23:0]      l5_count,

    // pending slot reservation in sample_bcast: answered in the same cycle
    output logic             res_valid,
    output logic [1:0]       res_ch,
    output logic             res_band,
    output logic [1:0]       res_kind,
    input  logic             res_ok,

    // ctl_ write request, held until granted
    output logic             ctl_req,
    output logic [1:0]       ctl_ch,
    output logic [4:0]       ctl_addr,
    output logic [31:0]      ctl_wdata,
    input  logic             ctl_gnt,

    // arming a reserved slot
    output logic             arm_valid,
    output logic [1:0]       arm_ch,
    output logic             arm_band,
    output logic [1:0]       arm_kind,
    output logic [23:0]      arm_target,

    output logic [7:0]       steps_skipped,
    output logic             busy,

    // releasing a reserved slot that will not be armed
    output logic             rel_valid,
    output logic [1:0]       rel_ch,
    output logic             rel_band,
    output logic [1:0]       rel_kind
);

    localparam logic [4:0] REG_L1_LOOP_CORR = 5'd9;
    localparam logic [4:0] REG_L5_LOOP_CORR = 5'd10;
    localparam logic [4:0] REG_L1_PEND_STEP = 5'd16;
    localparam logic [4:0] REG_L5_PEND_STEP = 5'd19;

    // L1 chips per u/256 of delay, times 2^32
    localparam logic [19:0] L1_STEP_SCALE = 20'd419430;

    typedef enum logic [4:0] {
        IDLE,
        ERROR,
        MAGNITUDE,
        MULTIPLY,
        SUBTRACT_LOW,
        SUBTRACT_HIGH,
        UPDATE,
        WRITE_CORR_L1,
        WRITE_CORR_L5,
        RESERVE_L1,
        RESERVE_L5,
        WRITE_STEP_L1,
        WRITE_STEP_L5,
        ARM_L1,
        ARM_L5,
        RELEASE_L1,
        RELEASE_L5
    } state_t;

    state_t state;

    // per channel
    logic [3:0]              est_pending;
    logic [3:0][12:0]        pending_edge;
    logic [3:0]              corr_dirty;
    logic [3:0][31:0]        corr;

    // job
    logic [1:0]              last_job;
    logic [1:0]              next_job;
    logic                    next_valid;
    logic [1:0]              job_ch;
    logic [3:0]              job_select;
    logic [31:0]             corr_job;
    logic [12:0]             job_edge;
    logic signed [14:0]      error;
    logic                    stepping;
    logic signed [35:0]      multiplicand;
    logic [19:0]             multiplier;
    logic signed [35:0]      product;
    logic [17:0]             product_low;
    logic [17:0]             product_high;
    logic [17:0]             high_addend;
    logic                    high_carry;
    logic [15:0]             corr_upper;
    logic [16:0]             difference_low;
    logic signed [32:0]      corr_sum;
    logic                    reserved_l1;
    logic                    reserved_l5;

    // The slot answer comes late in the cycle, so the skipped-step count keeps its
    // successor ready and the answer only picks it.
    logic [7:0]              steps_skipped_next;

    // channel selection, a rewrite of the correction first
    always_comb begin
        next_job = last_job;
        next_valid = 1'b0;
        for (int distance = 4; distance >= 1; distance--) begin
            if (est_pending[2'(last_job + 2'(distance))] || corr_dirty[2'(last_job + 2'(distance))]) begin
                next_job = 2'(last_job + 2'(distance));
                next_valid = 1'b1;
            end
        end
    end

    // Step values. The error is negated once when a step is chosen, so both steps come
    // out of a clamp to +-(2^31 - 1) without a negation of their own.
    function automatic logic [31:0] clamp_step(input logic signed [39:0] value);
        if (value[39:31] == 9'h000) begin
            return value[31:0];
        end else if (value[39:31] == 9'h1FF) begin
            return (value[31:0] == 32'h8000_0000) ? 32'h8000_0001 : value[31:0];
        end else begin
            return value[39] ? 32'h8000_0001 : 32'h7FFF_FFFF;
        end
    endfunction

    logic [31:0] step_l1;
    logic [31:0] step_l5;
    assign step_l1 = clamp_step(40'(product));
    assign step_l5 = clamp_step(40'(error) <<< 22);

    // Product, shifted and added one multiplier bit a cycle. The sum is kept in two halves,
    // and the carry and upper addend of one cycle are added in the next, so the product
    // is whole once a cycle without an addend has passed.
    logic [35:0] addend;
    logic [18:0] low_sum;
    assign addend = multiplier[0] ? multiplicand : 36'd0;
    assign low_sum = {1'b0, product_low} + {1'b0, addend[17:0]};
    assign product = {product_high, product_low};

    // Rate correction, saturating; corr - (product >>> 8) is taken in two halves.
    logic [32:0] correction;
    logic [16:0] difference_high;
    logic signed [31:0] corr_next;
    assign correction = 33'(product >>> 8);
    assign difference_high = {corr_upper[15], corr_upper} - correction[32:16] - {16'd0, difference_low[16]};
    assign corr_next = (corr_sum[32] == corr_sum[31]) ? corr_sum[31:0]
                     : corr_sum[32] ? 32'sh8000_0000 : 32'sh7FFF_FFFF;

    // arm targets
    logic [23:0] target_next;
    assign target_next = ((state == WRITE_STEP_L5) ? l1_count : l5_count) + {8'd0, loop_lead};

    // The size test is made on the error as it is formed, a cycle ahead of its use.
    logic signed [14:0] error_negated;
    logic signed [14:0] error_next;
    logic               step_large;
    logic               step_large_next;
    assign error_negated = -error;
    assign error_next = $signed({2'b0, job_edge}) - $signed({2'b0, loop_target});
    assign step_large_next = error_next >= $signed({2'b0, loop_step_min})
                          || error_next <= -$signed({2'b0, loop_step_min});

    logic cancel;
    assign cancel = |(clear & job_select) && state != IDLE && state != RELEASE_L1 && state != RELEASE_L5;

    // the job's correction, picked by a one-hot copy of its channel
    always_comb begin
        corr_job = '0;
        for (int c = 0; c < 4; c++) begin
            corr_job = corr_job | (corr[c] & {32{job_select[c]}});
        end
    end

    logic got_l1;
    logic got_l5;
    assign got_l1 = state == RESERVE_L1 && res_ok;
    assign got_l5 = state == RESERVE_L5 && res_ok;

    // outputs decoded from the state
    assign res_valid = state == RESERVE_L1 || state == RESERVE_L5;
    assign res_ch = job_ch;
    assign res_band = state == RESERVE_L5;
    assign res_kind = 2'd0;

    assign ctl_req = state == WRITE_CORR_L1 || state == WRITE_CORR_L5
                  || state == WRITE_STEP_L1 || state == WRITE_STEP_L5;
    assign ctl_ch = job_ch;

    assign arm_valid = state == ARM_L1 || state == ARM_L5;
    assign arm_ch = job_ch;
    assign arm_band = state == ARM_L5;
    assign arm_kind = 2'd0;

    assign rel_valid = state == RELEASE_L1 || state == RELEASE_L5;
    assign rel_ch = job_ch;
    assign rel_band = state == RELEASE_L5;
    assign rel_kind = 2'd0;

    // per channel slots and corrections
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            est_pending <= '0;
            pending_edge <= '0;
            corr_dirty <= '0;
            corr <= '0;
            last_job <= '0;
        end else begin
            if (state == IDLE && next_valid) begin
                last_job <= next_job;
                if (corr_dirty[next_job]) begin
                    corr_dirty[next_job] <= 1'b0;
                end else begin
                    est_pending[next_job] <= 1'b0;
                end
            end

            if (est_valid && loop_enable[est_ch]) begin
                est_pending[est_ch] <= 1'b1;
                pending_edge[est_ch] <= est_edge_l5;
            end

            for (int c = 0; c < 4; c++) begin
                if (state == UPDATE && !cancel && job_select[c]) begin
                    corr[c] <= corr_next;
                end
            end

            for (int c = 0; c < 4; c++) begin
                if (clear[c]) begin
                    est_pending[c] <= 1'b0;
                    corr_dirty[c] <= 1'b1;
                    corr[c] <= '0;
                end
            end
        end
    end

    // Job sequence. A cleared channel cancels its job here; the datapath registers below
    // are not held by the cancel, because a cancelled job's values are never used again.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            job_ch <= '0;
            job_select <= '0;
            job_edge <= '0;
            reserved_l1 <= 1'b0;
            reserved_l5 <= 1'b0;
            steps_skipped <= '0;
            steps_skipped_next <= 8'd1;
        end else if (cancel) begin
            // drop the job; slots reserved and not armed are handed back
            reserved_l1 <= reserved_l1 || got_l1;
            reserved_l5 <= (reserved_l5 || got_l5) && state != ARM_L5;
            if (state != ARM_L1 && (reserved_l1 || got_l1)) begin
                state <= RELEASE_L1;
            end else if (state != ARM_L5 && (reserved_l5 || got_l5)) begin
                state <= RELEASE_L5;
            end else begin
                state <= IDLE;
            end
            if (state == ARM_L1) begin
                reserved_l1 <= 1'b0;
            end
        end else begin
            case (state)
                IDLE: begin
                    if (next_valid) begin
                        job_ch <= next_job;
                        for (int c = 0; c < 4; c++) begin
                            job_select[c] <= next_job == 2'(c);
                        end
                        job_edge <= pending_edge[next_job];
                        if (corr_dirty[next_job]) begin
                            state <= WRITE_CORR_L1;
                        end else begin
                            state <= ERROR;
                        end
                    end
                end

                ERROR: begin
                    state <= MAGNITUDE;
                end

                MAGNITUDE: begin
                    state <= MULTIPLY;
                end

                MULTIPLY: begin
                    if (multiplier == 20'd0 && stepping) begin
                        state <= RESERVE_L1;
                    end else if (multiplier == 20'd0) begin
                        state <= SUBTRACT_LOW;
                    end
                end

                SUBTRACT_LOW: begin
                    state <= SUBTRACT_HIGH;
                end

                SUBTRACT_HIGH: begin
                    state <= UPDATE;
                end

                UPDATE: begin
                    state <= WRITE_CORR_L1;
                end

                WRITE_CORR_L1: begin
                    if (ctl_gnt) begin
                        state <= WRITE_CORR_L5;
                    end
                end

                WRITE_CORR_L5: begin
                    if (ctl_gnt) begin
                        state <= IDLE;
                    end
                end

                // both step slots, or none
                RESERVE_L1: begin
                    if (res_ok) begin
                        reserved_l1 <= 1'b1;
                        state <= RESERVE_L5;
                    end else begin
                        steps_skipped <= steps_skipped_next;
                        steps_skipped_next <= steps_skipped + 8'd2;
                        state <= IDLE;
                    end
                end

                RESERVE_L5: begin
                    if (res_ok) begin
                        reserved_l5 <= 1'b1;
                        state <= WRITE_STEP_L1;
                    end else begin
                        steps_skipped <= steps_skipped_next;
                        steps_skipped_next <= steps_skipped + 8'd2;
                        state <= RELEASE_L1;
                    end
                end

                WRITE_STEP_L1: begin
                    if (ctl_gnt) begin
                        state <= WRITE_STEP_L5;
                    end
                end

                WRITE_STEP_L5: begin
                    if (ctl_gnt) begin
                        state <= ARM_L1;
                    end
                end

                ARM_L1: begin
                    reserved_l1 <= 1'b0;
                    state <= ARM_L5;
                end

                ARM_L5: begin
                    reserved_l5 <= 1'b0;
                    state <= IDLE;
                end

                RELEASE_L1: begin
                    reserved_l1 <= 1'b0;
                    if (reserved_l5) begin
                        state <= RELEASE_L5;
                    end else begin
                        state <= IDLE;
                    end
                end

                RELEASE_L5: begin
                    reserved_l5 <= 1'b0;
                    state <= IDLE;
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // error, product, correction and the values written over ctl_
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error <= '0;
            step_large <= 1'b0;
            stepping <= 1'b0;
            multiplicand <= '0;
            multiplier <= '0;
            product_low <= '0;
            product_high <= '0;
            high_addend <= '0;
            high_carry <= 1'b0;
            corr_upper <= '0;
            difference_low <= '0;
            corr_sum <= '0;
            ctl_addr <= '0;
            ctl_wdata <= '0;
            arm_target <= '0;
        end else begin
            case (state)
                // loaded on every idle cycle; used only when the job is a rewrite
                IDLE: begin
                    ctl_addr <= REG_L1_LOOP_CORR;
                    ctl_wdata <= 32'($signed(corr[next_job]) >>> 2);
                end

                ERROR: begin
                    error <= error_next;
                    step_large <= step_large_next;
                end

                MAGNITUDE: begin
                    stepping <= step_large;
                    if (step_large) begin
                        error <= error_negated;
                        multiplicand <= 36'(error_negated);
                        multiplier <= L1_STEP_SCALE;
                    end else begin
                        multiplicand <= 36'(error);
                        multiplier <= {4'd0, loop_gain};
                    end
                    product_low <= '0;
                    product_high <= '0;
                    high_addend <= '0;
                    high_carry <= 1'b0;
                end

                // shift and add, one multiplier bit a cycle
                MULTIPLY: begin
                    product_low <= low_sum[17:0];
                    high_addend <= addend[35:18];
                    high_carry <= low_sum[18];
                    product_high <= product_high + high_addend + {17'd0, high_carry};
                    multiplicand <= multiplicand <<< 1;
                    multiplier <= multiplier >> 1;
                end

                SUBTRACT_LOW: begin
                    corr_upper <= corr_job[31:16];
                    difference_low <= {1'b0, corr_job[15:0]} - {1'b0, correction[15:0]};
                end

                SUBTRACT_HIGH: begin
                    corr_sum <= {difference_high, difference_low[15:0]};
                end

                UPDATE: begin
                    ctl_addr <= REG_L1_LOOP_CORR;
                    ctl_wdata <= 32'(corr_next >>> 2);
                end

                WRITE_CORR_L1: begin
                    if (ctl_gnt) begin
                        ctl_addr <= REG_L5_LOOP_CORR;
                        ctl_wdata <= corr_job;
                    end
                end

                // loaded whether or not the slot is granted, since a refused step writes nothing
                RESERVE_L5: begin
                    ctl_addr <= REG_L1_PEND_STEP;
                    ctl_wdata <= step_l1;
                end

                WRITE_STEP_L1: begin
                    if (ctl_gnt) begin
                        ctl_addr <= REG_L5_PEND_STEP;
                        ctl_wdata <= step_l5;
                    end
                end

                WRITE_STEP_L5: begin
                    if (ctl_gnt) begin
                        arm_target <= target_next;
                    end
                end

                ARM_L1: begin
                    arm_target <= target_next;
                end

                default: begin
                end
            endcase
        end
    end

    assign busy = |est_pending || |corr_dirty || state != IDLE;

endmodule
