// Regional clock gates, their enables and the ctl_ bus to the channels
//
// One ctl_ access a cycle is granted (aid_in first, then delay_loop and reg_port in turn) and
// held in the channel's ctl_ register for the cycle in which the channel's gate opens. The maps
// and estimator gates open only for work: each has its own wake terms and enable register, and
// a gate also passes the edge after any cycle in which its wake terms are up, so a pulse that
// one region hands the other, or a beat raised as the enable falls, still meets an edge. Assign
// bits and clear pulses for those units change only in cycles whose next edge reaches them.
module gate_ctrl (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // gated clocks
    output logic [3:0]       ch_clk,
    output logic             maps_clk,
    output logic             est_clk,

    // ctl_ requesters
    input  logic             aid_req,
    input  logic [1:0]       aid_ch,
    input  logic [4:0]       aid_addr,
    input  logic [31:0]      aid_wdata,
    output logic             aid_gnt,
    input  logic             loop_req,
    input  logic [1:0]       loop_ch,
    input  logic [4:0]       loop_addr,
    input  logic [31:0]      loop_wdata,
    output logic             loop_gnt,
    input  logic             host_req,
    input  logic [1:0]       host_ch,
    input  logic             host_we,
    input  logic [4:0]       host_addr,
    input  logic [31:0]      host_wdata,
    output logic             host_gnt,
    output logic             host_rvalid,
    output logic [31:0]      host_rdata,

    // channel ctl_ buses
    output logic [3:0]       ctl_valid,
    output logic             ctl_we,
    output logic [4:0]       ctl_addr,
    output logic [31:0]      ctl_wdata,
    input  logic [3:0][31:0] ctl_rdata,

    // channel state
    input  logic [3:0]       sts_running,
    input  logic [3:0]       slot_busy,
    input  logic [3:0]       apply_event,

    // assignment
    input  logic [3:0]       assigned,
    output logic [3:0]       assigned_maps,
    output logic [3:0]       clear_est,
    output logic [3:0]       clear_loop,

    // maps wake terms
    input  logic [3:0]       dft_valid,
    input  logic             skid_holding,
    input  logic             map_unit_busy,
    input  logic             readout_request,
    input  logic             map_readout_busy,
    input  logic             est_reading,

    // estimator wake terms
    input  logic             map_done,
    input  logic             edge_est_busy,
    input  logic             delay_loop_busy,
    input  logic             aid_busy,

    // enables as seen by the regions' neighbours
    output logic             maps_open,
    output logic             maps_gate_en,
    output logic             maps_clocked,
    output logic             est_open,
    output logic             est_gate_en
);

    // cycles a channel gate stays open after an access or an apply marker
    localparam logic [2:0] LINGER = 3'd4;

    logic             loop_live;
    logic             turn_loop;
    logic             access;
    logic [1:0]       access_ch;
    logic             access_we;
    logic [4:0]       access_addr;
    logic [31:0]      access_wdata;
    logic [3:0]       access_hit;

    logic [3:0]       read_valid;
    logic [3:0][1:0]  read_ch;

    logic [3:0]       ch_en;
    logic [3:0]       assign_change;
    logic             maps_en_next;
    logic             est_en_next;

    // delay_loop sees a grant only when its gate passes the next edge
    assign loop_live = loop_req && est_open;

    // arbitration
    assign aid_gnt = aid_req;
    assign loop_gnt = !aid_req && loop_live && (!host_req || turn_loop);
    assign host_gnt = !aid_req && host_req && (!loop_live || !turn_loop);
    assign access = aid_gnt || loop_gnt || host_gnt;

    always_comb begin
        if (aid_gnt) begin
            access_ch = aid_ch;
            access_we = 1'b1;
            access_addr = aid_addr;
            access_wdata = aid_wdata;
        end else if (loop_gnt) begin
            access_ch = loop_ch;
            access_we = 1'b1;
            access_addr = loop_addr;
            access_wdata = loop_wdata;
        end else begin
            access_ch = host_ch;
            access_we = host_we;
            access_addr = host_addr;
            access_wdata = host_wdata;
        end
    end

    for (genvar c = 0; c < 4; c++) begin : g_hit
        assign access_hit[c] = access && (access_ch == c);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn_loop <= 1'b0;
        end else if (loop_gnt) begin
            turn_loop <= 1'b0;
        end else if (host_gnt) begin
            turn_loop <= 1'b1;
        end
    end

    // ctl_ registers, held for the cycle in which the gate opens
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctl_valid <= '0;
            ctl_we <= 1'b0;
            ctl_addr <= '0;
            ctl_wdata <= '0;
        end else begin
            ctl_valid <= access_hit;
            if (access) begin
                ctl_we <= access_we;
                ctl_addr <= access_addr;
                ctl_wdata <= access_wdata;
            end
        end
    end

    // channel read data is taken four cycles after the access leaves its register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= '0;
            read_ch <= '0;
            host_rvalid <= 1'b0;
            host_rdata <= '0;
        end else begin
            read_valid <= {read_valid[2:0], host_gnt && !host_we};
            read_ch <= {read_ch[2:0], host_ch};
            host_rvalid <= read_valid[3];
            if (read_valid[3]) begin
                host_rdata <= ctl_rdata[read_ch[3]];
            end
        end
    end

    // assertions start at the first reset, because the state before it is arbitrary
    logic reset_seen = 1'b0;

    always @(negedge rst_n) begin
        reset_seen <= 1'b1;
    end

    // channel gates
    for (genvar c = 0; c < 4; c++) begin : g_ch_en
        logic [2:0] linger;
        logic       en_next;
        logic       en;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                linger <= '0;
            end else if (access_hit[c] || apply_event[c]) begin
                linger <= LINGER;
            end else if (linger != 3'd0) begin
                linger <= linger - 1'b1;
            end
        end

        assign en_next = assigned[c] || sts_running[c] || slot_busy[c] || access_hit[c] ||
                         apply_event[c] || (linger != 3'd0);

        // open in reset so the partition's flops also see clock edges while rst_n is low
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                en <= 1'b1;
            end else begin
                en <= en_next;
            end
        end

        assign ch_en[c] = en;

        // a ctl_ access reaches the channel at the next edge
        always_ff @(posedge clk) begin
            if (rst_n && reset_seen) begin
                access_into_channel: assert (!ctl_valid[c] || en);
            end
        end
    end

    clk_gate u_gate_ch0 (
        .clk     (clk),
        .en      (ch_en[0]),
        .test_en (scan_en),
        .gclk    (ch_clk[0])
    );

    clk_gate u_gate_ch1 (
        .clk     (clk),
        .en      (ch_en[1]),
        .test_en (scan_en),
        .gclk    (ch_clk[1])
    );

    clk_gate u_gate_ch2 (
        .clk     (clk),
        .en      (ch_en[2]),
        .test_en (scan_en),
        .gclk    (ch_clk[2])
    );

    clk_gate u_gate_ch3 (
        .clk     (clk),
        .en      (ch_en[3]),
        .test_en (scan_en),
        .gclk    (ch_clk[3])
    );

    // assign bits for map_unit, and clear pulses, one cycle behind ASSIGN
    assign assign_change = assigned ^ assigned_maps;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            assigned_maps <= '0;
            clear_est <= '0;
            clear_loop <= '0;
        end else begin
            assigned_maps <= assigned;
            clear_est <= assigned & ~assigned_maps;
            clear_loop <= assign_change;
        end
    end

    // maps and estimator wake terms
    assign maps_en_next = (|dft_valid) || skid_holding || map_unit_busy || readout_request ||
                          map_readout_busy || est_reading || (|assign_change);
    assign est_en_next = map_done || edge_est_busy || delay_loop_busy || aid_busy || (|assign_change);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            maps_open <= 1'b1;
            est_open <= 1'b1;
            maps_clocked <= 1'b0;
        end else begin
            maps_open <= maps_en_next;
            est_open <= est_en_next;
            maps_clocked <= maps_gate_en;
        end
    end

    // The gate takes the register's input as well as its output. It then passes the edge
    // after a wake term first rises, and the edge after the register falls if a wake term
    // rose in that cycle. Ready and grant toward a region are qualified by the register alone.
    assign maps_gate_en = maps_en_next || maps_open;
    assign est_gate_en = est_en_next || est_open;

    clk_gate u_gate_maps (
        .clk     (clk),
        .en      (maps_gate_en),
        .test_en (scan_en),
        .gclk    (maps_clk)
    );

    clk_gate u_gate_est (
        .clk     (clk),
        .en      (est_gate_en),
        .test_en (scan_en),
        .gclk    (est_clk)
    );

endmodule
