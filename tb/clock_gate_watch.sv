// These watchers connect to ports alone. The kit's clock gate cell stands in the RTL and in every netlist, but the
// gate wrapper and the sample writer only where the hierarchy is kept.
module clock_gate_watch (
  input wire CLK,
  input wire GATE,
  input wire SCE,
  input wire GCLK
);
  int index;

  initial index = baobab_rake_tb.gate_register($sformatf("%m"));

  always @(posedge CLK) begin
    if (baobab_rake_tb.gates_closed || baobab_rake_tb.gates_forced) begin
      baobab_rake_tb.gate_clock_edges[index]++;
      if (GATE !== 1'b0 || SCE !== 1'b0) baobab_rake_tb.gate_open_cycles[index]++;
    end
  end

  always @(posedge GCLK) begin
    if (baobab_rake_tb.gates_closed || baobab_rake_tb.gates_forced) baobab_rake_tb.gate_edges[index]++;
  end
endmodule

module clock_gate_wrapper_watch (
  input wire clk
);
  initial baobab_rake_tb.gate_wrappers++;
endmodule

module sample_writer_watch (
  input wire clk
);
  initial baobab_rake_tb.writer_watchers++;

  always @(posedge clk) begin
    if (baobab_rake_tb.gates_closed) baobab_rake_tb.writer_edges++;
  end
endmodule

bind sg13g2_slgcp_1 clock_gate_watch u_gate_watch (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));
bind clock_gate clock_gate_wrapper_watch u_wrapper_watch (.clk(clk));
bind rake_sample_writer sample_writer_watch u_writer_watch (.clk(clk));
