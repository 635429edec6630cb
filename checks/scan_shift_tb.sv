module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 40.0;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  int length [8];
  bit inverted [8];
  int longest = 0;
  int errors = 0;
  int checked [8];
  logic [7:0] history [$];

  baobab_rake dut (
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .ant_valid  (1'b0),
    .ant_frame  (1'b0),
    .ant_sample (64'd0),
    .sym_valid  (),
    .sym_ready  (1'b1),
    .sym_i      (),
    .sym_q      (),
    .sym_user   (),
    .sym_symbol (),
    .hclk       (hclk),
    .hresetn    (1'b1),
    .hsel       (1'b0),
    .hwrite     (1'b0),
    .hready     (1'b1),
    .haddr      (12'd0),
    .htrans     (2'd0),
    .hsize      (3'd2),
    .hwdata     (32'd0),
    .hreadyout  (),
    .hresp      (),
    .hrdata     (),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // both clocks shift together; data changes on the falling edge and is compared just before the rising one
  always #(PERIOD_NS / 2.0) clk_core = !clk_core;
  always #(PERIOD_NS / 2.0) hclk = !hclk;

  initial begin
    int file;
    int chain;
    int flops;
    int flip;
    int cycles;
    logic [7:0] expected;
    string path;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
    for (int k = 0; k < 8; k++) begin
      if ($fscanf(file, "%d %d %d", chain, flops, flip) != 3 || chain != k) $fatal(1, "bad line %0d in %s", k, path);
      length[k] = flops;
      inverted[k] = flip;
      if (flops > longest) longest = flops;
    end
    $fclose(file);
    cycles = 3 * longest + 16;

    for (int t = 0; t < cycles; t++) begin
      @(negedge clk_core);
      for (int k = 0; k < 8; k++) begin
        if (t >= length[k]) begin
          expected = history[t - length[k]];
          if (scan_out[k] !== (expected[k] ^ inverted[k])) begin
            errors++;
            if (errors <= 10) $display("chain %0d: cycle %0d shifted out %b, %b went in %0d cycles earlier", k, t, scan_out[k], expected[k], length[k]);
          end else begin
            checked[k]++;
          end
        end
      end
      scan_in = 8'($urandom);
      history.push_back(scan_in);
    end

    for (int k = 0; k < 8; k++) begin
      $display("chain %0d: %0d flops, %0d bits compared", k, length[k], checked[k]);
      if (checked[k] < 2 * length[k]) errors++;
    end
    if (errors != 0) $fatal(1, "SCAN SHIFT FAIL: %0d mismatches", errors);
    $display("SCAN SHIFT PASS");
    $finish;
  end
endmodule
