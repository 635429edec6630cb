module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_mode,
    output wire rst_n_out,
    output wire rst_n_edge
);

    reg stage1_q;
    reg stage2_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    // edge_q has no clear, so rst_n_edge asserts only at the clock edge after rst_n_out and releases with it
    reg edge_q;

    always @(posedge clk) begin
        edge_q <= stage2_q;
    end

    // scan mode takes the reset straight from the port so that the tester controls it
    assign rst_n_out = scan_mode ? rst_n : stage2_q;
    assign rst_n_edge = scan_mode ? rst_n : (stage2_q | edge_q);

endmodule
