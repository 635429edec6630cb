module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_NS = 8.68;
  localparam real BUS_NS = 20.0;
  localparam real RESET_NS = 320.0;
  localparam int CYCLES_AFTER = 400;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn = 1'b0;
  wire sym_valid;
  wire hreadyout;
  wire hresp;
  int unknown = 0;
  int samples = 0;

  baobab_rake dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .ant_valid  (1'b0),
    .ant_frame  (1'b0),
    .ant_sample (64'd0),
    .sym_valid  (sym_valid),
    .sym_ready  (1'b1),
    .sym_i      (),
    .sym_q      (),
    .sym_user   (),
    .sym_symbol (),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (1'b0),
    .hwrite     (1'b0),
    .hready     (1'b1),
    .haddr      (12'd0),
    .htrans     (2'd0),
    .hsize      (3'd2),
    .hwdata     (32'd0),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   ()
  );

  always #(CORE_NS / 2.0) clk_core = !clk_core;
  always #(BUS_NS / 2.0) hclk = !hclk;

  initial begin
    #(RESET_NS);
    fork
      begin
        repeat (CYCLES_AFTER) begin
          @(negedge clk_core);
          samples++;
          if ($isunknown({sym_valid, hreadyout, hresp})) begin
            unknown++;
            if (unknown <= 5) $display("at %0.1f ns: sym_valid %b hreadyout %b hresp %b", $realtime, sym_valid, hreadyout, hresp);
          end
        end
      end
      begin
        #(3.0 * BUS_NS);
        rst_core_n = 1'b1;
        hresetn = 1'b1;
      end
    join
    if (unknown != 0) $fatal(1, "RESET X FAIL: control outputs unknown in %0d of %0d samples", unknown, samples);
    $display("RESET X PASS: sym_valid, hreadyout and hresp known in all %0d samples from the end of the minimum reset", samples);
    $finish;
  end
endmodule
