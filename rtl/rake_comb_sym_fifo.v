module rake_comb_sym_fifo (
    input clk,
    input rst_n,
    input push,
    input [48:0] push_data,
    output full,
    input out_ready,
    output reg out_valid,
    output reg [48:0] out_data
);

    // the output register is the sixteenth entry, so the store holds fifteen
    localparam DEPTH = 15;

    reg [48:0] store [0:DEPTH-1];
    reg [3:0] write_ptr;
    reg [3:0] read_ptr;
    reg [3:0] count;

    wire pop = out_valid & out_ready;
    wire out_load = ~out_valid | pop;
    wire accept = push & ~full;
    wire from_store = out_load & (count != 4'd0);
    wire direct = out_load & (count == 4'd0) & accept;
    wire to_store = accept & ~direct;

    assign full = (count == DEPTH);

    // pointers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 4'd0;
            read_ptr <= 4'd0;
            count <= 4'd0;
        end else begin
            if (to_store) begin
                write_ptr <= (write_ptr == DEPTH - 1) ? 4'd0 : write_ptr + 4'd1;
            end
            if (from_store) begin
                read_ptr <= (read_ptr == DEPTH - 1) ? 4'd0 : read_ptr + 4'd1;
            end
            if (to_store & ~from_store) begin
                count <= count + 4'd1;
            end else if (from_store & ~to_store) begin
                count <= count - 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (to_store) begin
            store[write_ptr] <= push_data;
        end
    end

    // output register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (out_load) begin
            out_valid <= from_store | direct;
        end
    end

    // the pointer never reaches 15; that code reads entry 0 so that no read leaves the store
    wire [3:0] read_index = (read_ptr == 4'd15) ? 4'd0 : read_ptr;

    always @(posedge clk) begin
        if (from_store) begin
            out_data <= store[read_index];
        end else if (direct) begin
            out_data <= push_data;
        end
    end

endmodule
