ECO 1, RTL: absent flags of the two request slots, the register of tag bit 4, and lane valid cleared at issue

--- a/rtl/slice/ffm_pair_scheduler.sv
+++ b/rtl/slice/ffm_pair_scheduler.sv
@@ -4,7 +4,9 @@
 // steps from the generated schedule, one step in every cycle that carries no beat. A step reads
 // each field's bank once, at the slot of the partner field: the candidate's own slot for an ad
 // field and its request's slot for a request field. The next group is taken in the cycle of the
-// last step, so groups follow back to back.
+// last step, so groups follow back to back. Each request slot keeps an absent flag per request
+// field, and a lane whose pair holds an absent field of the step's request slot issues without
+// its valid bit, while its first and last marks go out as usual.
 
 module ffm_pair_scheduler
   import ffm_schedule_pkg::*;
@@ -17,6 +19,10 @@
   input  logic                   group_ready,
   input  logic [4:0]             group_entry,
   output logic                   group_take,
+  input  logic                   flag_write,
+  input  logic                   flag_slot,
+  input  logic [2:0]             flag_field,
+  input  logic                   flag_absent,
   output logic [15:0]            bank_read,
   output logic [15:0][7:0]       bank_address,
   output logic [LANES-1:0]       lane_valid,
@@ -69,6 +75,26 @@
     end
   end
 
+  // Absent flags of the two request slots. A request beat writes its field's flag with the
+  // beat's bank write, and every request writes all eight flags of its slot before its first
+  // step, so the flags need no reset.
+  logic [1:0][7:0] absent_q;
+
+  always_ff @(posedge clk) begin
+    for (int slot = 0; slot < 2; slot++) begin
+      for (int field = 0; field < 8; field++) begin
+        if (flag_write && flag_slot == 1'(slot) && flag_field == 3'(field)) begin
+          absent_q[slot][field] <= flag_absent;
+        end
+      end
+    end
+  end
+
+  // flags of the request slot that this step reads
+  logic [7:0] step_absent;
+
+  assign step_absent = absent_q[request_q];
+
   // schedule table
   bank_step_t banks;
 
@@ -82,6 +108,8 @@
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     lane_pair_t pair;
+    logic       absent_a;
+    logic       absent_b;
 
     always_comb begin
       if (candidate_q) begin
@@ -91,7 +119,10 @@
       end
     end
 
-    assign lane_valid[lane] = issue & pair.valid;
+    // request fields are 0 to 7
+    assign absent_a = ~pair.field_a[3] & step_absent[pair.field_a[2:0]];
+    assign absent_b = ~pair.field_b[3] & step_absent[pair.field_b[2:0]];
+    assign lane_valid[lane] = issue & pair.valid & ~absent_a & ~absent_b;
     assign lane_field_a[lane] = pair.field_a;
     assign lane_field_b[lane] = pair.field_b;
   end
--- a/rtl/slice/ffm_slice.sv
+++ b/rtl/slice/ffm_slice.sv
@@ -73,14 +73,16 @@
 
   // tag: [3:0] field, [4] absent, [7:5] reserved, [31:8] id
   logic [3:0]  beat_field;
+  logic        beat_absent;
   logic [23:0] beat_id;
   logic        unused_inputs;
 
   assign beat_field = beat_q[483:480];
+  assign beat_absent = beat_q[484];
   assign beat_id = beat_q[511:488];
 
-  // the absent and reserved bits, and the scan inputs until the chains are stitched
-  assign unused_inputs = ^{beat_q[487:484], scan_in};
+  // the reserved bits, and the scan inputs until the chains are stitched
+  assign unused_inputs = ^{beat_q[487:485], scan_in};
 
   // slots
   logic [3:0]  write_slot;
@@ -135,7 +137,8 @@
     .retire_take  (retire_take)
   );
 
-  // pair scheduler
+  // pair scheduler and the absent flags
+  logic                   request_beat;
   logic [15:0]            bank_read;
   logic [15:0][7:0]       bank_address;
   logic [LANES-1:0]       lane_valid;
@@ -144,6 +147,8 @@
   logic [LANES-1:0][3:0]  lane_field_a;
   logic [LANES-1:0][3:0]  lane_field_b;
 
+  assign request_beat = beat_valid_q & ~beat_field[3];
+
   ffm_pair_scheduler #(
     .LANES (LANES)
   ) u_scheduler (
@@ -153,6 +158,10 @@
     .group_ready  (issue_ready),
     .group_entry  (issue_entry),
     .group_take   (issue_take),
+    .flag_write   (request_beat),
+    .flag_slot    (write_slot[0]),
+    .flag_field   (beat_field[2:0]),
+    .flag_absent  (beat_absent),
     .bank_read    (bank_read),
     .bank_address (bank_address),
     .lane_valid   (lane_valid),
