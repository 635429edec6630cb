// Bound into the register block, which only the RTL and the synthesized netlist keep, to find the cycles in which
// a frame mark sets frame_slip while a STATUS write clears it.
module frame_slip_watch (
  input wire clk,
  input wire set,
  input wire clear
);
  initial baobab_rake_tb.slip_watchers++;

  always @(posedge clk) begin
    if (set === 1'b1 && clear === 1'b1) baobab_rake_tb.slip_coincidences++;
  end
endmodule

bind rake_regs frame_slip_watch u_slip_watch (.clk(clk), .set(frame_slip_set), .clear(write_status));
