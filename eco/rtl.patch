--- rtl/baobab_rake.v
+++ rtl/baobab_rake.v
@@ -67,6 +67,7 @@
     wire        seg_start;
     wire [10:0] seg_index;
     wire        frame_seen;
+    wire        frame_slip_set;
 
     rake_sample_writer #(
         .LANES (LANES)
@@ -81,7 +82,8 @@
         .buf_wdata  (buf_wdata),
         .seg_start  (seg_start),
         .seg_index  (seg_index),
-        .frame_seen (frame_seen)
+        .frame_seen (frame_seen),
+        .frame_slip_set (frame_slip_set)
     );
 
     // finger control
@@ -584,6 +586,7 @@
         .ft_rdata         (bus_ft_rdata),
         .seg_start        (seg_start),
         .frame_seen       (frame_seen),
+        .frame_slip_set   (frame_slip_set),
         .act_set          (act_set),
         .act_clr          (act_clr),
         .act_finger       (act_finger),
--- rtl/rake_regs.v
+++ rtl/rake_regs.v
@@ -24,6 +24,7 @@
 
     input  wire                  seg_start,
     input  wire                  frame_seen,
+    input  wire                  frame_slip_set,
     input  wire [LANES-1:0]      act_set,
     input  wire [LANES-1:0]      act_clr,
     input  wire [LANES*7-1:0]    act_finger,
@@ -44,7 +45,8 @@
 );
 
     localparam NF = 24 * LANES;
-    localparam [31:0] ID_VALUE = 32'hBA0B_0000 + LANES;
+    // bits [11:8] are the metal revision: 1 on revision 1.3
+    localparam [31:0] ID_VALUE = 32'hBA0B_0100 + LANES;
 
     localparam [1:0] P_IDLE    = 2'd0;
     localparam [1:0] P_FT_REQ  = 2'd1;
@@ -132,6 +134,9 @@
     assign hit_busy = ~is_table & (word[8:2] == 7'd3);
     assign hit_valid = ~is_table & (word[8:2] == 7'd4);
 
+    // sticky frame-slip status (revision 1.3)
+    reg frame_slip_q;
+
     // register read data
     reg [31:0] reg_rdata;
 
@@ -140,7 +145,7 @@
         case (1'b1)
             hit_id:        reg_rdata = ID_VALUE;
             hit_ctrl:      reg_rdata = {11'd0, out_shift_q, 13'd0, forget_q};
-            hit_status:    reg_rdata = {30'd0, |busy_w, frame_seen};
+            hit_status:    reg_rdata = {29'd0, frame_slip_q, |busy_w, frame_seen};
             hit_invalid:   reg_rdata = {16'd0, invalid_count_q};
             hit_drop:      reg_rdata = {16'd0, drop_count_q};
             hit_zero_norm: reg_rdata = {16'd0, zero_norm_count_q};
@@ -161,7 +166,7 @@
     wire reg_bad;
 
     assign reg_mapped = hit_id | hit_ctrl | hit_status | hit_invalid | hit_drop | hit_zero_norm | hit_enable | hit_busy | hit_valid;
-    assign reg_writable = hit_ctrl | hit_invalid | hit_drop | hit_zero_norm | hit_enable;
+    assign reg_writable = hit_ctrl | hit_status | hit_invalid | hit_drop | hit_zero_norm | hit_enable;
     assign reg_bad = ~aligned | ~reg_mapped | (bus_write & ~reg_writable);
 
     assign finger_locked = en_req_wide[finger] | busy_wide[finger];
@@ -305,6 +310,22 @@
         end
     end
 
+    // STATUS bit 2: set by a frame mark off the frame boundary, cleared by a write of any value to STATUS; a set
+    // and a clear in the same cycle leave it set
+    wire write_status;
+
+    assign write_status = reg_write & hit_status;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            frame_slip_q <= 1'b0;
+        end else if (frame_slip_set) begin
+            frame_slip_q <= 1'b1;
+        end else if (write_status) begin
+            frame_slip_q <= 1'b0;
+        end
+    end
+
     assign forget_shift = (forget_q == 3'd0) ? 3'd1 : forget_q;
     assign out_shift = out_shift_q;
 
--- rtl/rake_sample_writer.v
+++ rtl/rake_sample_writer.v
@@ -11,7 +11,8 @@
     output wire [63:0] buf_wdata,
     output reg         seg_start,
     output wire [10:0] seg_index,
-    output reg         frame_seen
+    output reg         frame_seen,
+    output wire        frame_slip_set
 );
 
     // port registers
@@ -71,6 +72,10 @@
         end
     end
 
+    // a frame mark off the frame boundary, once the block has started: the index would not have returned to 0
+    // by itself (revision 1.3)
+    assign frame_slip_set = valid_q & frame_q & frame_seen & (next_index != 17'd0);
+
     // chip buffer write
     assign buf_we = valid_q;
     assign buf_addr = write_index[8:0];
