// Channel register file and run control. The ctl_ bus is registered at the port, a write takes
// effect at the next edge and a read answers one cycle later, two cycles after the access.
// A marker copies its pending rate into the rate register on the sample that carries it, and
// assignment (run rising) clears the sample counters and the loop corrections. The NCOs get
// the registers themselves and do their own selects. The sample strobes and the flush are
// registered here from the next value of run, so they leave flops rather than gates.
module ch_ctrl (
    input  logic        clk,
    input  logic        rst_n,

    // ctl_ bus at the partition pins
    input  logic        ctl_valid,
    input  logic        ctl_we,
    input  logic [4:0]  ctl_addr,
    input  logic [31:0] ctl_wdata,
    output logic [31:0] ctl_rdata,

    // sample strobes and restart at the pins (c1)
    input  logic        l1_valid,
    input  logic        l5_valid,
    input  logic        restart,

    // c2 rate markers: [1] code rate, [2] carrier rate
    input  logic [2:1]  l1_apply,
    input  logic [2:1]  l5_apply,
    input  logic        busy,

    output logic        run,
    output logic        start,
    output logic        flush,
    output logic        l1_sample,
    output logic        l5_sample,
    output logic        l1_code_mark,
    output logic        l5_code_mark,

    // configuration
    output logic [9:0]  g2_init,
    output logic [12:0] xb_init,
    output logic [13:0] l1_dump_len,
    output logic [13:0] l5_dump_len,
    output logic [3:0]  l1_dump_shift,
    output logic [3:0]  l5_dump_shift,

    // NCO rates and pending values
    output logic [31:0] l1_carr_rate,
    output logic [31:0] l5_carr_rate,
    output logic [31:0] l1_code_rate,
    output logic [31:0] l5_code_rate,
    output logic [31:0] l1_corr,
    output logic [31:0] l5_corr,
    output logic [31:0] l1_pend_step,
    output logic [31:0] l1_pend_code,
    output logic [31:0] l1_pend_carr,
    output logic [31:0] l5_pend_step,
    output logic [31:0] l5_pend_code,
    output logic [31:0] l5_pend_carr,

    output logic        sts_running
);

    localparam logic [4:0] REG_RUN = 5'd0;
    localparam logic [4:0] REG_L1_G2_INIT = 5'd1;
    localparam logic [4:0] REG_L5_XB_INIT = 5'd2;
    localparam logic [4:0] REG_L1_CARR_RATE = 5'd3;
    localparam logic [4:0] REG_L5_CARR_RATE = 5'd4;
    localparam logic [4:0] REG_L1_CODE_RATE = 5'd5;
    localparam logic [4:0] REG_L5_CODE_RATE = 5'd6;
    localparam logic [4:0] REG_DUMP_LEN = 5'd7;
    localparam logic [4:0] REG_DUMP_SHIFT = 5'd8;
    localparam logic [4:0] REG_L1_LOOP_CORR = 5'd9;
    localparam logic [4:0] REG_L5_LOOP_CORR = 5'd10;
    localparam logic [4:0] REG_L1_PEND_STEP = 5'd16;
    localparam logic [4:0] REG_L1_PEND_CODE = 5'd17;
    localparam logic [4:0] REG_L1_PEND_CARR = 5'd18;
    localparam logic [4:0] REG_L5_PEND_STEP = 5'd19;
    localparam logic [4:0] REG_L5_PEND_CODE = 5'd20;
    localparam logic [4:0] REG_L5_PEND_CARR = 5'd21;
    localparam logic [4:0] REG_L1_SAMPLES = 5'd23;
    localparam logic [4:0] REG_L5_SAMPLES = 5'd24;

    // port registers
    logic        access;
    logic        write;
    logic [4:0]  addr;
    logic [31:0] wdata;

    logic [31:0] l1_samples;
    logic [31:0] l5_samples;
    logic [31:0] l1_samples_next;
    logic [31:0] l5_samples_next;

    logic [31:0] write_hit;
    logic        run_next;
    logic        l1_arrived;
    logic        l5_arrived;
    logic [2:1]  l1_mark;
    logic [2:1]  l5_mark;
    logic [31:0] read_value;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access <= 1'b0;
            write <= 1'b0;
            addr <= '0;
            wdata <= '0;
        end else begin
            access <= ctl_valid;
            write <= ctl_we;
            addr <= ctl_addr;
            wdata <= ctl_wdata;
        end
    end

    // one strobe per register address
    assign write_hit = (access && write) ? 32'd1 << addr : 32'd0;

    // run and assignment
    assign run_next = write_hit[REG_RUN] ? wdata[0] : run;

    // The assignment strobe clears most of the channel, so it is decoded from the pins into a
    // flop of its own rather than from the port registers.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start <= 1'b0;
        end else begin
            start <= ctl_valid && ctl_we && ctl_addr == REG_RUN && ctl_wdata[0] && !run_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run <= 1'b0;
        end else begin
            run <= run_next;
        end
    end

    // c2 strobes: a sample is taken while run is set, and a cleared run or a restart flushes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l1_sample <= 1'b0;
            l5_sample <= 1'b0;
            flush <= 1'b1;
        end else begin
            l1_sample <= l1_valid && run_next;
            l5_sample <= l5_valid && run_next;
            flush <= !run_next || restart;
        end
    end

    // rate markers apply on every sample that reaches the port, so aiding also lands on an
    // unassigned channel
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l1_arrived <= 1'b0;
            l5_arrived <= 1'b0;
        end else begin
            l1_arrived <= l1_valid;
            l5_arrived <= l5_valid;
        end
    end

    assign l1_mark = l1_arrived ? l1_apply : 2'b00;
    assign l5_mark = l5_arrived ? l5_apply : 2'b00;
    assign l1_code_mark = l1_mark[1];
    assign l5_code_mark = l5_mark[1];

    // configuration, reset only by rst_n
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            g2_init <= 10'h3FF;
            xb_init <= 13'h1FFF;
            l1_dump_len <= 14'd4092;
            l5_dump_len <= 14'd10230;
            l1_dump_shift <= 4'd4;
            l5_dump_shift <= 4'd5;
        end else begin
            if (write_hit[REG_L1_G2_INIT]) begin
                g2_init <= wdata[9:0];
            end
            if (write_hit[REG_L5_XB_INIT]) begin
                xb_init <= wdata[12:0];
            end
            if (write_hit[REG_DUMP_LEN]) begin
                l1_dump_len <= wdata[13:0];
                l5_dump_len <= wdata[29:16];
            end
            if (write_hit[REG_DUMP_SHIFT]) begin
                l1_dump_shift <= wdata[3:0];
                l5_dump_shift <= wdata[7:4];
            end
        end
    end

    // rates: a marker replaces the rate, a ctl_ write in the same cycle wins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l1_carr_rate <= '0;
        end else if (write_hit[REG_L1_CARR_RATE]) begin
            l1_carr_rate <= wdata;
        end else if (l1_mark[2]) begin
            l1_carr_rate <= l1_pend_carr;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l5_carr_rate <= '0;
        end else if (write_hit[REG_L5_CARR_RATE]) begin
            l5_carr_rate <= wdata;
        end else if (l5_mark[2]) begin
            l5_carr_rate <= l5_pend_carr;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l1_code_rate <= 32'h1000_0000;
        end else if (write_hit[REG_L1_CODE_RATE]) begin
            l1_code_rate <= wdata;
        end else if (l1_mark[1]) begin
            l1_code_rate <= l1_pend_code;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l5_code_rate <= 32'h4000_0000;
        end else if (write_hit[REG_L5_CODE_RATE]) begin
            l5_code_rate <= wdata;
        end else if (l5_mark[1]) begin
            l5_code_rate <= l5_pend_code;
        end
    end

    // loop corrections, cleared on assignment
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l1_corr <= '0;
            l5_corr <= '0;
        end else if (start) begin
            l1_corr <= '0;
            l5_corr <= '0;
        end else begin
            if (write_hit[REG_L1_LOOP_CORR]) begin
                l1_corr <= wdata;
            end
            if (write_hit[REG_L5_LOOP_CORR]) begin
                l5_corr <= wdata;
            end
        end
    end

    // pending values
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l1_pend_step <= '0;
            l1_pend_code <= '0;
            l1_pend_carr <= '0;
            l5_pend_step <= '0;
            l5_pend_code <= '0;
            l5_pend_carr <= '0;
        end else begin
            if (write_hit[REG_L1_PEND_STEP]) begin
                l1_pend_step <= wdata;
            end
            if (write_hit[REG_L1_PEND_CODE]) begin
                l1_pend_code <= wdata;
            end
            if (write_hit[REG_L1_PEND_CARR]) begin
                l1_pend_carr <= wdata;
            end
            if (write_hit[REG_L5_PEND_STEP]) begin
                l5_pend_step <= wdata;
            end
            if (write_hit[REG_L5_PEND_CODE]) begin
                l5_pend_code <= wdata;
            end
            if (write_hit[REG_L5_PEND_CARR]) begin
                l5_pend_carr <= wdata;
            end
        end
    end

    // samples taken since run rose
    carry_select_add #(
        .WIDTH   (32),
        .SECTION (8)
    ) u_l1_count (
        .a   (l1_samples),
        .b   (32'd1),
        .sum (l1_samples_next)
    );

    carry_select_add #(
        .WIDTH   (32),
        .SECTION (8)
    ) u_l5_count (
        .a   (l5_samples),
        .b   (32'd1),
        .sum (l5_samples_next)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l1_samples <= '0;
        end else if (start) begin
            l1_samples <= '0;
        end else if (l1_sample) begin
            l1_samples <= l1_samples_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l5_samples <= '0;
        end else if (start) begin
            l5_samples <= '0;
        end else if (l5_sample) begin
            l5_samples <= l5_samples_next;
        end
    end

    // read data
    always_comb begin
        case (addr)
            REG_RUN:          read_value = {31'd0, run};
            REG_L1_G2_INIT:   read_value = {22'd0, g2_init};
            REG_L5_XB_INIT:   read_value = {19'd0, xb_init};
            REG_L1_CARR_RATE: read_value = l1_carr_rate;
            REG_L5_CARR_RATE: read_value = l5_carr_rate;
            REG_L1_CODE_RATE: read_value = l1_code_rate;
            REG_L5_CODE_RATE: read_value = l5_code_rate;
            REG_DUMP_LEN:     read_value = {2'd0, l5_dump_len, 2'd0, l1_dump_len};
            REG_DUMP_SHIFT:   read_value = {24'd0, l5_dump_shift, l1_dump_shift};
            REG_L1_LOOP_CORR: read_value = l1_corr;
            REG_L5_LOOP_CORR: read_value = l5_corr;
            REG_L1_PEND_STEP: read_value = l1_pend_step;
            REG_L1_PEND_CODE: read_value = l1_pend_code;
            REG_L1_PEND_CARR: read_value = l1_pend_carr;
            REG_L5_PEND_STEP: read_value = l5_pend_step;
            REG_L5_PEND_CODE: read_value = l5_pend_code;
            REG_L5_PEND_CARR: read_value = l5_pend_carr;
            REG_L1_SAMPLES:   read_value = l1_samples;
            REG_L5_SAMPLES:   read_value = l5_samples;
            default:          read_value = '0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctl_rdata <= '0;
        end else if (access && !write) begin
            ctl_rdata <= read_value;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sts_running <= 1'b0;
        end else begin
            sts_running <= run || busy;
        end
    end

endmodule
