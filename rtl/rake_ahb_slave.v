module rake_ahb_slave (
    input  wire        hclk,
    input  wire        hrst_n,

    input  wire        hsel,
    input  wire [11:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output wire        hreadyout,
    output wire        hresp,
    output wire [31:0] hrdata,

    input  wire        core_ack,
    input  wire        core_reset_n,
    input  wire [31:0] core_rdata,
    input  wire        core_err,

    output wire        req,
    output wire [11:0] addr,
    output wire        write,
    output wire [31:0] wdata
);

    localparam [2:0] S_IDLE  = 3'd0;
    localparam [2:0] S_WDATA = 3'd1;
    localparam [2:0] S_REQ   = 3'd2;
    localparam [2:0] S_DONE  = 3'd3;
    localparam [2:0] S_ABORT = 3'd4;
    localparam [2:0] S_ERR1  = 3'd5;
    localparam [2:0] S_ERR2  = 3'd6;

    // handshake synchronizers
    wire ack_sync;
    wire core_alive;

    sync_2ff u_sync_ack (
        .clk   (hclk),
        .rst_n (hrst_n),
        .d     (core_ack),
        .q     (ack_sync)
    );

    sync_2ff u_sync_core_reset (
        .clk   (hclk),
        .rst_n (hrst_n),
        .d     (core_reset_n),
        .q     (core_alive)
    );

    reg  [2:0]  state;
    reg         req_q;
    reg         hreadyout_q;
    reg         hresp_q;
    reg  [31:0] hrdata_q;
    reg         err_q;

    // transfer registers, never reset, loaded only while the handshake is idle
    reg  [11:0] addr_q;
    reg         write_q;
    reg  [31:0] wdata_q;

    wire handshake_idle;
    wire open_state;
    wire accept;
    wire refuse;

    assign handshake_idle = ~req_q & ~ack_sync;
    assign open_state = (state == S_IDLE) | (state == S_ERR2);
    assign accept = open_state & hreadyout_q & hsel & hready & htrans[1];
    assign refuse = (hsize != 3'b010) | ~core_alive | ~handshake_idle;

    always @(posedge hclk) begin
        if (accept & ~refuse) begin
            addr_q <= haddr;
            write_q <= hwrite;
        end
        if ((state == S_WDATA) & handshake_idle) begin
            wdata_q <= hwdata;
        end
    end

    // transfer sequence
    always @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            // wait states while in reset, so that a transfer presented in the first cycles after
            // hresetn rises is held in its address phase until the reset synchronizer has released
            state <= S_IDLE;
            req_q <= 1'b0;
            hreadyout_q <= 1'b0;
            hresp_q <= 1'b0;
            hrdata_q <= 32'd0;
            err_q <= 1'b0;
        end else begin
            case (state)
                S_IDLE,
                S_ERR2: begin
                    hreadyout_q <= 1'b1;
                    hresp_q <= 1'b0;
                    state <= S_IDLE;
                    if (accept) begin
                        hreadyout_q <= 1'b0;
                        if (refuse) begin
                            hresp_q <= 1'b1;
                            state <= S_ERR1;
                        end else if (hwrite) begin
                            state <= S_WDATA;
                        end else begin
                            req_q <= 1'b1;
                            state <= S_REQ;
                        end
                    end
                end

                S_WDATA: begin
                    req_q <= 1'b1;
                    state <= S_REQ;
                end

                S_REQ: begin
                    if (ack_sync) begin
                        if (!write_q) begin
                            hrdata_q <= core_rdata;
                        end
                        err_q <= core_err;
                        req_q <= 1'b0;
                        state <= S_DONE;
                    end else if (!core_alive) begin
                        req_q <= 1'b0;
                        state <= S_ABORT;
                    end
                end

                S_DONE: begin
                    if (!ack_sync) begin
                        if (err_q) begin
                            hresp_q <= 1'b1;
                            state <= S_ERR1;
                        end else begin
                            hreadyout_q <= 1'b1;
                            state <= S_IDLE;
                        end
                    end
                end

                S_ABORT: begin
                    if (!ack_sync) begin
                        hresp_q <= 1'b1;
                        state <= S_ERR1;
                    end
                end

                S_ERR1: begin
                    hreadyout_q <= 1'b1;
                    state <= S_ERR2;
                end

                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    assign hreadyout = hreadyout_q;
    assign hresp = hresp_q;
    assign hrdata = hrdata_q;
    assign req = req_q;
    assign addr = addr_q;
    assign write = write_q;
    assign wdata = wdata_q;

endmodule
