module rake_comb_reader (
    input clk,
    input rst_n,
    input start,
    input enable,
    input [6:0] finger,
    input [1:0] release_slot,
    output reg rd_req,
    output reg [7:0] rd_addr,
    input rd_gnt,
    input rd_valid,
    input [63:0] rd_data,
    output done,
    output reg [1:0] ready,
    output reg [63:0] word0,
    output reg [63:0] word1
);

    // a slot is reserved from its request until the first operation on its
    // word, and read data lands three cycles after the request is set at the
    // earliest, so the second operation still reads the old word.
    reg [1:0] issued;
    reg [1:0] busy;
    reg returning;

    wire slot = issued[0];
    wire slot_free = ~busy[slot] | release_slot[slot];
    wire port_free = ~rd_req | rd_gnt;
    wire issue = enable & ~issued[1] & port_free & slot_free;

    assign done = issued[1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_req <= 1'b0;
            issued <= 2'd0;
            busy <= 2'b00;
            ready <= 2'b00;
            returning <= 1'b0;
        end else begin
            if (issue) begin
                rd_req <= 1'b1;
            end else if (rd_gnt) begin
                rd_req <= 1'b0;
            end
            if (start) begin
                issued <= 2'd0;
            end else if (issue) begin
                issued <= issued + 2'd1;
            end
            busy <= (busy & ~release_slot) | ({slot, ~slot} & {2{issue}});
            ready <= (ready & ~release_slot) | ({returning, ~returning} & {2{rd_valid}});
            if (rd_valid) begin
                returning <= ~returning;
            end
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            rd_addr <= {finger, slot};
        end
        if (rd_valid & ~returning) begin
            word0 <= rd_data;
        end
        if (rd_valid & returning) begin
            word1 <= rd_data;
        end
    end

endmodule
