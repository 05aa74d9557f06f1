// Aiding port: pin register, 8-word FIFO and the pending-update sequence
//
// Every word with aid_valid goes into the FIFO, or is lost with an overflow pulse when the
// FIFO is full. The head word reserves its slot in sample_bcast, writes its value into the
// channel's pending register over ctl_, and arms the slot with its target two cycles after
// the write was granted. A word whose slot is not free, with kind 3 or with a reserved bit set
// is rejected. One word takes four core cycles when ctl_ is free.
module aid_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [63:0] aid_data,
    input  logic        aid_valid,

    // slot reservation in sample_bcast
    output logic        res_valid,
    output logic [1:0]  res_ch,
    output logic        res_band,
    output logic [1:0]  res_kind,
    input  logic        res_ok,

    // pending register write
    output logic        ctl_req,
    output logic [1:0]  ctl_ch,
    output logic [4:0]  ctl_addr,
    output logic [31:0] ctl_wdata,
    input  logic        ctl_gnt,

    // arming the reserved slot
    output logic        arm_valid,
    output logic [1:0]  arm_ch,
    output logic        arm_band,
    output logic [1:0]  arm_kind,
    output logic [23:0] arm_target,

    output logic        overflow,
    output logic        reject,
    output logic        busy
);

    localparam int WORD = 62;

    typedef enum logic [2:0] {
        S_IDLE,
        S_RESERVE,
        S_WRITE,
        S_WAIT,
        S_ARM
    } state_t;

    logic            pin_valid;
    logic [63:0]     pin_data;
    logic [WORD-1:0] pin_word;

    logic [WORD-1:0] fifo [8];
    logic [2:0]      wr_ptr;
    logic [7:0]      rd_select;
    logic [WORD-1:0] head_word;
    logic [3:0]      fill;
    logic            fifo_full;
    logic            fifo_empty;
    logic            push;
    logic            load;

    state_t          state;
    logic [1:0]      work_ch;
    logic            work_band;
    logic [1:0]      work_kind;
    logic            work_illegal;
    logic [23:0]     work_target;
    logic [31:0]     work_value;

    // pin register
    // The inputs are blocked while scan_en is high, so that no aiding pin reaches a flop in
    // shift. Their budget counts from the mean register arrival, and shift times every port
    // from the clock pin, where their hold would need some 4.6 ns of delay.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
            pin_data <= '0;
        end else begin
            pin_valid <= aid_valid && !scan_en;
            pin_data <= aid_data & {64{!scan_en}};
        end
    end

    // stored word: channel, band, kind, illegal, target, value
    assign pin_word = {pin_data[63:59], (pin_data[60:59] == 2'd3) || (pin_data[58:56] != 3'd0), pin_data[55:0]};

    // word FIFO
    assign fifo_full = fill[3];
    assign fifo_empty = (fill == 4'd0);
    assign push = pin_valid && (!fifo_full || load);
    assign load = !fifo_empty && ((state == S_IDLE) || (state == S_ARM));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 8; i++) begin
                fifo[i] <= '0;
            end
        end else if (push) begin
            fifo[wr_ptr] <= pin_word;
        end
    end

    // head word, picked by a one-hot read pointer
    always_comb begin
        head_word = '0;
        for (int i = 0; i < 8; i++) begin
            head_word = head_word | (fifo[i] & {WORD{rd_select[i]}});
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_ptr <= '0;
            rd_select <= 8'd1;
            fill <= '0;
            overflow <= 1'b0;
        end else begin
            if (push) begin
                wr_ptr <= wr_ptr + 1'b1;
            end
            if (load) begin
                rd_select <= {rd_select[6:0], rd_select[7]};
            end
            if (push && !load) begin
                fill <= fill + 1'b1;
            end else if (load && !push) begin
                fill <= fill - 1'b1;
            end
            overflow <= pin_valid && !push;
        end
    end

    // sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_IDLE;
            work_ch <= '0;
            work_band <= 1'b0;
            work_kind <= '0;
            work_illegal <= 1'b0;
            work_target <= '0;
            work_value <= '0;
            reject <= 1'b0;
        end else begin
            reject <= 1'b0;
            if (load) begin
                {work_ch, work_band, work_kind, work_illegal, work_target, work_value} <= head_word;
            end
            case (state)
                S_IDLE: begin
                    if (load) begin
                        state <= S_RESERVE;
                    end
                end
                S_RESERVE: begin
                    if (!work_illegal && res_ok) begin
                        state <= S_WRITE;
                    end else begin
                        reject <= 1'b1;
                        state <= S_IDLE;
                    end
                end
                S_WRITE: begin
                    if (ctl_gnt) begin
                        state <= S_WAIT;
                    end
                end
                S_WAIT: begin
                    state <= S_ARM;
                end
                S_ARM: begin
                    if (load) begin
                        state <= S_RESERVE;
                    end else begin
                        state <= S_IDLE;
                    end
                end
                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    assign res_valid = (state == S_RESERVE) && !work_illegal;
    assign res_ch = work_ch;
    assign res_band = work_band;
    assign res_kind = work_kind;

    // pending registers sit at 16 + 3 band + kind
    assign ctl_req = (state == S_WRITE);
    assign ctl_ch = work_ch;
    assign ctl_addr = 5'd16 + (work_band ? 5'd3 : 5'd0) + {3'd0, work_kind};
    assign ctl_wdata = work_value;

    assign arm_valid = (state == S_ARM);
    assign arm_ch = work_ch;
    assign arm_band = work_band;
    assign arm_kind = work_kind;
    assign arm_target = work_target;

    assign busy = !fifo_empty || (state != S_IDLE);

endmodule
