// Code phase fraction. It holds the fraction of P for the sample now in the port register, and
// move holds how many whole chips (-1 to +2) P moved from the sample before, which the code
// generator applies on the way out. The increment of each sample (code rate or pending rate,
// plus the correction, modulo 2^32, and the pending step if marked) is chosen a cycle ahead from
// the markers at the pins, so the phase loop is one carry-save stage and one add. Writes to the
// rates, the correction and the pending step therefore reach the NCO one cycle after they land,
// while the markers act on their own sample.
module code_nco (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              clear,
    input  logic              advance,
    input  logic              run,
    input  logic              rate_marked,
    input  logic [1:0]        apply_next,
    input  logic [31:0]       rate,
    input  logic [31:0]       pending_rate,
    input  logic [31:0]       correction,
    input  logic [31:0]       pending_step,
    output logic [31:0]       fraction,
    output logic signed [2:0] move
);

    logic [31:0] keep_sum;
    logic [31:0] new_sum;
    logic [31:0] increment;
    logic [31:0] step;

    logic [34:0] base;
    logic [34:0] rate_wide;
    logic [34:0] step_wide;
    logic [34:0] save;
    logic [34:0] carry;
    logic [34:0] total;

    carry_select_add #(
        .WIDTH   (32),
        .SECTION (16)
    ) u_keep_sum (
        .a   (rate),
        .b   (correction),
        .sum (keep_sum)
    );

    carry_select_add #(
        .WIDTH   (32),
        .SECTION (16)
    ) u_new_sum (
        .a   (pending_rate),
        .b   (correction),
        .sum (new_sum)
    );

    // The next sample takes the pending rate when it carries the rate marker, and so does every
    // sample after an applied marker, which copies it into the code rate. Assignment clears the
    // correction in the same cycle as run rises, so the increments leave it out while run is
    // low. The markers are read from the pins inside this block, as the port registers read
    // them, so both take a marker with the same sample.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            increment <= '0;
            step <= '0;
        end else begin
            if (apply_next[1] || rate_marked) begin
                increment <= run ? new_sum : pending_rate;
            end else begin
                increment <= run ? keep_sum : rate;
            end
            step <= apply_next[0] ? pending_step : '0;
        end
    end

    // fraction + rate + step
    assign base = {3'b000, fraction};
    assign rate_wide = {3'b000, increment};
    assign step_wide = {{3{step[31]}}, step};
    assign save = base ^ rate_wide ^ step_wide;
    assign carry = {(base[33:0] & rate_wide[33:0]) | (base[33:0] & step_wide[33:0])
                    | (rate_wide[33:0] & step_wide[33:0]), 1'b0};

    carry_select_add #(
        .WIDTH   (35),
        .SECTION (12)
    ) u_total (
        .a   (save),
        .b   (carry),
        .sum (total)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fraction <= '0;
            move <= '0;
        end else if (clear) begin
            fraction <= '0;
            move <= '0;
        end else if (advance) begin
            fraction <= total[31:0];
            move <= signed'(total[34:32]);
        end
    end

endmodule
