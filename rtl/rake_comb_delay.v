module rake_comb_delay #(
    parameter LANES = 4
) (
    input clk,
    input rst_n,
    input in_valid,
    input [6:0] in_finger,
    input [6:0] in_user,
    input [9:0] in_sym,
    input [10:0] in_seg,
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
    localparam WIDTH = 18;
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

    // user boundary
    reg have_last;
    reg [6:0] last_user;
    reg [10:0] last_seg;
    wire in_first = ~have_last | (in_user != last_user) | (in_seg != last_seg);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            have_last <= 1'b0;
        end else if (in_valid) begin
            have_last <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (in_valid) begin
            last_user <= in_user;
            last_seg <= in_seg;
        end
    end

    // delay line, one tag a stage: finger + 1, or zero for an empty stage
    reg [6:0] stage_tag [0:STAGES-1];
    reg [WIDTH-1:0] stage_data [0:STAGES-1];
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
            stage_data[0] <= {in_first, in_user, in_sym};
        end
        if (shift) begin
            for (i = 1; i < STAGES; i = i + 1) begin
                stage_data[i] <= stage_data[i-1];
            end
        end
    end

    // skid buffer
    reg [WIDTH+6:0] skid_data [0:SKID-1];
    reg [1:0] skid_write;
    reg [1:0] skid_read;
    reg [2:0] skid_count;
    wire skid_push = shift & (stage_tag[STAGES-1] != 7'd0);
    wire skid_pop = out_take;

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
            skid_data[skid_write] <= {stage_tag[STAGES-1] - 7'd1, stage_data[STAGES-1]};
        end
    end

    assign out_valid = (skid_count != 3'd0);
    assign {out_finger, out_first, out_user, out_sym} = skid_data[skid_read];

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (rst_n & in_valid & (stage_tag[0] != 7'd0) & ~shift) begin
            $error("rake_comb_delay: two events within one tick");
        end
        if (rst_n & skid_push & ~skid_pop & (skid_count == SKID)) begin
            $error("rake_comb_delay: skid buffer overflow");
        end
    end
`endif

endmodule
