`timescale 1ns/1ps

// The watcher is bound onto every 256x64 macro and acts only on the finger table, whose instance path holds u_ftab in
// the RTL and in the netlists. The macro can take a move of its address, write enable, data or mask inside its setup
// and hold window, so no such move may fall between clk_core rising edges while the enables are high or fall in the
// same instant.
module ftab_pin_watch (
  input wire A_CLK, A_MEN, A_WEN,
  input wire [7:0] A_ADDR,
  input wire [63:0] A_DIN, A_BM
);
  bit watched = 1'b0;
  real rise_at = -1.0;
  real enable_fall_at = -1.0;
  real write_fall_at = -1.0;
  logic enable_before = 1'b0;
  logic write_before = 1'b0;
  logic [8:0] select_seen;
  logic [127:0] data_seen;

  function automatic bit names_table(input string path);
    for (int k = 0; k + 6 <= path.len(); k++)
      if (path.substr(k, k + 5) == "u_ftab") return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    watched = names_table($sformatf("%m"));
    if (watched) rake_directed_tb.pin_watchers++;
  end

  always @(posedge A_CLK) rise_at = $realtime;

  // falls from a known high only, so that the power-up settling is not taken for one
  always @(A_MEN) begin
    if (enable_before === 1'b1 && A_MEN !== 1'b1) enable_fall_at = $realtime;
    enable_before = A_MEN;
  end

  always @(A_WEN) begin
    if (write_before === 1'b1 && A_WEN !== 1'b1) write_fall_at = $realtime;
    write_before = A_WEN;
  end

  // each move is judged 1 ps later, once the enables of the same instant have settled
  always @(A_ADDR or A_WEN or A_DIN or A_BM) begin : judge
    real moved;
    bit enable_open;
    bit write_open;
    bit select_moved;
    bit data_moved;
    string message;

    moved = $realtime;
    #0.001;
    enable_open = A_MEN === 1'b1 || enable_fall_at == moved;
    write_open = enable_open && (A_WEN === 1'b1 || write_fall_at == moved);
    select_moved = {A_WEN, A_ADDR} !== select_seen;
    data_moved = {A_DIN, A_BM} !== data_seen;
    select_seen = {A_WEN, A_ADDR};
    data_seen = {A_DIN, A_BM};

    if (watched && moved == rise_at && enable_open) begin
      rake_directed_tb.pin_moves_on_edges++;
    end else if (watched && ((select_moved && enable_open) || (data_moved && write_open))) begin
      message = $sformatf("%m: %s moved at %0.3f ns, between clk_core edges (last at %0.3f ns), with MEN %s and WEN %s",
                          select_moved ? "A_ADDR or A_WEN" : "A_DIN or A_BM", moved, rise_at,
                          A_MEN === 1'b1 ? "high" : "falling", A_WEN === 1'b1 ? "high" : write_fall_at == moved ? "falling" : "low");
      rake_directed_tb.pin_fault(message);
      $error("%s", message);
      $finish;
    end
  end

  always @(A_MEN) begin : drops
    real changed;
    changed = $realtime;
    #0.001;
    if (watched && enable_fall_at == changed && changed != rise_at) rake_directed_tb.enable_drops++;
  end
endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist ftab_pin_watch u_pin_watch (
  .A_CLK  (A_CLK),
  .A_MEN  (A_MEN),
  .A_WEN  (A_WEN),
  .A_ADDR (A_ADDR),
  .A_DIN  (A_DIN),
  .A_BM   (A_BM)
);
