module rake_comb_sym_fifo (
    input clk,
    input rst_n,
    input held_rst_n,
    input push,
    input [48:0] push_data,
    output full,
    input out_ready,
    output reg out_valid,
    output reg out_held,
    output reg [48:0] out_data
);

    // Sixteen words in all: a store of thirteen, a staging register, the output register and a skid register.
    // The decoder's out_ready reaches only the output and skid registers. The store and the staging register
    // move on the registered skid state, so the ready path stays at the port while the store may lie further
    // away.
    localparam DEPTH = 13;

    reg [48:0] store [0:DEPTH-1];
    reg [3:0] write_ptr;
    reg [3:0] read_ptr;
    reg [3:0] count;
    reg stage_valid;
    reg [48:0] stage_data;
    reg skid_valid;
    reg [48:0] skid_data;

    // the staging register hands its word on whenever the skid register is empty
    wire stage_take = stage_valid & ~skid_valid;
    wire stage_load = ~stage_valid | stage_take;
    wire accept = push & ~full;
    wire from_store = stage_load & (count != 4'd0);

    // the output register takes a word when it is empty or its word leaves this cycle
    wire out_load = ~out_valid | out_ready;

    assign full = (count == DEPTH);

    // pointers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 4'd0;
            read_ptr <= 4'd0;
            count <= 4'd0;
        end else begin
            if (accept) begin
                write_ptr <= (write_ptr == DEPTH - 1) ? 4'd0 : write_ptr + 4'd1;
            end
            if (from_store) begin
                read_ptr <= (read_ptr == DEPTH - 1) ? 4'd0 : read_ptr + 4'd1;
            end
            if (accept & ~from_store) begin
                count <= count + 4'd1;
            end else if (from_store & ~accept) begin
                count <= count - 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            store[write_ptr] <= push_data;
        end
    end

    // the pointer never passes 12; a larger code reads entry 0 so that no read leaves the store
    wire [3:0] read_index = (read_ptr > DEPTH - 1) ? 4'd0 : read_ptr;

    // staging register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else if (stage_load) begin
            stage_valid <= from_store;
        end
    end

    always @(posedge clk) begin
        if (from_store) begin
            stage_data <= store[read_index];
        end
    end

    // output and skid registers: a word from the staging register goes to the output register when that can
    // take it, else to the skid register, which the output register empties first
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (out_load) begin
                out_valid <= skid_valid | stage_take;
            end
            if (out_load) begin
                skid_valid <= skid_valid & stage_take;
            end else if (stage_take) begin
                skid_valid <= 1'b1;
            end
        end
    end

    // out_valid again, for the clock gate and the finger table request mask, which must not move at an
    // asynchronous reset
    always @(posedge clk or negedge held_rst_n) begin
        if (!held_rst_n) begin
            out_held <= 1'b0;
        end else if (out_load) begin
            out_held <= skid_valid | stage_take;
        end
    end

    always @(posedge clk) begin
        if (out_load) begin
            if (skid_valid) begin
                out_data <= skid_data;
            end else if (stage_take) begin
                out_data <= stage_data;
            end
        end
        if (stage_take & ~out_load) begin
            skid_data <= stage_data;
        end
    end

endmodule
