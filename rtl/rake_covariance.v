module rake_covariance #(
    parameter LANES = 4
) (
    input clk,
    input rst_n,
    input [2:0] forget_shift,
    input pil_valid,
    input [6:0] pil_finger,
    input pil_bit,
    input [10:0] pil_seg,
    input fin_clear,
    input [6:0] fin_clear_finger,
    output cov_rd_req,
    output [7:0] cov_rd_addr,
    input cov_rd_gnt,
    input cov_rd_valid,
    input [63:0] cov_rd_data,
    output ram_men,
    output ram_wen,
    output ram_ren,
    output [8:0] ram_addr,
    output [63:0] ram_din,
    input [63:0] ram_dout,
    output cov_valid,
    output [6:0] cov_finger,
    output [10:0] cov_seg,
    output cov_sign,
    output [255:0] cov_r,
    output [127:0] cov_y
);

localparam NF = 24 * LANES;

localparam BUFFER_FREE = 2'd0;
localparam BUFFER_FILLING = 2'd1;
localparam BUFFER_READY = 2'd2;
localparam BUFFER_LAUNCHED = 2'd3;

integer i;

// finger grid
// a finger is launched in phase 0 and its outer product is formed over the
// next eight cycles. its R words are read in phases 0-3 of the following
// round (S to S+3), it is handed over in phase 7 (S+7) and written back in
// phases 4-7 of the round after, so the port carries one finger every eight
// cycles without a stall. the power iteration's grid runs in step with this
// one.
reg [2:0] phase;

always @(posedge clk or negedge rst_n)
    if (!rst_n)
        phase <= 3'd0;
    else
        phase <= phase + 3'd1;

// pilot events
reg [6:0] queue_finger [0:3];
reg queue_bit [0:3];
reg [10:0] queue_seg [0:3];
reg [1:0] queue_head;
reg [1:0] queue_tail;
reg [2:0] queue_count;
wire queue_pop;

always @(posedge clk)
    if (pil_valid) begin
        queue_finger[queue_tail] <= pil_finger;
        queue_bit[queue_tail] <= pil_bit;
        queue_seg[queue_tail] <= pil_seg;
    end

always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
        queue_head <= 2'd0;
        queue_tail <= 2'd0;
        queue_count <= 3'd0;
    end else begin
        if (pil_valid)
            queue_tail <= queue_tail + 2'd1;
        if (queue_pop)
            queue_head <= queue_head + 2'd1;
        queue_count <= queue_count + {2'd0, pil_valid} - {2'd0, queue_pop};
    end

always @(posedge clk)
    if (pil_valid && !queue_pop)
        assert (queue_count != 3'd4);

// y fetch through the accumulator's lent port
// requests run ahead of the data: each grant is tagged with its buffer and
// half, and the tag meets the data two cycles later
reg [127:0] y_buffer [0:2];
reg [6:0] buffer_finger [0:2];
reg [10:0] buffer_seg [0:2];
reg buffer_sign [0:2];
reg [1:0] buffer_state [0:2];
reg [1:0] fill_index;
reg [1:0] launch_index;
reg request;
reg request_word;
reg [1:0] request_buffer;
reg [6:0] fetch_finger;
reg [1:0] grant_buffer [0:1];
reg [1:0] grant_half;
wire [1:0] arrival_buffer = grant_buffer[1];
reg fill_free;
reg arrival_sign;
reg launch_ready;
reg [6:0] next_finger;
reg next_sign;
reg [10:0] next_seg;
reg [127:0] y_launch;
reg [127:0] y_round;
reg [1:0] launch_buffer;
reg [1:0] round_buffer;

always @* begin
    fill_free = 1'b0;
    arrival_sign = 1'b0;
    launch_ready = 1'b0;
    next_finger = 7'd0;
    next_sign = 1'b0;
    next_seg = 11'd0;
    y_launch = 128'd0;
    y_round = 128'd0;
    for (i = 0; i < 3; i = i + 1) begin
        if (fill_index == i[1:0])
            fill_free = (buffer_state[i] == BUFFER_FREE);
        if (arrival_buffer == i[1:0])
            arrival_sign = buffer_sign[i];
        if (launch_index == i[1:0]) begin
            launch_ready = (buffer_state[i] == BUFFER_READY);
            next_finger = buffer_finger[i];
            next_sign = buffer_sign[i];
            next_seg = buffer_seg[i];
        end
        if (launch_buffer == i[1:0])
            y_launch = y_buffer[i];
        if (round_buffer == i[1:0])
            y_round = y_buffer[i];
    end
end

assign queue_pop = ~request & (queue_count != 3'd0) & fill_free;
assign cov_rd_req = request;
assign cov_rd_addr = {fetch_finger, request_word};

always @(posedge clk) begin
    if (queue_pop) begin
        buffer_finger[fill_index] <= queue_finger[queue_head];
        buffer_seg[fill_index] <= queue_seg[queue_head];
        buffer_sign[fill_index] <= queue_bit[queue_head];
        fetch_finger <= queue_finger[queue_head];
        request_buffer <= fill_index;
    end
    grant_buffer[0] <= request_buffer;
    grant_buffer[1] <= grant_buffer[0];
    grant_half <= {grant_half[0], request_word};
end

// pilot modulation removal on arrival
reg [63:0] y_word;

always @*
    for (i = 0; i < 4; i = i + 1)
        if (arrival_sign)
            y_word[16*i +: 16] = -cov_rd_data[16*i +: 16];
        else
            y_word[16*i +: 16] = cov_rd_data[16*i +: 16];

always @(posedge clk)
    if (cov_rd_valid) begin
        if (grant_half[1])
            y_buffer[arrival_buffer][127:64] <= y_word;
        else
            y_buffer[arrival_buffer][63:0] <= y_word;
    end

// launch in phase 0
reg [4:0] exponent [0:NF-1];
reg [NF-1:0] init_flags;
wire [127:0] init_padded = {{(128-NF){1'b0}}, init_flags};
wire launch = (phase == 3'd0) & launch_ready;
wire [2:0] forget = (forget_shift == 3'd0) ? 3'd1 : forget_shift;
reg [4:0] next_exp;
reg launch_active;
reg [6:0] launch_finger;
reg launch_sign;
reg [10:0] launch_seg;
reg launch_init;
reg [4:0] launch_exp;
reg [4:0] launch_up;
reg [2:0] launch_shift;

always @* begin
    next_exp = 5'd0;
    for (i = 0; i < NF; i = i + 1)
        if (next_finger == i[6:0])
            next_exp = exponent[i];
end

always @(posedge clk)
    if (phase == 3'd0) begin
        launch_buffer <= launch_index;
        launch_finger <= next_finger;
        launch_sign <= next_sign;
        launch_seg <= next_seg;
        launch_init <= init_padded[next_finger];
        launch_exp <= next_exp;
        launch_up <= next_exp + 5'd7 - {2'd0, forget};
        launch_shift <= forget;
    end

// read round (phases 0-7 after the launch round) and write round after it
reg round_active;
reg [6:0] round_finger;
reg round_sign;
reg [10:0] round_seg;
reg round_init;
reg [4:0] round_exp;
reg [4:0] round_up;
reg [2:0] round_shift;
reg write_active;
reg [6:0] write_finger;
reg handover;

always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
        launch_active <= 1'b0;
        round_active <= 1'b0;
        write_active <= 1'b0;
        handover <= 1'b0;
    end else begin
        if (phase == 3'd0)
            launch_active <= launch;
        if (phase == 3'd7) begin
            round_active <= launch_active;
            write_active <= round_active;
        end
        handover <= (phase == 3'd6) & round_active;
    end

always @(posedge clk)
    if (phase == 3'd7) begin
        round_buffer <= launch_buffer;
        round_finger <= launch_finger;
        round_sign <= launch_sign;
        round_seg <= launch_seg;
        round_init <= launch_init;
        round_exp <= launch_exp;
        round_up <= launch_up;
        round_shift <= launch_shift;
        write_finger <= round_finger;
    end

// buffer states and fetch requests
// a buffer is freed in phase 2 of its read round, after cov_y has taken it
always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
        for (i = 0; i < 3; i = i + 1)
            buffer_state[i] <= BUFFER_FREE;
        fill_index <= 2'd0;
        launch_index <= 2'd0;
        request <= 1'b0;
        request_word <= 1'b0;
    end else begin
        if (queue_pop) begin
            buffer_state[fill_index] <= BUFFER_FILLING;
            fill_index <= (fill_index == 2'd2) ? 2'd0 : fill_index + 2'd1;
            request <= 1'b1;
            request_word <= 1'b0;
        end
        if (request && cov_rd_gnt) begin
            request_word <= 1'b1;
            if (request_word)
                request <= 1'b0;
        end
        if (cov_rd_valid && grant_half[1])
            buffer_state[arrival_buffer] <= BUFFER_READY;
        if (launch) begin
            buffer_state[launch_index] <= BUFFER_LAUNCHED;
            launch_index <= (launch_index == 2'd2) ? 2'd0 : launch_index + 2'd1;
        end
        if (phase == 3'd2 && round_active)
            buffer_state[round_buffer] <= BUFFER_FREE;
    end

// outer product y y^H, two values a cycle on four multipliers
// step 0 and 1: diagonals of antennas 0,1 and 2,3; steps 2-7: pairs 01, 02,
// 03, 12, 13, 23, in the order of the u_cov word layout
wire [2:0] product_step = phase - 3'd1;
reg [3:0] pair;
wire [1:0] pair_a = pair[3:2];
wire [1:0] pair_b = pair[1:0];
reg signed [15:0] factor [0:3];
reg signed [15:0] partner [0:3];
reg factor_diagonal;
reg signed [30:0] product [0:3];

always @*
    case (product_step)
        3'd2: pair = 4'h1;
        3'd3: pair = 4'h2;
        3'd4: pair = 4'h3;
        3'd5: pair = 4'h6;
        3'd6: pair = 4'h7;
        default: pair = 4'hb;
    endcase

// diagonal steps hold four components and square them; pair steps hold
// I and Q of antennas a and b
always @(posedge clk) begin
    factor_diagonal <= (product_step[2:1] == 2'd0);
    if (product_step[2:1] == 2'd0)
        for (i = 0; i < 4; i = i + 1)
            factor[i] <= y_launch[64*product_step[0]+16*i +: 16];
    else begin
        factor[0] <= y_launch[32*pair_a +: 16];
        factor[1] <= y_launch[32*pair_a+16 +: 16];
        factor[2] <= y_launch[32*pair_b +: 16];
        factor[3] <= y_launch[32*pair_b+16 +: 16];
    end
end

// pair sums, one cycle after the factors
// pair j leaves the multipliers in phase j + 2 and runs through an eight-stage
// delay, where the update of word w finds pairs 2w and 2w + 1 in stages 7 - w
// and 6 - w
reg signed [30:0] outer_re;
reg signed [30:0] outer_im;
reg [61:0] outer_delay [0:7];

always @* begin
    partner[0] = factor_diagonal ? factor[0] : factor[2];
    partner[1] = factor_diagonal ? factor[1] : factor[3];
    partner[2] = factor_diagonal ? factor[2] : factor[1];
    partner[3] = factor_diagonal ? factor[3] : factor[0];
    for (i = 0; i < 4; i = i + 1)
        product[i] = factor[i] * partner[i];
    outer_re = product[0] + product[1];
    if (factor_diagonal)
        outer_im = product[2] + product[3];
    else
        outer_im = product[2] - product[3];
end

always @(posedge clk) begin
    outer_delay[0] <= {outer_im, outer_re};
    for (i = 1; i < 8; i = i + 1)
        outer_delay[i] <= outer_delay[i-1];
end

// u_cov port and capture register
reg [63:0] capture;
wire read_cycle = round_active & ~phase[2];
wire write_cycle = write_active & phase[2];

always @(posedge clk)
    capture <= ram_dout;

assign ram_ren = read_cycle;
assign ram_wen = write_cycle;
assign ram_men = read_cycle | write_cycle;
assign ram_addr = read_cycle ? {round_finger, phase[1:0]} : {write_finger, phase[1:0]};
reg [255:0] mantissa_new;

assign ram_din = mantissa_new[64*phase[1:0] +: 64];

// A = Rt - (Rt >>> m) + (P >>> m) with Rt = M << e, one word a cycle in phases 2-5
// Rt >>> m is formed as (M << (e - m + 7)) >>> 7 so that one left shifter serves
wire [1:0] word = phase[1:0] - 2'd2;
reg [15:0] mantissa [0:3];
reg signed [33:0] r_scaled [0:3];
reg signed [38:0] r_up [0:3];
reg signed [33:0] r_down [0:3];
reg signed [33:0] update [0:3];
reg signed [30:0] power [0:3];
reg [30:0] update_magnitude;
reg [30:0] magnitude;
reg [127:0] update_delay [0:3];

reg [123:0] outer_word;
reg [30:0] outer_pair [0:3];

always @* begin
    case (word)
        2'd0: outer_word = {outer_delay[6], outer_delay[7]};
        2'd1: outer_word = {outer_delay[5], outer_delay[6]};
        2'd2: outer_word = {outer_delay[4], outer_delay[5]};
        default: outer_word = {outer_delay[3], outer_delay[4]};
    endcase
    for (i = 0; i < 4; i = i + 1)
        outer_pair[i] = outer_word[31*i +: 31];
end

always @* begin
    update_magnitude = 31'd0;
    for (i = 0; i < 4; i = i + 1) begin
        mantissa[i] = capture[16*i +: 16];
        if (round_init) begin
            r_scaled[i] = $signed({{18{mantissa[i][15]}}, mantissa[i]}) <<< round_exp;
            r_up[i] = $signed({{23{mantissa[i][15]}}, mantissa[i]}) <<< round_up;
        end else begin
            r_scaled[i] = 34'sd0;
            r_up[i] = 39'sd0;
        end
        r_down[i] = $signed({{2{r_up[i][38]}}, r_up[i][38:7]});
        power[i] = outer_pair[i];
        if (round_init)
            power[i] = power[i] >>> round_shift;
        update[i] = r_scaled[i] - r_down[i] + $signed({{3{power[i][30]}}, power[i]});
        update_magnitude = update_magnitude | (update[i][30:0] ^ {31{update[i][31]}});
    end
end

// the update words run through a four-stage delay, so word w leaves it in
// phase 6 + w, when its exponent is known
always @(posedge clk) begin
    for (i = 0; i < 4; i = i + 1)
        update_delay[0][32*i +: 32] <= update[i][31:0];
    for (i = 1; i < 4; i = i + 1)
        update_delay[i] <= update_delay[i-1];
end

always @(posedge clk)
    if (phase >= 3'd2 && phase <= 3'd5) begin
        if (phase == 3'd2)
            magnitude <= update_magnitude;
        else
            magnitude <= magnitude | update_magnitude;
    end

// block exponent and rounding, one word a cycle in phases 6, 7, 0 and 1
// M' = ((2A >>> e') + 1) >>> 1 equals (A + 2^(e'-1)) >>> e', and A for e' = 0
wire [4:0] magnitude_length;
wire [4:0] new_exp = (magnitude_length > 5'd14) ? magnitude_length - 5'd14 : 5'd0;
reg [32:0] window;
reg [16:0] window_up;
reg [15:0] rounded [0:3];

rake_bit_length #(.WIDTH(31), .COUNT_WIDTH(5)) u_length (
    .value(magnitude),
    .length(magnitude_length)
);

always @*
    for (i = 0; i < 4; i = i + 1) begin
        window = $signed({update_delay[3][32*i +: 32], 1'b0}) >>> new_exp;
        window_up = window[16:0] + 17'd1;
        rounded[i] = window_up[16:1];
    end

always @(posedge clk)
    if (phase[2:1] == 2'b11 || phase[2:1] == 2'b00)
        case (word)
            2'd0: mantissa_new[63:0] <= {rounded[3], rounded[2], rounded[1], rounded[0]};
            2'd1: mantissa_new[127:64] <= {rounded[3], rounded[2], rounded[1], rounded[0]};
            2'd2: mantissa_new[191:128] <= {rounded[3], rounded[2], rounded[1], rounded[0]};
            default: mantissa_new[255:192] <= {rounded[3], rounded[2], rounded[1], rounded[0]};
        endcase

always @(posedge clk)
    if (phase == 3'd6 && round_active)
        exponent[round_finger] <= new_exp;

always @(posedge clk or negedge rst_n)
    if (!rst_n)
        init_flags <= {NF{1'b0}};
    else
        for (i = 0; i < NF; i = i + 1)
            if (fin_clear && fin_clear_finger == i[6:0])
                init_flags[i] <= 1'b0;
            else if (phase == 3'd6 && round_active && round_finger == i[6:0])
                init_flags[i] <= 1'b1;

// write-back words and hand-over
// cov_r word w is valid from S+7+w to S+14, cov_y from S+3 to S+10
reg [127:0] y_out;

always @(posedge clk)
    if (phase == 3'd2)
        y_out <= y_round;

assign cov_valid = handover;
assign cov_finger = round_finger;
assign cov_sign = round_sign;
assign cov_seg = round_seg;
assign cov_r = mantissa_new;
assign cov_y = y_out;

endmodule
