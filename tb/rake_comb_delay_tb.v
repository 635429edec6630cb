`timescale 1ns/1ps

module rake_comb_delay_tb;

    parameter LANES = 3;
    parameter SEGMENTS = 40;

    localparam TICK = 40 / LANES;
    localparam FINGERS = 24 * LANES;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #4.34 clk = ~clk;

    // finger table: configuration words only, answered two cycles after the request
    reg [63:0] config_word [0:127];
    reg [7:0] read_addr;
    reg read_d1;
    reg read_d2;
    reg [63:0] read_data;
    wire ft_req;
    wire [7:0] ft_addr;

    always @(posedge clk) begin
        read_d1 <= ft_req;
        read_d2 <= read_d1;
        if (ft_req) begin
            read_addr <= ft_addr;
        end
        if (read_d1) begin
            read_data <= config_word[read_addr[7:1]];
        end
    end

    // events
    reg in_valid = 1'b0;
    reg [6:0] in_finger = 7'd0;
    reg [6:0] in_user = 7'd0;
    reg [9:0] in_sym = 10'd0;
    reg [10:0] in_seg = 11'd0;
    reg out_take = 1'b0;
    wire out_valid;
    wire out_first;
    wire [6:0] out_finger;
    wire [6:0] out_user;
    wire [9:0] out_sym;

    rake_comb_delay #(
        .LANES(LANES)
    ) dut (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(in_valid),
        .in_finger(in_finger),
        .in_user(in_user),
        .in_sym(in_sym),
        .in_seg(in_seg),
        .ft_req(ft_req),
        .ft_addr(ft_addr),
        .ft_rvalid(read_d2),
        .ft_rdata(read_data),
        .out_take(out_take),
        .out_valid(out_valid),
        .out_first(out_first),
        .out_finger(out_finger),
        .out_user(out_user),
        .out_sym(out_sym)
    );

    // expected events in arrival order
    reg [24:0] expected [0:1023];
    integer expected_write = 0;
    integer expected_read = 0;
    integer failures = 0;
    integer wrapped = 0;
    integer seed = 1;

    always @(posedge clk) begin
        if (rst_n & out_valid & out_take) begin
            if (expected_read == expected_write) begin
                $display("FAIL: finger %0d left with no event expected", out_finger);
                failures = failures + 1;
            end else begin
                if ({out_finger, out_first, out_user, out_sym} !== expected[expected_read % 1024]) begin
                    $display("FAIL: event %0d left as finger %0d first %b user %0d sym %0d, expected %h",
                             expected_read, out_finger, out_first, out_user, out_sym, expected[expected_read % 1024]);
                    failures = failures + 1;
                end
                expected_read = expected_read + 1;
            end
        end
    end

    // the decoder side takes three events in four
    always @(negedge clk) begin
        out_take = out_valid & (($random(seed) & 3) != 0);
    end

    integer n;
    integer cycle;
    integer gap;
    integer segment;
    integer offset;
    integer u;
    integer spread;
    reg [1:0] sf;
    reg have_last;
    reg [6:0] last_user;
    reg [10:0] last_seg;
    reg first;

    initial begin
        for (n = 0; n < 128; n = n + 1) begin
            config_word[n] = 64'd0;
            config_word[n][25:24] = $unsigned($random(seed)) % 3;
            config_word[n][42:32] = $unsigned($random(seed)) % 1200;
            config_word[n][62:56] = $random(seed);
        end
        have_last = 1'b0;
        last_user = 7'd0;
        last_seg = 11'd0;

        repeat (5) @(negedge clk);
        rst_n = 1'b1;

        // segments from 1,190 on cross the frame wrap, where half of the offsets lie ahead of the segment
        segment = 1190;
        cycle = 0;
        gap = 0;
        while (cycle < SEGMENTS * 960) begin
            @(negedge clk);
            in_valid = 1'b0;
            if (gap == 0) begin
                in_finger = $unsigned($random(seed)) % FINGERS;
                sf = config_word[in_finger][25:24];
                offset = config_word[in_finger][42:32];
                in_user = config_word[in_finger][62:56];
                in_seg = segment;
                u = (segment - offset + 1200) % 1200;
                spread = (sf == 2'd0) ? 2 : (sf == 2'd1) ? 4 : 8;
                in_sym = u / spread;
                if (segment < offset) begin
                    wrapped = wrapped + 1;
                end
                first = ~have_last | (in_user != last_user) | (in_seg != last_seg);
                have_last = 1'b1;
                last_user = in_user;
                last_seg = in_seg;
                expected[expected_write % 1024] = {in_finger, first, in_user, in_sym};
                expected_write = expected_write + 1;
                in_valid = 1'b1;
                gap = TICK - 1 + $unsigned($random(seed)) % (2 * TICK);
            end else begin
                gap = gap - 1;
            end
            cycle = cycle + 1;
            if (cycle % 960 == 0) begin
                segment = (segment + 1) % 1200;
            end
        end
        in_valid = 1'b0;

        repeat (800) @(negedge clk);
        if (expected_read != expected_write) begin
            $display("FAIL: %0d events arrived, %0d left", expected_write, expected_read);
            failures = failures + 1;
        end
        if (wrapped == 0) begin
            $display("FAIL: no event had its segment ahead of its offset");
            failures = failures + 1;
        end
        $display("event line at %0d lanes: %0d events, %0d with the segment before the offset, %0d failures", LANES, expected_write, wrapped, failures);
        if (failures != 0) begin
            $fatal(1, "event line test failed");
        end
        $display("PASS");
        $finish;
    end

endmodule
