module rake_finger_table #(
    parameter LANES = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,

    input  wire                  comb_req,
    input  wire [7:0]            comb_addr,
    output wire                  comb_rvalid,
    output wire [63:0]           comb_rdata,

    input  wire [LANES-1:0]      lane_req,
    input  wire [LANES-1:0]      lane_we,
    input  wire [LANES*8-1:0]    lane_addr,
    input  wire [LANES*64-1:0]   lane_wdata,
    output wire [LANES-1:0]      lane_gnt,
    output wire [LANES-1:0]      lane_rvalid,
    output wire [63:0]           lane_rdata,

    input  wire                  bus_req,
    input  wire                  bus_we,
    input  wire [7:0]            bus_addr,
    input  wire [63:0]           bus_wdata,
    input  wire [63:0]           bus_bm,
    output wire                  bus_gnt,
    output wire                  bus_rvalid,
    output wire [63:0]           bus_rdata,

    output wire                  ram_men,
    output wire                  ram_wen,
    output wire                  ram_ren,
    output wire [7:0]            ram_addr,
    output wire [63:0]           ram_din,
    output wire [63:0]           ram_bm,
    input  wire [63:0]           ram_dout
);

    // fixed priority: combiner, lanes from lane 0, bus last
    // The combiner goes before the lanes because its read must come back
    // within one tick of its event line, and a lane's fetch can wait a cycle.
    wire [LANES:0]          lower_req;
    wire [LANES-1:0]        lane_grant;
    wire                    lane_any;
    wire                    bus_grant;
    wire [LANES:0]          we_chain;
    wire [(LANES+1)*8-1:0]  addr_chain;
    wire [(LANES+1)*64-1:0] wdata_chain;

    assign lower_req[0] = comb_req;
    assign lane_any = lower_req[LANES] & ~comb_req;
    assign bus_grant = bus_req & ~lower_req[LANES];

    // one-hot lane select through an and-or tree
    assign we_chain[0] = 1'b0;
    assign addr_chain[7:0] = 8'd0;
    assign wdata_chain[63:0] = 64'd0;

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : gen_grant
            assign lane_grant[k] = lane_req[k] & ~lower_req[k];
            assign lower_req[k+1] = lower_req[k] | lane_req[k];
            assign we_chain[k+1] = we_chain[k] | (lane_we[k] & lane_grant[k]);
            assign addr_chain[(k+1)*8 +: 8] = addr_chain[k*8 +: 8] | (lane_addr[k*8 +: 8] & {8{lane_grant[k]}});
            assign wdata_chain[(k+1)*64 +: 64] = wdata_chain[k*64 +: 64] | (lane_wdata[k*64 +: 64] & {64{lane_grant[k]}});
        end
    endgenerate

    assign lane_gnt = lane_grant;
    assign bus_gnt = bus_grant;

    // macro port
    // the bus side stays selected while no lane or the combiner asks, so a reset that drops the bus
    // request mid-cycle moves only the enables and leaves the address and data of its write in place
    assign ram_men = lower_req[LANES] | bus_req;
    assign ram_wen = comb_req ? 1'b0 : lane_any ? we_chain[LANES] : (bus_req & bus_we);
    assign ram_ren = ram_men & ~ram_wen;
    assign ram_addr = comb_req ? comb_addr : lane_any ? addr_chain[LANES*8 +: 8] : bus_addr;
    assign ram_din = lane_any ? wdata_chain[LANES*64 +: 64] : bus_wdata;
    assign ram_bm = lane_any ? {64{1'b1}} : bus_bm;

    // read owner pipeline
    reg [LANES+1:0] read_owner_d1;
    reg [LANES+1:0] read_owner_d2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_owner_d1 <= {(LANES+2){1'b0}};
            read_owner_d2 <= {(LANES+2){1'b0}};
        end else begin
            read_owner_d1 <= {bus_grant, lane_grant, comb_req} & {(LANES+2){ram_ren}};
            read_owner_d2 <= read_owner_d1;
        end
    end

    // capture register at the macro pins
    reg [63:0] rdata_q;

    always @(posedge clk) begin
        rdata_q <= ram_dout;
    end

    assign comb_rvalid = read_owner_d2[0];
    assign lane_rvalid = read_owner_d2[LANES:1];
    assign bus_rvalid = read_owner_d2[LANES+1];
    assign comb_rdata = rdata_q;
    assign lane_rdata = rdata_q;
    assign bus_rdata = rdata_q;

endmodule
