module issue_grid_check (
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
    input [63:0] ram_dout,
    input wgt_rd_req,
    input [7:0] wgt_rd_addr,
    input acc_rd_gnt,
    input acc_rd_valid,
    input [63:0] acc_rd_data
);

wire [2:0] phase;
wire track_pending;

rake_power_iter u_power_iter (
    .clk(clk),
    .rst_n(rst_n),
    .cov_valid(cov_valid),
    .cov_finger(cov_finger),
    .cov_seg(cov_seg),
    .cov_sign(cov_sign),
    .cov_r(cov_r),
    .cov_y(cov_y),
    .fin_clear(fin_clear),
    .fin_clear_finger(fin_clear_finger),
    .ram_men(),
    .ram_wen(),
    .ram_ren(),
    .ram_addr(),
    .ram_din(),
    .ram_dout(ram_dout),
    .wgt_rd_req(wgt_rd_req),
    .wgt_rd_addr(wgt_rd_addr),
    .wgt_rd_gnt(),
    .wgt_rd_valid(),
    .wgt_rd_data(),
    .acc_rd_req(),
    .acc_rd_addr(),
    .acc_rd_gnt(acc_rd_gnt),
    .acc_rd_valid(acc_rd_valid),
    .acc_rd_data(acc_rd_data),
    .wvalid(),
    .zero_norm_inc(),
    .phase(phase),
    .track_pending(track_pending)
);

// start in reset
reg started = 1'b0;

always @(posedge clk)
    started <= 1'b1;

always @*
    if (!started)
        assume (!rst_n);

// a pending tracking step always meets the tracking issue phase, so its
// phase test in issue_track never decides anything
always @*
    if (started)
        assert (!track_pending || phase == 3'd7);

endmodule
