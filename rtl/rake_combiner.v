module rake_combiner #(
    parameter LANES = 4
) (
    input clk,
    input rst_n,
    input ft_rst_n,
    input [4:0] out_shift,
    input dat_valid,
    input [6:0] dat_finger,
    input [6:0] dat_user,
    input [9:0] dat_sym,
    input [10:0] dat_seg,
    input frame_slip_set,
    input [24*LANES-1:0] wvalid,
    output ft_req,
    output [7:0] ft_addr,
    input ft_rvalid,
    input [63:0] ft_rdata,
    output comb_rd_req,
    output [7:0] comb_rd_addr,
    input comb_rd_gnt,
    input comb_rd_valid,
    input [63:0] comb_rd_data,
    output wgt_rd_req,
    output [7:0] wgt_rd_addr,
    input wgt_rd_gnt,
    input wgt_rd_valid,
    input [63:0] wgt_rd_data,
    input sym_ready,
    output sym_valid,
    output sym_held,
    output [15:0] sym_i,
    output [15:0] sym_q,
    output [6:0] sym_user,
    output [9:0] sym_symbol,
    output reg invalid_inc,
    output reg drop_inc
);

    // a user left open this long has had all its fingers, because one
    // user's events of a segment lie within one segment period.
    localparam IDLE_LIMIT = 10'd1023;

    // event delay
    wire pending_valid;
    wire pending_first;
    wire [6:0] pending_finger;
    wire [6:0] pending_user;
    wire [9:0] pending_sym;
    wire pending_take;

    rake_comb_delay #(
        .LANES(LANES)
    ) u_delay (
        .clk(clk),
        .rst_n(rst_n),
        .ft_rst_n(ft_rst_n),
        .in_valid(dat_valid),
        .in_finger(dat_finger),
        .in_user(dat_user),
        .in_sym(dat_sym),
        .in_seg(dat_seg),
        .frame_slip_set(frame_slip_set),
        .ft_req(ft_req),
        .ft_addr(ft_addr),
        .ft_rvalid(ft_rvalid),
        .ft_rdata(ft_rdata),
        .out_take(pending_take),
        .out_valid(pending_valid),
        .out_first(pending_first),
        .out_finger(pending_finger),
        .out_user(pending_user),
        .out_sym(pending_sym)
    );

    // stages holding one event each: fetch issues the four reads, beam
    // forms w^H x, channel applies conj(h).
    reg fetch_full;
    reg fetch_weighted;
    reg fetch_first;
    reg [6:0] fetch_finger;
    reg [6:0] fetch_user;
    reg [9:0] fetch_sym;

    reg beam_full;
    reg beam_weighted;
    reg beam_first;
    reg beam_pair;
    reg [6:0] beam_user;
    reg [9:0] beam_sym;
    reg [15:0] beam_h_i;

    reg chan_full;
    reg chan_weighted;
    reg chan_z_ready;
    reg chan_first;
    reg [6:0] chan_user;
    reg [9:0] chan_sym;
    reg [15:0] chan_h_i;
    reg [15:0] chan_h_q;

    // word slots
    wire [63:0] x_word0;
    wire [63:0] x_word1;
    wire [63:0] w_word0;
    wire [63:0] w_word1;
    wire [1:0] x_ready;
    wire [1:0] w_ready;
    wire x_done;
    wire w_done;

    // each cycle issues one operation: the second of a pair of antennas (or of
    // the two passes of h) unconditionally, else the channel pass of the
    // older event, else the first antenna of the next pair. Pair 1 waits for
    // an empty channel stage, which the event enters with its last antenna.
    reg second_pending;
    reg second_chan;
    reg second_pair;

    wire chan_ready = chan_full & (~chan_weighted | chan_z_ready);
    wire issue_chan = ~second_pending & chan_ready;
    wire even_allowed = ~second_pending & ~chan_ready & beam_full & beam_weighted;
    wire issue_even0 = even_allowed & ~beam_pair & x_ready[0] & w_ready[0];
    wire issue_even1 = even_allowed & beam_pair & x_ready[1] & w_ready[1] & ~chan_full;
    wire [1:0] pair_start = {issue_even1, issue_even0};
    wire issue_odd = second_pending & ~second_chan;
    wire issue_chan_low = second_pending & second_chan;
    wire issue_last = issue_odd & second_pair;

    wire beam_move = issue_last | (beam_full & ~beam_weighted & ~chan_full);
    wire beam_free = ~beam_full | beam_move;
    wire fetch_done = ~fetch_weighted | (x_done & w_done);
    wire fetch_move = fetch_full & fetch_done & beam_free;
    wire fetch_load = pending_valid & (~fetch_full | fetch_move);
    wire [127:0] weight_valid = {{(128-24*LANES){1'b0}}, wvalid};
    wire pending_weighted = weight_valid[pending_finger];

    assign pending_take = fetch_load;

    // fetch stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_full <= 1'b0;
            invalid_inc <= 1'b0;
        end else begin
            if (fetch_load) begin
                fetch_full <= 1'b1;
            end else if (fetch_move) begin
                fetch_full <= 1'b0;
            end
            invalid_inc <= fetch_load & ~pending_weighted;
        end
    end

    always @(posedge clk) begin
        if (fetch_load) begin
            fetch_weighted <= pending_weighted;
            fetch_first <= pending_first;
            fetch_finger <= pending_finger;
            fetch_user <= pending_user;
            fetch_sym <= pending_sym;
        end
    end

    // reads
    wire fetch_reading = fetch_full & fetch_weighted;

    rake_comb_reader u_x_reader (
        .clk(clk),
        .rst_n(rst_n),
        .start(fetch_load),
        .enable(fetch_reading),
        .finger(fetch_finger),
        .release_slot(pair_start),
        .rd_req(comb_rd_req),
        .rd_addr(comb_rd_addr),
        .rd_gnt(comb_rd_gnt),
        .rd_valid(comb_rd_valid),
        .rd_data(comb_rd_data),
        .done(x_done),
        .ready(x_ready),
        .word0(x_word0),
        .word1(x_word1)
    );

    rake_comb_reader u_w_reader (
        .clk(clk),
        .rst_n(rst_n),
        .start(fetch_load),
        .enable(fetch_reading),
        .finger(fetch_finger),
        .release_slot(pair_start),
        .rd_req(wgt_rd_req),
        .rd_addr(wgt_rd_addr),
        .rd_gnt(wgt_rd_gnt),
        .rd_valid(wgt_rd_valid),
        .rd_data(wgt_rd_data),
        .done(w_done),
        .ready(w_ready),
        .word0(w_word0),
        .word1(w_word1)
    );

    // beam stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beam_full <= 1'b0;
            beam_pair <= 1'b0;
            second_pending <= 1'b0;
            second_chan <= 1'b0;
            second_pair <= 1'b0;
        end else begin
            if (fetch_move) begin
                beam_full <= 1'b1;
            end else if (beam_move) begin
                beam_full <= 1'b0;
            end
            if (fetch_move) begin
                beam_pair <= 1'b0;
            end else if (issue_odd & ~second_pair) begin
                beam_pair <= 1'b1;
            end
            second_pending <= issue_even0 | issue_even1 | (issue_chan & chan_weighted);
            second_chan <= issue_chan;
            second_pair <= issue_even1;
        end
    end

    always @(posedge clk) begin
        if (fetch_move) begin
            beam_weighted <= fetch_weighted;
            beam_first <= fetch_first;
            beam_user <= fetch_user;
            beam_sym <= fetch_sym;
        end
        // h leaves the weight slots before the next event's reads can land
        if (issue_even0) begin
            beam_h_i <= w_word0[63:48];
        end
    end

    // channel stage
    wire z_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chan_full <= 1'b0;
            chan_z_ready <= 1'b0;
        end else begin
            if (beam_move) begin
                chan_full <= 1'b1;
            end else if (issue_chan) begin
                chan_full <= 1'b0;
            end
            if (beam_move) begin
                chan_z_ready <= 1'b0;
            end else if (z_done) begin
                chan_z_ready <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (beam_move) begin
            chan_weighted <= beam_weighted;
            chan_first <= beam_first;
            chan_user <= beam_user;
            chan_sym <= beam_sym;
            chan_h_i <= beam_h_i;
            chan_h_q <= w_word1[63:48];
        end
    end

    // operand select
    reg [15:0] z_i;
    reg [15:0] z_q;
    wire [1:0] antenna = second_pending ? {second_pair, 1'b1} : {beam_pair, 1'b0};
    wire [63:0] x_word = antenna[1] ? x_word1 : x_word0;
    wire [63:0] w_word = antenna[1] ? w_word1 : w_word0;
    wire [31:0] x_half = antenna[0] ? x_word[63:32] : x_word[31:0];
    wire [23:0] w_half = antenna[0] ? w_word[47:24] : w_word[23:0];
    wire chan_op = issue_chan | issue_chan_low;
    wire [15:0] data_i = chan_op ? z_i : x_half[15:0];
    wire [15:0] data_q = chan_op ? z_q : x_half[31:16];

    // h is applied in two passes, the high byte (signed) first and the low
    // byte (unsigned) next, so that every weight operand fits 12 bits.
    reg [11:0] weight_i;
    reg [11:0] weight_q;

    always @(*) begin
        if (issue_chan) begin
            weight_i = {{4{chan_h_i[15]}}, chan_h_i[15:8]};
            weight_q = {{4{chan_h_q[15]}}, chan_h_q[15:8]};
        end else if (issue_chan_low) begin
            weight_i = {4'd0, chan_h_i[7:0]};
            weight_q = {4'd0, chan_h_q[7:0]};
        end else begin
            weight_i = w_half[11:0];
            weight_q = w_half[23:12];
        end
    end

    // the complex product (data)(weight*) takes three multipliers:
    // real = p1 + p3, imaginary = p1 + p2.
    reg op_valid;
    reg op_chan;
    reg op_chan_low;
    reg op_first;
    reg op_last;
    reg op_weighted;
    reg op_user_first;
    reg [6:0] op_user;
    reg [9:0] op_sym;
    reg signed [15:0] op_data;
    reg signed [11:0] op_weight_i;
    reg signed [11:0] op_weight_q;
    reg signed [12:0] op_weight_diff;
    reg signed [16:0] op_data_diff;
    reg signed [16:0] op_data_sum;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid <= 1'b0;
        end else begin
            op_valid <= issue_chan | issue_even0 | issue_even1 | second_pending;
        end
    end

    always @(posedge clk) begin
        op_chan <= chan_op;
        op_chan_low <= issue_chan_low;
        op_first <= issue_even0;
        op_last <= issue_last;
        op_weighted <= chan_weighted;
        op_user_first <= chan_first;
        op_user <= chan_user;
        op_sym <= chan_sym;
        op_data <= data_i;
        op_weight_i <= weight_i;
        op_weight_q <= weight_q;
        op_weight_diff <= {weight_i[11], weight_i} - {weight_q[11], weight_q};
        op_data_diff <= {data_q[15], data_q} - {data_i[15], data_i};
        op_data_sum <= {data_i[15], data_i} + {data_q[15], data_q};
    end

    // products
    reg product_valid;
    reg product_chan;
    reg product_chan_low;
    reg product_first;
    reg product_last;
    reg product_weighted;
    reg product_user_first;
    reg [6:0] product_user;
    reg [9:0] product_sym;
    reg signed [28:0] product1;
    reg signed [28:0] product2;
    reg signed [28:0] product3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= op_valid;
        end
    end

    always @(posedge clk) begin
        product_chan <= op_chan;
        product_chan_low <= op_chan_low;
        product_first <= op_first;
        product_last <= op_last;
        product_weighted <= op_weighted;
        product_user_first <= op_user_first;
        product_user <= op_user;
        product_sym <= op_sym;
        product1 <= op_data * op_weight_diff;
        product2 <= op_weight_i * op_data_diff;
        product3 <= op_weight_q * op_data_sum;
    end

    wire signed [29:0] term_i = {product1[28], product1} + {product3[28], product3};
    wire signed [29:0] term_q = {product1[28], product1} + {product2[28], product2};

    // w^H x over the antennas, then z = sat16((z_full + 1024) >>> 11)
    reg signed [31:0] z_acc_i;
    reg signed [31:0] z_acc_q;
    wire beam_post = product_valid & ~product_chan;
    wire signed [31:0] z_full_i = (product_first ? 32'sd0 : z_acc_i) + {{2{term_i[29]}}, term_i};
    wire signed [31:0] z_full_q = (product_first ? 32'sd0 : z_acc_q) + {{2{term_q[29]}}, term_q};
    wire signed [31:0] z_round_i = z_full_i + 32'sd1024;
    wire signed [31:0] z_round_q = z_full_q + 32'sd1024;
    wire signed [20:0] z_shift_i = z_round_i[31:11];
    wire signed [20:0] z_shift_q = z_round_q[31:11];

    assign z_done = beam_post & product_last;

    always @(posedge clk) begin
        if (beam_post) begin
            z_acc_i <= z_full_i;
            z_acc_q <= z_full_q;
        end
        if (z_done) begin
            z_i <= (z_shift_i > 21'sd32767) ? 16'h7fff : (z_shift_i < -21'sd32768) ? 16'h8000 : z_shift_i[15:0];
            z_q <= (z_shift_q > 21'sd32767) ? 16'h7fff : (z_shift_q < -21'sd32768) ? 16'h8000 : z_shift_q[15:0];
        end
    end

    // user sums
    reg group_open;
    reg group_used;
    reg [6:0] group_user;
    reg [9:0] group_sym;
    reg [4:0] group_shift;
    reg [9:0] idle_count;
    reg signed [39:0] sum_i;
    reg signed [39:0] sum_q;

    wire chan_post = product_valid & product_chan;
    wire chan_post_high = chan_post & ~product_chan_low;
    wire group_start = chan_post_high & (product_user_first | ~group_open);
    wire group_timeout = ~chan_post & group_open & (idle_count == IDLE_LIMIT);
    wire group_close = group_start | group_timeout;
    wire emit = group_close & group_open & group_used;
    wire signed [39:0] term_i_wide = product_chan_low ? {{10{term_i[29]}}, term_i} : {{2{term_i[29]}}, term_i, 8'd0};
    wire signed [39:0] term_q_wide = product_chan_low ? {{10{term_q[29]}}, term_q} : {{2{term_q[29]}}, term_q, 8'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_open <= 1'b0;
            group_used <= 1'b0;
            idle_count <= 10'd0;
        end else begin
            if (group_start) begin
                group_open <= 1'b1;
                group_used <= product_weighted;
            end else if (group_timeout) begin
                group_open <= 1'b0;
                group_used <= 1'b0;
            end else if (chan_post_high) begin
                group_used <= group_used | product_weighted;
            end
            if (chan_post | ~group_open) begin
                idle_count <= 10'd0;
            end else begin
                idle_count <= idle_count + 10'd1;
            end
        end
    end

    // a user's symbol is scaled by out_shift as it was at the user's last event
    always @(posedge clk) begin
        if (group_start) begin
            group_user <= product_user;
            group_sym <= product_sym;
        end
        if (chan_post_high) begin
            group_shift <= out_shift;
        end
        if (group_start) begin
            sum_i <= product_weighted ? term_i_wide : 40'sd0;
            sum_q <= product_weighted ? term_q_wide : 40'sd0;
        end else if (chan_post & product_weighted) begin
            sum_i <= sum_i + term_i_wide;
            sum_q <= sum_q + term_q_wide;
        end
    end

    // output scaling, (S + 2^(n-1)) >>> n, is done as
    // ((S >>> (n-1)) + 1) >>> 1, with the range checked after the first shift.
    wire scale_plain = (group_shift == 5'd0);
    wire [4:0] scale_amount = scale_plain ? 5'd0 : group_shift - 5'd1;
    wire signed [39:0] scaled_i = sum_i >>> scale_amount;
    wire signed [39:0] scaled_q = sum_q >>> scale_amount;
    wire signed [39:0] scale_high = scale_plain ? 40'sd32767 : 40'sd65534;
    wire signed [39:0] scale_low = scale_plain ? -40'sd32768 : -40'sd65537;

    reg emit_valid;
    reg emit_plain;
    reg emit_high_i;
    reg emit_low_i;
    reg emit_high_q;
    reg emit_low_q;
    reg [17:0] emit_i;
    reg [17:0] emit_q;
    reg [6:0] emit_user;
    reg [9:0] emit_sym;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            emit_valid <= 1'b0;
        end else begin
            emit_valid <= emit;
        end
    end

    always @(posedge clk) begin
        if (emit) begin
            emit_plain <= scale_plain;
            emit_high_i <= scaled_i > scale_high;
            emit_low_i <= scaled_i < scale_low;
            emit_high_q <= scaled_q > scale_high;
            emit_low_q <= scaled_q < scale_low;
            emit_i <= scaled_i[17:0];
            emit_q <= scaled_q[17:0];
            emit_user <= group_user;
            emit_sym <= group_sym;
        end
    end

    wire [17:0] round_i = emit_i + 18'd1;
    wire [17:0] round_q = emit_q + 18'd1;
    wire [15:0] value_i = emit_plain ? emit_i[15:0] : round_i[16:1];
    wire [15:0] value_q = emit_plain ? emit_q[15:0] : round_q[16:1];
    wire [15:0] out_i = emit_high_i ? 16'h7fff : emit_low_i ? 16'h8000 : value_i;
    wire [15:0] out_q = emit_high_q ? 16'h7fff : emit_low_q ? 16'h8000 : value_q;

    // output queue
    wire fifo_full;

    rake_comb_sym_fifo u_fifo (
        .clk(clk),
        .rst_n(rst_n),
        .held_rst_n(ft_rst_n),
        .push(emit_valid),
        .push_data({emit_user, emit_sym, out_i, out_q}),
        .full(fifo_full),
        .out_ready(sym_ready),
        .out_valid(sym_valid),
        .out_held(sym_held),
        .out_data({sym_user, sym_symbol, sym_i, sym_q})
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_inc <= 1'b0;
        end else begin
            drop_inc <= emit_valid & fifo_full;
        end
    end

endmodule
