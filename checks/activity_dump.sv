module activity_dump;
  timeunit 1ns;
  timeprecision 1ps;

  // eight segments of 960 cycles hold one pilot symbol of every finger at SF 256
  localparam int WINDOW_SAMPLES = 512;
  localparam int IDLE_START_SAMPLE = 2048;

  string file;
  string test;
  real start;
  real length;

  initial begin
    if (!$value$plusargs("activity_vcd=%s", file)) $fatal(1, "activity_dump: no +activity_vcd=FILE");
    if (!$value$plusargs("test=%s", test)) $fatal(1, "activity_dump: no +test=NAME");
    wait (baobab_rake_tb.stream_on);
    if (test == "workload") begin
      wait (baobab_rake_tb.window_start < 1.0e11);
      start = baobab_rake_tb.window_start;
    end else begin
      start = baobab_rake_tb.sample_time(IDLE_START_SAMPLE);
    end
    length = baobab_rake_tb.sample_time(WINDOW_SAMPLES) - baobab_rake_tb.sample_time(0);
    if (start < $realtime) $fatal(1, "activity_dump: window start %0.1f ns has passed", start);
    #(start - $realtime);
    $dumpfile(file);
    $dumpvars(2, baobab_rake_tb.dut);
    #(length);
    $dumpflush;
    $display("ACTIVITY %s from %0.1f ns for %0.1f ns", test, start, length);
    $finish;
  end
endmodule
