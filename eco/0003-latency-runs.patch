The directed latency cases that meet their bounds chained behind the sign-off bench runs, with the least margin printed as a figure

diff --git a/designs/csv_engine.json b/designs/csv_engine.json
index e0bd1b4..4ef7a2c 100644
--- a/designs/csv_engine.json
+++ b/designs/csv_engine.json
@@ -65,12 +65,12 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=basic",
-      "+test=rates",
-      "+test=groups",
+      "+test=basic +then=beat_latency",
+      "+test=rates +then=beat_gap_latency",
+      "+test=groups +then=paced_latency,paced_plain_latency,paced_date_latency",
       "+test=groups +stall=all +stall_start=50 +stall_cycles=400",
-      "+test=dense +then=leave_age",
-      "+test=config",
+      "+test=dense +then=leave_age,dense_latency,empty_latency",
+      "+test=config +then=short_date_latency,mixed_date_latency",
       "+test=config_stall +stall=0",
       "+test=random +seed=1 +ready=random +gaps=3",
       "+test=mismatch",
diff --git a/designs/csv_tile.json b/designs/csv_tile.json
index 13da897..365e1c8 100644
--- a/designs/csv_tile.json
+++ b/designs/csv_tile.json
@@ -48,12 +48,12 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=basic",
-      "+test=rates",
-      "+test=groups",
+      "+test=basic +then=beat_latency",
+      "+test=rates +then=beat_gap_latency",
+      "+test=groups +then=paced_latency,paced_plain_latency,paced_date_latency",
       "+test=groups +stall=0 +stall_start=50 +stall_cycles=400",
-      "+test=dense",
-      "+test=config",
+      "+test=dense +then=dense_latency,empty_latency",
+      "+test=config +then=short_date_latency,mixed_date_latency",
       "+test=config_stall +stall=0 +stall_start=20 +stall_cycles=300",
       "+test=random +seed=1 +credit_delay=4 +gaps=3",
       "+test=mismatch",
diff --git a/tb/csv_bench_pkg.sv b/tb/csv_bench_pkg.sv
index 4b36dde..af6a700 100644
--- a/tb/csv_bench_pkg.sv
+++ b/tb/csv_bench_pkg.sv
@@ -1090,4 +1090,17 @@ package csv_bench_pkg;
     return $sformatf("%0d.%06d", micro / 1000000, micro % 1000000);
   endfunction
 
+  // split a +then= list of case names at its commas
+  function automatic void split_names(input string text, output string names [$]);
+    int start;
+    names = {};
+    start = 0;
+    for (int i = 0; i <= text.len(); i++) begin
+      if (i == text.len() || text[i] == ",") begin
+        names.push_back(text.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+  endfunction
+
 endpackage
diff --git a/tb/csv_engine_tb.sv b/tb/csv_engine_tb.sv
index 0d8f0f0..79427a1 100644
--- a/tb/csv_engine_tb.sv
+++ b/tb/csv_engine_tb.sv
@@ -151,7 +151,8 @@ module csv_engine_tb;
 
   // run options
   string test_name;
-  string then_name;
+  string then_text;
+  string then_names [$];
   real period_ns;
   int unsigned seed;
   bit ready_random;
@@ -183,6 +184,8 @@ module csv_engine_tb;
   longint first_accept_after_reset;
   bit stall_reported;
   int pass_tile_accepted [TILES];
+  int latency_margin;
+  bit margin_seen;
 
   // sources
   int head_beat [TILES];
@@ -862,6 +865,10 @@ module csv_engine_tb;
     $display("LATENCY worst slot in a tlast beat %0d cycles", worst_last_beat_latency);
     $display("LATENCY tightest %0d cycles against a bound of %0d (%s)", tightest_latency, tightest_bound,
              tightest_record >= 0 ? describe_record(tightest_record) : "none");
+    if (enforce_latency && tightest_record >= 0 && (!margin_seen || tightest_bound - tightest_latency < latency_margin)) begin
+      latency_margin = tightest_bound - tightest_latency;
+      margin_seen = 1'b1;
+    end
 
     // report the order check
     if (order_test) begin
@@ -911,6 +918,9 @@ module csv_engine_tb;
     if (last) begin
       $display("FIGURE cycles %0d", cycle);
     end
+    if (last && margin_seen) begin
+      $display("FIGURE latency_margin %0d", latency_margin);
+    end
     if (enforce_latency && latency_violations > 0) begin
       fail($sformatf("%0d slots over the latency bound of %0d, the first %s at %0d cycles", latency_violations,
                      LATENCY_BOUND, describe_record(first_violation_record), first_violation_latency));
@@ -956,6 +966,8 @@ module csv_engine_tb;
       candidate_user[t] = 1'b0;
       pass_tile_accepted[t] = 0;
     end
+    latency_margin = 0;
+    margin_seen = 1'b0;
     for (int k = 0; k < CHANNELS; k++) begin
       egress_tready[k] = 1'b1;
       egress_held[k] = 1'b0;
@@ -1016,8 +1028,14 @@ module csv_engine_tb;
     if (!$value$plusargs("trace_to=%d", trace_to)) begin
       trace_to = -1;
     end
-    if (!$value$plusargs("then=%s", then_name)) begin
-      then_name = "";
+    then_names = {};
+    if ($value$plusargs("then=%s", then_text)) begin
+      split_names(then_text, then_names);
+    end
+    foreach (then_names[i]) begin
+      if (then_names[i] == "") begin
+        fail({"empty case name in +then=", then_text});
+      end
     end
     reset_test = test_name == "reset";
 
@@ -1058,18 +1076,21 @@ module csv_engine_tb;
     // look for extra beats
     sources_on = 1'b0;
     repeat (DRAIN_CYCLES) @(posedge clk);
-    report_case(then_name == "");
+    report_case(then_names.size() == 0);
 
-    // run a second case after a reset
-    if (then_name != "") begin
+    // run the chained cases, each after a reset
+    foreach (then_names[i]) begin
+      if (finished) begin
+        break;
+      end
       pulse_reset();
-      test_name = then_name;
+      test_name = then_names[i];
       open_case();
       start_pass();
       wait_pass();
       sources_on = 1'b0;
       repeat (DRAIN_CYCLES) @(posedge clk);
-      report_case(1'b1);
+      report_case(i == then_names.size() - 1);
     end
 
     if (!finished) begin
diff --git a/tb/csv_tile_tb.sv b/tb/csv_tile_tb.sv
index 6421e4e..94e3367 100644
--- a/tb/csv_tile_tb.sv
+++ b/tb/csv_tile_tb.sv
@@ -96,6 +96,8 @@ module csv_tile_tb;
 
   // run options
   string test_name;
+  string then_text;
+  string then_names [$];
   real period_ns;
   int unsigned seed;
   int credit_extra;
@@ -127,6 +129,8 @@ module csv_tile_tb;
   longint first_credit_after_reset;
   longint first_send_after_reset;
   int pass_accepted;
+  int latency_margin;
+  bit margin_seen;
 
   // source
   int head_beat;
@@ -508,15 +512,88 @@ module csv_tile_tb;
     $display("cycle %0d: pass %0d complete", cycle, pass_number);
   endtask
 
-  // main sequence
-  initial begin
+  // load the case named by test_name
+  task automatic open_case();
+    string error;
+    load_case(test_name, error);
+    if (error != "") begin
+      fail(error);
+    end
+    clear_statistics();
+    worst_empty_leave = -1000;
+    $display("case %s, tile 0: %0d data beats, %0d slots, %0d streams; period %0.3f ns, seed %0d, credit delay %0d to %0d, extra gaps 0 to %0d, stall %0d",
+             test_name, tile_data_beats[0], tile_slots[0], tile_streams[0], period_ns, seed, CREDIT_DELAY,
+             CREDIT_DELAY + credit_extra, extra_gap, stall_on);
+    if (tile_slots[0] == 0 && tile_streams[0] == 0) begin
+      fail("the case has nothing for tile 0");
+    end
+    if (enforce_latency) begin
+      $display("latency bound %0d cycles, plus one for each dispatch cycle of a beat beyond %0d, asserted for every slot",
+               LATENCY_BOUND, BOUND_DISPATCH_CYCLES);
+    end else begin
+      $display("latency not asserted: out_ backpressure in this run");
+    end
+  endtask
+
+  // report the case that has just drained, and fail on its misses
+  task automatic report_case(input bit last);
     string error;
-    string text;
     string assertion;
     real rate;
     real measured;
     real bound;
 
+    // report latency
+    assertion = enforce_latency ? "asserted" : "not asserted";
+    $display("tile 0: %0d slots and %0d streams checked", tile_checked_slots[0], tile_checked_streams[0]);
+    $display("LATENCY worst %0d cycles (%s), bound %0d, %s; worst end of stream %0d", worst_latency,
+             worst_latency_record >= 0 ? describe_record(worst_latency_record) : "none", LATENCY_BOUND,
+             assertion, worst_stream_end_latency);
+    $display("LATENCY tightest %0d cycles against a bound of %0d (%s)", tightest_latency, tightest_bound,
+             tightest_record >= 0 ? describe_record(tightest_record) : "none");
+    $display("LEAVE worst beat of one input beat from an empty tile: %0d cycles beyond its dispatch cycles, bound %0d",
+             worst_empty_leave, EMPTY_TILE_CYCLES);
+    if (enforce_latency && tightest_record >= 0 && (!margin_seen || tightest_bound - tightest_latency < latency_margin)) begin
+      latency_margin = tightest_bound - tightest_latency;
+      margin_seen = 1'b1;
+    end
+
+    // report rates
+    if (test_name == "workload" || test_name == "rates" || test_name == "mismatch") begin
+      report_rates(0, 0, test_name != "workload", RATE_FILL_CYCLES, RATE_MIN_WINDOW, error);
+      if (error != "") begin
+        fail(error);
+      end
+    end
+    if (test_name == "workload") begin
+      measure_figure(0, 0, FIGURE_FILL_CYCLES, FIGURE_MIN_WINDOW, rate, measured, bound, error);
+      if (error != "") begin
+        fail(error);
+      end
+      $display("WINDOW measured %s fields per cycle at egress, error at most %s", figure_text(measured),
+               figure_text(bound));
+      $display("FIGURE fields_per_cycle %s", figure_text(rate));
+    end
+    if (last) begin
+      $display("FIGURE cycles %0d", cycle);
+    end
+    if (last && margin_seen) begin
+      $display("FIGURE latency_margin %0d", latency_margin);
+    end
+    if (enforce_latency && latency_violations > 0) begin
+      fail($sformatf("%0d slots over the latency bound of %0d, the first %s at %0d cycles", latency_violations,
+                     LATENCY_BOUND, describe_record(first_violation_record), first_violation_latency));
+    end
+    if (space_falls > 0) begin
+      fail($sformatf("space was low in %0d cycles while a beat waited on the port", space_falls));
+    end
+    space_falls = 0;
+  endtask
+
+  // main sequence
+  initial begin
+    string text;
+
     // hold the test inputs and reset
     rst_n = 1'b0;
     scan_en = 1'b0;
@@ -545,6 +622,8 @@ module csv_tile_tb;
     write_index = 0;
     earliest = 0;
     last_data_cycle = -1;
+    latency_margin = 0;
+    margin_seen = 1'b0;
     clear_links();
 
     // read the options
@@ -584,6 +663,15 @@ module csv_tile_tb;
     if (!$value$plusargs("trace_to=%d", trace_to)) begin
       trace_to = -1;
     end
+    then_names = {};
+    if ($value$plusargs("then=%s", then_text)) begin
+      split_names(then_text, then_names);
+    end
+    foreach (then_names[i]) begin
+      if (then_names[i] == "") begin
+        fail({"empty case name in +then=", then_text});
+      end
+    end
     enforce_latency = credit_extra == 0 && !stall_on;
     reset_test = test_name == "reset";
 
@@ -591,24 +679,7 @@ module csv_tile_tb;
     diagnose = $test$plusargs("diagnose");
     space_falls = 0;
 
-    load_case(test_name, error);
-    if (error != "") begin
-      fail(error);
-    end
-    clear_statistics();
-    worst_empty_leave = -1000;
-    $display("case %s, tile 0: %0d data beats, %0d slots, %0d streams; period %0.3f ns, seed %0d, credit delay %0d to %0d, extra gaps 0 to %0d, stall %0d",
-             test_name, tile_data_beats[0], tile_slots[0], tile_streams[0], period_ns, seed, CREDIT_DELAY,
-             CREDIT_DELAY + credit_extra, extra_gap, stall_on);
-    if (tile_slots[0] == 0 && tile_streams[0] == 0) begin
-      fail("the case has nothing for tile 0");
-    end
-    if (enforce_latency) begin
-      $display("latency bound %0d cycles, plus one for each dispatch cycle of a beat beyond %0d, asserted for every slot",
-               LATENCY_BOUND, BOUND_DISPATCH_CYCLES);
-    end else begin
-      $display("latency not asserted: out_ backpressure in this run");
-    end
+    open_case();
 
     // start from reset
     $display("cycle %0d: rst_n low for %0d cycles", cycle, RESET_CYCLES);
@@ -636,40 +707,21 @@ module csv_tile_tb;
     sources_on = 1'b0;
     repeat (DRAIN_CYCLES) @(posedge clk);
 
-    // report latency
-    assertion = enforce_latency ? "asserted" : "not asserted";
-    $display("tile 0: %0d slots and %0d streams checked", tile_checked_slots[0], tile_checked_streams[0]);
-    $display("LATENCY worst %0d cycles (%s), bound %0d, %s; worst end of stream %0d", worst_latency,
-             worst_latency_record >= 0 ? describe_record(worst_latency_record) : "none", LATENCY_BOUND,
-             assertion, worst_stream_end_latency);
-    $display("LATENCY tightest %0d cycles against a bound of %0d (%s)", tightest_latency, tightest_bound,
-             tightest_record >= 0 ? describe_record(tightest_record) : "none");
-    $display("LEAVE worst beat of one input beat from an empty tile: %0d cycles beyond its dispatch cycles, bound %0d",
-             worst_empty_leave, EMPTY_TILE_CYCLES);
+    report_case(then_names.size() == 0);
 
-    // report rates
-    if (test_name == "workload" || test_name == "rates" || test_name == "mismatch") begin
-      report_rates(0, 0, test_name != "workload", RATE_FILL_CYCLES, RATE_MIN_WINDOW, error);
-      if (error != "") begin
-        fail(error);
-      end
-    end
-    if (test_name == "workload") begin
-      measure_figure(0, 0, FIGURE_FILL_CYCLES, FIGURE_MIN_WINDOW, rate, measured, bound, error);
-      if (error != "") begin
-        fail(error);
+    // run the chained cases, each after a reset
+    foreach (then_names[i]) begin
+      if (finished) begin
+        break;
       end
-      $display("WINDOW measured %s fields per cycle at egress, error at most %s", figure_text(measured),
-               figure_text(bound));
-      $display("FIGURE fields_per_cycle %s", figure_text(rate));
-    end
-    $display("FIGURE cycles %0d", cycle);
-    if (enforce_latency && latency_violations > 0) begin
-      fail($sformatf("%0d slots over the latency bound of %0d, the first %s at %0d cycles", latency_violations,
-                     LATENCY_BOUND, describe_record(first_violation_record), first_violation_latency));
-    end
-    if (space_falls > 0) begin
-      fail($sformatf("space was low in %0d cycles while a beat waited on the port", space_falls));
+      pulse_reset();
+      test_name = then_names[i];
+      open_case();
+      start_pass();
+      wait_pass();
+      sources_on = 1'b0;
+      repeat (DRAIN_CYCLES) @(posedge clk);
+      report_case(i == then_names.size() - 1);
     end
 
     if (!finished) begin
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 0c32196..9589ed4 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -122,9 +122,29 @@ Latency cases
 -------------
 
 These cases send to tile 0 alone, so the other tile of column 0 is idle and the tile bench sees
-every beat. They are not among the sign-off bench runs. ``make latency_cases`` runs each of them
-in both benches and compares the slot with the least margin with its bound, the 18 or 23 cycles
-plus the allowance of its beat.
+every beat. ``make latency_cases`` runs each of them in both benches with ``+diagnose`` and
+compares the slot with the least margin with its bound, the 18 or 23 cycles plus the allowance of
+its beat.
+
+Every case that meets its bound at a level also runs in that level's sign-off bench, chained
+behind a run of another case with the bound asserted, as the table below shows. ``sparse_latency``
+misses its bound at both levels, so it runs only from ``make latency_cases``.
+
+=====================  ==================================================================
+sign-off run           chained latency cases
+=====================  ==================================================================
+``+test=basic``        ``beat_latency``
+``+test=rates``        ``beat_gap_latency``
+``+test=groups``       ``paced_latency``, ``paced_plain_latency``, ``paced_date_latency``
+``+test=dense``        ``dense_latency``, ``empty_latency`` (behind ``leave_age`` at the
+                       engine)
+``+test=config``       ``short_date_latency``, ``mixed_date_latency``
+=====================  ==================================================================
+
+Each run that asserts the bound on some slot prints ``FIGURE latency_margin N``, the least
+margin in cycles of any such slot over all the cases of the run. The sign-off command reports the
+workload run's line as ``bench_latency_margin`` and the least over all runs as
+``bench_min_latency_margin``, which covers the chained cases.
 
 ===================  =====================================================================
 case                 content
@@ -148,6 +168,12 @@ paced_date_latency   records of one date, with column 0 a date, as fast as ``spa
 The tile bench uses only the beats and records of tile 0 (channel 0, ``tdest`` 0), and turns
 that tile's configuration beats into register writes itself.
 
+Because the sign-off command allows twelve bench runs, a run can chain more cases behind its
+first with ``+then=``, which takes one name or a list separated by commas (``+then=a,b,c``). Both
+benches reset the design after each case and then send the next, and every option of the run
+applies to each case. A case that fails ends the run, so the cases behind it do not run. The
+lines ``FIGURE cycles`` and ``FIGURE latency_margin`` are printed once, after the last case.
+
 For ``reset``, the bench sends the beats from the start and asserts reset while they are still
 going in. It ignores every egress beat before the reset ends and then sends the whole file again
 from beat 0, offering beat 0 in the first cycle after the reset. The expected records are those
@@ -161,9 +187,7 @@ beats after the stage's beat leave back to back, two of each tile. It checks eac
 arbiter among these four while both receivers still hold a beat. A beat that is not full may leave only when
 the other tile's next beat is not full either, and otherwise the tiles must take turns. The
 records are checked as in every other case, and the latency bound is not asserted, because the
-egress is held. Because the sign-off command allows twelve bench runs, the case runs behind
-``overflow`` in the run ``+test=overflow +then=full_first``, where the bench resets the engine
-after the first case and then sends the second.
+egress is held. The case runs behind ``overflow`` in the run ``+test=overflow +then=full_first``.
 
 For ``leave_age``, the bench checks the leave rule of every beat that is not full and has no
 ``tlast``. With the even tiles idle and egress ``tready`` high, a beat reaches egress 3 cycles
@@ -172,8 +196,8 @@ packer's decision from the ports. A beat that left younger than ``LEAVE_AGE`` wh
 the tile's next field had been accepted 8 or more cycles before fails the run, and so does a beat
 older than ``LEAVE_AGE``, because the case sends its beats slowly enough that every ``out_`` credit
 is free when a beat ages. The run also fails unless each tile sends at least 16 beats at exactly
-the leave age and 4 younger ones. The case runs behind ``dense`` in the run
-``+test=dense +then=leave_age``.
+the leave age and 4 younger ones. The case runs first behind ``dense`` in the engine's run
+``+test=dense +then=leave_age,dense_latency,empty_latency``.
 
 For ``mismatch``, each tile's records depend only on its own beats, so a bench that models two
 sources on a channel can present either tile's next beat while that tile's ``space`` bit is high,
diff --git a/tests/cases/generate.py b/tests/cases/generate.py
index cf291cb..79acdc7 100644
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -755,8 +755,9 @@ def case_leave_age():
 
 
 # Latency cases
-# These run outside the sign-off benches, from make latency_cases. Each sends to tile 0 alone,
-# so the other tile of column 0 stays idle and the tile bench sees every beat of the case.
+# make latency_cases runs each of these, and the cases that meet their bounds are also chained
+# behind the sign-off bench runs. Each sends to tile 0 alone, so the other tile of column 0 stays
+# idle and the tile bench sees every beat of the case.
 
 def tlast_pairs(case, first, last):
     # Send a full beat of first integers and a TLAST beat of last one-digit fields, at gaps of
