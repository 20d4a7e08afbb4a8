--- a/designs/ffm_top.json
+++ b/designs/ffm_top.json
@@ -19,7 +19,8 @@
   "bench": {"top": "ffm_top_tb", "files": ["tb/ffm_top_tb_pkg.sv", "tb/ffm_top_tb.sv"], "inc": [], "data": ["tests/cases"],
             "seconds": 40, "timescale": "1ps/1ps",
             "plusargs": ["+test=workload", "+test=stalls", "+test=malformed", "+test=ahb", "+test=reset_core",
-                         "+test=reset_fabric", "+test=reset_both", "+test=requests"]},
+                         "+test=reset_fabric", "+test=reset_both", "+test=requests", "+test=eco1_absent",
+                         "+test=eco2_first_candidate", "+test=eco2_reserve_example"]},
   "spec": "doc/interface.rst",
   "model": "model/ffm_model.py",
   "macros": ["fakeram7_256x32", "fakeram7_64x256", "ffm_slice"],
--- a/tb/ffm_top_tb_pkg.sv
+++ b/tb/ffm_top_tb_pkg.sv
@@ -14,7 +14,7 @@
   localparam logic [11:0] ADDR_RESULTS = 12'h018;
   localparam logic [11:0] ADDR_DROPPED = 12'h01C;
 
-  localparam logic [31:0] ID_VALUE      = 32'h4646_4D01;
+  localparam logic [31:0] ID_VALUE      = 32'h4646_4D02;
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
   localparam logic [31:0] STATUS_IDLE   = 32'h0000_0001;
 
@@ -108,8 +108,17 @@
     return sum;
   endfunction
 
-  // Request beats indexed by field, candidate beats by field - 8
-  function automatic logic [31:0] score(beat_t request[8], beat_t candidate[8]);
+  // Tag bit 4 of each request beat: the fields that revision B leaves out
+  function automatic logic [7:0] absent_fields(beat_t request[8]);
+    logic [7:0] absent;
+    for (int f = 0; f < 8; f++)
+      absent[f] = request[f][484];
+    return absent;
+  endfunction
+
+  // Request beats indexed by field, candidate beats by field - 8; pairs with an
+  // absent request field add nothing
+  function automatic logic [31:0] score_without(beat_t request[8], beat_t candidate[8], logic [7:0] absent);
     beat_t fields[16];
     int    total;
     for (int f = 0; f < 8; f++) begin
@@ -119,8 +128,18 @@
     total = 0;
     for (int i = 0; i < 16; i++)
       for (int j = i + 1; j < 16; j++)
-        total += dot(partner_vector(fields[i], i, j), partner_vector(fields[j], j, i));
+        if (!(i < 8 && absent[i]) && !(j < 8 && absent[j]))
+          total += dot(partner_vector(fields[i], i, j), partner_vector(fields[j], j, i));
     return total;
   endfunction
 
+  function automatic logic [31:0] score(beat_t request[8], beat_t candidate[8]);
+    return score_without(request, candidate, absent_fields(request));
+  endfunction
+
+  // revision A's score, over all 120 pairs
+  function automatic logic [31:0] score_all_pairs(beat_t request[8], beat_t candidate[8]);
+    return score_without(request, candidate, 8'h00);
+  endfunction
+
 endpackage
--- a/tb/ffm_top_tb.sv
+++ b/tb/ffm_top_tb.sv
@@ -163,6 +163,120 @@
   int unsigned    groups_accepted;
   int unsigned    groups_dropped [5];
   int unsigned    results_checked;
+  bit             all_pairs;
+
+  // Dispatcher at rest, with the reserve of revision B: committed groups go in
+  // order, and a candidate goes to the first slice from the pointer with two
+  // credits, or with one if the group sent before it was a request
+  bit          dispatch_waiting [$];
+  int          dispatch_credits [4];
+  int          dispatch_held [4][$];
+  int          dispatch_order [$];
+  int          dispatch_pointer;
+  bit          dispatch_after_request;
+  int          dispatch_rounds [$];
+  int          dispatch_groups_sent;
+  int          dispatch_candidates_sent;
+  int          dispatch_first_slices [$];
+  int          dispatch_taken;
+  int unsigned beats_since_reset;
+  int unsigned delivered_since_reset;
+
+  function automatic void reset_dispatch();
+    dispatch_waiting.delete();
+    dispatch_order.delete();
+    dispatch_first_slices.delete();
+    for (int s = 0; s < 4; s++) begin
+      dispatch_credits[s] = 14;
+      dispatch_held[s].delete();
+    end
+    dispatch_pointer         = 0;
+    dispatch_after_request   = 1'b0;
+    dispatch_groups_sent     = 0;
+    dispatch_candidates_sent = 0;
+    dispatch_taken           = 0;
+    beats_since_reset        = 0;
+    delivered_since_reset    = 0;
+  endfunction
+
+  // a request slot frees once a later request is in and its own candidates have left
+  function automatic bit dispatch_free();
+    bit freed;
+    freed = 1'b0;
+    for (int s = 0; s < 4; s++)
+      while (dispatch_held[s].size() > 1 && dispatch_held[s][0] == 0) begin
+        void'(dispatch_held[s].pop_front());
+        freed = 1'b1;
+      end
+    return freed;
+  endfunction
+
+  function automatic bit dispatch_send();
+    int need;
+    if (dispatch_waiting.size() == 0)
+      return 1'b0;
+    if (!dispatch_waiting[0]) begin
+      for (int s = 0; s < 4; s++)
+        if (dispatch_held[s].size() >= 2)
+          return 1'b0;
+      for (int s = 0; s < 4; s++)
+        dispatch_held[s].push_back(0);
+      dispatch_after_request = 1'b1;
+    end else begin
+      need = dispatch_after_request ? 1 : 2;
+      for (int step = 0; step < 4; step++) begin
+        int s;
+        s = (dispatch_pointer + step) % 4;
+        if (dispatch_credits[s] >= need) begin
+          dispatch_credits[s]--;
+          dispatch_held[s][dispatch_held[s].size() - 1]++;
+          dispatch_order.push_back(s);
+          if (dispatch_after_request)
+            dispatch_first_slices.push_back(s);
+          dispatch_pointer         = (s + 1) % 4;
+          dispatch_after_request   = 1'b0;
+          dispatch_candidates_sent++;
+          void'(dispatch_waiting.pop_front());
+          dispatch_groups_sent++;
+          return 1'b1;
+        end
+      end
+      return 1'b0;
+    end
+    void'(dispatch_waiting.pop_front());
+    dispatch_groups_sent++;
+    return 1'b1;
+  endfunction
+
+  // Results leave their slices in order, so at rest the state depends only on how
+  // many have been taken. Groups go in rounds: those that the candidate credits
+  // allow at once, then those that wait for a request slot to be freed.
+  function automatic void dispatch_settle(int taken);
+    int s;
+    int sent;
+    bit moved;
+    dispatch_rounds.delete();
+    do begin
+      moved = 1'b0;
+      while (dispatch_taken < taken && dispatch_order.size() != 0) begin
+        s = dispatch_order.pop_front();
+        dispatch_credits[s]++;
+        for (int r = 0; r < dispatch_held[s].size(); r++)
+          if (dispatch_held[s][r] != 0) begin
+            dispatch_held[s][r]--;
+            break;
+          end
+        dispatch_taken++;
+        moved = 1'b1;
+      end
+      sent = 0;
+      while (dispatch_send())
+        sent++;
+      dispatch_rounds.push_back(sent);
+      if (sent != 0 || dispatch_free())
+        moved = 1'b1;
+    end while (moved);
+  endfunction
 
   function automatic void reset_model();
     group_open      = 1'b0;
@@ -174,6 +288,7 @@
     model_results   = 0;
     model_dropped   = 0;
     model_error     = 5'd0;
+    reset_dispatch();
   endfunction
 
   function automatic void clear_counts();
@@ -204,6 +319,7 @@
     id        = beat_id(beat);
     if (counting)
       model_beats++;
+    beats_since_reset++;
 
     // end of the open group
     if (group_open && (candidate != group_candidate || id != group_id))
@@ -229,10 +345,12 @@
         request_beats = group_beats;
         request_state = REQUEST_VALID;
         groups_accepted++;
+        dispatch_waiting.push_back(1'b0);
       end else if (request_state == REQUEST_VALID) begin
-        value = score(request_beats, group_beats);
+        value = all_pairs ? score_all_pairs(request_beats, group_beats) : score(request_beats, group_beats);
         expected_queue.push_back({8'h00, id, value});
         groups_accepted++;
+        dispatch_waiting.push_back(1'b1);
       end else if (request_state == REQUEST_NONE) begin
         drop_group(ERROR_ORPHAN_CANDIDATE);
       end else begin
@@ -256,6 +374,7 @@
       fail($sformatf("result %016h (id %06h, score %0d), expected %016h (id %06h, score %0d)",
                      data, data[55:32], $signed(data[31:0]), expected, expected[55:32], $signed(expected[31:0])));
     results_checked++;
+    delivered_since_reset++;
     if (counting && rst_n)
       model_results++;
   endfunction
@@ -271,6 +390,8 @@
   longint accepted_total;
   bit     source_flush;
   bit     source_garbage;
+  bit     log_accepts;
+  longint accept_cycles [$];
 
   // Throughput measurement
   bit     measure_on;
@@ -282,11 +403,13 @@
   longint last_result_cycle;
 
   // Result sink
-  typedef enum int {SINK_READY, SINK_RANDOM, SINK_STALL, SINK_PATTERN} sink_mode_t;
+  typedef enum int {SINK_READY, SINK_RANDOM, SINK_STALL, SINK_PATTERN, SINK_COUNT} sink_mode_t;
   sink_mode_t sink_mode;
   int         sink_percent;
   int         sink_period;
   int         sink_high;
+  int         release_left;
+  longint     release_cycle;
 
   // Reset and port monitors
   int     reset_low_cycles;
@@ -325,6 +448,8 @@
     // accepted beat
     if (accepted) begin
       accepted_total++;
+      if (log_accepts)
+        accept_cycles.push_back(cycle);
       if (rst_n && checks_on)
         frame_beat(in_data);
       if (measure_on) begin
@@ -340,6 +465,10 @@
     // delivered result
     if (checks_on && out_valid && out_ready) begin
       take_result(out_data);
+      if (release_left > 0) begin
+        release_left--;
+        release_cycle = cycle;
+      end
       if (first_result_cycle < 0)
         first_result_cycle = cycle;
       last_result_cycle = cycle;
@@ -377,6 +506,7 @@
       SINK_RANDOM:  out_ready <= sink_rng.chance(sink_percent);
       SINK_STALL:   out_ready <= 1'b0;
       SINK_PATTERN: out_ready <= (cycle % sink_period) < sink_high;
+      SINK_COUNT:   out_ready <= release_left > 0;
     endcase
   end
 
@@ -849,8 +979,9 @@
       fail("in_ready stays high with the result port stalled and the buffer full");
     ahb_read(ADDR_STATUS, status);
     $display("stalled: STATUS 0x%08h (buffer %0d beats, order FIFO %0d)", status, status[15:8], status[22:16]);
-    if (status[0] !== 1'b0 || status[22:16] != 7'd56 || status[15:8] < 8'd96 || status[15:8] > 8'd128)
-      fail($sformatf("STATUS 0x%08h while stalled: expected IDLE 0, 56 candidates in order, a nearly full buffer", status));
+    // the reserve stops candidates at 13 a slice, and c1 and c2 sit in the output buffer
+    if (status[0] !== 1'b0 || status[22:16] != 7'd52 || status[15:8] < 8'd96 || status[15:8] > 8'd128)
+      fail($sformatf("STATUS 0x%08h while stalled: expected IDLE 0, 52 candidates in order, a nearly full buffer", status));
     sink_mode    = SINK_RANDOM;
     sink_percent = 30;
     wait_drained(20_000, "long stall");
@@ -1033,7 +1164,7 @@
     wait_drained(3_000, "open group ended");
     check_registers("open group ended short");
 
-    run_case("malformed", 90, SINK_RANDOM, 60);
+    run_case("eco1_malformed", 90, SINK_RANDOM, 60);
   endtask
 
   // ahb
@@ -1654,6 +1785,307 @@
     check_registers("short requests back to back, timed");
   endtask
 
+  // Revision B: results taken one at a time, and the dispatcher checked at rest
+
+  // Results that the output buffer takes from the slices while out_ready is low
+  localparam int OUTPUT_BUFFER_RESULTS = 2;
+
+  task automatic release_results(int count);
+    release_left = count;
+    sink_mode    = SINK_COUNT;
+    while (release_left > 0)
+      @(negedge clk);
+  endtask
+
+  // STATUS once nothing moves, against the reference: ORDER, and BUFFER as the beats
+  // accepted since the core reset less those of the groups sent
+  task automatic check_dispatch_at_rest(string what, int rest_cycles, int order_expected = -1,
+                                        int sent_expected = -1);
+    logic [31:0] status;
+    int          buffered;
+    wait_clk(rest_cycles);
+    dispatch_settle(delivered_since_reset + OUTPUT_BUFFER_RESULTS);
+    buffered = beats_since_reset - 8 * dispatch_groups_sent;
+    settle_status();
+    ahb_read(ADDR_STATUS, status);
+    $display("%s: %0d groups and %0d candidates sent, credits %0d %0d %0d %0d; STATUS ORDER %0d BUFFER %0d, reference %0d %0d; in_ready %b after %0d beats",
+             what, dispatch_groups_sent, dispatch_candidates_sent, dispatch_credits[0], dispatch_credits[1],
+             dispatch_credits[2], dispatch_credits[3], status[22:16], status[15:8], dispatch_order.size(), buffered,
+             in_ready, beats_since_reset);
+    if (status[22:16] != 7'(dispatch_order.size()) || status[15:8] != 8'(buffered) || status[0] !== 1'b0)
+      fail($sformatf("%s: STATUS 0x%08h, the reference gives ORDER %0d and BUFFER %0d", what, status,
+                     dispatch_order.size(), buffered));
+    if (order_expected >= 0 && dispatch_order.size() != order_expected)
+      fail($sformatf("%s: the reference holds %0d candidates in the slices, the specification %0d", what,
+                     dispatch_order.size(), order_expected));
+    if (sent_expected >= 0 && dispatch_candidates_sent != sent_expected)
+      fail($sformatf("%s: the reference sent %0d candidates, the specification %0d", what,
+                     dispatch_candidates_sent, sent_expected));
+    if (source_queue.size() != 0 && in_ready !== 1'b0)
+      fail($sformatf("%s: in_ready is high at rest with beats still offered", what));
+  endtask
+
+  // The beats that a release lets through are taken by the source in runs that
+  // follow the dispatcher's bus: the groups of one round back to back, and the
+  // first round as many cycles after the release as in every other release
+  longint release_latency;
+
+  // The image needs a full buffer and a source with beats left; without, only the rest is checked.
+  task automatic release_and_check(string what, int rest_cycles = 120, bit image = 1'b1);
+    int index;
+    int beats;
+    accept_cycles.delete();
+    log_accepts = 1'b1;
+    release_results(1);
+    check_dispatch_at_rest(what, rest_cycles);
+    log_accepts = 1'b0;
+    if (!image)
+      return;
+    if (source_queue.size() == 0)
+      fail($sformatf("%s: bench: the source ran dry, so the taken beats do not follow the bus", what));
+    index = 0;
+    foreach (dispatch_rounds[r]) begin
+      beats = 8 * dispatch_rounds[r];
+      if (beats == 0)
+        continue;
+      if (index + beats > accept_cycles.size()) begin
+        fail($sformatf("%s: %0d beats taken after the release, the reference sends %0d groups", what,
+                       accept_cycles.size(), (index + beats) / 8));
+        return;
+      end
+      if (r == 0) begin
+        if (release_latency < 0)
+          release_latency = accept_cycles[index] - release_cycle;
+        else if (accept_cycles[index] - release_cycle != release_latency)
+          fail($sformatf("%s: the first beat freed by the release is taken %0d cycles after it, %0d in the releases before",
+                         what, accept_cycles[index] - release_cycle, release_latency));
+      end
+      for (int k = index + 1; k < index + beats; k++)
+        if (accept_cycles[k] != accept_cycles[k - 1] + 1) begin
+          fail($sformatf("%s: a gap of %0d cycles after beat %0d of the %0d that round %0d frees, so the dispatcher's groups were not back to back",
+                         what, accept_cycles[k] - accept_cycles[k - 1] - 1, k - index, beats, r));
+          break;
+        end
+      index += beats;
+    end
+    if (index != accept_cycles.size())
+      fail($sformatf("%s: %0d beats taken after the release, the reference frees %0d", what, accept_cycles.size(), index));
+  endtask
+
+  // Hand-worked state of the examples, beside the reference
+  task automatic expect_dispatch(string what, int groups, int candidates, int order, int first_slices [$]);
+    if (dispatch_groups_sent != groups || dispatch_candidates_sent != candidates || dispatch_order.size() != order
+        || dispatch_first_slices != first_slices)
+      fail($sformatf("%s: the reference sent %0d groups, %0d candidates, %0d held, first candidates in slices %p; the example means %0d, %0d, %0d, %p",
+                     what, dispatch_groups_sent, dispatch_candidates_sent, dispatch_order.size(), dispatch_first_slices,
+                     groups, candidates, order, first_slices));
+  endtask
+
+  // Request fields in absent set bit 4 and ad fields carry it at random (never
+  // with ad_noise off); the reserved bits are random on every beat
+  function automatic void push_absent_request(int candidates, logic [7:0] absent, bit ad_noise = 1'b1);
+    int first;
+    first = source_queue.size();
+    push_group(1'b0, fresh_id());
+    for (int n = first; n < source_queue.size(); n++)
+      source_queue[n][487:484] = {3'(stimulus_rng.next()), absent[beat_field(source_queue[n])]};
+    for (int c = 0; c < candidates; c++) begin
+      first = source_queue.size();
+      push_group(1'b1, fresh_id());
+      for (int n = first; n < source_queue.size(); n++)
+        source_queue[n][487:484] = {3'(stimulus_rng.next()), ad_noise & 1'(stimulus_rng.next())};
+    end
+  endfunction
+
+  // eco1_absent
+  task automatic test_eco1_absent();
+    logic [7:0] mask;
+    int unsigned checked;
+
+    valid_percent = 90;
+    sink_mode     = SINK_RANDOM;
+    sink_percent  = 70;
+    checked       = results_checked;
+
+    // each request field absent alone and all eight, twice, so in both request slots
+    for (int f = 0; f <= 8; f++) begin
+      mask = (f < 8) ? 8'(1 << f) : 8'hFF;
+      vector_style = (f % 2) ? STYLE_EXTREME : STYLE_RANDOM;
+      push_absent_request(3, mask);
+      push_absent_request(2, mask);
+    end
+    vector_style = STYLE_RANDOM;
+    wait_drained(8_000, "single absent fields");
+    check_registers("single absent fields");
+
+    // a later request with other flags in each slot, written while the other
+    // slot's candidates are scored, and again with the results held back
+    push_absent_request(20, 8'h01);
+    push_absent_request(0, 8'h80);
+    push_absent_request(1, 8'hFE);
+    push_absent_request(0, 8'h00);
+    push_absent_request(9, 8'h7F);
+    push_absent_request(2, 8'hFF);
+    push_absent_request(1, 8'h3C);
+    wait_drained(8_000, "slot reuse");
+    sink_mode = SINK_STALL;
+    push_absent_request(60, 8'hA5);
+    push_absent_request(3, 8'h5A);
+    push_absent_request(1, 8'hA5);
+    push_absent_request(2, 8'h00);
+    wait_clk(900);
+    sink_mode = SINK_RANDOM;
+    wait_drained(10_000, "slot reuse with results held");
+    check_registers("slot reuse");
+
+    // cases written by the reference model for revision B
+    run_case("eco1_absent", 90, SINK_RANDOM, 70);
+    run_case("eco1_slot_reuse", 100, SINK_RANDOM, 50, 400);
+
+    // tag bit 4 clear everywhere: revision A's scores over all 120 pairs
+    all_pairs = 1'b1;
+    run_case("basic", 80, SINK_RANDOM, 70);
+    valid_percent = 90;
+    sink_mode     = SINK_READY;
+    for (int r = 0; r < 5; r++)
+      push_absent_request(r * 2, 8'h00, 1'b0);
+    wait_drained(6_000, "bit 4 clear");
+    all_pairs = 1'b0;
+    check_registers("bit 4 clear");
+
+    $display("eco1_absent: %0d results checked", results_checked - checked);
+  endtask
+
+  // eco2_reserve_example
+  task automatic test_eco2_reserve_example();
+    int buffered;
+
+    // R1 with 58 candidates c1 to c58, then R2 with d1 to d8, out_ready held low
+    valid_percent = 100;
+    sink_mode     = SINK_STALL;
+    push_request(58);
+    push_request(8);
+    push_request(40);
+    check_dispatch_at_rest("R1 of 58 held", 900, 52, 54);
+    expect_dispatch("R1 of 58 held", 55, 54, 52, '{0});
+    if (dispatch_credits[0] != 1 || dispatch_credits[1] != 1 || dispatch_credits[2] != 1 || dispatch_credits[3] != 1)
+      fail($sformatf("R1 of 58 held: the reference leaves credits %p, the example 1, 1, 1, 1", dispatch_credits));
+    buffered = beats_since_reset - 8 * dispatch_groups_sent;
+    $display("R1 of 58 held: %0d beats accepted before in_ready stayed low, R1 and 54 candidates sent and %0d beats buffered; revision A sends R1, 58 candidates and R2, 40 beats more",
+             beats_since_reset, buffered);
+    if (beats_since_reset != 440 + buffered)
+      fail($sformatf("%0d beats accepted with %0d buffered, expected 440 sent", beats_since_reset, buffered));
+
+    // c3 to c6 leave slices 2, 3, 0 and 1 and c55 to c58 follow; R2 and d1 go after c58
+    for (int k = 1; k <= 3; k++) begin
+      release_and_check($sformatf("R1 of 58, result %0d released", k));
+      expect_dispatch($sformatf("R1 of 58, result %0d released", k), 55 + k, 54 + k, 52, '{0});
+    end
+    release_and_check("R1 of 58, result 4 released");
+    expect_dispatch("R1 of 58, result 4 released", 61, 59, 53, '{0, 2});
+
+    // d2 needs two credits: c7 leaves slice 2 first, and d2 goes once c8 leaves slice 3
+    release_and_check("R1 of 58, result 5 released");
+    expect_dispatch("R1 of 58, result 5 released", 61, 59, 52, '{0, 2});
+    release_and_check("R1 of 58, result 6 released");
+    expect_dispatch("R1 of 58, result 6 released", 62, 60, 52, '{0, 2});
+    sink_mode    = SINK_RANDOM;
+    sink_percent = 60;
+    wait_drained(10_000, "R1 of 58");
+    check_registers("R1 of 58");
+
+    // R1 with 54 candidates: d1 takes the kept slot of slice 2 while R1's
+    // candidates fill the other 13 slots of every slice
+    restart_core("R1 of 54");
+    sink_mode = SINK_STALL;
+    push_request(54);
+    push_request(8);
+    push_request(40);
+    check_dispatch_at_rest("R1 of 54 held", 900, 53, 55);
+    expect_dispatch("R1 of 54 held", 57, 55, 53, '{0, 2});
+    release_and_check("R1 of 54, result 1 released");
+    expect_dispatch("R1 of 54, result 1 released", 57, 55, 52, '{0, 2});
+    release_and_check("R1 of 54, result 2 released");
+    expect_dispatch("R1 of 54, result 2 released", 58, 56, 52, '{0, 2});
+    sink_mode    = SINK_RANDOM;
+    sink_percent = 60;
+    wait_drained(10_000, "R1 of 54");
+    check_registers("R1 of 54");
+  endtask
+
+  // eco2_first_candidate
+  task automatic test_eco2_first_candidate();
+    valid_percent = 100;
+
+    // R1 with 57 candidates: R2, d1 and d2 come out of a full buffer back to back,
+    // d1 right behind R2 into the kept slot of slice 1, d2 into slice 2 once it has two credits
+    sink_mode = SINK_STALL;
+    push_request(57);
+    push_request(6);
+    push_request(40);
+    check_dispatch_at_rest("R1 of 57 held", 900, 52, 54);
+    release_and_check("R1 of 57, result 1 released");
+    release_and_check("R1 of 57, result 2 released");
+    expect_dispatch("R1 of 57, result 2 released", 57, 56, 52, '{0});
+    release_and_check("R1 of 57, result 3 released");
+    expect_dispatch("R1 of 57, result 3 released", 60, 58, 53, '{0, 1});
+    release_and_check("R1 of 57, result 4 released");
+    expect_dispatch("R1 of 57, result 4 released", 60, 58, 52, '{0, 1});
+    release_and_check("R1 of 57, result 5 released");
+    expect_dispatch("R1 of 57, result 5 released", 61, 59, 52, '{0, 1});
+    for (int k = 6; k <= 9; k++)
+      release_and_check($sformatf("R1 of 57, result %0d released", k));
+    sink_mode    = SINK_RANDOM;
+    sink_percent = 60;
+    wait_drained(10_000, "R1 of 57");
+
+    // idle cycles between R2, d1 and d2: the record keeps the kind of the last group sent
+    restart_core("idle gaps");
+    sink_mode = SINK_STALL;
+    push_request(54);
+    check_dispatch_at_rest("R1 of 54 held", 700, 52, 54);
+    push_request(0);
+    check_dispatch_at_rest("R2 after idle cycles", 200, 52, 54);
+    push_group(1'b1, fresh_id());
+    check_dispatch_at_rest("d1 after idle cycles", 200, 53, 55);
+    push_group(1'b1, fresh_id());
+    check_dispatch_at_rest("d2 after idle cycles", 200, 53, 55);
+    expect_dispatch("d2 after idle cycles", 57, 55, 53, '{0, 2});
+    release_and_check("idle gaps, result 1 released", 120, 1'b0);
+    release_and_check("idle gaps, result 2 released", 120, 1'b0);
+    expect_dispatch("idle gaps, result 2 released", 58, 56, 52, '{0, 2});
+    sink_mode    = SINK_RANDOM;
+    sink_percent = 60;
+    wait_drained(10_000, "idle gaps");
+    check_registers("idle gaps");
+
+    // requests of zero and one candidate back to back behind a full backlog: each
+    // single candidate goes right behind its request, whenever the request slots allow
+    restart_core("zero and one candidate");
+    sink_mode = SINK_STALL;
+    push_request(54);
+    for (int r = 0; r < 24; r++)
+      push_request(r % 3 == 1 ? 0 : 1);
+    push_request(30);
+    check_dispatch_at_rest("zero and one candidate, held", 900, 53, 55);
+    release_results(46);
+    check_dispatch_at_rest("zero and one candidate, 46 results released", 200);
+    for (int k = 47; k <= 66; k++)
+      release_and_check($sformatf("zero and one candidate, result %0d released", k), 100);
+    sink_mode    = SINK_RANDOM;
+    sink_percent = 60;
+    wait_drained(10_000, "zero and one candidate");
+    check_registers("zero and one candidate");
+
+    // the same stream with out_ready high
+    sink_mode = SINK_READY;
+    for (int r = 0; r < 30; r++)
+      push_request(r % 2);
+    wait_drained(10_000, "zero and one candidate, results taken");
+    check_registers("zero and one candidate, results taken");
+    $display("eco2_first_candidate: the first beat freed by a release is taken %0d cycles after it", release_latency);
+  endtask
+
   // Run
   initial begin
     clk             = 1'b0;
@@ -1698,6 +2130,10 @@
     sink_percent    = 100;
     sink_period     = 2;
     sink_high       = 1;
+    release_left    = 0;
+    release_latency = -1;
+    log_accepts     = 1'b0;
+    all_pairs       = 1'b0;
     reset_low_cycles  = 0;
     reset_high_cycles = 0;
     reset_span        = 0;
@@ -1741,6 +2177,9 @@
       "reset_fabric": test_reset_fabric();
       "reset_both":   test_reset_both();
       "requests":     test_requests();
+      "eco1_absent":          test_eco1_absent();
+      "eco2_first_candidate": test_eco2_first_candidate();
+      "eco2_reserve_example": test_eco2_reserve_example();
       default:        fail($sformatf("no test named %s", test_name));
     endcase
 
