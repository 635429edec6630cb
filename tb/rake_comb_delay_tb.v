`timescale 1ns/1ps

module rake_comb_delay_tb;

    parameter LANES = 3;
    parameter SEGMENTS = 40;

    localparam TICK = 40 / LANES;
    localparam STAGES = (638 + TICK - 1) / TICK + 1;
    localparam FINGERS = 24 * LANES;

    // last cycle after a frame mark in which arrivals go unchecked
    localparam SETTLE = 44;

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
    reg frame_slip_set = 1'b0;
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
        .frame_slip_set(frame_slip_set),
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
    // An event whose segment entry the new numbering overwrote is undefined
    // but for its finger, and so is the first flag of the event after it.
    reg [24:0] expected [0:1023];
    reg expected_defined [0:1023];
    reg expected_odd [0:1023];
    integer expected_cycle [0:1023];
    integer expected_write = 0;
    integer expected_read = 0;
    integer failures = 0;
    integer wrapped = 0;
    integer undefined = 0;
    integer seed = 1;
    reg previous_defined = 1'b1;
    reg [24:0] compare_mask;

    always @(posedge clk) begin
        if (rst_n & out_valid & out_take) begin
            if (expected_read == expected_write) begin
                $display("FAIL: finger %0d left with no event expected", out_finger);
                failures = failures + 1;
            end else begin
                if (~expected_defined[expected_read % 1024]) begin
                    compare_mask = {7'h7f, 18'd0};
                end else if (~previous_defined) begin
                    compare_mask = {7'h7f, 1'b0, 17'h1ffff};
                end else begin
                    compare_mask = {25{1'b1}};
                end
                if ((({out_finger, out_first, out_user, out_sym} ^ expected[expected_read % 1024]) & compare_mask) != 25'd0) begin
                    $display("FAIL: event %0d left as finger %0d first %b user %0d sym %0d, expected %h",
                             expected_read, out_finger, out_first, out_user, out_sym, expected[expected_read % 1024]);
                    failures = failures + 1;
                end
                previous_defined = expected_defined[expected_read % 1024];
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
    integer segment_cycle;
    integer mark_cycle;
    reg have_last;
    reg [6:0] last_user;
    reg [10:0] last_seg;
    reg [8*8:1] probe;

    function integer spread;
        input [1:0] sf;
        begin
            spread = (sf == 2'd0) ? 2 : (sf == 2'd1) ? 4 : 8;
        end
    endfunction

    // next cycle, with the inputs idle unless an event is sent in it
    task advance;
        begin
            @(negedge clk);
            in_valid = 1'b0;
            frame_slip_set = 1'b0;
            cycle = cycle + 1;
            segment_cycle = segment_cycle + 1;
        end
    endtask

    // An event of the current segment arrives in this cycle. Its data symbol
    // index is formed with the spreading factor sent_sf, and the line forms it
    // again from the finger's own. A lost event is overwritten in stage 0 by
    // the next one and never leaves.
    task send;
        input integer finger;
        input [1:0] sent_sf;
        input lost;
        reg [1:0] sf;
        integer u;
        reg [9:0] sym;
        reg first;
        begin
            sf = config_word[finger][25:24];
            u = (segment - config_word[finger][42:32] + 1200) % 1200;
            sym = u / spread(sf);
            in_valid = 1'b1;
            in_finger = finger;
            in_user = config_word[finger][62:56];
            in_seg = segment;
            in_sym = u / spread(sent_sf);
            if (segment < config_word[finger][42:32]) begin
                wrapped = wrapped + 1;
            end
            if (!lost) begin
                first = ~have_last | (in_user != last_user) | (in_seg != last_seg);
                have_last = 1'b1;
                last_user = in_user;
                last_seg = in_seg;
                expected[expected_write % 1024] = {in_finger, first, in_user, sym};
                expected_defined[expected_write % 1024] = 1'b1;
                expected_odd[expected_write % 1024] = segment[0];
                expected_cycle[expected_write % 1024] = cycle;
                expected_write = expected_write + 1;
            end
        end
    endtask

    // events at random spacings of TICK to 3 TICK - 1 cycles, one segment every 960 cycles if counting
    task traffic;
        input integer cycles;
        input counting;
        integer k;
        begin
            for (k = 0; k < cycles; k = k + 1) begin
                advance;
                if (counting & (segment_cycle >= 960)) begin
                    segment = (segment + 1) % 1200;
                    segment_cycle = 0;
                end
                if (gap == 0) begin
                    n = $unsigned($random(seed)) % FINGERS;
                    send(n, config_word[n][25:24], 1'b0);
                    gap = TICK - 1 + $unsigned($random(seed)) % (2 * TICK);
                end else begin
                    gap = gap - 1;
                end
            end
        end
    endtask

    // a finger whose data symbol index differs under another spreading factor, as a slot cut short reports it
    task send_cut;
        integer u;
        reg [1:0] other_sf;
        reg found;
        begin
            found = 1'b0;
            while (!found) begin
                n = $unsigned($random(seed)) % FINGERS;
                other_sf = (config_word[n][25:24] == 2'd2) ? 2'd0 : config_word[n][25:24] + 2'd1;
                u = (segment - config_word[n][42:32] + 1200) % 1200;
                found = (u / spread(config_word[n][25:24]) != u / spread(other_sf));
            end
            send(n, other_sf, 1'b0);
        end
    endtask

    // restart the numbering; the events of the new segment's parity still in the line become undefined
    task renumber;
        input integer new_segment;
        integer k;
        begin
            segment = new_segment;
            segment_cycle = 0;
            for (k = expected_read; k < expected_write; k = k + 1) begin
                if ((expected_odd[k % 1024] == segment[0]) & (cycle - expected_cycle[k % 1024] < STAGES * TICK)) begin
                    expected_defined[k % 1024] = 1'b0;
                    undefined = undefined + 1;
                end
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("probe=%s", probe)) begin
            probe = "none";
        end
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
        segment_cycle = 0;
        gap = 0;
        traffic(SEGMENTS * 960, 1'b1);

        // a frame mark off the boundary in a segment that has events in the line, placed on a move of the line
        traffic(600, 1'b0);
        repeat (TICK) advance;
        while (dut.shift !== 1'b1) begin
            advance;
        end
        frame_slip_set = 1'b1;
        mark_cycle = cycle;

        // within the exempt period: a slot cut short, and two events within one tick
        while (cycle < mark_cycle + 3) begin
            advance;
        end
        send_cut;
        while (cycle < mark_cycle + TICK + 1) begin
            advance;
        end
        n = $unsigned($random(seed)) % FINGERS;
        send(n, config_word[n][25:24], 1'b1);
        advance;
        n = $unsigned($random(seed)) % FINGERS;
        send(n, config_word[n][25:24], 1'b0);
        while (cycle < mark_cycle + SETTLE) begin
            advance;
        end
        if (probe == "tick") begin
            n = $unsigned($random(seed)) % FINGERS;
            send(n, config_word[n][25:24], 1'b1);
        end else if (probe != "field") begin
            send_cut;
        end

        // first cycle past it
        advance;
        if (probe == "field") begin
            send_cut;
        end
        if (probe == "tick") begin
            n = $unsigned($random(seed)) % FINGERS;
            send(n, config_word[n][25:24], 1'b0);
        end
        gap = TICK - 1;

        // the new numbering starts while events of the same parity are in the line
        traffic(800, 1'b0);
        renumber(0);
        traffic(4 * 960 + 480, 1'b1);

        // a change of segment with no mark for more than two periods
        if (probe == "renumber") begin
            renumber((segment + 2) % 1200);
            traffic(960, 1'b0);
        end

        repeat (800) advance;
        if (expected_read != expected_write) begin
            $display("FAIL: %0d events arrived, %0d left", expected_write, expected_read);
            failures = failures + 1;
        end
        if (wrapped == 0) begin
            $display("FAIL: no event had its segment ahead of its offset");
            failures = failures + 1;
        end
        if (undefined == 0) begin
            $display("FAIL: the new numbering found no event of its parity in the line");
            failures = failures + 1;
        end
        $display("event line at %0d lanes: %0d events, %0d with the segment before the offset, %0d undefined after the mark, %0d failures",
                 LANES, expected_write, wrapped, undefined, failures);
        if (failures != 0) begin
            $fatal(1, "event line test failed");
        end
        $display("PASS");
        $finish;
    end

endmodule
