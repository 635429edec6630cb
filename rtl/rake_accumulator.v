module rake_accumulator #(
    parameter LANES = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,

    input  wire [LANES-1:0]     res_valid,
    input  wire [LANES*7-1:0]   res_finger,
    input  wire [LANES*7-1:0]   res_user,
    input  wire [LANES*11-1:0]  res_seg,
    input  wire [LANES*128-1:0] res_cch,
    input  wire [LANES*128-1:0] res_dch,
    input  wire [LANES-1:0]     res_cch_first,
    input  wire [LANES-1:0]     res_cch_last,
    input  wire [LANES-1:0]     res_pilot,
    input  wire [LANES-1:0]     res_pilot_bit,
    input  wire [LANES-1:0]     res_dch_first,
    input  wire [LANES-1:0]     res_dch_last,
    input  wire [LANES*10-1:0]  res_dch_sym,

    output wire                 cch_men,
    output wire                 cch_wen,
    output wire                 cch_ren,
    output wire [7:0]           cch_addr,
    output wire [63:0]          cch_din,
    input  wire [63:0]          cch_dout,

    output wire                 dch_men,
    output wire                 dch_wen,
    output wire                 dch_ren,
    output wire [7:0]           dch_addr,
    output wire [63:0]          dch_din,
    input  wire [63:0]          dch_dout,

    input  wire                 cov_rd_req,
    input  wire [7:0]           cov_rd_addr,
    output wire                 cov_rd_gnt,
    output reg                  cov_rd_valid,
    output wire [63:0]          cov_rd_data,

    input  wire                 iter_rd_req,
    input  wire [7:0]           iter_rd_addr,
    output wire                 iter_rd_gnt,
    output reg                  iter_rd_valid,
    output wire [63:0]          iter_rd_data,

    input  wire                 comb_rd_req,
    input  wire [7:0]           comb_rd_addr,
    output wire                 comb_rd_gnt,
    output reg                  comb_rd_valid,
    output wire [63:0]          comb_rd_data,

    output reg                  pil_valid,
    output wire [6:0]           pil_finger,
    output wire                 pil_bit,
    output wire [10:0]          pil_seg,

    output reg                  dat_valid,
    output wire [6:0]           dat_finger,
    output wire [6:0]           dat_user,
    output wire [9:0]           dat_sym,
    output wire [10:0]          dat_seg
);

    // result fields of the lane that reports
    reg [6:0]  pick_finger;
    reg [6:0]  pick_user;
    reg [10:0] pick_seg;
    reg        pick_cch_first;
    reg        pick_cch_last;
    reg        pick_pilot;
    reg        pick_pilot_bit;
    reg        pick_dch_first;
    reg        pick_dch_last;
    reg [9:0]  pick_dch_sym;
    integer    l;

    always @(*) begin
        pick_finger = 7'd0;
        pick_user = 7'd0;
        pick_seg = 11'd0;
        pick_cch_first = 1'b0;
        pick_cch_last = 1'b0;
        pick_pilot = 1'b0;
        pick_pilot_bit = 1'b0;
        pick_dch_first = 1'b0;
        pick_dch_last = 1'b0;
        pick_dch_sym = 10'd0;
        for (l = 0; l < LANES; l = l + 1) begin
            if (res_valid[l]) begin
                pick_finger = pick_finger | res_finger[l*7 +: 7];
                pick_user = pick_user | res_user[l*7 +: 7];
                pick_seg = pick_seg | res_seg[l*11 +: 11];
                pick_cch_first = pick_cch_first | res_cch_first[l];
                pick_cch_last = pick_cch_last | res_cch_last[l];
                pick_pilot = pick_pilot | res_pilot[l];
                pick_pilot_bit = pick_pilot_bit | res_pilot_bit[l];
                pick_dch_first = pick_dch_first | res_dch_first[l];
                pick_dch_last = pick_dch_last | res_dch_last[l];
                pick_dch_sym = pick_dch_sym | res_dch_sym[l*10 +: 10];
            end
        end
    end

    // job of one lane result
    reg [LANES-1:0] job_lane;
    reg [6:0]       job_finger;
    reg [6:0]       job_user;
    reg [10:0]      job_seg;
    reg             job_cch_first;
    reg             job_cch_last;
    reg             job_pilot;
    reg             job_pilot_bit;
    reg             job_dch_first;
    reg             job_dch_last;
    reg [9:0]       job_dch_sym;

    always @(posedge clk) begin
        if (|res_valid) begin
            job_lane <= res_valid;
            job_finger <= pick_finger;
            job_user <= pick_user;
            job_seg <= pick_seg;
            job_cch_first <= pick_cch_first;
            job_cch_last <= pick_cch_last;
            job_pilot <= pick_pilot;
            job_pilot_bit <= pick_pilot_bit;
            job_dch_first <= pick_dch_first;
            job_dch_last <= pick_dch_last;
            job_dch_sym <= pick_dch_sym;
        end
    end

    // reads of both words, then both writes
    reg stage1;
    reg stage2;
    reg stage3;
    reg stage4;
    reg stage5;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
            stage3 <= 1'b0;
            stage4 <= 1'b0;
            stage5 <= 1'b0;
        end else begin
            stage1 <= |res_valid;
            stage2 <= stage1;
            stage3 <= stage2;
            stage4 <= stage3;
            stage5 <= stage4;
        end
    end

    // A lane holds its result for four cycles after it reports, until its next slot accumulates, so one
    // word of each result is taken per cycle into the operand registers instead of a full copy. This
    // keeps the path across the die from the lanes apart from the adders.
    reg [127:0] lane_cch;
    reg [127:0] lane_dch;
    reg [63:0]  operand_cch;
    reg [63:0]  operand_dch;
    integer     m;

    always @(*) begin
        lane_cch = 128'd0;
        lane_dch = 128'd0;
        for (m = 0; m < LANES; m = m + 1) begin
            if (job_lane[m]) begin
                lane_cch = lane_cch | res_cch[m*128 +: 128];
                lane_dch = lane_dch | res_dch[m*128 +: 128];
            end
        end
    end

    always @(posedge clk) begin
        if (stage2 | stage3) begin
            operand_cch <= stage3 ? lane_cch[127:64] : lane_cch[63:0];
            operand_dch <= stage3 ? lane_dch[127:64] : lane_dch[63:0];
        end
    end

    wire [63:0] base_cch;
    wire [63:0] base_dch;
    reg  [63:0] capture_cch;
    reg  [63:0] capture_dch;
    reg  [63:0] din_cch;
    reg  [63:0] din_dch;

    assign base_cch = job_cch_first ? 64'd0 : capture_cch;
    assign base_dch = job_dch_first ? 64'd0 : capture_dch;

    // capture at the macro pins
    always @(posedge clk) begin
        capture_cch <= cch_dout;
        capture_dch <= dch_dout;
    end

    wire [63:0] sum_cch;
    wire [63:0] sum_dch;

    genvar v;
    generate
        for (v = 0; v < 4; v = v + 1) begin : gen_value
            assign sum_cch[16*v +: 16] = base_cch[16*v +: 16] + operand_cch[16*v +: 16];
            assign sum_dch[16*v +: 16] = base_dch[16*v +: 16] + operand_dch[16*v +: 16];
        end
    endgenerate

    always @(posedge clk) begin
        if (stage3 | stage4) begin
            din_cch <= sum_cch;
            din_dch <= sum_dch;
        end
    end

    // macro ports, own accesses first, then the covariance unit, then the power iteration
    wire       word;
    wire [7:0] own_addr;
    wire       cch_own_read;
    wire       dch_own_read;
    wire       own_write;
    wire       cch_own;
    wire       dch_own;

    assign word = stage2 | stage5;
    assign own_addr = {job_finger, word};
    assign cch_own_read = (stage1 | stage2) & ~job_cch_first;
    assign dch_own_read = (stage1 | stage2) & ~job_dch_first;
    assign own_write = stage4 | stage5;
    assign cch_own = cch_own_read | own_write;
    assign dch_own = dch_own_read | own_write;

    assign cov_rd_gnt = cov_rd_req & ~cch_own;
    assign iter_rd_gnt = iter_rd_req & ~cch_own & ~cov_rd_req;
    assign comb_rd_gnt = comb_rd_req & ~dch_own;

    assign cch_men = cch_own | cov_rd_req | iter_rd_req;
    assign cch_wen = own_write;
    assign cch_ren = cch_own_read | cov_rd_gnt | iter_rd_gnt;
    assign cch_addr = cch_own ? own_addr : cov_rd_req ? cov_rd_addr : iter_rd_addr;
    assign cch_din = din_cch;

    assign dch_men = dch_own | comb_rd_req;
    assign dch_wen = own_write;
    assign dch_ren = dch_own_read | comb_rd_gnt;
    assign dch_addr = dch_own ? own_addr : comb_rd_addr;
    assign dch_din = din_dch;

    // lent read ports
    reg cov_grant_d1;
    reg iter_grant_d1;
    reg comb_grant_d1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cov_grant_d1 <= 1'b0;
            iter_grant_d1 <= 1'b0;
            comb_grant_d1 <= 1'b0;
            cov_rd_valid <= 1'b0;
            iter_rd_valid <= 1'b0;
            comb_rd_valid <= 1'b0;
        end else begin
            cov_grant_d1 <= cov_rd_gnt;
            iter_grant_d1 <= iter_rd_gnt;
            comb_grant_d1 <= comb_rd_gnt;
            cov_rd_valid <= cov_grant_d1;
            iter_rd_valid <= iter_grant_d1;
            comb_rd_valid <= comb_grant_d1;
        end
    end

    assign cov_rd_data = capture_cch;
    assign iter_rd_data = capture_cch;
    assign comb_rd_data = capture_dch;

    // completed symbols
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pil_valid <= 1'b0;
            dat_valid <= 1'b0;
        end else begin
            pil_valid <= stage5 & job_cch_last & job_pilot;
            dat_valid <= stage5 & job_dch_last;
        end
    end

    assign pil_finger = job_finger;
    assign pil_bit = job_pilot_bit;
    assign pil_seg = job_seg;

    assign dat_finger = job_finger;
    assign dat_user = job_user;
    assign dat_sym = job_dch_sym;
    assign dat_seg = job_seg;

endmodule
