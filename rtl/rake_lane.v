module rake_lane #(
    parameter LANE  = 0,
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ft_rst_n,
    input  wire         resync,
    input  wire         seg_start,
    input  wire [10:0]  seg_index,
    input  wire         frame_seen,

    input  wire         buf_we,
    input  wire [8:0]   buf_addr,
    input  wire [63:0]  buf_wdata,

    output wire         cbuf_men,
    output wire         cbuf_wen,
    output wire         cbuf_ren,
    output wire [8:0]   cbuf_addr,
    output wire [63:0]  cbuf_din,
    input  wire [63:0]  cbuf_dout,

    input  wire [23:0]  en_req,
    input  wire [23:0]  active,
    output reg          act_set,
    output reg          act_clr,
    output wire [6:0]   act_finger,
    output wire         slot_claim,

    output reg          ft_req,
    output reg          ft_we,
    output reg  [7:0]   ft_addr,
    output wire [63:0]  ft_wdata,
    input  wire         ft_gnt,
    input  wire         ft_rvalid,
    input  wire [63:0]  ft_rdata,

    output reg          res_valid,
    output wire [6:0]   res_finger,
    output wire [6:0]   res_user,
    output wire [10:0]  res_seg,
    output wire [127:0] res_cch,
    output wire [127:0] res_dch,
    output wire         res_cch_first,
    output wire         res_cch_last,
    output wire         res_pilot,
    output wire         res_pilot_bit,
    output wire         res_dch_first,
    output wire         res_dch_last,
    output wire [9:0]   res_dch_sym
);

    localparam integer START_DELAY = (40 * LANE) / LANES;
    localparam integer FIRST_FINGER = LANE;
    localparam integer FINGER_STEP = LANES;

    localparam [1:0] SEQ_IDLE   = 2'd0;
    localparam [1:0] SEQ_WRITE  = 2'd1;
    localparam [1:0] SEQ_CONFIG = 2'd2;
    localparam [1:0] SEQ_STATE  = 2'd3;

    localparam [1:0] FETCH_NONE   = 2'd0;
    localparam [1:0] FETCH_CONFIG = 2'd1;
    localparam [1:0] FETCH_STATE  = 2'd2;
    localparam [1:0] FETCH_DONE   = 2'd3;

    // {slot, phase} in the cycle after the write of sample 64m + sample, where lane 0 begins slot 0
    // two cycles after the write of sample 63
    function [10:0] slot_time;
        input integer sample;
        integer elapsed;
        integer slot_number;
        integer phase_number;
        begin
            elapsed = 14 + 15 * sample - START_DELAY;
            if (elapsed < 0) begin
                elapsed = elapsed + 960;
            end
            slot_number = elapsed / 40;
            phase_number = elapsed % 40;
            slot_time = {slot_number[4:0], phase_number[5:0]};
        end
    endfunction

    // slot timing
    reg  [4:0] slot;
    reg  [5:0] phase;
    reg  [4:0] slot_aligned;
    reg  [5:0] phase_aligned;
    wire [4:0] next_slot;
    wire [5:0] next_phase;
    wire       jump;
    wire       slot_begin;
    wire       slot_prepare;
    wire       sf_load;
    wire       result_next;
    integer    sample_number;

    always @(*) begin
        slot_aligned = 5'd0;
        phase_aligned = 6'd0;
        for (sample_number = 0; sample_number < 64; sample_number = sample_number + 1) begin
            if (buf_addr[5:0] == sample_number[5:0]) begin
                {slot_aligned, phase_aligned} = slot_time(sample_number);
            end
        end
    end

    assign next_slot = (slot == 5'd23) ? 5'd0 : slot + 5'd1;
    assign next_phase = (phase == 6'd39) ? 6'd0 : phase + 6'd1;

    // Every write sets the slot timing from the sample index, so the schedule stands before the first
    // seg_start and comes back by itself after the lane clock has been stopped. A write that moves it
    // drops the prefetched finger.
    assign jump = buf_we & ({slot_aligned, phase_aligned} != {((phase == 6'd39) ? next_slot : slot), next_phase});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 5'd0;
            phase <= 6'd0;
        end else begin
            if (buf_we) begin
                slot <= slot_aligned;
                phase <= phase_aligned;
            end else begin
                if (phase == 6'd39) begin
                    slot <= next_slot;
                end
                phase <= next_phase;
            end
        end
    end

    assign slot_begin = (phase == 6'd0);
    assign slot_prepare = (phase == 6'd39);
    assign sf_load = (phase == 6'd2);
    assign result_next = (phase == 6'd37);

    // finger of the running slot and of the next one
    reg  [6:0] finger;
    wire [6:0] finger_now;
    wire [6:0] next_finger;
    reg        processing;

    assign finger_now = FIRST_FINGER[6:0] + FINGER_STEP[6:0] * {2'd0, slot};
    assign next_finger = FIRST_FINGER[6:0] + FINGER_STEP[6:0] * {2'd0, next_slot};

    always @(posedge clk) begin
        if (slot_begin) begin
            finger <= finger_now;
        end
    end

    // prefetched configuration and state of the next finger
    reg  [23:0] next_code;
    reg  [1:0]  next_sf;
    reg  [10:0] next_offset;
    reg  [8:0]  next_lookback;
    reg  [6:0]  next_user;
    reg  [49:0] next_state;
    reg  [1:0]  fetch;
    reg  [1:0]  seq;
    wire        request_done;
    wire        enable_sample;

    // padded to 32 so that a 5-bit slot index never reads past the end
    wire [31:0] en_wide;
    wire [31:0] active_wide;

    assign en_wide = {8'd0, en_req};
    assign active_wide = {8'd0, active};
    assign request_done = ~ft_req | ft_gnt;
    assign enable_sample = en_wide[next_slot] & frame_seen;

    // write back the finger just finished, then read the next finger's two words
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq <= SEQ_IDLE;
            fetch <= FETCH_NONE;
        end else begin
            if (slot_begin) begin
                seq <= SEQ_WRITE;
            end else if ((seq == SEQ_WRITE) & request_done) begin
                seq <= SEQ_CONFIG;
            end else if ((seq == SEQ_CONFIG) & request_done) begin
                seq <= SEQ_STATE;
            end else if ((seq == SEQ_STATE) & request_done) begin
                seq <= SEQ_IDLE;
            end

            // A fetch is taken once, and only when both answers came in its own slot, so neither a read
            // answer lost while the lane clock was stopped nor a fetch held off past the slot leaves a
            // half-loaded or stale finger to be taken. A fetch made before the clock stopped is dropped
            // as well, since the slot it was made for has passed.
            if (jump | slot_begin | resync) begin
                fetch <= FETCH_NONE;
            end else if ((seq == SEQ_WRITE) & request_done) begin
                fetch <= enable_sample ? FETCH_CONFIG : FETCH_NONE;
            end else if (ft_rvalid & ((fetch == FETCH_CONFIG) | (fetch == FETCH_STATE))) begin
                fetch <= fetch + 2'd1;
            end
        end
    end

    // The table's address and data follow these enables, so they take the core reset only at a clock
    // edge. An asynchronous clear could move the macro's address under a write that it still takes.
    always @(posedge clk or negedge ft_rst_n) begin
        if (!ft_rst_n) begin
            ft_req <= 1'b0;
            ft_we <= 1'b0;
        end else begin
            if (slot_begin) begin
                ft_req <= processing;
                ft_we <= 1'b1;
            end else if ((seq == SEQ_WRITE) & request_done) begin
                ft_req <= enable_sample;
                ft_we <= 1'b0;
            end else if ((seq == SEQ_STATE) & request_done) begin
                ft_req <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (slot_begin) begin
            ft_addr <= {finger, 1'b1};
        end else if ((seq == SEQ_WRITE) & request_done) begin
            ft_addr <= {next_finger, 1'b0};
        end else if ((seq == SEQ_CONFIG) & request_done) begin
            ft_addr <= {next_finger, 1'b1};
        end
    end

    always @(posedge clk) begin
        if (ft_rvalid & (fetch == FETCH_CONFIG)) begin
            next_code <= ft_rdata[23:0];
            next_sf <= ft_rdata[25:24];
            next_offset <= ft_rdata[42:32];
            next_lookback <= ft_rdata[52:44];
            next_user <= ft_rdata[62:56];
        end
    end

    // the state register doubles as the write-back buffer of the finger just finished
    wire [24:0] gen_x;
    wire [24:0] gen_y;

    always @(posedge clk) begin
        if (slot_begin) begin
            next_state <= {gen_y, gen_x};
        end else if (ft_rvalid & (fetch == FETCH_STATE)) begin
            next_state <= {ft_rdata[56:32], ft_rdata[24:0]};
        end
    end

    assign ft_wdata = {7'd0, next_state[49:25], 7'd0, next_state[24:0]};

    // user segment and finger control of the next slot
    reg  [10:0] u;
    reg  [10:0] segment_n;
    wire [10:0] segment;
    reg         live;
    reg         enable_check;
    reg         active_check;
    wire [11:0] u_diff;
    wire [10:0] u_wrapped;
    wire        fresh_segment;

    assign u_diff = {1'b0, seg_index} - {1'b0, next_offset};
    assign u_wrapped = u_diff[10:0] + 11'd1200;

    always @(posedge clk) begin
        if (slot_prepare) begin
            u <= u_diff[11] ? u_wrapped : u_diff[10:0];
        end
    end

    // A slot serves a segment if seg_index has moved on since the slot before was prepared, or if the
    // slots before it in the same round did. This needs no seg_start pulse, which a stopped lane clock
    // would miss, and serves no segment twice when the samples stop. segment leaves reset at all ones,
    // the writer's seg_index before any segment; both are held inverted so that their flops clear to zero.
    assign segment = ~segment_n;
    assign fresh_segment = (seg_index != segment);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            segment_n <= 11'd0;
            live <= 1'b0;
            enable_check <= 1'b0;
            active_check <= 1'b0;
        end else if (slot_prepare) begin
            segment_n <= ~seg_index;
            live <= fresh_segment | ((next_slot != 5'd0) & live);
            enable_check <= en_wide[next_slot];
            active_check <= active_wide[next_slot];
        end
    end

    // the lane may start the slot's finger from its enable read at slot_prepare; the register block keeps
    // the lane clock on while this holds, until the finger counts as busy
    assign slot_claim = enable_check;

    // pilot pattern, bit j of row s is DPCCH symbol j of slot s
    function [5:0] pilot_row;
        input integer frame_slot;
        begin
            case (frame_slot)
                0: pilot_row = 6'b011111;
                1: pilot_row = 6'b011001;
                2: pilot_row = 6'b101101;
                3: pilot_row = 6'b001001;
                4: pilot_row = 6'b101011;
                5: pilot_row = 6'b011111;
                6: pilot_row = 6'b001111;
                7: pilot_row = 6'b001011;
                8: pilot_row = 6'b011101;
                9: pilot_row = 6'b111111;
                10: pilot_row = 6'b101101;
                11: pilot_row = 6'b111011;
                12: pilot_row = 6'b001011;
                13: pilot_row = 6'b111001;
                default: pilot_row = 6'b111001;
            endcase
        end
    endfunction

    // {pilot, pilot bit} of DPCCH symbol number u / 8 of the frame
    function [1:0] pilot_of;
        input integer symbol;
        reg [5:0] row;
        begin
            row = pilot_row(symbol / 10);
            if (symbol % 10 < 6) begin
                pilot_of = {1'b1, row[symbol % 10]};
            end else begin
                pilot_of = 2'b00;
            end
        end
    endfunction

    reg [1:0] pilot_now;
    integer   symbol_number;

    always @(*) begin
        pilot_now = 2'b00;
        for (symbol_number = 0; symbol_number < 150; symbol_number = symbol_number + 1) begin
            if (u[10:3] == symbol_number[7:0]) begin
                pilot_now = pilot_of(symbol_number);
            end
        end
    end

    // slot decision
    reg  [6:0] user;
    reg  [1:0] sf;
    reg        pilot;
    reg        pilot_bit;
    wire       u_zero;
    wire       take_slot;

    // a finger starts at its user's frame start, and one that is not taken while active is stopped
    assign u_zero = (u == 11'd0);
    assign take_slot = ~resync & live & enable_check & (fetch == FETCH_DONE) & (active_check | u_zero);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            processing <= 1'b0;
            act_set <= 1'b0;
            act_clr <= 1'b0;
            res_valid <= 1'b0;
        end else begin
            if (slot_begin) begin
                processing <= take_slot;
            end
            act_set <= slot_begin & take_slot & ~active_check;
            act_clr <= slot_begin & live & active_check & ~take_slot;
            res_valid <= result_next & processing;
        end
    end

    always @(posedge clk) begin
        if (slot_begin) begin
            user <= next_user;
            pilot <= pilot_now[1];
            pilot_bit <= pilot_now[0];
        end
        if (sf_load) begin
            sf <= next_sf;
        end
    end

    // chip reads, stalled by buffer writes
    reg        reading;
    reg  [4:0] read_count;
    reg  [8:0] read_addr;
    reg        read_d1;
    reg        read_d2;
    reg  [4:0] chip;
    reg        first_chip_n;
    wire       first_chip;

    assign first_chip = ~first_chip_n;
    wire [4:0] chip_next;
    wire       read_issue;

    assign read_issue = reading & ~buf_we;
    assign chip_next = slot_begin ? 5'd0 : read_d2 ? chip + 5'd1 : chip;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            read_count <= 5'd0;
            read_d1 <= 1'b0;
            read_d2 <= 1'b0;
            chip <= 5'd0;
            first_chip_n <= 1'b0;
        end else begin
            if (slot_begin) begin
                reading <= take_slot;
                read_count <= 5'd0;
            end else if (read_issue) begin
                read_count <= read_count + 5'd1;
                if (read_count == 5'd31) begin
                    reading <= 1'b0;
                end
            end
            read_d1 <= read_issue;
            read_d2 <= read_d1;
            chip <= chip_next;
            first_chip_n <= (chip_next != 5'd0);
        end
    end

    always @(posedge clk) begin
        if (slot_begin) begin
            read_addr <= {segment[2:0], 6'd0} - next_lookback;
        end else if (read_issue) begin
            read_addr <= read_addr + 9'd2;
        end
    end

    assign cbuf_men = buf_we | reading;
    assign cbuf_wen = buf_we;
    assign cbuf_ren = read_issue;
    assign cbuf_addr = buf_we ? buf_addr : read_addr;
    assign cbuf_din = buf_wdata;

    // capture at the macro pins
    reg [63:0] capture;

    always @(posedge clk) begin
        capture <= cbuf_dout;
    end

    // long scrambling code and channel signs
    wire rotate_neg;
    wire neg_dch_i;
    wire neg_dch_q;
    wire neg_cch_i;
    wire neg_cch_q;

    rake_code_gen u_code_gen (
        .clk          (clk),
        .load         (slot_begin),
        .seed         (u_zero),
        .code         (next_code),
        .load_x       (next_state[24:0]),
        .load_y       (next_state[49:25]),
        .step         (read_d2),
        .next_chip    (chip_next[1:0]),
        .state_x      (gen_x),
        .state_y      (gen_y),
        .rotate_neg   (rotate_neg),
        .dch_i_neg    (neg_dch_i),
        .dch_q_neg    (neg_dch_q),
        .cch_i_neg    (neg_cch_i),
        .cch_q_neg    (neg_cch_q)
    );

    // rounding preloads
    wire [13:0] cch_preload;
    wire [13:0] dch_preload;

    // the rounding half of each scale goes in at the first chip, so the result is a plain shift
    assign cch_preload = 14'd2;
    assign dch_preload = {12'd0, sf[1], sf[0] & ~sf[1]};

    // segment sums, four antennas
    genvar a;
    generate
        for (a = 0; a < 4; a = a + 1) begin : gen_antenna
            wire [8:0]  sample_i;
            wire [8:0]  sample_q;
            wire [8:0]  plus;
            wire [8:0]  minus;
            wire [8:0]  term_a;
            wire [8:0]  term_b;
            wire [13:0] wide_a;
            wire [13:0] wide_b;
            reg  [13:0] dch_i;
            reg  [13:0] dch_q;
            reg  [13:0] cch_i;
            reg  [13:0] cch_q;
            wire [13:0] dch_i_base;
            wire [13:0] dch_q_base;
            wire [13:0] cch_i_base;
            wire [13:0] cch_q_base;

            assign sample_i = {capture[16*a+7], capture[16*a +: 8]};
            assign sample_q = {capture[16*a+15], capture[16*a+8 +: 8]};
            assign plus = sample_i + sample_q;
            assign minus = sample_i - sample_q;

            // term_a carries dI and term_b carries dQ, up to the signs from the code generator.
            // The two chips of a pair have opposite s, so a pair adds at most 511 and 14 bits hold every sum.
            assign term_a = rotate_neg ? minus : plus;
            assign term_b = rotate_neg ? plus : minus;
            assign wide_a = {{5{term_a[8]}}, term_a};
            assign wide_b = {{5{term_b[8]}}, term_b};

            assign dch_i_base = first_chip ? dch_preload : dch_i;
            assign dch_q_base = first_chip ? dch_preload : dch_q;
            assign cch_i_base = first_chip ? cch_preload : cch_i;
            assign cch_q_base = first_chip ? cch_preload : cch_q;

            always @(posedge clk) begin
                if (read_d2) begin
                    dch_i <= dch_i_base + (wide_a ^ {14{neg_dch_i}}) + {13'd0, neg_dch_i};
                    dch_q <= dch_q_base + (wide_b ^ {14{neg_dch_q}}) + {13'd0, neg_dch_q};
                    cch_i <= cch_i_base + (wide_b ^ {14{neg_cch_i}}) + {13'd0, neg_cch_i};
                    cch_q <= cch_q_base + (wide_a ^ {14{neg_cch_q}}) + {13'd0, neg_cch_q};
                end
            end

            assign res_cch[32*a +: 16] = {{4{cch_i[13]}}, cch_i[13:2]};
            assign res_cch[32*a+16 +: 16] = {{4{cch_q[13]}}, cch_q[13:2]};
            assign res_dch[32*a +: 16] = sf[1] ? {{4{dch_i[13]}}, dch_i[13:2]} : sf[0] ? {{3{dch_i[13]}}, dch_i[13:1]} : {{2{dch_i[13]}}, dch_i};
            assign res_dch[32*a+16 +: 16] = sf[1] ? {{4{dch_q[13]}}, dch_q[13:2]} : sf[0] ? {{3{dch_q[13]}}, dch_q[13:1]} : {{2{dch_q[13]}}, dch_q};
        end
    endgenerate

    // result fields
    wire [2:0] dch_mask;

    assign dch_mask = {sf[1], sf[1] | sf[0], 1'b1};

    assign res_finger = finger;
    assign res_user = user;
    assign res_seg = segment;
    assign res_cch_first = (u[2:0] == 3'd0);
    assign res_cch_last = (u[2:0] == 3'd7);
    assign res_pilot = pilot;
    assign res_pilot_bit = pilot_bit;
    assign res_dch_first = ((u[2:0] & dch_mask) == 3'd0);
    assign res_dch_last = ((u[2:0] & dch_mask) == dch_mask);
    assign res_dch_sym = sf[1] ? {2'd0, u[10:3]} : sf[0] ? {1'b0, u[10:2]} : u[10:1];

    assign act_finger = finger;

endmodule
