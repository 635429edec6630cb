--- tb/baobab_rake_tb.sv
+++ tb/baobab_rake_tb.sv
@@ -22,7 +22,7 @@
   localparam logic [11:0] A_INVALID = 12'h010;
   localparam logic [11:0] A_DROP = 12'h014;
   localparam logic [11:0] A_ZERO_NORM = 12'h018;
-  localparam logic [31:0] ID_BASE = 32'hBA0B_0000;
+  localparam logic [31:0] ID_BASE = 32'hBA0B_0100;
   localparam logic [31:0] CTRL_RESET = 32'h0010_0004;
   localparam logic [31:0] CTRL_FIELDS = 32'h001F_0007;
 
@@ -126,12 +126,13 @@
   // +keep_going lists every failure and still ends the run with BENCH FAIL
   bit keep_going = 1'b0;
   int failures = 0;
+  int case_failures = 0;
 
   task automatic fail(input string why);
     failures++;
     if (keep_going) begin
       failed = 1'b1;
-      if (failures <= 40) $display("FAILURE %0d at %0.3f ns: %s", failures, $realtime, why);
+      if (failures <= 40 || failures - case_failures <= 8) $display("FAILURE %0d at %0.3f ns: %s", failures, $realtime, why);
       return;
     end
     $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, why, $realtime);
@@ -728,6 +729,14 @@
   real stream_t0 = 0.0;
   real frame_driven_t = -1.0;
 
+  // samples of the frame-slip run, marked where the run plans it
+  bit slip_on = 1'b0;
+  bit frame_between = 1'b0;
+  int slip_sent = 0;
+  int slip_phase = 0;
+  real slip_t0 = 0.0;
+  int slip_marks[$];
+
   int ready_mode = 0;
   real ready_block_from = 1.0e12;
   real ready_block_to = 1.0e12;
@@ -823,6 +832,19 @@
         end
       end
       stream_phase = (stream_phase == SAMPLE_CYCLES - 1) ? 0 : stream_phase + 1;
+    end else if (slip_on) begin
+      if (slip_phase == 0) begin
+        if (slip_sent == 0) slip_t0 = now;
+        ant_valid = 1'b1;
+        ant_frame = slip_marks.size() != 0 && slip_marks[0] == slip_sent;
+        if (ant_frame) void'(slip_marks.pop_front());
+        ant_sample = rng_next();
+        slip_sent++;
+      end else begin
+        ant_valid = 1'b0;
+        ant_frame = frame_between;
+      end
+      slip_phase = (slip_phase == SAMPLE_CYCLES - 1) ? 0 : slip_phase + 1;
     end else if (stream_junk && !stream_done) begin
       ant_frame = 1'(rng_next());
       ant_sample = rng_next();
@@ -950,15 +972,16 @@
       expect_read(valid_reg(w), 32'h0, 32'hFFFF_FFFF, what);
     end
     read_ok(A_STATUS, data, what);
-    if (data[1:0] != 2'b00) fail($sformatf("%s: STATUS %08h, expected frame_seen and busy low", what, data));
+    if (data != 32'h0) fail($sformatf("%s: STATUS %08h, expected frame_seen, busy and frame_slip low", what, data));
   endtask
 
   task automatic read_identity();
     logic [31:0] data;
     read_ok(A_ID, data, "identity");
-    if (data[31:4] != ID_BASE[31:4] || data[3:0] < 4'd3 || data[3:0] > 4'd5)
-      fail($sformatf("ID reads %08h, expected BA0B0003 to BA0B0005", data));
-    lanes = int'(data[3:0]);
+    // the metal revision in bits [11:8] is left to the checks of the whole word
+    if (data[31:12] != ID_BASE[31:12] || data[7:0] < 8'd3 || data[7:0] > 8'd5)
+      fail($sformatf("ID reads %08h, expected BA0Bx003 to BA0Bx005", data));
+    lanes = int'(data[7:0]);
     fingers = 24 * lanes;
     enable_words = (fingers + 31) / 32;
   endtask
@@ -974,7 +997,8 @@
 
     expect_write(A_ID, 32'h1234_5678, 1'b1, "ID is read-only");
     expect_read(A_ID, ID_BASE + 32'(lanes), 32'hFFFF_FFFF, "ID after a write");
-    expect_write(A_STATUS, 32'hFFFF_FFFF, 1'b1, "STATUS is read-only");
+    expect_write(A_STATUS, 32'hFFFF_FFFF, 1'b0, "STATUS write clears frame_slip");
+    expect_write(A_STATUS | 12'h2, 32'hFFFF_FFFF, 1'b1, "write to STATUS not word aligned");
     expect_write(busy_reg(0), 32'hFFFF_FFFF, 1'b1, "BUSY is read-only");
     expect_write(valid_reg(1), 32'hFFFF_FFFF, 1'b1, "VALID is read-only");
     expect_write(state_reg(f, 0), 32'h0, 1'b1, "state word is read-only");
@@ -1558,10 +1582,23 @@
     gate_window_close("scan_mode low again");
   endtask
 
+  // case files are read beside the bench's own source tree, so that a patched copy of the project reads its own
+  function automatic string case_folder();
+    string path;
+    int slashes;
+    path = `__FILE__;
+    slashes = 0;
+    for (int k = path.len() - 1; k > 0; k--) begin
+      if (path[k] == "/") slashes++;
+      if (slashes == 2) return {path.substr(0, k), "tests/cases/"};
+    end
+    return "tests/cases/";
+  endfunction
+
   task automatic run_case(input string name);
     string base;
     real length_ns;
-    base = {"tests/cases/", name};
+    base = {case_folder(), name};
     load_stim({base, ".stim.hex"});
     load_bus({base, ".bus.hex"});
     load_exp({base, ".exp.hex"});
@@ -1570,7 +1607,8 @@
       fail($sformatf("%s: %0d core resets in the bus file against %0d separators", name, resets_core(), group_first.size() - 1));
     length_ns = real'(stim_count) * SAMPLE_CYCLES * period_ns;
     deadline = $realtime + 1.5 * length_ns + real'(bus_ops.size()) * 4000.0 + 2.0e6;
-    $display("case %s: %0d samples, %0d bus operations, %0d soft symbols expected", name, stim_count, bus_ops.size(), expected_total);
+    $display("case %s: %0d samples, %0d bus operations, %0d soft symbols expected, from %s", name, stim_count,
+             bus_ops.size(), expected_total, base);
 
     check_reset_state("state after reset");
     if (name == "limits" || name == "reconfig") register_rules();
@@ -1908,6 +1946,373 @@
       fail("the sweep did not see every outcome (OKAY, ERROR, cut)");
   endtask
 
+  // frame-slip run
+  localparam int FRAME_SAMPLES = 76800;
+  localparam int INDEX_BITS = 13;
+  localparam logic [31:0] STATUS_SEEN = 32'h0000_0001;
+  localparam logic [31:0] STATUS_SLIP = 32'h0000_0005;
+
+  string case_name = "";
+  int cases_run = 0;
+  string failed_cases[$];
+  int frame_start = 0;
+
+  // counted by the watcher that the second bench binds into the register block
+  bit slip_watch = 1'b0;
+  int slip_watchers = 0;
+  int slip_coincidences = 0;
+
+  typedef struct {
+    real offset;
+    real end_offset;
+    bit slip;
+    int same_cycle;
+  } sweep_t;
+
+  function automatic real slip_time(input int n);
+    return slip_t0 + real'(n) * real'(SAMPLE_CYCLES) * period_ns;
+  endfunction
+
+  task automatic case_begin(input string name);
+    case_name = name;
+    case_failures = failures;
+    cases_run++;
+  endtask
+
+  task automatic case_end();
+    bit passed;
+    passed = failures == case_failures;
+    if (passed) begin
+      $display("CASE %s PASS", case_name);
+    end else begin
+      $display("CASE %s FAIL (%0d failures)", case_name, failures - case_failures);
+      failed_cases.push_back(case_name);
+    end
+  endtask
+
+  task automatic mark_at(input int n);
+    if (n <= slip_sent || (slip_marks.size() != 0 && n <= slip_marks[slip_marks.size() - 1]))
+      fail($sformatf("%s: bench planned a frame mark at sample %0d out of order", case_name, n));
+    else
+      slip_marks.push_back(n);
+  endtask
+
+  // the mark on sample n has been captured and its set, if any, has acted
+  task automatic settle(input int n);
+    wait_until(slip_time(n) + 3.0 * period_ns);
+  endtask
+
+  task automatic expect_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
+    expect_read(A_STATUS, expected, mask, {case_name, ": ", what});
+  endtask
+
+  task automatic slip_now();
+    int n;
+    n = slip_sent + 8;
+    mark_at(n);
+    settle(n);
+    frame_start = n;
+  endtask
+
+  task automatic reset_alone(input int kind);
+    real t;
+    bus_idle_wait();
+    t = clear_of_edges($realtime + 20.0 * HCLK_NS, RESET_NS);
+    schedule_reset(kind, t, RESET_NS);
+    if ((kind & KIND_CORE) != 0) core_reset_shadow();
+    wait_until(t + RESET_NS + real'(WINDOW_EDGES + 4) * HCLK_NS);
+  endtask
+
+  // The clear's core cycle is not seen at the ports, so the write is stepped by half a core cycle against the mark.
+  // The bit must read 1 where the write ended before the set, 0 where it began after it, and change once between.
+  // Where the watcher is bound, a point whose set and clear fall in one cycle must read 1.
+  task automatic set_clear_sweep();
+    sweep_t points[$];
+    sweep_t point;
+    real length;
+    real set_edge;
+    real target;
+    real candidate;
+    real error;
+    real best_edge;
+    real best_error;
+    int best;
+    int id;
+    int changes;
+    int same_cycle_points;
+    int refused;
+    logic [31:0] data;
+
+    length = 0.0;
+    refused = 0;
+    for (int k = 0; k < 4; k++) begin
+      id = bus_issue(A_STATUS, 1'b1, 32'(rng_next()));
+      bus_wait(id);
+      if (outcome[id].err) refused++;
+      if (outcome[id].end_t - outcome[id].addr_t > length) length = outcome[id].end_t - outcome[id].addr_t;
+    end
+
+    // the sample and hclk edge nearest each planned offset
+    set_edge = 1.5 * period_ns;
+    target = set_edge - length - 2.0 * HCLK_NS;
+    while (target < set_edge + 2.0 * HCLK_NS) begin
+      bus_idle_wait();
+      best = 0;
+      best_edge = 0.0;
+      best_error = 1.0e9;
+      for (int n = slip_sent + 10; n < slip_sent + 110; n++) begin
+        candidate = next_hclk_edge(slip_time(n) + target);
+        error = candidate - slip_time(n) - target;
+        if (error < best_error) begin
+          best = n;
+          best_edge = candidate;
+          best_error = error;
+        end
+      end
+      mark_at(best);
+      slip_coincidences = 0;
+      id = bus_issue(A_STATUS, 1'b1, 32'(rng_next()), 3'd2, 2'b10, 1'b1, best_edge);
+      bus_wait(id);
+      settle(best);
+      read_ok(A_STATUS, data, case_name);
+      if (outcome[id].err) refused++;
+      point.offset = outcome[id].addr_t - slip_time(best);
+      point.end_offset = outcome[id].end_t - slip_time(best);
+      point.slip = data[2];
+      point.same_cycle = slip_coincidences;
+      points.push_back(point);
+      target += period_ns / 2.0;
+    end
+
+    if (refused != 0) fail($sformatf("%s: %0d of %0d STATUS writes got ERROR", case_name, refused, points.size() + 4));
+
+    // in order of offset
+    for (int i = 1; i < points.size(); i++)
+      for (int k = i; k > 0 && points[k].offset < points[k - 1].offset; k--) begin
+        point = points[k];
+        points[k] = points[k - 1];
+        points[k - 1] = point;
+      end
+
+    changes = 0;
+    same_cycle_points = 0;
+    foreach (points[k]) begin
+      if (points[k].end_offset <= set_edge && !points[k].slip)
+        fail($sformatf("%s: write ended at %0.2f ns from the mark, before its set, and frame_slip reads 0",
+                       case_name, points[k].end_offset));
+      if (points[k].offset >= set_edge && points[k].slip)
+        fail($sformatf("%s: write began at %0.2f ns from the mark, after its set, and frame_slip reads 1",
+                       case_name, points[k].offset));
+      if (k > 0 && points[k].slip != points[k - 1].slip) begin
+        changes++;
+        if (points[k].slip)
+          fail($sformatf("%s: frame_slip reads 1 with the write at %0.2f ns, after 0 at %0.2f ns",
+                         case_name, points[k].offset, points[k - 1].offset));
+        else
+          $display("%s: frame_slip reads 1 with the write's address phase at %0.2f ns from the mark, 0 from %0.2f ns",
+                   case_name, points[k - 1].offset, points[k].offset);
+      end
+      if (points[k].same_cycle != 0) begin
+        same_cycle_points++;
+        if (!points[k].slip)
+          fail($sformatf("%s: set and clear in one cycle, write at %0.2f ns, left frame_slip at 0",
+                         case_name, points[k].offset));
+      end
+    end
+    $display("%s: %0d points from %0.2f to %0.2f ns, STATUS writes of %0.0f ns", case_name, points.size(),
+             points[0].offset, points[points.size() - 1].offset, length);
+    if (changes != 1)
+      fail($sformatf("%s: frame_slip changed %0d times over the sweep, expected once", case_name, changes));
+
+    // the watcher can be bound only where the register block is kept, as are the clock gate wrappers
+    if (slip_watch) begin
+      if (slip_watchers == 0 && gate_wrappers > 0)
+        fail($sformatf("%s: no watcher on the register block of a design that keeps its clock gate modules", case_name));
+      else if (slip_watchers == 0)
+        $display("%s: no register block to watch, the same-cycle point is not identified", case_name);
+      else if (same_cycle_points == 0)
+        fail($sformatf("%s: no point had its set and clear in one cycle", case_name));
+      else
+        $display("%s: %0d points with set and clear in one cycle", case_name, same_cycle_points);
+    end
+  endtask
+
+  // the host clears as soon as it reads 1, then restarts its fingers, and a slip meanwhile must stay seen
+  task automatic recovery_case();
+    logic [31:0] data;
+    logic [31:0] enable;
+    int second;
+    int polls;
+    enable = 32'h0000_000F;
+    for (int n = 0; n < 4; n++)
+      for (int h = 0; h < 2; h++) begin
+        sh_cfg[2 * n + h] = random_cfg_word(h);
+        expect_write(cfg_reg(n, h), sh_cfg[2 * n + h], 1'b0, {case_name, ": configuration"});
+      end
+    expect_write(enable_reg(0), enable, 1'b0, {case_name, ": enable"});
+    slip_now();
+
+    read_ok(A_STATUS, data, case_name);
+    if (!data[2]) fail($sformatf("%s: STATUS %08h after the first slip, frame_slip low", case_name, data));
+    expect_write(A_STATUS, data, 1'b0, {case_name, ": clear"});
+    expect_status(32'h0, 32'h0000_0004, "STATUS after the clear");
+    expect_write(enable_reg(0), 32'h0, 1'b0, {case_name, ": disable"});
+    second = slip_sent + 4;
+    mark_at(second);
+
+    // drain, rewrite and enable again
+    polls = 0;
+    do begin
+      read_ok(busy_reg(0), data, case_name);
+      polls++;
+    end while ((data & enable) != 0 && polls < 200);
+    if ((data & enable) != 0) fail($sformatf("%s: fingers still busy after %0d polls", case_name, polls));
+    settle(second);
+    for (int n = 0; n < 4; n++)
+      for (int h = 0; h < 2; h++) begin
+        sh_cfg[2 * n + h] = random_cfg_word(h);
+        expect_write(cfg_reg(n, h), sh_cfg[2 * n + h], 1'b0, {case_name, ": configuration"});
+      end
+    expect_write(enable_reg(0), enable, 1'b0, {case_name, ": enable again"});
+    expect_status(STATUS_SLIP, 32'hFFFF_FFFD, "STATUS after the recovery");
+  endtask
+
+  task automatic run_frame_slip();
+    logic [31:0] clears[3];
+    int first;
+    int slip;
+    int boundary;
+    int n;
+    int id;
+
+    keep_going = 1'b1;
+    deadline = $realtime + 1.5 * real'(FRAME_SAMPLES + 20000) * real'(SAMPLE_CYCLES) * period_ns;
+
+    case_begin("id_revision");
+    expect_read(A_ID, ID_BASE + 32'(lanes), 32'hFFFF_FFFF, case_name);
+    case_end();
+
+    @(negedge clk_core);
+    slip_on = 1'b1;
+    while (slip_sent == 0) @(negedge clk_core);
+
+    // the first mark after the power-on reset, and one 5,000 samples later
+    case_begin("slip_at_5000");
+    first = 200;
+    slip = first + 5000;
+    mark_at(first);
+    mark_at(slip);
+    settle(first);
+    expect_status(STATUS_SEEN, 32'hFFFF_FFFF, "STATUS after the first mark");
+    wait_until(slip_time(slip - 20));
+    expect_status(STATUS_SEEN, 32'hFFFF_FFFF, "STATUS before the mark at sample 5,000");
+    settle(slip);
+    expect_status(STATUS_SLIP, 32'hFFFF_FFFF, "STATUS after the mark at sample 5,000");
+    case_end();
+    frame_start = slip;
+
+    // bus cases within the frame that the boundary mark ends
+    case_begin("bus_reset_keeps");
+    reset_alone(KIND_BUS);
+    expect_status(STATUS_SLIP, 32'hFFFF_FFFF, "STATUS after hresetn alone");
+    case_end();
+
+    case_begin("unaligned_status_write");
+    for (int k = 1; k < 4; k++) expect_write(A_STATUS | 12'(k), 32'hFFFF_FFFF, 1'b1, case_name);
+    for (int size = 0; size < 2; size++) begin
+      id = bus_issue(A_STATUS, 1'b1, 32'hFFFF_FFFF, 3'(size));
+      bus_wait(id);
+      if (!outcome[id].err) fail($sformatf("%s: STATUS write of hsize %0d got OKAY", case_name, size));
+    end
+    expect_status(STATUS_SLIP, 32'hFFFF_FFFF, "STATUS after refused writes");
+    case_end();
+
+    case_begin("status_write_okay");
+    expect_write(A_STATUS, 32'hFFFF_FFFF, 1'b0, case_name);
+    expect_write(A_STATUS, 32'h0, 1'b0, case_name);
+    expect_write(A_STATUS, 32'(rng_next()), 1'b0, case_name);
+    case_end();
+
+    case_begin("mark_without_valid");
+    expect_status(STATUS_SEEN, 32'hFFFF_FFFF, "STATUS before ant_frame without ant_valid");
+    frame_between = 1'b1;
+    wait_until(slip_time(slip_sent + 64));
+    frame_between = 1'b0;
+    wait_until($realtime + 3.0 * period_ns);
+    expect_status(STATUS_SEEN, 32'hFFFF_FFFF, "STATUS after 64 samples with ant_frame high between them");
+    case_end();
+
+    case_begin("mark_on_boundary");
+    boundary = frame_start + FRAME_SAMPLES;
+    mark_at(boundary);
+    wait_until(slip_time(boundary - 20));
+    expect_status(STATUS_SEEN, 32'hFFFF_FFFF, "STATUS before the mark on the frame boundary");
+    settle(boundary);
+    expect_status(STATUS_SEEN, 32'hFFFF_FFFF, "STATUS after the mark on the frame boundary");
+    case_end();
+    frame_start = boundary;
+
+    case_begin("status_write_clears");
+    clears = '{32'hFFFF_FFFF, 32'h0, 32'(rng_next())};
+    foreach (clears[k]) begin
+      slip_now();
+      expect_status(STATUS_SLIP, 32'hFFFF_FFFF, "STATUS after a mark off the boundary");
+      expect_write(A_STATUS, clears[k], 1'b0, case_name);
+      expect_status(STATUS_SEEN, 32'hFFFF_FFFF, $sformatf("STATUS after writing %08h to it", clears[k]));
+    end
+    case_end();
+
+    case_begin("set_with_clear");
+    set_clear_sweep();
+    case_end();
+
+    case_begin("core_reset_clears");
+    slip_now();
+    expect_status(STATUS_SLIP, 32'hFFFF_FFFF, "STATUS before the core reset");
+    reset_alone(KIND_CORE);
+    expect_status(32'h0, 32'hFFFF_FFFF, "STATUS after rst_core_n alone");
+    case_end();
+
+    case_begin("first_mark");
+    n = slip_sent + 100;
+    mark_at(n);
+    settle(n);
+    expect_status(STATUS_SEEN, 32'hFFFF_FFFF, "STATUS after the first mark since the core reset");
+    case_end();
+
+    // the first mark after a core reset sets nothing, so the second alone can set the bit
+    case_begin("marks_back_to_back");
+    reset_alone(KIND_CORE);
+    n = slip_sent + 100;
+    mark_at(n);
+    mark_at(n + 1);
+    settle(n + 1);
+    expect_status(STATUS_SLIP, 32'hFFFF_FFFF, "STATUS after marks in two consecutive samples");
+    case_end();
+
+    // the second mark of each pair finds one index bit set, up to bit 12, since each higher bit costs most of a frame
+    case_begin("mark_index_bits");
+    for (int b = 1; b < INDEX_BITS; b++) begin
+      reset_alone(KIND_CORE);
+      n = slip_sent + 100;
+      mark_at(n);
+      mark_at(n + (1 << b));
+      settle(n + (1 << b));
+      expect_status(STATUS_SLIP, 32'hFFFF_FFFF, $sformatf("STATUS after marks %0d samples apart", 1 << b));
+    end
+    case_end();
+
+    case_begin("slip_during_recovery");
+    recovery_case();
+    case_end();
+
+    slip_on = 1'b0;
+    ant_valid = 1'b0;
+    ant_frame = 1'b0;
+    $display("frame_slip: %0d cases, %0d failed", cases_run, failed_cases.size());
+    foreach (failed_cases[k]) $display("frame_slip: case %s failed", failed_cases[k]);
+  endtask
+
   // main
   initial begin
     real release_core;
@@ -1915,6 +2320,7 @@
     if (!$value$plusargs("test=%s", test_name)) test_name = "";
     keep_going = $test$plusargs("keep_going");
     gate_watch = $test$plusargs("gate_watch");
+    slip_watch = $test$plusargs("slip_watch");
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.68;
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 32'h5EED_0001;
@@ -1976,8 +2382,11 @@
     // one call site for run_case: the simulator inlines each call, and a second one doubled the bench's code
     case (test_name)
       "workload", "newfinger", "backpressure", "reconfig", "zeroweak",
-      "reset_core", "reset_bus", "reset_both":
+      "reset_core", "reset_both":
         case_names = '{test_name};
+      // one run for both bus-reset cases, so that the frame-slip run fits the sign-off's twelve runs
+      "reset_bus":
+        case_names = '{"reset_bus", "reset_both"};
       "limits":
         case_names = '{"limits", "longrun"};
       "allfingers":
@@ -1986,6 +2395,8 @@
         case_names = '{"idle", "restart"};
       "reset_sweep":
         run_sweep();
+      "frame_slip":
+        run_frame_slip();
       default:
         fail($sformatf("unknown test '%s'", test_name));
     endcase
--- /dev/null
+++ tb/frame_slip_watch.sv
@@ -0,0 +1,15 @@
+// Bound into the register block, which only the RTL and the synthesized netlist keep, to find the cycles in which
+// a frame mark sets frame_slip while a STATUS write clears it.
+module frame_slip_watch (
+  input wire clk,
+  input wire set,
+  input wire clear
+);
+  initial baobab_rake_tb.slip_watchers++;
+
+  always @(posedge clk) begin
+    if (set === 1'b1 && clear === 1'b1) baobab_rake_tb.slip_coincidences++;
+  end
+endmodule
+
+bind rake_regs frame_slip_watch u_slip_watch (.clk(clk), .set(frame_slip_set), .clear(write_status));
