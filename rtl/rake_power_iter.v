module rake_power_iter #(
    parameter LANES = 4
) (
    input clk,
    input rst_n,
    input cov_valid,
    input [6:0] cov_finger,
    input [10:0] cov_seg,
    input cov_sign,
    input [255:0] cov_r,
    input [127:0] cov_y,
    input fin_clear,
    input [6:0] fin_clear_finger,
    input frame_slip_set,
    output ram_men,
    output ram_wen,
    output ram_ren,
    output [7:0] ram_addr,
    output [63:0] ram_din,
    input [63:0] ram_dout,
    input wgt_rd_req,
    input [7:0] wgt_rd_addr,
    output wgt_rd_gnt,
    output wgt_rd_valid,
    output [63:0] wgt_rd_data,
    output acc_rd_req,
    output [7:0] acc_rd_addr,
    input acc_rd_gnt,
    input acc_rd_valid,
    input [63:0] acc_rd_data,
    output [24*LANES-1:0] wvalid,
    output zero_norm_inc
);

localparam NF = 24 * LANES;

// the covariance unit hands a finger over this many cycles after its first u_cov read
localparam HANDOVER_DELAY = 7;
localparam STEP_LATENCY_BOUND = 32;
localparam CONVERGE_BOUND = 593;

integer i;
integer c;

// issue grid
// tracking steps issue in phase 7, convergence steps in phase 3, and sub is
// the cycle within a four-cycle stage. every hand-over sets the grid to phase
// 7, so its tracking step issues in the next cycle whatever the covariance
// unit's own grid and clock gating did since reset. hand-overs come on an
// eight-cycle grid, so this never moves the grid under steps in flight.
reg [2:0] phase;
wire [1:0] sub = phase[1:0];

always @(posedge clk or negedge rst_n)
    if (!rst_n)
        phase <= 3'd0;
    else if (cov_valid)
        phase <= 3'd7;
    else
        phase <= phase + 3'd1;

// weight store capture register
reg [63:0] capture;

always @(posedge clk)
    capture <= ram_dout;

// hand-over
reg [NF-1:0] valid_flags;
wire [127:0] valid_padded = {{(128-NF){1'b0}}, valid_flags};
wire track_start = cov_valid & valid_padded[cov_finger];
wire converge_start = cov_valid & ~valid_padded[cov_finger];
reg track_pending;
reg [6:0] track_finger;

always @(posedge clk or negedge rst_n)
    if (!rst_n)
        track_pending <= 1'b0;
    else
        track_pending <= track_start;

always @(posedge clk)
    if (cov_valid)
        track_finger <= cov_finger;

// block length of y for the start vector
reg [14:0] y_magnitude;
wire [3:0] y_length;

always @* begin
    y_magnitude = 15'd0;
    for (i = 0; i < 8; i = i + 1)
        y_magnitude = y_magnitude | (cov_y[16*i +: 15] ^ {15{cov_y[16*i+15]}});
end

rake_bit_length #(.WIDTH(15), .COUNT_WIDTH(4)) u_y_length (
    .value(y_magnitude),
    .length(y_length)
);

wire y_zero = (y_magnitude == 15'd0);

// convergence copies
reg [255:0] copy_r [0:3];
reg [95:0] copy_w [0:3];
reg [3:0] copy_sign;
reg [6:0] copy_finger [0:3];
reg [10:0] copy_tag [0:3];
reg [3:0] copy_count [0:3];
reg [3:0] copy_busy;
reg [3:0] copy_live;

// a copy taken at segment k is not free again for hand-overs of k or k+1
wire [10:0] seg_before = (cov_seg == 11'd0) ? 11'd1199 : cov_seg - 11'd1;
reg [3:0] copy_recent;
reg [3:0] copy_free;
reg [1:0] take_copy;
reg take_any;

always @* begin
    take_copy = 2'd0;
    take_any = 1'b0;
    for (c = 0; c < 4; c = c + 1) begin
        copy_recent[c] = copy_live[c] & ((copy_tag[c] == cov_seg) | (copy_tag[c] == seg_before));
        copy_free[c] = ~copy_busy[c] & ~copy_recent[c];
    end
    for (c = 3; c >= 0; c = c - 1)
        if (copy_free[c]) begin
            take_copy = c[1:0];
            take_any = 1'b1;
        end
end

wire take = converge_start & take_any;

// stale tags
// hand-overs of a segment and the next come within two segment periods. after
// three periods without any hand-over all tags are dropped, because a segment
// index repeats a frame later. the back-end clock runs that long after the
// last hand-over (finger draining and the gate hold), so this is never cut
// short by clock gating.
reg [11:0] idle_cycles;
wire tags_stale = (idle_cycles == 12'd2880);

always @(posedge clk or negedge rst_n)
    if (!rst_n)
        idle_cycles <= 12'd0;
    else if (cov_valid)
        idle_cycles <= 12'd0;
    else if (!tags_stale)
        idle_cycles <= idle_cycles + 12'd1;

// take sequence
// the start vector is built one antenna a cycle from cov_y, from the
// hand-over on, while cov_y still holds it. cov_r is complete three cycles
// after the hand-over, so R is copied then.
reg [2:0] take_delay;
reg [1:0] take_copy_late;
reg [3:0] start_length;
wire start_active = take | (take_delay != 3'd0);
wire [1:0] start_copy = take ? take_copy : take_copy_late;
wire [3:0] start_shift = take ? y_length : start_length;
reg [1:0] start_antenna;
reg [31:0] start_y;
reg [26:0] start_shift_i;
reg [26:0] start_shift_q;
reg [23:0] start_w;

always @(posedge clk or negedge rst_n)
    if (!rst_n)
        take_delay <= 3'd0;
    else
        take_delay <= {take_delay[1:0], take};

always @(posedge clk)
    if (take) begin
        take_copy_late <= take_copy;
        start_length <= y_length;
    end

always @* begin
    case (take_delay)
        3'b001: start_antenna = 2'd1;
        3'b010: start_antenna = 2'd2;
        3'b100: start_antenna = 2'd3;
        default: start_antenna = 2'd0;
    endcase
    start_y = cov_y[32*start_antenna +: 32];
    start_shift_i = $signed({start_y[15:0], 11'd0}) >>> start_shift;
    start_shift_q = $signed({start_y[31:16], 11'd0}) >>> start_shift;
    start_w = {start_shift_q[11:0], start_shift_i[11:0]};
end

// step stages
// a step spends four cycles in each stage; stage k holds the step that
// issued 4k cycles ago, with the zero-norm flag joined at stage 2.
reg [5:0] stage_valid;
reg [5:0] stage_converge;
reg [1:0] stage_copy [0:5];
reg [6:0] stage_finger [0:5];
reg [5:0] stage_entry;
reg [5:0] stage_last;
reg [5:0] stage_zero;
reg [1:0] next_copy;
reg track_entry;
reg last_entry;
reg norm_zero;

wire issue_track = (phase == 3'd7) & track_pending;
wire issue_converge = (phase == 3'd3) & copy_busy[next_copy];
wire issue_last = issue_converge & (copy_count[next_copy] == 4'd15);

always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
        stage_valid <= 6'd0;
        next_copy <= 2'd0;
        track_entry <= 1'b0;
        last_entry <= 1'b0;
    end else if (sub == 2'd3) begin
        stage_valid <= {stage_valid[4:0], issue_track | issue_converge};
        if (phase == 3'd3)
            next_copy <= next_copy + 2'd1;
        if (issue_track)
            track_entry <= ~track_entry;
        if (issue_last)
            last_entry <= ~last_entry;
    end

always @(posedge clk)
    if (sub == 2'd3) begin
        for (i = 5; i > 0; i = i - 1) begin
            stage_converge[i] <= stage_converge[i-1];
            stage_copy[i] <= stage_copy[i-1];
            stage_finger[i] <= stage_finger[i-1];
            stage_entry[i] <= stage_entry[i-1];
            stage_last[i] <= stage_last[i-1];
        end
        stage_zero[2] <= norm_zero;
        for (i = 5; i > 2; i = i - 1)
            stage_zero[i] <= stage_zero[i-1];
        stage_converge[0] <= ~issue_track;
        stage_copy[0] <= next_copy;
        stage_finger[0] <= issue_track ? track_finger : copy_finger[next_copy];
        stage_entry[0] <= issue_track ? track_entry : last_entry;
        stage_last[0] <= (copy_count[next_copy] == 4'd15);
    end

// end of a step, in sub 1 of stage 5
wire end_cycle = (sub == 2'd1) & stage_valid[5];
wire end_busy = copy_busy[stage_copy[5]];
wire end_release = end_cycle & stage_converge[5] & end_busy & (stage_zero[5] | stage_last[5]);

// copy updates
reg writeback_en;
reg [1:0] writeback_copy;
wire [1:0] writeback_antenna = sub + 2'd1;
reg [23:0] w_scaled;

always @* begin
    if (sub == 2'd3) begin
        writeback_en = stage_valid[3] & stage_converge[3];
        writeback_copy = stage_copy[3];
    end else begin
        writeback_en = stage_valid[4] & stage_converge[4];
        writeback_copy = stage_copy[4];
    end
end

always @(posedge clk)
    for (c = 0; c < 4; c = c + 1) begin
        if (take && take_copy == c[1:0]) begin
            copy_sign[c] <= cov_sign;
            copy_finger[c] <= cov_finger;
            copy_tag[c] <= cov_seg;
        end
        if (take_delay[2] && take_copy_late == c[1:0])
            copy_r[c] <= cov_r;
        if (start_active && start_copy == c[1:0])
            case (start_antenna)
                2'd0: copy_w[c][23:0] <= start_w;
                2'd1: copy_w[c][47:24] <= start_w;
                2'd2: copy_w[c][71:48] <= start_w;
                default: copy_w[c][95:72] <= start_w;
            endcase
        else if (writeback_en && writeback_copy == c[1:0])
            case (writeback_antenna)
                2'd0: copy_w[c][23:0] <= w_scaled;
                2'd1: copy_w[c][47:24] <= w_scaled;
                2'd2: copy_w[c][71:48] <= w_scaled;
                default: copy_w[c][95:72] <= w_scaled;
            endcase
        if (take && take_copy == c[1:0])
            copy_count[c] <= 4'd0;
        else if (issue_converge && next_copy == c[1:0])
            copy_count[c] <= copy_count[c] + 4'd1;
    end

always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
        copy_busy <= 4'd0;
        copy_live <= 4'd0;
    end else
        for (c = 0; c < 4; c = c + 1) begin
            if (fin_clear && copy_busy[c] && copy_finger[c] == fin_clear_finger)
                copy_busy[c] <= 1'b0;
            else if (take && take_copy == c[1:0])
                copy_busy[c] <= ~y_zero;
            else if (end_release && stage_copy[5] == c[1:0])
                copy_busy[c] <= 1'b0;
            if (take && take_copy == c[1:0])
                copy_live[c] <= 1'b1;
            else if ((cov_valid && !copy_recent[c]) || tags_stale)
                copy_live[c] <= 1'b0;
        end

// R w operands, one column a cycle
// a tracking step reads its old w at the hand-over (word 2n) and one cycle
// later (word 2n+1). w1 is saved from the capture register, which then holds
// word 2n+1 for columns 2 and 3 because the lent port is held off meanwhile.
reg [255:0] r_source;
reg [23:0] w_column;
reg [23:0] track_w1;
reg [15:0] r_re [0:3];
reg [15:0] r_im [0:3];
reg r_conj [0:3];

always @(posedge clk)
    if (sub == 2'd0)
        track_w1 <= capture[47:24];

always @* begin
    if (stage_converge[0]) begin
        r_source = copy_r[stage_copy[0]];
        w_column = copy_w[stage_copy[0]][24*sub +: 24];
    end else begin
        r_source = cov_r;
        case (sub)
            2'd0: w_column = capture[23:0];
            2'd1: w_column = track_w1;
            2'd2: w_column = capture[23:0];
            default: w_column = capture[47:24];
        endcase
    end
end

// column sub of R for each row, below the diagonal as conjugates
always @* begin
    for (i = 0; i < 4; i = i + 1) begin
        r_re[i] = 16'd0;
        r_im[i] = 16'd0;
        r_conj[i] = 1'b0;
    end
    case (sub)
        2'd0: begin
            r_re[0] = r_source[16*0 +: 16];
            r_re[1] = r_source[16*4 +: 16];
            r_im[1] = r_source[16*5 +: 16];
            r_conj[1] = 1'b1;
            r_re[2] = r_source[16*6 +: 16];
            r_im[2] = r_source[16*7 +: 16];
            r_conj[2] = 1'b1;
            r_re[3] = r_source[16*8 +: 16];
            r_im[3] = r_source[16*9 +: 16];
            r_conj[3] = 1'b1;
        end
        2'd1: begin
            r_re[0] = r_source[16*4 +: 16];
            r_im[0] = r_source[16*5 +: 16];
            r_re[1] = r_source[16*1 +: 16];
            r_re[2] = r_source[16*10 +: 16];
            r_im[2] = r_source[16*11 +: 16];
            r_conj[2] = 1'b1;
            r_re[3] = r_source[16*12 +: 16];
            r_im[3] = r_source[16*13 +: 16];
            r_conj[3] = 1'b1;
        end
        2'd2: begin
            r_re[0] = r_source[16*6 +: 16];
            r_im[0] = r_source[16*7 +: 16];
            r_re[1] = r_source[16*10 +: 16];
            r_im[1] = r_source[16*11 +: 16];
            r_re[2] = r_source[16*2 +: 16];
            r_re[3] = r_source[16*14 +: 16];
            r_im[3] = r_source[16*15 +: 16];
            r_conj[3] = 1'b1;
        end
        default: begin
            r_re[0] = r_source[16*8 +: 16];
            r_im[0] = r_source[16*9 +: 16];
            r_re[1] = r_source[16*12 +: 16];
            r_im[1] = r_source[16*13 +: 16];
            r_re[2] = r_source[16*14 +: 16];
            r_im[2] = r_source[16*15 +: 16];
            r_re[3] = r_source[16*3 +: 16];
        end
    endcase
end

// each row's complex product takes three real products:
// re = c(a+b) - b(c+d), im = c(a+b) + a(d-c) for (a + jb)(c + jd)
reg signed [15:0] operand_re [0:3];
reg signed [15:0] operand_im [0:3];
reg signed [16:0] operand_sum [0:3];
reg signed [11:0] operand_c;
reg signed [12:0] operand_cd;
reg signed [12:0] operand_dc;

always @(posedge clk) begin
    for (i = 0; i < 4; i = i + 1) begin
        operand_re[i] <= r_re[i];
        if (r_conj[i]) begin
            operand_im[i] <= -r_im[i];
            operand_sum[i] <= $signed({r_re[i][15], r_re[i]}) - $signed({r_im[i][15], r_im[i]});
        end else begin
            operand_im[i] <= r_im[i];
            operand_sum[i] <= $signed({r_re[i][15], r_re[i]}) + $signed({r_im[i][15], r_im[i]});
        end
    end
    operand_c <= w_column[11:0];
    operand_cd <= $signed(w_column[11:0]) + $signed(w_column[23:12]);
    operand_dc <= $signed(w_column[23:12]) - $signed(w_column[11:0]);
end

// v = R w, column 0 arriving in sub 1
reg signed [30:0] v_re [0:3];
reg signed [30:0] v_im [0:3];
reg signed [30:0] shared_product [0:3];
reg signed [30:0] v_re_base [0:3];
reg signed [30:0] v_im_base [0:3];

always @*
    for (i = 0; i < 4; i = i + 1) begin
        shared_product[i] = operand_c * operand_sum[i];
        v_re_base[i] = (sub == 2'd1) ? 31'sd0 : v_re[i];
        v_im_base[i] = (sub == 2'd1) ? 31'sd0 : v_im[i];
    end

always @(posedge clk)
    for (i = 0; i < 4; i = i + 1) begin
        v_re[i] <= v_re_base[i] + shared_product[i] - operand_im[i] * operand_cd;
        v_im[i] <= v_im_base[i] + shared_product[i] + operand_re[i] * operand_dc;
    end

// block normalisation to 16 bits
reg [29:0] v_magnitude;
wire [4:0] v_length;
reg [45:0] v_shift_re [0:3];
reg [45:0] v_shift_im [0:3];
reg [127:0] v_norm;
reg [127:0] vn;

always @* begin
    v_magnitude = 30'd0;
    for (i = 0; i < 4; i = i + 1) begin
        v_magnitude = v_magnitude | (v_re[i][29:0] ^ {30{v_re[i][30]}});
        v_magnitude = v_magnitude | (v_im[i][29:0] ^ {30{v_im[i][30]}});
    end
end

rake_bit_length #(.WIDTH(30), .COUNT_WIDTH(5)) u_v_length (
    .value(v_magnitude),
    .length(v_length)
);

always @*
    for (i = 0; i < 4; i = i + 1) begin
        v_shift_re[i] = $signed({v_re[i], 15'd0}) >>> v_length;
        v_shift_im[i] = $signed({v_im[i], 15'd0}) >>> v_length;
        v_norm[32*i +: 32] = {v_shift_im[i][15:0], v_shift_re[i][15:0]};
    end

always @(posedge clk)
    if (sub == 2'd1) begin
        vn <= v_norm;
        norm_zero <= (v_magnitude == 30'd0);
    end

// squared norm, two components a cycle from sub 2
reg [31:0] square_in;
reg [33:0] norm2;
wire signed [15:0] square_a = square_in[15:0];
wire signed [15:0] square_b = square_in[31:16];
wire signed [31:0] square_a2 = square_a * square_a;
wire signed [31:0] square_b2 = square_b * square_b;
wire [33:0] square_sum = {2'd0, square_a2} + {2'd0, square_b2};

always @* begin
    case (sub)
        2'd2: square_in = vn[31:0];
        2'd3: square_in = vn[63:32];
        2'd0: square_in = vn[95:64];
        default: square_in = vn[127:96];
    endcase
end

// each antenna of vn runs through a seven-cycle delay from its square to
// its scaling
reg [31:0] vn_delay [0:6];

always @(posedge clk) begin
    vn_delay[0] <= square_in;
    for (i = 1; i < 7; i = i + 1)
        vn_delay[i] <= vn_delay[i-1];
end

always @(posedge clk)
    if (sub == 2'd2)
        norm2 <= square_sum;
    else
        norm2 <= norm2 + square_sum;

// seed of the reciprocal square root, from norm2 in sub 2
reg [15:0] next_x;
reg [14:0] table_y0;
reg [15:0] table_a;

always @* begin
    if (norm2[33:32] != 2'd0)
        next_x = norm2[33:18];
    else if (norm2[31:30] != 2'd0)
        next_x = norm2[31:16];
    else
        next_x = norm2[29:14];
end

// seed table: y0 = round(16384 / sqrt((idx + 0.5) / 64)) for idx = x >> 10
always @*
    case (next_x[15:10])
        6'd16: table_y0 = 15'd32268;
        6'd17: table_y0 = 15'd31332;
        6'd18: table_y0 = 15'd30474;
        6'd19: table_y0 = 15'd29682;
        6'd20: table_y0 = 15'd28949;
        6'd21: table_y0 = 15'd28268;
        6'd22: table_y0 = 15'd27632;
        6'd23: table_y0 = 15'd27038;
        6'd24: table_y0 = 15'd26481;
        6'd25: table_y0 = 15'd25956;
        6'd26: table_y0 = 15'd25462;
        6'd27: table_y0 = 15'd24994;
        6'd28: table_y0 = 15'd24552;
        6'd29: table_y0 = 15'd24132;
        6'd30: table_y0 = 15'd23733;
        6'd31: table_y0 = 15'd23354;
        6'd32: table_y0 = 15'd22992;
        6'd33: table_y0 = 15'd22646;
        6'd34: table_y0 = 15'd22315;
        6'd35: table_y0 = 15'd21999;
        6'd36: table_y0 = 15'd21695;
        6'd37: table_y0 = 15'd21404;
        6'd38: table_y0 = 15'd21124;
        6'd39: table_y0 = 15'd20855;
        6'd40: table_y0 = 15'd20596;
        6'd41: table_y0 = 15'd20346;
        6'd42: table_y0 = 15'd20106;
        6'd43: table_y0 = 15'd19873;
        6'd44: table_y0 = 15'd19649;
        6'd45: table_y0 = 15'd19431;
        6'd46: table_y0 = 15'd19221;
        6'd47: table_y0 = 15'd19018;
        6'd48: table_y0 = 15'd18821;
        6'd49: table_y0 = 15'd18630;
        6'd50: table_y0 = 15'd18444;
        6'd51: table_y0 = 15'd18264;
        6'd52: table_y0 = 15'd18090;
        6'd53: table_y0 = 15'd17920;
        6'd54: table_y0 = 15'd17755;
        6'd55: table_y0 = 15'd17594;
        6'd56: table_y0 = 15'd17438;
        6'd57: table_y0 = 15'd17285;
        6'd58: table_y0 = 15'd17137;
        6'd59: table_y0 = 15'd16992;
        6'd60: table_y0 = 15'd16851;
        6'd61: table_y0 = 15'd16714;
        6'd62: table_y0 = 15'd16579;
        6'd63: table_y0 = 15'd16448;
        default: table_y0 = 15'd0;
    endcase

// first Newton product from the table: a = (y0 * y0) >> 14
always @*
    case (next_x[15:10])
        6'd16: table_a = 16'd63551;
        6'd17: table_a = 16'd59917;
        6'd18: table_a = 16'd56681;
        6'd19: table_a = 16'd53773;
        6'd20: table_a = 16'd51150;
        6'd21: table_a = 16'd48771;
        6'd22: table_a = 16'd46602;
        6'd23: table_a = 16'd44619;
        6'd24: table_a = 16'd42800;
        6'd25: table_a = 16'd41120;
        6'd26: table_a = 16'd39569;
        6'd27: table_a = 16'd38128;
        6'd28: table_a = 16'd36792;
        6'd29: table_a = 16'd35544;
        6'd30: table_a = 16'd34378;
        6'd31: table_a = 16'd33289;
        6'd32: table_a = 16'd32265;
        6'd33: table_a = 16'd31301;
        6'd34: table_a = 16'd30393;
        6'd35: table_a = 16'd29538;
        6'd36: table_a = 16'd28727;
        6'd37: table_a = 16'd27962;
        6'd38: table_a = 16'd27235;
        6'd39: table_a = 16'd26546;
        6'd40: table_a = 16'd25890;
        6'd41: table_a = 16'd25266;
        6'd42: table_a = 16'd24673;
        6'd43: table_a = 16'd24104;
        6'd44: table_a = 16'd23564;
        6'd45: table_a = 16'd23044;
        6'd46: table_a = 16'd22549;
        6'd47: table_a = 16'd22075;
        6'd48: table_a = 16'd21620;
        6'd49: table_a = 16'd21183;
        6'd50: table_a = 16'd20763;
        6'd51: table_a = 16'd20359;
        6'd52: table_a = 16'd19973;
        6'd53: table_a = 16'd19600;
        6'd54: table_a = 16'd19240;
        6'd55: table_a = 16'd18893;
        6'd56: table_a = 16'd18559;
        6'd57: table_a = 16'd18235;
        6'd58: table_a = 16'd17924;
        6'd59: table_a = 16'd17622;
        6'd60: table_a = 16'd17331;
        6'd61: table_a = 16'd17050;
        6'd62: table_a = 16'd16776;
        6'd63: table_a = 16'd16512;
        default: table_a = 16'd0;
    endcase

// Newton step on one multiplier
// sub 3 forms c = 49152 - ((x * a) >> 16) directly as (K - x * a) >> 16 with
// K = 49152 * 2^16 + 65535, and sub 0 forms y1 = (y0 * c) >> 15
localparam [33:0] NEWTON_K = 34'd3221291007;
reg signed [16:0] newton_p;
reg signed [16:0] newton_q;
reg newton_first;
reg [14:0] seed_y0;
reg [1:0] norm_shift;
reg [14:0] newton_y1;
reg [1:0] shift_late;
wire signed [33:0] newton_product = newton_p * newton_q + (newton_first ? $signed(NEWTON_K) : 34'sd0);

always @(posedge clk) begin
    newton_first <= (sub == 2'd2);
    if (sub == 2'd2) begin
        newton_p <= {1'b0, next_x};
        newton_q <= -$signed({1'b0, table_a});
        seed_y0 <= table_y0;
        norm_shift <= {norm2[33:32] != 2'd0, norm2[33:32] == 2'd0 && norm2[31:30] != 2'd0};
    end else if (sub == 2'd3) begin
        newton_p <= {2'd0, seed_y0};
        newton_q <= {1'b0, newton_product[31:16]};
    end
    if (sub == 2'd0)
        newton_y1 <= newton_product[29:15];
    if (sub == 2'd1)
        shift_late <= norm_shift;
end

// scaling, one antenna a cycle from sub 1
reg signed [30:0] scaled_i;
reg signed [30:0] scaled_q;
wire [31:0] scale_in = vn_delay[6];

always @(posedge clk) begin
    scaled_i <= $signed(scale_in[15:0]) * $signed({1'b0, newton_y1});
    scaled_q <= $signed(scale_in[31:16]) * $signed({1'b0, newton_y1});
end

// w = sat12((p + 2^(sh-1)) >>> sh), taken as ((p >>> (sh-1)) + 1) >>> 1;
// only +2048 can need saturating
reg signed [13:0] round_i;
reg signed [13:0] round_q;
reg signed [12:0] rounded_i;
reg signed [12:0] rounded_q;
reg [11:0] sat_i;
reg [11:0] sat_q;

always @* begin
    case (shift_late)
        2'd0: begin
            round_i = $signed({scaled_i[30], scaled_i[30:18]}) + 14'sd1;
            round_q = $signed({scaled_q[30], scaled_q[30:18]}) + 14'sd1;
        end
        2'd1: begin
            round_i = $signed({{2{scaled_i[30]}}, scaled_i[30:19]}) + 14'sd1;
            round_q = $signed({{2{scaled_q[30]}}, scaled_q[30:19]}) + 14'sd1;
        end
        default: begin
            round_i = $signed({{3{scaled_i[30]}}, scaled_i[30:20]}) + 14'sd1;
            round_q = $signed({{3{scaled_q[30]}}, scaled_q[30:20]}) + 14'sd1;
        end
    endcase
    rounded_i = round_i[13:1];
    rounded_q = round_q[13:1];
    if (rounded_i > 13'sd2047)
        sat_i = 12'd2047;
    else
        sat_i = rounded_i[11:0];
    if (rounded_q > 13'sd2047)
        sat_q = 12'd2047;
    else
        sat_q = rounded_q[11:0];
end

always @(posedge clk)
    w_scaled <= {sat_q, sat_i};

// y of a sixteenth step, read again from u_acc_cch
// only the sixteenth step of a convergence writes h, so the copies keep no y.
// the request has the lowest priority at the port, which leaves two free
// cycles in every eight, so stages 1 and 2 always get both words.
reg [127:0] last_y [0:1];
reg fetch_request;
reg fetch_word;
reg [6:0] fetch_finger;
reg fetch_entry;
reg fetch_sign;
reg [1:0] arrival_word;
reg [1:0] arrival_entry;
reg [1:0] arrival_sign;
reg [63:0] fetch_y;
wire fetch_begin = (sub == 2'd3) & stage_valid[0] & stage_converge[0] & stage_last[0];

always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
        fetch_request <= 1'b0;
        fetch_word <= 1'b0;
    end else if (fetch_begin) begin
        fetch_request <= 1'b1;
        fetch_word <= 1'b0;
    end else if (acc_rd_gnt) begin
        fetch_word <= 1'b1;
        if (fetch_word)
            fetch_request <= 1'b0;
    end

always @(posedge clk)
    if (fetch_begin) begin
        fetch_finger <= stage_finger[0];
        fetch_entry <= stage_entry[0];
        fetch_sign <= copy_sign[stage_copy[0]];
    end

assign acc_rd_req = fetch_request;
assign acc_rd_addr = {fetch_finger, fetch_word};

// pilot modulation removal on arrival, as in the covariance unit
always @(posedge clk) begin
    arrival_word <= {arrival_word[0], fetch_word};
    arrival_entry <= {arrival_entry[0], fetch_entry};
    arrival_sign <= {arrival_sign[0], fetch_sign};
end

always @*
    for (i = 0; i < 4; i = i + 1)
        if (arrival_sign[1])
            fetch_y[16*i +: 16] = -acc_rd_data[16*i +: 16];
        else
            fetch_y[16*i +: 16] = acc_rd_data[16*i +: 16];

always @(posedge clk)
    if (acc_rd_valid) begin
        if (arrival_word[1])
            last_y[arrival_entry[1]][127:64] <= fetch_y;
        else
            last_y[arrival_entry[1]][63:0] <= fetch_y;
    end

// y for h, one antenna a cycle
// a tracking step's y is latched one cycle after issue, the last cycle in
// which cov_y still holds it
reg [127:0] track_y [0:1];
reg [127:0] y_source;
reg h_converge;
reg h_entry;
reg signed [15:0] y_i;
reg signed [15:0] y_q;
wire [1:0] y_antenna = sub ^ 2'd2;

always @(posedge clk)
    if (sub == 2'd1 && stage_valid[0] && !stage_converge[0])
        track_y[stage_entry[0]] <= cov_y;

always @* begin
    if (sub[1]) begin
        h_converge = stage_converge[3];
        h_entry = stage_entry[3];
    end else begin
        h_converge = stage_converge[4];
        h_entry = stage_entry[4];
    end
    if (h_converge)
        y_source = last_y[h_entry];
    else
        y_source = track_y[h_entry];
end

always @(posedge clk) begin
    y_i <= y_source[32*y_antenna +: 16];
    y_q <= y_source[32*y_antenna+16 +: 16];
end

// h = w^H y, antenna 0 in sub 3, rounding constant preloaded
reg signed [30:0] h_sum_i;
reg signed [30:0] h_sum_q;
reg [15:0] h_i;
reg [15:0] h_q;
reg [15:0] h_q_late;
wire signed [11:0] w_i = w_scaled[11:0];
wire signed [11:0] w_q = w_scaled[23:12];

always @(posedge clk)
    if (sub == 2'd3) begin
        h_sum_i <= 31'sd1024 + w_i * y_i + w_q * y_q;
        h_sum_q <= 31'sd1024 + w_i * y_q - w_q * y_i;
    end else begin
        h_sum_i <= h_sum_i + w_i * y_i + w_q * y_q;
        h_sum_q <= h_sum_q + w_i * y_q - w_q * y_i;
    end

always @* begin
    if (h_sum_i[30:26] == 5'b00000 || h_sum_i[30:26] == 5'b11111)
        h_i = h_sum_i[26:11];
    else
        h_i = h_sum_i[30] ? 16'h8000 : 16'h7fff;
    if (h_sum_q[30:26] == 5'b00000 || h_sum_q[30:26] == 5'b11111)
        h_q = h_sum_q[26:11];
    else
        h_q = h_sum_q[30] ? 16'h8000 : 16'h7fff;
end

// weight words
// word 2n is loaded in sub 3 as h completes, word 2n+1 one cycle later
reg [23:0] w_delay [1:4];
reg [63:0] write_data;

always @(posedge clk) begin
    w_delay[1] <= w_scaled;
    for (i = 2; i <= 4; i = i + 1)
        w_delay[i] <= w_delay[i-1];
    if (sub == 2'd3) begin
        h_q_late <= h_q;
        write_data <= {h_i, w_delay[3], w_delay[4]};
    end else
        write_data <= {h_q_late, w_delay[2], w_delay[3]};
end

// weight store port, lent to the combiner when idle
wire end_write_ok = stage_valid[5] & ~stage_zero[5] & (~stage_converge[5] | (stage_last[5] & end_busy));
wire own_write = end_write_ok & (sub == 2'd0 || sub == 2'd1);
wire own_read = track_start | track_pending;
wire hold_capture = stage_valid[0] & ~stage_converge[0] & (sub == 2'd0 || sub == 2'd1);
reg [1:0] lent_valid;

assign wgt_rd_gnt = wgt_rd_req & ~own_read & ~own_write & ~hold_capture;
assign ram_ren = own_read | wgt_rd_gnt;
assign ram_wen = own_write;
assign ram_men = ram_ren | ram_wen;
assign ram_din = write_data;
assign ram_addr = track_start ? {cov_finger, 1'b0} :
                  track_pending ? {track_finger, 1'b1} :
                  own_write ? {stage_finger[5], sub[0]} :
                  wgt_rd_addr;
assign wgt_rd_data = capture;
assign wgt_rd_valid = lent_valid[1];

always @(posedge clk or negedge rst_n)
    if (!rst_n)
        lent_valid <= 2'd0;
    else
        lent_valid <= {lent_valid[0], wgt_rd_gnt};

// weight-valid flags and zero-norm events
reg zero_event;

always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
        valid_flags <= {NF{1'b0}};
        zero_event <= 1'b0;
    end else begin
        for (i = 0; i < NF; i = i + 1)
            if (fin_clear && fin_clear_finger == i[6:0])
                valid_flags[i] <= 1'b0;
            else if (end_release && !stage_zero[5] && stage_finger[5] == i[6:0])
                valid_flags[i] <= 1'b1;
        zero_event <= (take & y_zero) | (end_cycle & stage_zero[5] & (~stage_converge[5] | end_busy));
    end

assign wvalid = valid_flags;
assign zero_norm_inc = zero_event;

// step latency check
// from the covariance unit's first u_cov read to the last u_wgt write of a
// tracking step; the counters below only feed the assertions
reg [15:0] cycle_count;
reg [15:0] handover_cycle [0:1];
wire [15:0] step_age = cycle_count - handover_cycle[stage_entry[5]];

always @(posedge clk or negedge rst_n)
    if (!rst_n)
        cycle_count <= 16'd0;
    else
        cycle_count <= cycle_count + 16'd1;

always @(posedge clk)
    if (issue_track)
        handover_cycle[track_entry] <= cycle_count - 16'd1;

always @(posedge clk) begin
    if (cov_valid && (stage_valid != 6'd0 || copy_busy != 4'd0 || track_pending))
        assert (phase == 3'd6);
    if (end_cycle && !stage_converge[5] && !stage_zero[5])
        assert (step_age + HANDOVER_DELAY <= STEP_LATENCY_BOUND);
end

`ifndef SYNTHESIS
// convergence time check
// from the hand-over that takes a copy to the second word of its sixteenth
// weight write, so 600 cycles from the first covariance read
reg [15:0] copy_handover [0:3];

// the time is taken at 16 bits, because at the bound's 32 bits a
// convergence across the counter's wrap would fail
wire [15:0] converge_time = cycle_count - copy_handover[stage_copy[5]];

always @(posedge clk)
    if (take)
        copy_handover[take_copy] <= cycle_count;

always @(posedge clk)
    if (end_release && !stage_zero[5])
        assert (converge_time <= CONVERGE_BOUND);

// figures of both bounds, printed by the top
integer step_largest;
integer step_checks;
integer converge_largest;
integer converge_checks;

initial begin
    step_largest = 0;
    step_checks = 0;
    converge_largest = 0;
    converge_checks = 0;
end

always @(posedge clk) begin
    if (end_cycle && !stage_converge[5] && !stage_zero[5]) begin
        step_checks = step_checks + 1;
        if (step_age + HANDOVER_DELAY > step_largest)
            step_largest = step_age + HANDOVER_DELAY;
    end
    if (end_release && !stage_zero[5]) begin
        converge_checks = converge_checks + 1;
        if (converge_time > converge_largest)
            converge_largest = converge_time;
    end
end

// y read again for a sixteenth step
// its words must be granted by the end of stage 2 and equal the y handed over
reg [127:0] handed_y [0:3];
wire fetch_end = (sub == 2'd3) & stage_valid[2] & stage_converge[2] & stage_last[2];

always @(posedge clk)
    if (take)
        handed_y[take_copy] <= cov_y;

// exemptions after a frame mark off the boundary
// the mark moves the lanes' slot timing. slots that it cuts short report up
// to 38 + 6 = 44 cycles after it, closer together than the u_acc_cch
// schedule allows, and a lane can serve a finger again under the old segment
// index, which replaces a y completed before the mark. a symbol is read within
// 80 cycles of its completion and handed over 7 cycles later, so the y check
// skips a convergence busy at the mark or taken within 44 + 80 + 7 cycles
// after it.
localparam MARK_WINDOW = 38 + 6 + 80 + 7;

integer since_mark;
reg [3:0] copy_disturbed;
wire mark_recent = frame_slip_set | (since_mark <= MARK_WINDOW);

always @(posedge clk or negedge rst_n)
    if (!rst_n)
        since_mark <= MARK_WINDOW + 1;
    else if (frame_slip_set)
        since_mark <= 1;
    else if (since_mark <= MARK_WINDOW)
        since_mark <= since_mark + 1;

always @(posedge clk)
    for (c = 0; c < 4; c = c + 1)
        if (take && take_copy == c[1:0])
            copy_disturbed[c] <= mark_recent;
        else if (frame_slip_set && copy_busy[c])
            copy_disturbed[c] <= 1'b1;

always @(posedge clk) begin
    if (fetch_end)
        assert (!fetch_request || (acc_rd_gnt && fetch_word))
            else $error("sixteenth step fetch: the y words of finger %0d were not granted by the end of stage 2",
                        fetch_finger);
    if (end_release && !stage_zero[5] && !copy_disturbed[stage_copy[5]])
        assert (last_y[stage_entry[5]] == handed_y[stage_copy[5]])
            else $error("sixteenth step y: finger %0d read again a y other than the one handed over",
                        stage_finger[5]);
end
`endif

endmodule
