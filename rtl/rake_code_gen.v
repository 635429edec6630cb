module rake_code_gen (
    input  wire        clk,
    input  wire        load,
    input  wire        seed,
    input  wire [23:0] code,
    input  wire [24:0] load_x,
    input  wire [24:0] load_y,
    input  wire        step,
    input  wire [1:0]  next_chip,
    output wire [24:0] state_x,
    output wire [24:0] state_y,
    output reg         rotate_neg,
    output reg         dch_i_neg,
    output reg         dch_q_neg,
    output reg         cch_i_neg,
    output reg         cch_q_neg
);

    reg  [24:0] x;
    reg  [24:0] y;
    reg  [24:0] x_next;
    reg  [24:0] y_next;
    wire        c2_even;
    wire        c2_odd;
    wire        scramble_next;
    wire        rotate_next;
    wire        channel_next;

    // x bit j holds x(i+j) for the current chip i
    always @(*) begin
        if (load) begin
            if (seed) begin
                x_next = {1'b1, code};
                y_next = {25{1'b1}};
            end else begin
                x_next = load_x;
                y_next = load_y;
            end
        end else if (step) begin
            x_next = {x[3] ^ x[0], x[24:1]};
            y_next = {y[3] ^ y[2] ^ y[1] ^ y[0], y[24:1]};
        end else begin
            x_next = x;
            y_next = y;
        end
    end

    // an odd chip reuses c2 of the chip before, which then sits one bit lower
    assign c2_even = x_next[4] ^ x_next[7] ^ x_next[18] ^ y_next[4] ^ y_next[6] ^ y_next[17];
    assign c2_odd = x_next[3] ^ x_next[6] ^ x_next[17] ^ y_next[3] ^ y_next[5] ^ y_next[16];

    // c1, s = (-1)^i c2 and the DPDCH code C(SF, SF/4) of the next chip, as sign bits
    assign scramble_next = x_next[0] ^ y_next[0];
    assign rotate_next = next_chip[0] ? ~c2_odd : c2_even;
    assign channel_next = next_chip[1];

    // The lane adds r_I + r_Q or r_I - r_Q, picked by rotate_neg, into each sum with these signs. They are
    // registered with the state, so the despreading adders start from flip-flops.
    always @(posedge clk) begin
        x <= x_next;
        y <= y_next;
        rotate_neg <= rotate_next;
        dch_i_neg <= scramble_next ^ channel_next;
        dch_q_neg <= ~scramble_next ^ rotate_next ^ channel_next;
        cch_i_neg <= ~scramble_next ^ rotate_next;
        cch_q_neg <= ~scramble_next;
    end

    assign state_x = x;
    assign state_y = y;

endmodule
