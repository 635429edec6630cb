module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_mode,
    output wire rst_n_out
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

    // scan mode takes the reset straight from the port so that the tester controls it
    assign rst_n_out = scan_mode ? rst_n : stage2_q;

endmodule
