module baobab_rake #(
    parameter LANES = 4
) (
    input  wire        clk_core,
    input  wire        rst_core_n,

    input  wire        ant_valid,
    input  wire        ant_frame,
    input  wire [63:0] ant_sample,

    output wire        sym_valid,
    input  wire        sym_ready,
    output wire [15:0] sym_i,
    output wire [15:0] sym_q,
    output wire [6:0]  sym_user,
    output wire [9:0]  sym_symbol,

    input  wire        hclk,
    input  wire        hresetn,
    input  wire        hsel,
    input  wire        hwrite,
    input  wire        hready,
    input  wire [11:0] haddr,
    input  wire [1:0]  htrans,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    output wire        hreadyout,
    output wire        hresp,
    output wire [31:0] hrdata,

    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    localparam NF = 24 * LANES;

    // resets and clock gate test enable
    wire core_rst_n;
    wire ft_rst_n;
    wire bus_rst_n;
    wire test_en;

    assign test_en = scan_en | scan_mode;

    reset_sync u_rst_core (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n),
        .rst_n_edge (ft_rst_n)
    );

    reset_sync u_rst_bus (
        .clk       (hclk),
        .rst_n     (hresetn),
        .scan_mode (scan_mode),
        .rst_n_out (bus_rst_n),
        .rst_n_edge ()
    );

    // the chains are stitched after layout
    assign scan_out = 8'd0;

    // sample writer
    wire        buf_we;
    wire [8:0]  buf_addr;
    wire [63:0] buf_wdata;
    wire        seg_start;
    wire [10:0] seg_index;
    wire        frame_seen;
    wire        frame_slip_set;

    rake_sample_writer #(
        .LANES (LANES)
    ) u_sample_writer (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .ant_valid  (ant_valid),
        .ant_frame  (ant_frame),
        .ant_sample (ant_sample),
        .buf_we     (buf_we),
        .buf_addr   (buf_addr),
        .buf_wdata  (buf_wdata),
        .seg_start  (seg_start),
        .seg_index  (seg_index),
        .frame_seen (frame_seen),
        .frame_slip_set (frame_slip_set)
    );

    // finger control
    wire [NF-1:0]       en_req;
    wire [NF-1:0]       active;
    wire [NF-1:0]       busy;
    wire [NF-1:0]       wvalid;
    wire                fin_clear;
    wire [6:0]          fin_clear_finger;
    wire [2:0]          forget_shift;
    wire [4:0]          out_shift;
    wire [LANES-1:0]    lane_clk_en;
    wire [LANES-1:0]    lane_resync;
    wire                back_clk_en;
    wire                invalid_inc;
    wire                drop_inc;
    wire                zero_norm_inc;

    // lane signals
    wire [LANES-1:0]     act_set;
    wire [LANES-1:0]     slot_claim;
    wire [LANES-1:0]     act_clr;
    wire [LANES*7-1:0]   act_finger;
    wire [LANES-1:0]     lane_ft_req;
    wire [LANES-1:0]     lane_ft_req_open;
    wire [LANES-1:0]     lane_ft_we;
    wire [LANES*8-1:0]   lane_ft_addr;
    wire [LANES*64-1:0]  lane_ft_wdata;
    wire [LANES-1:0]     lane_ft_gnt;
    wire [LANES-1:0]     lane_ft_rvalid;
    wire [63:0]          lane_ft_rdata;

    wire [LANES-1:0]     res_valid;
    wire [LANES*7-1:0]   res_finger;
    wire [LANES*7-1:0]   res_user;
    wire [LANES*11-1:0]  res_seg;
    wire [LANES*128-1:0] res_cch;
    wire [LANES*128-1:0] res_dch;
    wire [LANES-1:0]     res_cch_first;
    wire [LANES-1:0]     res_cch_last;
    wire [LANES-1:0]     res_pilot;
    wire [LANES-1:0]     res_pilot_bit;
    wire [LANES-1:0]     res_dch_first;
    wire [LANES-1:0]     res_dch_last;
    wire [LANES*10-1:0]  res_dch_sym;

    // a gated lane never sees a grant, so its request is masked while its clock is stopped
    assign lane_ft_req_open = lane_ft_req & lane_clk_en;

    genvar l;
    genvar s;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : gen_lane
            wire        lane_clk;
            wire [23:0] lane_en_req;
            wire [23:0] lane_active;
            wire        cbuf_men;
            wire        cbuf_wen;
            wire        cbuf_ren;
            wire [8:0]  cbuf_addr;
            wire [63:0] cbuf_din;
            wire [63:0] cbuf_dout;

            for (s = 0; s < 24; s = s + 1) begin : gen_slot
                assign lane_en_req[s] = en_req[l + LANES * s];
                assign lane_active[s] = active[l + LANES * s];
            end

            clock_gate u_cg (
                .clk     (clk_core),
                .en      (lane_clk_en[l]),
                .test_en (test_en),
                .gclk    (lane_clk)
            );

            rake_lane #(
                .LANE  (l),
                .LANES (LANES)
            ) u_lane (
                .clk           (lane_clk),
                .rst_n         (core_rst_n),
                .ft_rst_n      (ft_rst_n),
                .resync        (lane_resync[l]),
                .seg_start     (seg_start),
                .seg_index     (seg_index),
                .frame_seen    (frame_seen),
                .buf_we        (buf_we),
                .buf_addr      (buf_addr),
                .buf_wdata     (buf_wdata),
                .cbuf_men      (cbuf_men),
                .cbuf_wen      (cbuf_wen),
                .cbuf_ren      (cbuf_ren),
                .cbuf_addr     (cbuf_addr),
                .cbuf_din      (cbuf_din),
                .cbuf_dout     (cbuf_dout),
                .en_req        (lane_en_req),
                .active        (lane_active),
                .act_set       (act_set[l]),
                .act_clr       (act_clr[l]),
                .act_finger    (act_finger[l*7 +: 7]),
                .slot_claim    (slot_claim[l]),
                .ft_req        (lane_ft_req[l]),
                .ft_we         (lane_ft_we[l]),
                .ft_addr       (lane_ft_addr[l*8 +: 8]),
                .ft_wdata      (lane_ft_wdata[l*64 +: 64]),
                .ft_gnt        (lane_ft_gnt[l]),
                .ft_rvalid     (lane_ft_rvalid[l]),
                .ft_rdata      (lane_ft_rdata),
                .res_valid     (res_valid[l]),
                .res_finger    (res_finger[l*7 +: 7]),
                .res_user      (res_user[l*7 +: 7]),
                .res_seg       (res_seg[l*11 +: 11]),
                .res_cch       (res_cch[l*128 +: 128]),
                .res_dch       (res_dch[l*128 +: 128]),
                .res_cch_first (res_cch_first[l]),
                .res_cch_last  (res_cch_last[l]),
                .res_pilot     (res_pilot[l]),
                .res_pilot_bit (res_pilot_bit[l]),
                .res_dch_first (res_dch_first[l]),
                .res_dch_last  (res_dch_last[l]),
                .res_dch_sym   (res_dch_sym[l*10 +: 10])
            );

            // the sample writer fills every buffer while its lane is gated, so the buffer runs on the core clock
            sram_512x64 u_cbuf (
                .clk  (clk_core),
                .men  (cbuf_men),
                .wen  (cbuf_wen),
                .ren  (cbuf_ren),
                .addr (cbuf_addr),
                .din  (cbuf_din),
                .bm   ({64{1'b1}}),
                .dout (cbuf_dout)
            );
        end
    endgenerate

    // finger table
    wire        bus_ft_req;
    wire        bus_ft_we;
    wire [7:0]  bus_ft_addr;
    wire [63:0] bus_ft_wdata;
    wire [63:0] bus_ft_bm;
    wire        bus_ft_gnt;
    wire        bus_ft_rvalid;
    wire [63:0] bus_ft_rdata;
    wire        ftab_men;
    wire        ftab_wen;
    wire        ftab_ren;
    wire [7:0]  ftab_addr;
    wire [63:0] ftab_din;
    wire [63:0] ftab_bm;
    wire [63:0] ftab_dout;

    wire        comb_ft_req;
    wire        comb_ft_req_open;
    wire [7:0]  comb_ft_addr;
    wire        comb_ft_rvalid;
    wire [63:0] comb_ft_rdata;
    wire        comb_clk_en;

    // the combiner's request is masked like a lane's while its clock is stopped
    assign comb_ft_req_open = comb_ft_req & comb_clk_en;

    rake_finger_table #(
        .LANES (LANES)
    ) u_ftab_ctl (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .comb_req    (comb_ft_req_open),
        .comb_addr   (comb_ft_addr),
        .comb_rvalid (comb_ft_rvalid),
        .comb_rdata  (comb_ft_rdata),
        .lane_req    (lane_ft_req_open),
        .lane_we     (lane_ft_we),
        .lane_addr   (lane_ft_addr),
        .lane_wdata  (lane_ft_wdata),
        .lane_gnt    (lane_ft_gnt),
        .lane_rvalid (lane_ft_rvalid),
        .lane_rdata  (lane_ft_rdata),
        .bus_req     (bus_ft_req),
        .bus_we      (bus_ft_we),
        .bus_addr    (bus_ft_addr),
        .bus_wdata   (bus_ft_wdata),
        .bus_bm      (bus_ft_bm),
        .bus_gnt     (bus_ft_gnt),
        .bus_rvalid  (bus_ft_rvalid),
        .bus_rdata   (bus_ft_rdata),
        .ram_men     (ftab_men),
        .ram_wen     (ftab_wen),
        .ram_ren     (ftab_ren),
        .ram_addr    (ftab_addr),
        .ram_din     (ftab_din),
        .ram_bm      (ftab_bm),
        .ram_dout    (ftab_dout)
    );

    sram_256x64 u_ftab (
        .clk  (clk_core),
        .men  (ftab_men),
        .wen  (ftab_wen),
        .ren  (ftab_ren),
        .addr (ftab_addr),
        .din  (ftab_din),
        .bm   (ftab_bm),
        .dout (ftab_dout)
    );

    // accumulator
    wire        acc_clk;
    wire        cch_men;
    wire        cch_wen;
    wire        cch_ren;
    wire [7:0]  cch_addr;
    wire [63:0] cch_din;
    wire [63:0] cch_dout;
    wire        dch_men;
    wire        dch_wen;
    wire        dch_ren;
    wire [7:0]  dch_addr;
    wire [63:0] dch_din;
    wire [63:0] dch_dout;
    wire        cov_rd_req;
    wire [7:0]  cov_rd_addr;
    wire        cov_rd_gnt;
    wire        cov_rd_valid;
    wire [63:0] cov_rd_data;
    wire        iter_rd_req;
    wire [7:0]  iter_rd_addr;
    wire        iter_rd_gnt;
    wire        iter_rd_valid;
    wire [63:0] iter_rd_data;
    wire        comb_rd_req;
    wire [7:0]  comb_rd_addr;
    wire        comb_rd_gnt;
    wire        comb_rd_valid;
    wire [63:0] comb_rd_data;
    wire        pil_valid;
    wire [6:0]  pil_finger;
    wire        pil_bit;
    wire [10:0] pil_seg;
    wire        dat_valid;
    wire [6:0]  dat_finger;
    wire [6:0]  dat_user;
    wire [9:0]  dat_sym;
    wire [10:0] dat_seg;

    clock_gate u_cg_acc (
        .clk     (clk_core),
        .en      (back_clk_en),
        .test_en (test_en),
        .gclk    (acc_clk)
    );

    rake_accumulator #(
        .LANES (LANES)
    ) u_accumulator (
        .clk           (acc_clk),
        .rst_n         (core_rst_n),
        .res_valid     (res_valid),
        .res_finger    (res_finger),
        .res_user      (res_user),
        .res_seg       (res_seg),
        .res_cch       (res_cch),
        .res_dch       (res_dch),
        .res_cch_first (res_cch_first),
        .res_cch_last  (res_cch_last),
        .res_pilot     (res_pilot),
        .res_pilot_bit (res_pilot_bit),
        .res_dch_first (res_dch_first),
        .res_dch_last  (res_dch_last),
        .res_dch_sym   (res_dch_sym),
        .cch_men       (cch_men),
        .cch_wen       (cch_wen),
        .cch_ren       (cch_ren),
        .cch_addr      (cch_addr),
        .cch_din       (cch_din),
        .cch_dout      (cch_dout),
        .dch_men       (dch_men),
        .dch_wen       (dch_wen),
        .dch_ren       (dch_ren),
        .dch_addr      (dch_addr),
        .dch_din       (dch_din),
        .dch_dout      (dch_dout),
        .cov_rd_req    (cov_rd_req),
        .cov_rd_addr   (cov_rd_addr),
        .cov_rd_gnt    (cov_rd_gnt),
        .cov_rd_valid  (cov_rd_valid),
        .cov_rd_data   (cov_rd_data),
        .iter_rd_req   (iter_rd_req),
        .iter_rd_addr  (iter_rd_addr),
        .iter_rd_gnt   (iter_rd_gnt),
        .iter_rd_valid (iter_rd_valid),
        .iter_rd_data  (iter_rd_data),
        .comb_rd_req   (comb_rd_req),
        .comb_rd_addr  (comb_rd_addr),
        .comb_rd_gnt   (comb_rd_gnt),
        .comb_rd_valid (comb_rd_valid),
        .comb_rd_data  (comb_rd_data),
        .pil_valid     (pil_valid),
        .pil_finger    (pil_finger),
        .pil_bit       (pil_bit),
        .pil_seg       (pil_seg),
        .dat_valid     (dat_valid),
        .dat_finger    (dat_finger),
        .dat_user      (dat_user),
        .dat_sym       (dat_sym),
        .dat_seg       (dat_seg)
    );

    sram_256x64 u_acc_cch (
        .clk  (acc_clk),
        .men  (cch_men),
        .wen  (cch_wen),
        .ren  (cch_ren),
        .addr (cch_addr),
        .din  (cch_din),
        .bm   ({64{1'b1}}),
        .dout (cch_dout)
    );

    sram_256x64 u_acc_dch (
        .clk  (acc_clk),
        .men  (dch_men),
        .wen  (dch_wen),
        .ren  (dch_ren),
        .addr (dch_addr),
        .din  (dch_din),
        .bm   ({64{1'b1}}),
        .dout (dch_dout)
    );

    // covariance
    wire         cov_clk;
    wire         cov_men;
    wire         cov_wen;
    wire         cov_ren;
    wire [8:0]   cov_addr;
    wire [63:0]  cov_din;
    wire [63:0]  cov_dout;
    wire         cov_valid;
    wire [6:0]   cov_finger;
    wire [10:0]  cov_seg;
    wire         cov_sign;
    wire [255:0] cov_r;
    wire [127:0] cov_y;

    clock_gate u_cg_cov (
        .clk     (clk_core),
        .en      (back_clk_en),
        .test_en (test_en),
        .gclk    (cov_clk)
    );

    rake_covariance #(
        .LANES (LANES)
    ) u_covariance (
        .clk              (cov_clk),
        .rst_n            (core_rst_n),
        .forget_shift     (forget_shift),
        .pil_valid        (pil_valid),
        .pil_finger       (pil_finger),
        .pil_bit          (pil_bit),
        .pil_seg          (pil_seg),
        .fin_clear        (fin_clear),
        .fin_clear_finger (fin_clear_finger),
        .cov_rd_req       (cov_rd_req),
        .cov_rd_addr      (cov_rd_addr),
        .cov_rd_gnt       (cov_rd_gnt),
        .cov_rd_valid     (cov_rd_valid),
        .cov_rd_data      (cov_rd_data),
        .ram_men          (cov_men),
        .ram_wen          (cov_wen),
        .ram_ren          (cov_ren),
        .ram_addr         (cov_addr),
        .ram_din          (cov_din),
        .ram_dout         (cov_dout),
        .cov_valid        (cov_valid),
        .cov_finger       (cov_finger),
        .cov_seg          (cov_seg),
        .cov_sign         (cov_sign),
        .cov_r            (cov_r),
        .cov_y            (cov_y)
    );

    sram_512x64 u_cov (
        .clk  (cov_clk),
        .men  (cov_men),
        .wen  (cov_wen),
        .ren  (cov_ren),
        .addr (cov_addr),
        .din  (cov_din),
        .bm   ({64{1'b1}}),
        .dout (cov_dout)
    );

`ifndef SYNTHESIS
    // pilot read bound
    // The first u_cov read F of a pilot symbol must come within 80 cycles of the u_acc_cch write of its second
    // word (C). The power iteration reads y again up to F + 590 and relies on this, because the finger's next
    // segment overwrites y at C + 960.
    localparam PILOT_READ_BOUND = 80;

    // A frame mark off the boundary (frame_slip_set) moves the lanes' slot timing. Slots that it cuts short report
    // up to 38 + 6 = 44 cycles after it, closer together than the accumulator's five stages, so a symbol completed
    // in that window can carry another report's finger and is not checked.
    localparam MARK_SETTLE = 38 + 6;

    reg [31:0] bound_cycle;
    reg [31:0] word_written [0:NF-1];
    reg [31:0] completed [0:NF-1];
    reg [NF-1:0] pending;
    reg [NF-1:0] late;
    reg [NF-1:0] first_read;
    reg [31:0] largest;
    integer largest_finger;
    integer pilot_checks;
    integer since_mark;
    integer f;

    wire settling = frame_slip_set | (since_mark <= MARK_SETTLE);

    initial begin
        largest = 32'd0;
        largest_finger = 0;
        pilot_checks = 0;
    end

    always @* begin
        late = {NF{1'b0}};
        first_read = {NF{1'b0}};
        for (f = 0; f < NF; f = f + 1) begin
            late[f] = pending[f] & (bound_cycle - completed[f] > PILOT_READ_BOUND);
            first_read[f] = pending[f] & cov_men & cov_ren & (cov_addr[8:2] == f[6:0]);
        end
    end

    always @(posedge cov_clk or negedge core_rst_n)
        if (!core_rst_n) begin
            bound_cycle <= 32'd0;
            pending <= {NF{1'b0}};
            since_mark <= MARK_SETTLE + 1;
        end else begin
            bound_cycle <= bound_cycle + 32'd1;
            pending <= pending & ~first_read & ~late;
            if (pil_valid && !settling)
                pending[pil_finger] <= 1'b1;
            if (frame_slip_set)
                since_mark <= 1;
            else if (since_mark <= MARK_SETTLE)
                since_mark <= since_mark + 1;
        end

    always @(posedge cov_clk) begin
        if (cch_men && cch_wen && cch_addr[0])
            word_written[cch_addr[7:1]] <= bound_cycle;
        if (pil_valid && !settling)
            completed[pil_finger] <= word_written[pil_finger];
    end

    always @(posedge cov_clk)
        for (f = 0; f < NF; f = f + 1) begin
            if (late[f])
                $error("pilot read bound: finger %0d not read from u_cov within %0d cycles of its symbol's completion at cycle %0d",
                       f, PILOT_READ_BOUND, completed[f]);
            if (first_read[f])
                pilot_checks = pilot_checks + 1;
            if (first_read[f] && bound_cycle - completed[f] > largest) begin
                largest = bound_cycle - completed[f];
                largest_finger = f;
            end
        end
`endif

    // power iteration
    wire        pi_clk;
    wire        wgt_men;
    wire        wgt_wen;
    wire        wgt_ren;
    wire [7:0]  wgt_addr;
    wire [63:0] wgt_din;
    wire [63:0] wgt_dout;
    wire        wgt_rd_req;
    wire [7:0]  wgt_rd_addr;
    wire        wgt_rd_gnt;
    wire        wgt_rd_valid;
    wire [63:0] wgt_rd_data;

    clock_gate u_cg_pi (
        .clk     (clk_core),
        .en      (back_clk_en),
        .test_en (test_en),
        .gclk    (pi_clk)
    );

    rake_power_iter #(
        .LANES (LANES)
    ) u_power_iter (
        .clk              (pi_clk),
        .rst_n            (core_rst_n),
        .cov_valid        (cov_valid),
        .cov_finger       (cov_finger),
        .cov_seg          (cov_seg),
        .cov_sign         (cov_sign),
        .cov_r            (cov_r),
        .cov_y            (cov_y),
        .fin_clear        (fin_clear),
        .fin_clear_finger (fin_clear_finger),
        .frame_slip_set   (frame_slip_set),
        .ram_men          (wgt_men),
        .ram_wen          (wgt_wen),
        .ram_ren          (wgt_ren),
        .ram_addr         (wgt_addr),
        .ram_din          (wgt_din),
        .ram_dout         (wgt_dout),
        .wgt_rd_req       (wgt_rd_req),
        .wgt_rd_addr      (wgt_rd_addr),
        .wgt_rd_gnt       (wgt_rd_gnt),
        .wgt_rd_valid     (wgt_rd_valid),
        .wgt_rd_data      (wgt_rd_data),
        .acc_rd_req       (iter_rd_req),
        .acc_rd_addr      (iter_rd_addr),
        .acc_rd_gnt       (iter_rd_gnt),
        .acc_rd_valid     (iter_rd_valid),
        .acc_rd_data      (iter_rd_data),
        .wvalid           (wvalid),
        .zero_norm_inc    (zero_norm_inc)
    );

    sram_256x64 u_wgt (
        .clk  (pi_clk),
        .men  (wgt_men),
        .wen  (wgt_wen),
        .ren  (wgt_ren),
        .addr (wgt_addr),
        .din  (wgt_din),
        .bm   ({64{1'b1}}),
        .dout (wgt_dout)
    );

    // combiner
    wire comb_clk;
    wire sym_held;

    // The output queue keeps its clock while it holds a symbol, or a stopped queue would repeat its head.
    // sym_held is sym_valid taking the core reset at a clock edge, because this enable also masks the
    // combiner's finger table request.
    assign comb_clk_en = back_clk_en | sym_held;

    clock_gate u_cg_comb (
        .clk     (clk_core),
        .en      (comb_clk_en),
        .test_en (test_en),
        .gclk    (comb_clk)
    );

    rake_combiner #(
        .LANES (LANES)
    ) u_combiner (
        .clk           (comb_clk),
        .rst_n         (core_rst_n),
        .ft_rst_n      (ft_rst_n),
        .out_shift     (out_shift),
        .dat_valid     (dat_valid),
        .dat_finger    (dat_finger),
        .dat_user      (dat_user),
        .dat_sym       (dat_sym),
        .dat_seg       (dat_seg),
        .frame_slip_set (frame_slip_set),
        .wvalid        (wvalid),
        .ft_req        (comb_ft_req),
        .ft_addr       (comb_ft_addr),
        .ft_rvalid     (comb_ft_rvalid),
        .ft_rdata      (comb_ft_rdata),
        .comb_rd_req   (comb_rd_req),
        .comb_rd_addr  (comb_rd_addr),
        .comb_rd_gnt   (comb_rd_gnt),
        .comb_rd_valid (comb_rd_valid),
        .comb_rd_data  (comb_rd_data),
        .wgt_rd_req    (wgt_rd_req),
        .wgt_rd_addr   (wgt_rd_addr),
        .wgt_rd_gnt    (wgt_rd_gnt),
        .wgt_rd_valid  (wgt_rd_valid),
        .wgt_rd_data   (wgt_rd_data),
        .sym_ready     (sym_ready),
        .sym_valid     (sym_valid),
        .sym_held      (sym_held),
        .sym_i         (sym_i),
        .sym_q         (sym_q),
        .sym_user      (sym_user),
        .sym_symbol    (sym_symbol),
        .invalid_inc   (invalid_inc),
        .drop_inc      (drop_inc)
    );

`ifndef SYNTHESIS
    // weight valid margin
    // a new finger whose hand-over took a convergence copy must have its weight-valid flag set when the combiner
    // loads the data symbol that completed with that pilot symbol. a finger that found no free copy, had a zero y or
    // norm, or was cleared meanwhile, converges on a later pilot symbol, so this one is not judged. events are taken
    // only in cycles in which their unit's gated clock has an edge.
    reg [31:0] margin_cycle;
    reg [NF-1:0] pilot_data;
    reg [NF-1:0] owed;
    reg [NF-1:0] flag_seen;
    reg [31:0] flag_set [0:NF-1];
    integer margin;
    integer margin_smallest;
    integer margin_finger;
    integer margin_checks;
    integer without_copy;
    integer given_up;
    integer n;

    wire [6:0] load_finger = u_combiner.pending_finger;
    wire pilot_load = comb_clk_en & u_combiner.fetch_load & pilot_data[load_finger];
    wire [6:0] end_finger = u_power_iter.stage_finger[5];
    wire zero_end = back_clk_en & u_power_iter.end_release & u_power_iter.stage_zero[5];
    wire copy_taken = back_clk_en & u_power_iter.take;
    wire no_copy = back_clk_en & u_power_iter.converge_start & ~u_power_iter.take_any;
    wire cleared = back_clk_en & fin_clear;

    initial begin
        margin_cycle = 32'd0;
        margin_smallest = 0;
        margin_finger = 0;
        margin_checks = 0;
        without_copy = 0;
        given_up = 0;
    end

    // cycle of each flag's setting
    always @(posedge clk_core) begin
        margin_cycle <= margin_cycle + 32'd1;
        flag_seen <= wvalid;
        for (n = 0; n < NF; n = n + 1)
            if (wvalid[n] && !flag_seen[n])
                flag_set[n] <= margin_cycle;
    end

    always @(posedge clk_core or negedge core_rst_n)
        if (!core_rst_n) begin
            pilot_data <= {NF{1'b0}};
            owed <= {NF{1'b0}};
        end else begin
            if (back_clk_en && pil_valid && dat_valid)
                pilot_data[pil_finger] <= 1'b1;

            if (cleared && owed[fin_clear_finger]) begin
                owed[fin_clear_finger] <= 1'b0;
                given_up = given_up + 1;
            end
            if (zero_end && owed[end_finger]) begin
                owed[end_finger] <= 1'b0;
                given_up = given_up + 1;
            end
            if (no_copy)
                without_copy = without_copy + 1;
            if (copy_taken && u_power_iter.y_zero)
                given_up = given_up + 1;
            if (copy_taken && !u_power_iter.y_zero)
                owed[cov_finger] <= 1'b1;

            // the load samples the flag, and the u_wgt reads follow it
            if (pilot_load) begin
                pilot_data[load_finger] <= 1'b0;
                owed[load_finger] <= 1'b0;
            end
            if (pilot_load && owed[load_finger] && !wvalid[load_finger])
                $error("weight valid margin: finger %0d has no valid weights when the combiner loads the data symbol of its converged pilot symbol",
                       load_finger);
            if (pilot_load && owed[load_finger] && wvalid[load_finger]) begin
                margin = margin_cycle - flag_set[load_finger];
                if (margin_checks == 0 || margin < margin_smallest) begin
                    margin_smallest = margin;
                    margin_finger = load_finger;
                end
                margin_checks = margin_checks + 1;
            end
        end

    // bound figures
    // the figures are printed after 1,000 cycles without a check, so the last lines of a run hold its totals. a print
    // at the end of the run would follow BENCH PASS, which must be the run's last line.
    integer checks_now;
    integer checks_last;
    integer checks_printed;
    integer quiet;

    initial begin
        checks_last = 0;
        checks_printed = 0;
        quiet = 0;
    end

    always @(posedge clk_core) begin
        checks_now = u_power_iter.step_checks + u_power_iter.converge_checks + pilot_checks + margin_checks;
        if (checks_now != checks_last)
            quiet = 0;
        else if (quiet < 1000)
            quiet = quiet + 1;
        checks_last = checks_now;
        if (quiet == 1000 && checks_now != checks_printed) begin
            $display("step bound: largest %0d cycles (limit %0d), %0d checks",
                     u_power_iter.step_largest, u_power_iter.STEP_LATENCY_BOUND, u_power_iter.step_checks);
            $display("convergence bound: largest %0d cycles (limit %0d), %0d checks",
                     u_power_iter.converge_largest, u_power_iter.CONVERGE_BOUND, u_power_iter.converge_checks);
            $display("pilot read bound: largest %0d cycles (finger %0d, limit %0d), %0d checks",
                     largest, largest_finger, PILOT_READ_BOUND, pilot_checks);
            if (margin_checks == 0)
                $display("weight valid margin: smallest none, 0 checks, %0d without a free copy, %0d given up",
                         without_copy, given_up);
            else
                $display("weight valid margin: smallest %0d cycles (finger %0d), %0d checks, %0d without a free copy, %0d given up",
                         margin_smallest, margin_finger, margin_checks, without_copy, given_up);
            checks_printed = checks_now;
        end
    end
`endif

    // registers and bus crossing
    wire        bus_req;
    wire [11:0] bus_addr;
    wire        bus_write;
    wire [31:0] bus_wdata;
    wire        bus_ack;
    wire [31:0] bus_rdata;
    wire        bus_err;

    rake_regs #(
        .LANES (LANES)
    ) u_regs (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .ft_rst_n         (ft_rst_n),
        .bus_req          (bus_req),
        .bus_reset_n      (bus_rst_n),
        .bus_addr         (bus_addr),
        .bus_write        (bus_write),
        .bus_wdata        (bus_wdata),
        .bus_ack          (bus_ack),
        .bus_rdata        (bus_rdata),
        .bus_err          (bus_err),
        .ft_req           (bus_ft_req),
        .ft_we            (bus_ft_we),
        .ft_addr          (bus_ft_addr),
        .ft_wdata         (bus_ft_wdata),
        .ft_bm            (bus_ft_bm),
        .ft_gnt           (bus_ft_gnt),
        .ft_rvalid        (bus_ft_rvalid),
        .ft_rdata         (bus_ft_rdata),
        .buf_we           (buf_we),
        .seg_start        (seg_start),
        .frame_seen       (frame_seen),
        .frame_slip_set   (frame_slip_set),
        .act_set          (act_set),
        .act_clr          (act_clr),
        .act_finger       (act_finger),
        .slot_claim       (slot_claim),
        .wvalid           (wvalid),
        .invalid_inc      (invalid_inc),
        .drop_inc         (drop_inc),
        .zero_norm_inc    (zero_norm_inc),
        .en_req           (en_req),
        .active           (active),
        .busy             (busy),
        .fin_clear        (fin_clear),
        .fin_clear_finger (fin_clear_finger),
        .forget_shift     (forget_shift),
        .out_shift        (out_shift),
        .lane_clk_en      (lane_clk_en),
        .lane_resync      (lane_resync),
        .back_clk_en      (back_clk_en)
    );

    rake_ahb_slave u_ahb (
        .hclk         (hclk),
        .hrst_n       (bus_rst_n),
        .hsel         (hsel),
        .haddr        (haddr),
        .htrans       (htrans),
        .hwrite       (hwrite),
        .hsize        (hsize),
        .hwdata       (hwdata),
        .hready       (hready),
        .hreadyout    (hreadyout),
        .hresp        (hresp),
        .hrdata       (hrdata),
        .core_ack     (bus_ack),
        .core_reset_n (core_rst_n),
        .core_rdata   (bus_rdata),
        .core_err     (bus_err),
        .req          (bus_req),
        .addr         (bus_addr),
        .write        (bus_write),
        .wdata        (bus_wdata)
    );

endmodule
