module rake_sample_writer #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ant_valid,
    input  wire        ant_frame,
    input  wire [63:0] ant_sample,
    output wire        buf_we,
    output wire [8:0]  buf_addr,
    output wire [63:0] buf_wdata,
    output reg         seg_start,
    output wire [10:0] seg_index,
    output reg         frame_seen,
    output wire        frame_slip_set
);

    // port registers
    reg        valid_q;
    reg        frame_q;
    reg [63:0] sample_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            frame_q <= 1'b0;
        end else begin
            valid_q <= ant_valid;
            frame_q <= ant_frame;
        end
    end

    always @(posedge clk) begin
        sample_q <= ant_sample;
    end

    // sample index within the frame
    reg  [16:0] next_index;
    wire [16:0] write_index;
    wire        segment_end;

    assign write_index = frame_q ? 17'd0 : next_index;
    assign segment_end = (write_index[5:0] == 6'd63);

    // seg_index stays all ones until the first segment ends, which the lanes read as no segment yet;
    // it is held inverted so that its flops clear to zero
    reg [10:0] seg_index_n;

    assign seg_index = ~seg_index_n;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_index <= 17'd0;
            frame_seen <= 1'b0;
            seg_start <= 1'b0;
            seg_index_n <= 11'd0;
        end else begin
            if (valid_q) begin
                if (write_index == 17'd76799) begin
                    next_index <= 17'd0;
                end else begin
                    next_index <= write_index + 17'd1;
                end
            end
            if (valid_q & frame_q) begin
                frame_seen <= 1'b1;
            end
            seg_start <= valid_q & frame_seen & segment_end;
            if (valid_q & frame_seen & segment_end) begin
                seg_index_n <= ~write_index[16:6];
            end
        end
    end

    // a frame mark off the frame boundary, once the block has started: the index would not have returned to 0
    // by itself (revision 1.3)
    assign frame_slip_set = valid_q & frame_q & frame_seen & (next_index != 17'd0);

    // chip buffer write
    assign buf_we = valid_q;
    assign buf_addr = write_index[8:0];
    assign buf_wdata = sample_q;

endmodule
