module rake_regs #(
    parameter LANES = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  ft_rst_n,

    input  wire                  bus_req,
    input  wire                  bus_reset_n,
    input  wire [11:0]           bus_addr,
    input  wire                  bus_write,
    input  wire [31:0]           bus_wdata,
    output wire                  bus_ack,
    output wire [31:0]           bus_rdata,
    output wire                  bus_err,

    output wire                  ft_req,
    output wire                  ft_we,
    output wire [7:0]            ft_addr,
    output wire [63:0]           ft_wdata,
    output wire [63:0]           ft_bm,
    input  wire                  ft_gnt,
    input  wire                  ft_rvalid,
    input  wire [63:0]           ft_rdata,

    input  wire                  buf_we,
    input  wire                  seg_start,
    input  wire                  frame_seen,
    input  wire                  frame_slip_set,
    input  wire [LANES-1:0]      act_set,
    input  wire [LANES-1:0]      act_clr,
    input  wire [LANES*7-1:0]    act_finger,
    input  wire [LANES-1:0]      slot_claim,
    input  wire [24*LANES-1:0]   wvalid,
    input  wire                  invalid_inc,
    input  wire                  drop_inc,
    input  wire                  zero_norm_inc,

    output wire [24*LANES-1:0]   en_req,
    output wire [24*LANES-1:0]   active,
    output wire [24*LANES-1:0]   busy,
    output wire                  fin_clear,
    output wire [6:0]            fin_clear_finger,
    output wire [2:0]            forget_shift,
    output wire [4:0]            out_shift,
    output wire [LANES-1:0]      lane_clk_en,
    output wire [LANES-1:0]      lane_resync,
    output wire                  back_clk_en
);

    localparam NF = 24 * LANES;
    // bits [11:8] are the metal revision: 1 on revision 1.3
    localparam [31:0] ID_VALUE = 32'hBA0B_0100 + LANES;

    localparam [1:0] P_IDLE    = 2'd0;
    localparam [1:0] P_FT_REQ  = 2'd1;
    localparam [1:0] P_FT_READ = 2'd2;

    // handshake synchronizers
    wire req_sync;
    wire bus_alive;
    wire req_seen;

    sync_2ff u_sync_req (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bus_req),
        .q     (req_sync)
    );

    sync_2ff u_sync_bus_reset (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bus_reset_n),
        .q     (bus_alive)
    );

    assign req_seen = req_sync & bus_alive;

    // state registers
    reg  [NF-1:0] en_req_q;
    reg  [NF-1:0] active_q;
    reg  [NF-1:0] drain_first_q;
    reg  [NF-1:0] drain_second_q;
    reg  [NF-1:0] clear_pending_q;
    // CTRL is held as its difference from the reset value, so that every flop clears to zero
    reg  [2:0]    forget_x;
    reg  [4:0]    out_shift_x;
    wire [2:0]    forget_q;
    wire [4:0]    out_shift_q;

    assign forget_q = forget_x ^ 3'd4;
    assign out_shift_q = out_shift_x ^ 5'd16;
    reg  [15:0]   invalid_count_q;
    reg  [15:0]   drop_count_q;
    reg  [15:0]   zero_norm_count_q;

    wire [NF-1:0]  busy_w;
    wire [127:0]   en_req_wide;
    wire [127:0]   busy_wide;
    wire [127:0]   wvalid_wide;

    assign busy_w = active_q | drain_first_q | drain_second_q | clear_pending_q;
    assign en_req_wide = {{(128-NF){1'b0}}, en_req_q};
    assign busy_wide = {{(128-NF){1'b0}}, busy_w};
    assign wvalid_wide = {{(128-NF){1'b0}}, wvalid};

    // address decode
    wire        is_table;
    wire [6:0]  finger;
    wire        finger_ok;
    wire        aligned;
    wire [8:0]  word;
    wire        hit_id;
    wire        hit_ctrl;
    wire        hit_status;
    wire        hit_invalid;
    wire        hit_drop;
    wire        hit_zero_norm;
    wire        hit_enable;
    wire        hit_busy;
    wire        hit_valid;
    wire [1:0]  group;

    assign is_table = bus_addr[11];
    assign finger = bus_addr[10:4];
    assign finger_ok = {25'd0, finger} < NF;
    assign aligned = bus_addr[1:0] == 2'b00;
    assign word = bus_addr[10:2];
    assign group = bus_addr[3:2];
    assign hit_id = ~is_table & (word == 9'd0);
    assign hit_ctrl = ~is_table & (word == 9'd1);
    assign hit_status = ~is_table & (word == 9'd2);
    assign hit_invalid = ~is_table & (word == 9'd4);
    assign hit_drop = ~is_table & (word == 9'd5);
    assign hit_zero_norm = ~is_table & (word == 9'd6);
    assign hit_enable = ~is_table & (word[8:2] == 7'd2);
    assign hit_busy = ~is_table & (word[8:2] == 7'd3);
    assign hit_valid = ~is_table & (word[8:2] == 7'd4);

    // sticky frame-slip status (revision 1.3)
    reg frame_slip_q;

    // register read data
    reg [31:0] reg_rdata;

    always @(*) begin
        reg_rdata = 32'd0;
        case (1'b1)
            hit_id:        reg_rdata = ID_VALUE;
            hit_ctrl:      reg_rdata = {11'd0, out_shift_q, 13'd0, forget_q};
            hit_status:    reg_rdata = {29'd0, frame_slip_q, |busy_w, frame_seen};
            hit_invalid:   reg_rdata = {16'd0, invalid_count_q};
            hit_drop:      reg_rdata = {16'd0, drop_count_q};
            hit_zero_norm: reg_rdata = {16'd0, zero_norm_count_q};
            hit_enable:    reg_rdata = en_req_wide[group*32 +: 32];
            hit_busy:      reg_rdata = busy_wide[group*32 +: 32];
            hit_valid:     reg_rdata = wvalid_wide[group*32 +: 32];
            default:       reg_rdata = 32'd0;
        endcase
    end

    // transfer checks
    wire reg_mapped;
    wire reg_writable;
    wire finger_locked;
    wire cfg_lo_bad;
    wire cfg_hi_bad;
    wire table_bad;
    wire reg_bad;

    assign reg_mapped = hit_id | hit_ctrl | hit_status | hit_invalid | hit_drop | hit_zero_norm | hit_enable | hit_busy | hit_valid;
    assign reg_writable = hit_ctrl | hit_status | hit_invalid | hit_drop | hit_zero_norm | hit_enable;
    assign reg_bad = ~aligned | ~reg_mapped | (bus_write & ~reg_writable);

    assign finger_locked = en_req_wide[finger] | busy_wide[finger];
    assign cfg_lo_bad = bus_wdata[25:24] == 2'b11;
    assign cfg_hi_bad = (bus_wdata[10:0] >= 11'd1200) | (bus_wdata[20:12] >= 9'd384);
    assign table_bad = ~aligned | ~finger_ok | (bus_write & (bus_addr[3] | finger_locked | (bus_addr[2] ? cfg_hi_bad : cfg_lo_bad)));

    // transfer sequence
    reg  [1:0]  phase;
    reg         ack_q;
    reg  [31:0] rdata_q;
    reg         err_q;

    wire start;
    wire reg_write;
    wire load_reg;
    wire load_table_write;
    wire load_table_read;
    wire load;
    wire [31:0] load_rdata;
    wire        load_err;

    assign start = (phase == P_IDLE) & ~ack_q & req_seen;
    assign load_reg = start & (~is_table | table_bad);
    assign reg_write = start & ~is_table & ~reg_bad & bus_write;
    assign load_table_write = (phase == P_FT_REQ) & ft_gnt & bus_write & bus_alive;
    assign load_table_read = (phase == P_FT_READ) & ft_rvalid & bus_alive;
    assign load = load_reg | load_table_write | load_table_read;
    assign load_rdata = load_table_read ? (bus_addr[2] ? ft_rdata[63:32] : ft_rdata[31:0]) : reg_rdata;
    assign load_err = load_reg & (is_table | reg_bad);

    // phase drives the finger table request, so it takes the core reset only at a clock edge
    always @(posedge clk or negedge ft_rst_n) begin
        if (!ft_rst_n) begin
            phase <= P_IDLE;
        end else begin
            case (phase)
                P_IDLE: begin
                    if (~ack_q & start & is_table & ~table_bad) begin
                        phase <= P_FT_REQ;
                    end
                end

                P_FT_REQ: begin
                    if (ft_gnt) begin
                        phase <= bus_write ? P_IDLE : P_FT_READ;
                    end else if (!bus_alive) begin
                        phase <= P_IDLE;
                    end
                end

                P_FT_READ: begin
                    if (ft_rvalid) begin
                        phase <= P_IDLE;
                    end
                end

                default: begin
                    phase <= P_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_q <= 1'b0;
        end else begin
            case (phase)
                P_IDLE: begin
                    if (ack_q) begin
                        if (!req_seen) begin
                            ack_q <= 1'b0;
                        end
                    end else if (start & ~(is_table & ~table_bad)) begin
                        ack_q <= 1'b1;
                    end
                end

                P_FT_REQ: begin
                    if (ft_gnt & bus_write) begin
                        ack_q <= bus_alive;
                    end
                end

                P_FT_READ: begin
                    if (ft_rvalid) begin
                        ack_q <= bus_alive;
                    end
                end

                default: begin
                end
            endcase
        end
    end

    // answer registers, never reset, loaded only before ack rises
    always @(posedge clk) begin
        if (load & ~ack_q) begin
            rdata_q <= load_rdata;
            err_q <= load_err;
        end
    end

    assign bus_ack = ack_q;
    assign bus_rdata = rdata_q;
    assign bus_err = err_q;

    // finger table request
    assign ft_req = phase == P_FT_REQ;
    assign ft_we = bus_write;
    assign ft_addr = {finger, bus_addr[3]};
    assign ft_wdata = {bus_wdata, bus_wdata};
    assign ft_bm = bus_addr[2] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    // control register and counters
    wire write_ctrl;
    wire write_invalid;
    wire write_drop;
    wire write_zero_norm;

    assign write_ctrl = reg_write & hit_ctrl;
    assign write_invalid = reg_write & hit_invalid;
    assign write_drop = reg_write & hit_drop;
    assign write_zero_norm = reg_write & hit_zero_norm;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forget_x <= 3'd0;
            out_shift_x <= 5'd0;
        end else if (write_ctrl) begin
            forget_x <= bus_wdata[2:0] ^ 3'd4;
            out_shift_x <= bus_wdata[20:16] ^ 5'd16;
        end
    end

    // a clear in the same cycle as an event leaves that event counted
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            invalid_count_q <= 16'd0;
            drop_count_q <= 16'd0;
            zero_norm_count_q <= 16'd0;
        end else begin
            if (write_invalid) begin
                invalid_count_q <= {15'd0, invalid_inc};
            end else if (invalid_inc & ~&invalid_count_q) begin
                invalid_count_q <= invalid_count_q + 16'd1;
            end
            if (write_drop) begin
                drop_count_q <= {15'd0, drop_inc};
            end else if (drop_inc & ~&drop_count_q) begin
                drop_count_q <= drop_count_q + 16'd1;
            end
            if (write_zero_norm) begin
                zero_norm_count_q <= {15'd0, zero_norm_inc};
            end else if (zero_norm_inc & ~&zero_norm_count_q) begin
                zero_norm_count_q <= zero_norm_count_q + 16'd1;
            end
        end
    end

    // STATUS bit 2: set by a frame mark off the frame boundary, cleared by a write of any value to STATUS; a set
    // and a clear in the same cycle leave it set
    wire write_status;

    assign write_status = reg_write & hit_status;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_slip_q <= 1'b0;
        end else if (frame_slip_set) begin
            frame_slip_q <= 1'b1;
        end else if (write_status) begin
            frame_slip_q <= 1'b0;
        end
    end

    assign forget_shift = (forget_q == 3'd0) ? 3'd1 : forget_q;
    assign out_shift = out_shift_q;

    // finger enables
    reg [127:0] en_req_written;

    always @(*) begin
        en_req_written = en_req_wide;
        case (group)
            2'd0: en_req_written[31:0] = bus_wdata;
            2'd1: en_req_written[63:32] = bus_wdata;
            2'd2: en_req_written[95:64] = bus_wdata;
            default: en_req_written[127:96] = bus_wdata;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            en_req_q <= {NF{1'b0}};
        end else if (reg_write & hit_enable) begin
            en_req_q <= en_req_written[NF-1:0];
        end
    end

    // finger activity, drain and state clear
    reg  [6:0]    clear_ptr;
    reg           fin_clear_q;
    reg  [6:0]    fin_clear_finger_q;
    wire [NF-1:0] started;
    wire [NF-1:0] stopped;
    wire          fin_clear_issue;
    integer       n;

    // finger f is served by lane f % LANES only
    genvar f;
    generate
        for (f = 0; f < NF; f = f + 1) begin : gen_finger
            wire [6:0] number = f;
            assign started[f] = act_set[f % LANES] & (act_finger[(f % LANES)*7 +: 7] == number);
            assign stopped[f] = act_clr[f % LANES] & (act_finger[(f % LANES)*7 +: 7] == number);
        end
    endgenerate

    // a drain runs from the stop to the second seg_start after it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_q <= {NF{1'b0}};
            drain_first_q <= {NF{1'b0}};
            drain_second_q <= {NF{1'b0}};
            clear_pending_q <= {NF{1'b0}};
        end else begin
            for (n = 0; n < NF; n = n + 1) begin
                if (started[n]) begin
                    active_q[n] <= 1'b1;
                    drain_first_q[n] <= 1'b0;
                    drain_second_q[n] <= 1'b0;
                    clear_pending_q[n] <= 1'b1;
                end else if (stopped[n]) begin
                    active_q[n] <= 1'b0;
                    drain_first_q[n] <= 1'b1;
                    drain_second_q[n] <= 1'b0;
                end else begin
                    if (seg_start) begin
                        drain_first_q[n] <= 1'b0;
                        drain_second_q[n] <= drain_first_q[n];
                    end
                    if (seg_start & drain_second_q[n]) begin
                        clear_pending_q[n] <= 1'b1;
                    end else if (fin_clear_issue & (clear_ptr == n[6:0])) begin
                        clear_pending_q[n] <= 1'b0;
                    end
                end
            end
        end
    end

    // clears go out one per cycle from a pointer that walks the fingers
    wire [127:0] clear_pending_wide;

    assign clear_pending_wide = {{(128-NF){1'b0}}, clear_pending_q};
    assign fin_clear_issue = clear_pending_wide[clear_ptr];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_ptr <= 7'd0;
            fin_clear_q <= 1'b0;
            fin_clear_finger_q <= 7'd0;
        end else begin
            if ({25'd0, clear_ptr} == NF - 1) begin
                clear_ptr <= 7'd0;
            end else begin
                clear_ptr <= clear_ptr + 7'd1;
            end
            fin_clear_q <= fin_clear_issue;
            fin_clear_finger_q <= clear_ptr;
        end
    end

    assign fin_clear = fin_clear_q;
    assign fin_clear_finger = fin_clear_finger_q;

    assign en_req = en_req_q;
    assign active = active_q;
    assign busy = busy_w;

    // clock gate enables
    reg  [LANES-1:0] lane_clk_off_q;
    wire [LANES-1:0] lane_on;
    reg              back_clk_off_q;
    reg  [1:0]       back_hold_n;
    wire [1:0]       back_hold_q;

    assign back_hold_q = ~back_hold_n;
    wire             any_on;
    wire [NF-1:0]    finger_on;

    assign finger_on = en_req_q | busy_w;
    assign any_on = |finger_on;

    // fingers of one lane sit LANES apart
    genvar l;
    genvar s;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : gen_lane_on
            wire [23:0] slot_on;
            for (s = 0; s < 24; s = s + 1) begin : gen_slot
                assign slot_on[s] = finger_on[l + LANES * s];
            end
            assign lane_on[l] = (|slot_on) | slot_claim[l];
        end
    endgenerate

    // the back end runs for at least two whole segment periods after the last finger goes off
    // The gates stay open during reset, so that the gated units see clock edges while the reset
    // is asserted and reset like the rest; the back end then closes after its hold as usual. The
    // enables and the hold count are held inverted, so that their flops clear to zero.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            back_hold_n <= 2'd0;
        end else begin
            if (any_on) begin
                back_hold_n <= 2'd0;
            end else if (seg_start & (back_hold_q != 2'd0)) begin
                back_hold_n <= ~(back_hold_q - 2'd1);
            end
        end
    end

    // the enables also mask the gated units' finger table requests, so they take the reset at a clock edge
    always @(posedge clk or negedge ft_rst_n) begin
        if (!ft_rst_n) begin
            lane_clk_off_q <= {LANES{1'b0}};
            back_clk_off_q <= 1'b0;
        end else begin
            lane_clk_off_q <= ~lane_on;
            back_clk_off_q <= ~(any_on | (back_hold_q != 2'd0));
        end
    end

    assign lane_clk_en = ~lane_clk_off_q;
    assign back_clk_en = ~back_clk_off_q;

    // A lane whose clock has stopped holds the slot timing and the fetch of before the stop. It takes no
    // slot until the first sample write that it sees has set its timing again.
    reg [LANES-1:0] lane_resync_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_resync_q <= {LANES{1'b0}};
        end else begin
            lane_resync_q <= lane_clk_off_q | (lane_resync_q & ~{LANES{buf_we}});
        end
    end

    assign lane_resync = lane_resync_q;

endmodule
