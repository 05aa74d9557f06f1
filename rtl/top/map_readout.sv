// Map readout to the host, one estimated map at a time from a queue of four.
// A map leaves as a header word and then the L1 and L5 maps, lag-major, each word
// interpolated between lags k and k+1 by its band's mu. Each word reads lags k and
// k+1 (the last lag twice), so words start every other cycle. The slope w[k+1] - w[k]
// is taken in one cycle, the eight mu-weighted slopes and 256 w[k] are reduced to a
// sum and a carry word in the next, and that pair is added in two halves. Words are
// started only while the stream FIFO has room for every word in flight. A host or core
// reset seen by that FIFO abandons the map in progress, and the next map starts at
// its header.
module map_readout #(
    parameter int LAGS = neman_pkg::LAGS
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        host_clk,
    input  logic        host_rst_n,

    // estimated maps waiting for readout
    input  logic        rd_valid,
    input  logic [1:0]  rd_ch,
    input  logic        rd_half,
    input  logic [7:0]  rd_mu_l1,
    input  logic [7:0]  rd_mu_l5,
    input  logic        rd_not_found,
    input  logic        rd_overrun,

    // map read port
    output logic        mem_req,
    output logic [1:0]  mem_ch,
    output logic        mem_band,
    output logic [8:0]  mem_addr,
    input  logic        mem_gnt,
    input  logic        mem_rvalid,
    input  logic [31:0] mem_rdata,

    output logic [3:0]  readout_done,

    // host side, registered at the pins
    output logic [31:0] map_data,
    output logic        map_valid,
    output logic        map_last,
    input  logic        map_ready,

    output logic        busy,

    // sequence number of the estimated map, with rd_valid
    input  logic [7:0]  rd_sequence
);

    localparam int FIFO_ADDR_BITS = 3;
    localparam logic [4:0] FIFO_DEPTH = 5'd8;
    localparam logic [4:0] LAST_LAG = 5'(LAGS - 1);

    typedef enum logic [1:0] {
        IDLE,
        HEADER,
        READ,
        DRAIN
    } state_t;

    state_t state;

    // queue
    logic [3:0][1:0] queue_ch;
    logic [3:0]      queue_half;
    logic [3:0][7:0] queue_mu_l1;
    logic [3:0][7:0] queue_mu_l5;
    logic [3:0]      queue_not_found;
    logic [3:0]      queue_overrun;
    logic [3:0][7:0] queue_sequence;
    logic [1:0]      queue_head;
    logic [1:0]      queue_tail;
    logic [2:0]      queue_count;

    // word position
    logic            word_band;
    logic [4:0]      word_lag;
    logic [2:0]      word_bin;
    logic            second_read;
    logic [3:0]      inflight;

    // read tags, two cycles to the data, and the data registered on arrival
    logic            tag1_valid;
    logic            tag1_second;
    logic            tag1_band;
    logic            tag1_last;
    logic            tag2_valid;
    logic            tag2_second;
    logic            tag2_band;
    logic            tag2_last;
    logic            data_valid;
    logic            data_second;
    logic            data_band;
    logic            data_last;
    logic [31:0]     data_word;
    logic [31:0]     low_word;

    // interpolation
    logic               slope_valid;
    logic signed [32:0] slope;
    logic [31:0]        slope_base;
    logic [7:0]         slope_mu;
    logic               slope_last;
    logic               reduce_valid;
    logic [39:0]        reduce_sum;
    logic [39:0]        reduce_carry;
    logic               reduce_last;
    logic               half_valid;
    logic [12:0]        half_low;
    logic               half_bit;
    logic [18:0]        half_sum;
    logic [18:0]        half_carry;
    logic               half_last;
    logic               out_valid;
    logic [31:0]        out_word;
    logic               out_last;

    // stream FIFO
    logic [FIFO_ADDR_BITS:0] fifo_count;
    logic                    fifo_blocked;
    logic                    fifo_flushed;
    logic [32:0]             fifo_rdata;

    // Head of the queue, copied as its map starts. The entry stays put while it is
    // read, because a channel has at most one map queued or being read.
    logic [1:0]  head_ch;
    logic        head_half;
    logic [7:0]  head_mu_l1;
    logic [7:0]  head_mu_l5;
    logic [31:0] header_word;

    logic credit;
    logic last_lag;
    logic final_word;
    logic abandon;
    logic start_header;
    logic read_taken;
    logic map_finished;
    logic capture;

    // Credit is registered. It counts this cycle's start but not this cycle's write, which
    // the start already stands for, and not the host's pops of the next cycle, so it is
    // granted at most a cycle late and never early.
    logic       word_started;
    logic [4:0] words_held;
    assign word_started = start_header || (read_taken && !second_read);
    assign words_held = {1'b0, inflight} + 5'(fifo_count);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit <= 1'b0;
        end else begin
            credit <= word_started ? (words_held < FIFO_DEPTH - 5'd1) : (words_held < FIFO_DEPTH);
        end
    end
    assign last_lag = word_lag == LAST_LAG;
    assign final_word = word_band && last_lag && word_bin == 3'd7;
    assign abandon = fifo_blocked && state != IDLE;
    assign start_header = state == HEADER && credit && !fifo_blocked;
    assign read_taken = mem_req && mem_gnt;
    assign map_finished = state == DRAIN && inflight == 4'd0;
    assign capture = tag2_valid && mem_rvalid;

    // read port: lag k, then lag k+1 of the same bin, or the last lag again
    assign mem_req = state == READ && (second_read || credit) && !fifo_blocked;
    assign mem_ch = head_ch;
    assign mem_band = word_band;
    assign mem_addr = {head_half, (second_read && !last_lag) ? word_lag + 5'd1 : word_lag, word_bin};

    // queue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_ch <= '0;
            queue_half <= '0;
            queue_mu_l1 <= '0;
            queue_mu_l5 <= '0;
            queue_not_found <= '0;
            queue_overrun <= '0;
            queue_sequence <= '0;
            queue_head <= '0;
            queue_tail <= '0;
            queue_count <= '0;
        end else begin
            if (rd_valid) begin
                queue_ch[queue_tail] <= rd_ch;
                queue_half[queue_tail] <= rd_half;
                queue_mu_l1[queue_tail] <= rd_mu_l1;
                queue_mu_l5[queue_tail] <= rd_mu_l5;
                queue_not_found[queue_tail] <= rd_not_found;
                queue_overrun[queue_tail] <= rd_overrun;
                queue_sequence[queue_tail] <= rd_sequence;
                queue_tail <= queue_tail + 2'd1;
            end
            if (abandon || map_finished) begin
                queue_head <= queue_head + 2'd1;
            end
            queue_count <= queue_count + {2'd0, rd_valid} - {2'd0, abandon || map_finished};
        end
    end

    // word by word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            word_band <= 1'b0;
            word_lag <= '0;
            word_bin <= '0;
            second_read <= 1'b0;
            inflight <= '0;
            readout_done <= '0;
            head_ch <= '0;
            head_half <= 1'b0;
            head_mu_l1 <= '0;
            head_mu_l5 <= '0;
            header_word <= '0;
        end else begin
            readout_done <= '0;

            if (abandon) begin
                state <= IDLE;
                second_read <= 1'b0;
                inflight <= '0;
                readout_done[head_ch] <= 1'b1;
            end else begin
                inflight <= inflight + {3'd0, start_header || (read_taken && !second_read)}
                                     - {3'd0, out_valid};

                case (state)
                    IDLE: begin
                        if (queue_count != 3'd0 && !fifo_blocked && inflight == 4'd0) begin
                            head_ch <= queue_ch[queue_head];
                            head_half <= queue_half[queue_head];
                            head_mu_l1 <= queue_mu_l1[queue_head];
                            head_mu_l5 <= queue_mu_l5[queue_head];
                            header_word <= {4'hA, queue_ch[queue_head], queue_overrun[queue_head],
                                            queue_not_found[queue_head], queue_mu_l1[queue_head],
                                            queue_mu_l5[queue_head], queue_sequence[queue_head]};
                            state <= HEADER;
                        end
                    end

                    HEADER: begin
                        if (start_header) begin
                            word_band <= 1'b0;
                            word_lag <= '0;
                            word_bin <= '0;
                            second_read <= 1'b0;
                            state <= READ;
                        end
                    end

                    READ: begin
                        if (read_taken) begin
                            second_read <= !second_read;
                            if (second_read) begin
                                word_bin <= word_bin + 3'd1;
                                if (word_bin == 3'd7) begin
                                    if (last_lag) begin
                                        word_lag <= 5'd0;
                                        word_band <= 1'b1;
                                    end else begin
                                        word_lag <= word_lag + 5'd1;
                                    end
                                end
                                if (final_word) begin
                                    state <= DRAIN;
                                end
                            end
                        end
                    end

                    DRAIN: begin
                        if (map_finished) begin
                            readout_done[head_ch] <= 1'b1;
                            state <= IDLE;
                        end
                    end

                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

    // read tags, and the data registered as it arrives
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag1_valid <= 1'b0;
            tag1_second <= 1'b0;
            tag1_band <= 1'b0;
            tag1_last <= 1'b0;
            tag2_valid <= 1'b0;
            tag2_second <= 1'b0;
            tag2_band <= 1'b0;
            tag2_last <= 1'b0;
            data_valid <= 1'b0;
            data_second <= 1'b0;
            data_band <= 1'b0;
            data_last <= 1'b0;
            data_word <= '0;
            low_word <= '0;
        end else begin
            tag1_valid <= read_taken && !abandon;
            tag2_valid <= tag1_valid && !abandon;
            data_valid <= capture && !abandon;
            tag1_second <= second_read;
            tag1_band <= word_band;
            tag1_last <= final_word;
            tag2_second <= tag1_second;
            tag2_band <= tag1_band;
            tag2_last <= tag1_last;
            data_second <= tag2_second;
            data_band <= tag2_band;
            data_last <= tag2_last;
            data_word <= mem_rdata;
            if (data_valid && !data_second) begin
                low_word <= data_word;
            end
        end
    end

    // Interpolation, y = (256 w[k] + mu (w[k+1] - w[k])) >> 8 with the sum taken modulo 2^40
    // (the true sum is never negative). The eight mu-weighted slopes and 256 w[k] are nine
    // rows that four levels of full adders reduce to a sum and a carry word.
    function automatic logic [79:0] full_add(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
        logic [39:0] sum;
        logic [38:0] carry;
        sum = a ^ b ^ c;
        carry = (a[38:0] & b[38:0]) | (a[38:0] & c[38:0]) | (b[38:0] & c[38:0]);
        return {sum, carry, 1'b0};
    endfunction

    logic [8:0][39:0] rows;
    logic [79:0]      level1_a;
    logic [79:0]      level1_b;
    logic [79:0]      level1_c;
    logic [79:0]      level2_a;
    logic [79:0]      level2_b;
    logic [79:0]      level3;
    logic [79:0]      level4;
    logic             below_carry;
    logic [13:0]      low_half;
    logic [18:0]      high_half;

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            rows[b] = slope_mu[b] ? (40'(slope) << b) : 40'd0;
        end
        rows[8] = {slope_base, 8'd0};
    end

    assign level1_a = full_add(rows[0], rows[1], rows[2]);
    assign level1_b = full_add(rows[3], rows[4], rows[5]);
    assign level1_c = full_add(rows[6], rows[7], rows[8]);
    assign level2_a = full_add(level1_a[79:40], level1_a[39:0], level1_b[79:40]);
    assign level2_b = full_add(level1_b[39:0], level1_c[79:40], level1_c[39:0]);
    assign level3 = full_add(level2_a[79:40], level2_a[39:0], level2_b[79:40]);
    assign level4 = full_add(level3[79:40], level3[39:0], level2_b[39:0]);

    // bits 20:8 of the sum with the carry out of bit 20, then bits 39:21
    assign below_carry = reduce_sum[7:0] > ~reduce_carry[7:0];
    assign low_half = {1'b0, reduce_sum[20:8]} + {1'b0, reduce_carry[20:8]} + {13'd0, below_carry};
    assign high_half = half_sum + half_carry + {18'd0, half_bit};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slope_valid <= 1'b0;
            slope <= '0;
            slope_base <= '0;
            slope_mu <= '0;
            slope_last <= 1'b0;
            reduce_valid <= 1'b0;
            reduce_sum <= '0;
            reduce_carry <= '0;
            reduce_last <= 1'b0;
            half_valid <= 1'b0;
            half_low <= '0;
            half_bit <= 1'b0;
            half_sum <= '0;
            half_carry <= '0;
            half_last <= 1'b0;
            out_valid <= 1'b0;
            out_word <= '0;
            out_last <= 1'b0;
        end else begin
            slope_valid <= data_valid && data_second && !abandon;
            if (data_valid && data_second) begin
                slope <= $signed({1'b0, data_word}) - $signed({1'b0, low_word});
                slope_base <= low_word;
                slope_mu <= data_band ? head_mu_l5 : head_mu_l1;
                slope_last <= data_last;
            end

            reduce_valid <= slope_valid && !abandon;
            reduce_sum <= level4[79:40];
            reduce_carry <= level4[39:0];
            reduce_last <= slope_last;

            half_valid <= reduce_valid && !abandon;
            half_low <= low_half[12:0];
            half_bit <= low_half[13];
            half_sum <= reduce_sum[39:21];
            half_carry <= reduce_carry[39:21];
            half_last <= reduce_last;

            out_valid <= (half_valid || start_header) && !abandon;
            if (start_header) begin
                out_word <= header_word;
                out_last <= 1'b0;
            end else begin
                out_word <= {high_half, half_low};
                out_last <= half_last;
            end
        end
    end

    // the crossing is cleared only once no read of an abandoned map can still return
    assign fifo_flushed = state == IDLE && inflight == 4'd0 && !tag1_valid && !tag2_valid;

    map_readout_fifo #(
        .WIDTH     (33),
        .ADDR_BITS (FIFO_ADDR_BITS)
    ) u_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .wvalid     (out_valid),
        .wdata      ({out_last, out_word}),
        .wcount     (fifo_count),
        .wblocked   (fifo_blocked),
        .wflushed   (fifo_flushed),
        .host_clk   (host_clk),
        .host_rst_n (host_rst_n),
        .rvalid     (map_valid),
        .rdata      (fifo_rdata),
        .rready     (map_ready)
    );

    assign map_data = fifo_rdata[31:0];
    assign map_last = fifo_rdata[32];

    assign busy = queue_count != 3'd0 || state != IDLE || inflight != 4'd0 || fifo_blocked;

endmodule
