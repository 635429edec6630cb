`timescale 1ns/1ps

// The watcher is bound onto every 256x64 macro and acts only on the two accumulator memories, whose instance paths
// hold u_acc_cch and u_acc_dch in the RTL and in flattened models. It hands each write to the directed bench.
module acc_write_watch (
  input wire A_CLK, A_MEN, A_WEN,
  input wire [7:0] A_ADDR,
  input wire [63:0] A_DIN
);
  int memory = -1;

  function automatic bit holds(input string path, input string name);
    for (int k = 0; k + name.len() <= path.len(); k++)
      if (path.substr(k, k + name.len() - 1) == name) return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    if (holds($sformatf("%m"), "u_acc_cch")) memory = 0;
    else if (holds($sformatf("%m"), "u_acc_dch")) memory = 1;
  end

  always @(posedge A_CLK)
    if (memory >= 0 && A_MEN === 1'b1 && A_WEN === 1'b1) rake_directed_tb.note_write(memory, A_ADDR, A_DIN);
endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist acc_write_watch u_acc_watch (
  .A_CLK  (A_CLK),
  .A_MEN  (A_MEN),
  .A_WEN  (A_WEN),
  .A_ADDR (A_ADDR),
  .A_DIN  (A_DIN)
);
