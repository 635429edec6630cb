module rake_comb_delay #(
    parameter LANES = 4
) (
    input clk,
    input rst_n,
    input ft_rst_n,
    input in_valid,
    input [6:0] in_finger,
    input [6:0] in_user,
    input [9:0] in_sym,
    input [10:0] in_seg,
    input frame_slip_set,
    output reg ft_req,
    output [7:0] ft_addr,
    input ft_rvalid,
    input [63:0] ft_rdata,
    input out_take,
    output out_valid,
    output out_first,
    output [6:0] out_finger,
    output [6:0] out_user,
    output [9:0] out_sym
);

    // events are at least TICK cycles apart, so a stage holds one event and
    // the line moves once a tick. An event leaves the last stage at least
    // (STAGES-1)*TICK+1 cycles after it arrived, which puts its wvalid check
    // and weight reads 640 cycles or more after its arrival.
    localparam TICK = 40 / LANES;
    localparam STAGES = (638 + TICK - 1) / TICK + 1;
    localparam SKID = 4;
    localparam LAST_PHASE = TICK - 1;

    integer i;

    // tick
    reg [3:0] phase;
    wire shift = (phase == LAST_PHASE[3:0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 4'd0;
        end else if (shift) begin
            phase <= 4'd0;
        end else begin
            phase <= phase + 4'd1;
        end
    end

    // segment of each parity, written by every arriving event
    reg [10:0] seg_table [0:1];
    wire table_index = in_seg[0];

    always @(posedge clk) begin
        if (in_valid) begin
            seg_table[table_index] <= in_seg;
        end
    end

    // delay line, one tag a stage: finger + 1, or zero for an empty stage
    reg [6:0] stage_tag [0:STAGES-1];
    reg stage_parity [0:STAGES-1];
    wire [6:0] in_tag = in_finger + 7'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < STAGES; i = i + 1) begin
                stage_tag[i] <= 7'd0;
            end
        end else begin
            if (in_valid) begin
                stage_tag[0] <= in_tag;
            end else if (shift) begin
                stage_tag[0] <= 7'd0;
            end
            if (shift) begin
                for (i = 1; i < STAGES; i = i + 1) begin
                    stage_tag[i] <= stage_tag[i-1];
                end
            end
        end
    end

    always @(posedge clk) begin
        if (in_valid) begin
            stage_parity[0] <= in_seg[0];
        end
        if (shift) begin
            for (i = 1; i < STAGES; i = i + 1) begin
                stage_parity[i] <= stage_parity[i-1];
            end
        end
    end

    // configuration read as the event enters the last stage
    // The finger table serves this request first, so the word is back three
    // cycles later, well inside the tick before the event leaves.
    reg [6:0] read_finger;
    wire entering_last = shift & (stage_tag[STAGES-2] != 7'd0);

    // the request drives the table's address, so it takes the reset only at a clock edge
    always @(posedge clk or negedge ft_rst_n) begin
        if (!ft_rst_n) begin
            ft_req <= 1'b0;
        end else begin
            ft_req <= entering_last;
        end
    end

    always @(posedge clk) begin
        if (entering_last) begin
            read_finger <= stage_tag[STAGES-2] - 7'd1;
        end
    end

    assign ft_addr = {read_finger, 1'b0};

    reg [6:0] cfg_user;
    reg [1:0] cfg_sf;
    reg [10:0] cfg_offset;

    always @(posedge clk) begin
        if (ft_rvalid) begin
            cfg_user <= ft_rdata[62:56];
            cfg_sf <= ft_rdata[25:24];
            cfg_offset <= ft_rdata[42:32];
        end
    end

    // user segment and data symbol index, formed as the lane forms them
    wire leaving_parity = stage_parity[STAGES-1];
    wire [10:0] leaving_seg = seg_table[leaving_parity];
    wire [11:0] u_diff = {1'b0, leaving_seg} - {1'b0, cfg_offset};
    wire [10:0] u_wrapped = u_diff[10:0] + 11'd1200;
    wire [10:0] u = u_diff[11] ? u_wrapped : u_diff[10:0];
    wire [9:0] leaving_sym = cfg_sf[1] ? {2'd0, u[10:3]} : cfg_sf[0] ? {1'b0, u[10:2]} : u[10:1];

    // user boundary, in the order the events leave
    reg have_last;
    reg [6:0] last_user;
    reg [10:0] last_seg;
    wire leaving_first = ~have_last | (cfg_user != last_user) | (leaving_seg != last_seg);

    // skid buffer
    reg [24:0] skid_data [0:SKID-1];
    reg [1:0] skid_write;
    reg [1:0] skid_read;
    reg [2:0] skid_count;
    wire skid_push = shift & (stage_tag[STAGES-1] != 7'd0);
    wire skid_pop = out_take;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            have_last <= 1'b0;
        end else if (skid_push) begin
            have_last <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (skid_push) begin
            last_user <= cfg_user;
            last_seg <= leaving_seg;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_write <= 2'd0;
            skid_read <= 2'd0;
            skid_count <= 3'd0;
        end else begin
            if (skid_push) begin
                skid_write <= skid_write + 2'd1;
            end
            if (skid_pop) begin
                skid_read <= skid_read + 2'd1;
            end
            if (skid_push & ~skid_pop) begin
                skid_count <= skid_count + 3'd1;
            end else if (skid_pop & ~skid_push) begin
                skid_count <= skid_count - 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (skid_push) begin
            skid_data[skid_write] <= {stage_tag[STAGES-1] - 7'd1, leaving_first, cfg_user, leaving_sym};
        end
    end

    assign out_valid = (skid_count != 3'd0);
    assign {out_finger, out_first, out_user, out_sym} = skid_data[skid_read];

`ifndef SYNTHESIS
    // Each arriving event's own fields are queued here and compared with the
    // rebuilt ones as it leaves. A frame mark off the boundary (frame_slip_set)
    // moves the lanes' slot timing at once. Slots cut short then report within
    // SETTLE cycles, with fields of another finger's fetch and closer than a
    // tick, so those arrivals are neither compared nor held to the tick. The
    // segment numbering restarts 63 samples after the mark, and for RENUMBER
    // cycles a changed segment entry exempts the events of its parity instead
    // of failing.
    localparam SETTLE = 38 + 6;
    localparam RENUMBER = 2 * 960;

    reg [28:0] arrived [0:127];
    reg [127:0] arrived_checked;
    reg [6:0] arrived_write;
    reg [6:0] arrived_read;
    reg [7:0] held_even;
    reg [7:0] held_odd;
    reg have_arrival;
    reg [6:0] arrival_user;
    reg [10:0] arrival_seg;
    reg configured;
    reg last_agreed;
    integer since_mark;
    integer entry;

    wire settling = frame_slip_set | (since_mark <= SETTLE);
    wire renumbering = frame_slip_set | (since_mark <= RENUMBER);

    // a second event within a tick takes the place of the first, in the line and here
    wire overwrite = in_valid & (stage_tag[0] != 7'd0) & ~shift;
    wire [6:0] last_write = arrived_write - 7'd1;
    wire [6:0] arrival_slot = overwrite ? last_write : arrived_write;
    wire overwritten_checked = overwrite & arrived_checked[last_write];
    wire overwritten_odd = arrived[last_write][0];

    wire [7:0] remaining = {1'b0, arrived_write - arrived_read};
    wire [28:0] head = arrived[arrived_read];
    wire [28:0] rebuilt = {leaving_first, cfg_user, leaving_sym, leaving_seg};
    wire arrival_first = ~have_arrival | (in_user != arrival_user) | (in_seg != arrival_seg);
    wire arrival_checked = ~settling & ~overwrite;
    wire leave_checked = skid_push & (remaining != 8'd0) & arrived_checked[arrived_read];

    // the first flag is formed against the event before, so it is compared only
    // when that one left with the user and segment it arrived with
    wire [28:0] compare_mask = {last_agreed, 28'hfffffff};

    // compared events of each parity in the line
    wire [7:0] left_even = {7'd0, leave_checked & ~head[0]};
    wire [7:0] left_odd = {7'd0, leave_checked & head[0]};
    wire [7:0] lost_even = {7'd0, overwritten_checked & ~overwritten_odd};
    wire [7:0] lost_odd = {7'd0, overwritten_checked & overwritten_odd};
    wire [7:0] came_even = {7'd0, in_valid & arrival_checked & ~in_seg[0]};
    wire [7:0] came_odd = {7'd0, in_valid & arrival_checked & in_seg[0]};
    wire [7:0] still_even = held_even - left_even - lost_even;
    wire [7:0] still_odd = held_odd - left_odd - lost_odd;
    wire [7:0] still_held = table_index ? still_odd : still_even;
    wire replacing = in_valid & (still_held != 8'd0) & (seg_table[table_index] != in_seg);
    wire renumbered = replacing & renumbering;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrived_write <= 7'd0;
            arrived_read <= 7'd0;
            held_even <= 8'd0;
            held_odd <= 8'd0;
            have_arrival <= 1'b0;
            configured <= 1'b0;
            last_agreed <= 1'b1;
            since_mark <= RENUMBER + 1;
        end else begin
            if (frame_slip_set) begin
                since_mark <= 1;
            end else if (since_mark <= RENUMBER) begin
                since_mark <= since_mark + 1;
            end
            if (skid_push) begin
                arrived_read <= arrived_read + 7'd1;
                last_agreed <= (head[27:21] == cfg_user) & (head[10:0] == leaving_seg);
            end
            if (in_valid & ~overwrite) begin
                arrived_write <= arrived_write + 7'd1;
            end
            if (in_valid) begin
                have_arrival <= 1'b1;
            end
            held_even <= ((renumbered & ~table_index) ? 8'd0 : still_even) + came_even;
            held_odd <= ((renumbered & table_index) ? 8'd0 : still_odd) + came_odd;
            if (ft_rvalid) begin
                configured <= 1'b1;
            end else if (skid_push) begin
                configured <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (renumbered) begin
            for (entry = 0; entry < 128; entry = entry + 1) begin
                if (arrived[entry][0] == table_index) begin
                    arrived_checked[entry] <= 1'b0;
                end
            end
        end
        if (in_valid) begin
            arrived[arrival_slot] <= {arrival_first, in_user, in_sym, in_seg};
            arrived_checked[arrival_slot] <= arrival_checked;
            arrival_user <= in_user;
            arrival_seg <= in_seg;
        end
    end

    always @(posedge clk) begin
        if (rst_n & skid_push & (remaining == 8'd0)) begin
            $error("rake_comb_delay: an event left that never arrived");
        end
        if (rst_n & leave_checked & (((head ^ rebuilt) & compare_mask) != 29'd0)) begin
            $error("rake_comb_delay: finger %0d left as first %b user %0d sym %0d segment %0d, arrived as first %b user %0d sym %0d segment %0d",
                   stage_tag[STAGES-1] - 7'd1, leaving_first, cfg_user, leaving_sym, leaving_seg,
                   head[28], head[27:21], head[20:11], head[10:0]);
        end
        if (rst_n & replacing & ~renumbering) begin
            $error("rake_comb_delay: segment %0d replaced by %0d while an event of that parity is in the line",
                   seg_table[table_index], in_seg);
        end
        if (rst_n & ft_rvalid & configured) begin
            $error("rake_comb_delay: configuration read again before its event left");
        end
        if (rst_n & skid_push & ~configured) begin
            $error("rake_comb_delay: event left before its configuration was read");
        end
    end

    always @(posedge clk) begin
        if (rst_n & overwrite & ~settling) begin
            $error("rake_comb_delay: two events within one tick");
        end
        if (rst_n & skid_push & ~skid_pop & (skid_count == SKID)) begin
            $error("rake_comb_delay: skid buffer overflow");
        end
    end
`endif

endmodule
