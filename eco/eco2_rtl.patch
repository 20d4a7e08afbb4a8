ECO 2, RTL: a slice's last candidate credit kept for a request's first candidate, and the ID of revision B

--- a/rtl/top/ffm_ahb_regs.sv
+++ b/rtl/top/ffm_ahb_regs.sv
@@ -32,7 +32,7 @@
   localparam logic [9:0]  WORD_RESULTS = 10'h006;
   localparam logic [9:0]  WORD_DROPPED = 10'h007;
 
-  localparam logic [31:0] IDENTITY      = 32'h4646_4D01;
+  localparam logic [31:0] IDENTITY      = 32'h4646_4D02;
   localparam logic [31:0] CONFIGURATION = {12'd0, 4'd2, 8'd14, 4'd4, LANES};
   localparam logic [1:0]  CONTROL_RESET = 2'b01;
 
--- a/rtl/top/ffm_dispatcher.sv
+++ b/rtl/top/ffm_dispatcher.sv
@@ -1,10 +1,12 @@
 // Dispatcher: reads committed groups from the landing buffer and drives the slice bus.
 // A group starts only with credits for it: a request needs a request credit in
 // every slice and goes to all four, a candidate goes to the next slice in
-// round-robin order that has a candidate credit. Whether the next group can
-// start is worked out a cycle ahead, so the first beat of a group follows the
-// last beat of the one before without a gap. Read data is captured straight
-// into the bus register two cycles after the read command.
+// round-robin order that has a candidate credit to spare. Every slice keeps its
+// last candidate credit for a request's first candidate, the candidate group
+// that follows its request group directly. Whether the next group can start is
+// worked out a cycle ahead, so the first beat of a group follows the last beat
+// of the one before without a gap. Read data is captured straight into the bus
+// register two cycles after the read command.
 
 module ffm_dispatcher (
   input  logic         clk,
@@ -43,6 +45,7 @@
 
   // Next group to start, worked out a cycle ahead
   logic [4:0] start_group;
+  logic       last_request;
   logic       next_kind;
   logic       next_committed;
   logic       request_ok;
@@ -94,10 +97,11 @@
   assign next_kind      = group_kinds[start_group[3:0]];
   assign next_committed = start_group != commit_group;
 
+  // A first candidate may take a slice's last candidate credit, any other candidate needs two.
   always_comb begin
     request_ok = 1'b1;
     for (int s = 0; s < 4; s++) begin
-      candidate_has[s] = candidate_credit[s] != 4'd0;
+      candidate_has[s] = last_request ? candidate_credit[s] != 4'd0 : candidate_credit[s] > 4'd1;
       request_ok       = request_ok & (request_credit[s] != 2'd0);
     end
   end
@@ -204,6 +208,15 @@
       targets <= start_targets;
   end
 
+  // Kind of the group chosen last, written as it is chosen, so that the look-ahead for the
+  // next group always sees it
+  always_ff @(posedge clk) begin
+    if (reset)
+      last_request <= 1'b0;
+    else if (start)
+      last_request <= !start_kind;
+  end
+
   always_ff @(posedge clk) begin
     if (reset)
       round_robin <= 2'd0;
