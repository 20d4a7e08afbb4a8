--- a/designs/ffm_slice.json
+++ b/designs/ffm_slice.json
@@ -42,7 +42,8 @@
       "+test=workload",
       "+test=random",
       "+test=requests",
-      "+test=reset"
+      "+test=reset",
+      "+test=eco1_absent_fields"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/ffm_slice_score_pkg.sv
+++ b/tb/ffm_slice_score_pkg.sv
@@ -40,17 +40,39 @@
     return sum;
   endfunction
 
-  // sum over the 120 pairs i < j of dot(v(i,j), v(j,i)); features indexed by field
-  function automatic logic [31:0] score(beat_t features[16]);
+  // Revision B: tag bit 4 of a request-field beat marks that field absent, and
+  // bit 4 of an ad-field beat is ignored
+  function automatic logic [7:0] absent_of(beat_t features[16]);
+    /* verilator no_inline_task */
+    logic [7:0] absent;
+    for (int f = 0; f < 8; f++)
+      absent[f] = features[f][484];
+    return absent;
+  endfunction
+
+  // sum over the pairs i < j that hold no absent request field; features indexed by field
+  function automatic logic [31:0] score_without(beat_t features[16], logic [7:0] absent);
     /* verilator no_inline_task */
     int total;
     total = 0;
     for (int i = 0; i < 16; i++)
       for (int j = i + 1; j < 16; j++)
-        total += dot(vector_for(features[i], j), vector_for(features[j], i));
+        if (!(i < 8 && absent[i]) && !(j < 8 && absent[j]))
+          total += dot(vector_for(features[i], j), vector_for(features[j], i));
     return total;
   endfunction
 
+  function automatic logic [31:0] score(beat_t features[16]);
+    /* verilator no_inline_task */
+    return score_without(features, absent_of(features));
+  endfunction
+
+  // revision A's score, over all 120 pairs whatever the tag says
+  function automatic logic [31:0] score_all_pairs(beat_t features[16]);
+    /* verilator no_inline_task */
+    return score_without(features, 8'h00);
+  endfunction
+
   // Half of the extreme style sits at the INT8 limits, so products of -128 and 127
   // with either sign are common.
   function automatic logic [7:0] element(int style, int field);
--- a/tb/ffm_slice_tb.sv
+++ b/tb/ffm_slice_tb.sv
@@ -146,6 +146,11 @@
   beat_t request_features[8];
   int    beats_sent = 0;
   int    groups_sent = 0;
+  int    requests_since_reset = 0;
+
+  // single absent fields seen with candidates, by request slot (alternating from reset)
+  logic [7:0] single_absent_seen[2] = '{8'h00, 8'h00};
+  logic [1:0] all_absent_seen = 2'b00;
 
   // merger
   int          pop_mode = POP_FAST;
@@ -170,6 +175,7 @@
   // sequencer
   logic [23:0] last_id = '0;
   bit          tag_noise = 1'b0;
+  bit          all_pairs = 1'b0;
   int          gap_max = 0;
   int          spread_max = 0;
 
@@ -200,6 +206,7 @@
     candidate_credits = CANDIDATE_SLOTS;
     request_credits = REQUEST_SLOTS;
     request_known = 1'b0;
+    requests_since_reset = 0;
     head_seen = 1'b0;
     head_reported = 1'b0;
     first_beat_after_reset = -1;
@@ -413,6 +420,7 @@
     if (group.request) begin
       request_credits--;
       request_seq++;
+      requests_since_reset++;
       for (int k = 0; k < 8; k++)
         request_features[field_of(group_beats[k])] = group_beats[k];
       request_known = 1'b1;
@@ -433,7 +441,11 @@
         features[field] = group_beats[k];
       end
       entry.id = group.id;
-      entry.score = score(features);
+      entry.score = all_pairs ? score_all_pairs(features) : score(features);
+      if ($countones(absent_of(features)) == 1)
+        single_absent_seen[requests_since_reset % 2] |= absent_of(features);
+      if (absent_of(features) == 8'hff)
+        all_absent_seen[requests_since_reset % 2] = 1'b1;
       entry.request_seq = request_seq;
       expected.push_back(entry);
       if (held.size() > 0)
@@ -600,6 +612,42 @@
       queue_group(1'b0, style == FILL_RANDOM ? random_style() : style);
   endfunction
 
+  // Request fields in absent set bit 4, ad fields carry it at random, and the reserved
+  // bits 7:5 are random on every beat.
+  function automatic void queue_absent_request(int candidates, logic [7:0] absent, int style, bit ad_noise = 1'b1);
+    beat_t made[8];
+    logic [23:0] id;
+    logic [3:0] flags;
+
+    id = new_id();
+    for (int k = 0; k < 8; k++) begin
+      flags = {3'($urandom), absent[k]};
+      made[k] = make_beat(k, id, style, flags);
+    end
+    shuffle_beats(made);
+    queue_beats(1'b1, id, made, $urandom_range(gap_max), $urandom_range(spread_max));
+
+    for (int n = 0; n < candidates; n++) begin
+      id = new_id();
+      for (int k = 0; k < 8; k++)
+        made[k] = make_beat(k + 8, id, style == FILL_RANDOM ? random_style() : style,
+                            {3'($urandom), ad_noise & 1'($urandom)});
+      shuffle_beats(made);
+      queue_beats(1'b0, id, made, $urandom_range(gap_max), $urandom_range(spread_max));
+    end
+  endfunction
+
+  function automatic void shuffle_beats(inout beat_t made[8]);
+    beat_t swap;
+    int other;
+    for (int k = 7; k > 0; k--) begin
+      other = $urandom_range(k);
+      swap = made[k];
+      made[k] = made[other];
+      made[other] = swap;
+    end
+  endfunction
+
   task automatic wait_cycles(int count);
     repeat (count) @(posedge clk);
   endtask
@@ -866,6 +914,143 @@
     drain();
   endtask
 
+  // Result cycles of one request of 64 candidates, counted from its first beat
+  task automatic timed_request(logic [7:0] absent, output int shown[$]);
+    int start;
+    int first;
+    pop_mode = POP_FAST;
+    first = first_shown.size();
+    start = cycle + 1;
+    queue_absent_request(64, absent, FILL_RANDOM);
+    drain();
+    shown.delete();
+    for (int k = first; k < first_shown.size(); k++)
+      shown.push_back(first_shown[k] - start);
+  endtask
+
+  task automatic test_eco1_absent_fields();
+    logic [7:0] mask;
+    logic [7:0] old_flags;
+    int         absent_times[$];
+    int         present_times[$];
+    int         requests_before;
+    int         results_before;
+    int         results_expected;
+    real        per_candidate;
+
+    results_before = results_popped;
+    results_expected = 0;
+
+    // each request field absent alone, then all eight, each in both request slots;
+    // the fields of every request step form a perfect matching, so each field
+    // meets every lane on some first and last step
+    pop_mode = POP_RANDOM;
+    pop_delay_max = 4;
+    for (int f = 0; f <= 8; f++) begin
+      mask = f < 8 ? 8'(1 << f) : 8'hff;
+      queue_absent_request(3, mask, FILL_RANDOM);
+      queue_absent_request(2, mask, FILL_EXTREMES);
+      results_expected += 5;
+    end
+    queue_absent_request(0, 8'hff, FILL_RANDOM);
+    queue_absent_request(4, 8'hff, FILL_MINIMUM);
+    queue_absent_request(4, 8'h01, FILL_MAXIMUM);
+    results_expected += 8;
+    drain();
+    if (single_absent_seen[0] != 8'hff || single_absent_seen[1] != 8'hff || all_absent_seen != 2'b11)
+      fail($sformatf("bench: single absent fields scored in slots %02x and %02x, all absent %02b",
+                     single_absent_seen[0], single_absent_seen[1], all_absent_seen));
+
+    // cycles and credits as in revision A whichever fields are absent
+    requests_before = credit_requests_seen;
+    timed_request(8'hff, absent_times);
+    per_candidate = real'(absent_times[63] - absent_times[14]) / 49.0;
+    $display("eco1_absent_fields: %0.4f cycles per candidate with every request field absent", per_candidate);
+    timed_request(8'h00, present_times);
+    results_expected += 128;
+    if (absent_times.size() != 64 || present_times.size() != 64)
+      fail($sformatf("%0d and %0d results shown in the timed requests, expected 64 each",
+                     absent_times.size(), present_times.size()));
+    else if (absent_times != present_times)
+      fail($sformatf("result %0d shown %0d cycles after the first beat with every field absent, %0d with none",
+                     first_difference(absent_times, present_times),
+                     absent_times[first_difference(absent_times, present_times)],
+                     present_times[first_difference(absent_times, present_times)]));
+    if (per_candidate > CANDIDATE_CYCLES_EXACT + 0.0001)
+      fail($sformatf("cycles_per_candidate %0.4f with every field absent, above %0.4f", per_candidate,
+                     CANDIDATE_CYCLES_EXACT));
+    if (credit_requests_seen - requests_before != 2)
+      fail($sformatf("%0d request credits for two requests after a held one, expected 2",
+                     credit_requests_seen - requests_before));
+
+    // a request into an idle slice right after reset and after pauses, each into a
+    // slot that holds the complement of its flags, so a flag left unwritten changes scores
+    old_flags = 8'h5a;
+    queue_absent_request(1, old_flags, FILL_RANDOM);
+    queue_absent_request(1, old_flags, FILL_RANDOM);
+    results_expected += 2;
+    drain();
+    start_reset(0, 1'b0, 0);
+    queue_absent_request(6, ~old_flags, FILL_RANDOM);
+    drain();
+    for (int pause = 0; pause < 3; pause++) begin
+      wait_cycles(300);
+      queue_absent_request(6, pause == 0 ? ~old_flags : old_flags, FILL_RANDOM);
+      drain();
+    end
+    results_expected += 24;
+
+    // a later request with other flags in the same slot, written while the other
+    // slot's candidates are still being scored
+    pop_mode = POP_FAST;
+    queue_absent_request(20, 8'h01, FILL_RANDOM);
+    queue_absent_request(0, 8'h80, FILL_RANDOM);
+    queue_absent_request(1, 8'hfe, FILL_RANDOM);
+    queue_absent_request(14, 8'h7f, FILL_RANDOM);
+    queue_absent_request(2, 8'h80, FILL_RANDOM);
+    queue_absent_request(3, 8'h00, FILL_EXTREMES);
+    queue_absent_request(1, 8'hff, FILL_RANDOM);
+    queue_absent_request(5, 8'h3c, FILL_RANDOM);
+    results_expected += 46;
+    drain();
+    pop_mode = POP_RANDOM;
+    pop_delay_max = 12;
+    gap_max = 2;
+    for (int n = 0; n < 16; n++) begin
+      queue_absent_request($urandom_range(1) == 0 ? $urandom_range(2) : $urandom_range(24), 8'($urandom), FILL_RANDOM);
+      if ($urandom_range(3) == 0) begin
+        pop_mode = POP_HOLD;
+        wait_cycles($urandom_range(500));
+        pop_mode = POP_RANDOM;
+      end
+    end
+    drain();
+    gap_max = 0;
+    run_case("eco1_absent");
+    run_case("eco1_slot_reuse");
+    drain();
+
+    // bit 4 clear everywhere: revision A's scores over all 120 pairs
+    all_pairs = 1'b1;
+    run_case("slice_groups");
+    for (int n = 0; n < 6; n++)
+      queue_absent_request(n * 3, 8'h00, random_style(), 1'b0);
+    results_expected += 45;
+    drain();
+    all_pairs = 1'b0;
+
+    $display("eco1_absent_fields: %0d results checked", results_popped - results_before);
+    if (results_popped - results_before < results_expected)
+      fail($sformatf("%0d results checked, expected at least %0d", results_popped - results_before, results_expected));
+  endtask
+
+  function automatic int first_difference(int first[$], int second[$]);
+    foreach (first[k])
+      if (first[k] != second[k])
+        return k;
+    return 0;
+  endfunction
+
   initial begin
     int seed;
     seed = 1;
@@ -886,6 +1071,7 @@
       "random": test_random();
       "requests": test_requests();
       "reset": test_reset();
+      "eco1_absent_fields": test_eco1_absent_fields();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
