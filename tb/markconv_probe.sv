`timescale 1ns/1ps

// A probe spoils one step of the convergences after the marks of the markconv run, which no mark disturbs, so
// that the check of that step must fail. It inverts the y handed over, holds off the u_acc_cch grants of the
// sixteenth step's fetch, or holds off the covariance unit's y fetch for 100 cycles from the first pilot symbol's
// completion.
module markconv_probe;
  logic [127:0] spoiled_y;

  initial begin
    rake_directed_tb.probe_ready = 1'b1;
    @(rake_directed_tb.probe_start);
    case (rake_directed_tb.probe_name)
      "handover": begin
        @(negedge rake_directed_tb.clk_core iff rake_directed_tb.dut.u_power_iter.take === 1'b1);
        spoiled_y = ~rake_directed_tb.dut.cov_y;
        force rake_directed_tb.dut.cov_y = spoiled_y;
        @(posedge rake_directed_tb.clk_core);
        #1.0 release rake_directed_tb.dut.cov_y;
      end
      "fetch": begin
        @(negedge rake_directed_tb.clk_core iff rake_directed_tb.dut.u_power_iter.fetch_begin === 1'b1);
        force rake_directed_tb.dut.iter_rd_gnt = 1'b0;
        repeat (12) @(posedge rake_directed_tb.clk_core);
        #1.0 release rake_directed_tb.dut.iter_rd_gnt;
      end
      "pilot": begin
        @(negedge rake_directed_tb.clk_core iff rake_directed_tb.dut.pil_valid === 1'b1);
        force rake_directed_tb.dut.cov_rd_gnt = 1'b0;
        repeat (100) @(posedge rake_directed_tb.clk_core);
        #1.0 release rake_directed_tb.dut.cov_rd_gnt;
      end
      default: rake_directed_tb.fail($sformatf("unknown probe '%s'", rake_directed_tb.probe_name));
    endcase
    $display("markconv: probe %s played at cycle %0d", rake_directed_tb.probe_name, rake_directed_tb.cycle);
  end
endmodule
