Exact throughput figure over whole blocks of a repeated workload, and the bench cases from a folder that a define can name (benches and the case generator; make regenerates the cases)

diff --git a/tb/csv_bench_pkg.sv b/tb/csv_bench_pkg.sv
index 29c9e8f..5054324 100644
--- a/tb/csv_bench_pkg.sv
+++ b/tb/csv_bench_pkg.sv
@@ -2,6 +2,12 @@
 
 `timescale 1ns/1ps
 
+// case folder, from the project's root
+// A patched copy of the project under the build folder names its own folder here.
+`ifndef CSV_CASES_DIR
+`define CSV_CASES_DIR "tests/cases/"
+`endif
+
 package csv_bench_pkg;
 
   localparam int TILES = 8;
@@ -64,6 +70,9 @@ package csv_bench_pkg;
   int tightest_bound;
   int tightest_record;
 
+  // egress cycle of each expected slot, for the figure
+  longint record_egress [MAX_RECORDS];
+
   // egress beats for the rate windows
   longint event_cycle [MAX_EVENTS];
   byte event_tile [MAX_EVENTS];
@@ -395,8 +404,8 @@ package csv_bench_pkg;
     bit date_flags [TILES];
     int free_runs [TILES];
     int tile;
-    in_path = {"tests/cases/", name, ".in.hex"};
-    out_path = {"tests/cases/", name, ".out.hex"};
+    in_path = {`CSV_CASES_DIR, name, ".in.hex"};
+    out_path = {`CSV_CASES_DIR, name, ".out.hex"};
     error = "";
 
     // check that both files exist
@@ -590,6 +599,9 @@ package csv_bench_pkg;
     tightest_bound = 0;
     tightest_record = -1;
     event_count = 0;
+    for (int i = 0; i < record_count; i++) begin
+      record_egress[i] = -1;
+    end
     for (int t = 0; t < TILES; t++) begin
       tile_first_accept[t] = -1;
       tile_last_accept[t] = -1;
@@ -700,6 +712,7 @@ package csv_bench_pkg;
                          latency, bound, describe_record(position));
       end
 
+      record_egress[position] = cycle;
       tile_position[tile] = find_record(tile, position + 1);
       tile_checked_slots[tile]++;
       filled++;
@@ -840,20 +853,144 @@ package csv_bench_pkg;
     end
   endtask
 
-  // total rate over a window that starts after every tile has filled and ends when the first
-  // source runs dry; its length is a whole number of 8-cycle periods, the period in which
-  // full beats repeat at 3 values per cycle
+  // A tile's part of the case is periodic when its data beats repeat every period_beats beats
+  // and its slots every period_fields slots, with slot i + period_fields in the beat
+  // period_beats after that of slot i. slot_list and beat_list give the tile's slot records
+  // and data beats in order, and beat_ordinal maps a beat index to its place in beat_list.
+  int beat_ordinal [MAX_BEATS];
+
+  task automatic tile_period(input int tile, output int slot_list [], output int beat_list [],
+                             output int period_beats, output int period_fields);
+    int slots;
+    int beats;
+    bit same;
+
+    // list the tile's slots and data beats
+    slots = 0;
+    beats = 0;
+    for (int i = 0; i < record_count; i++) begin
+      if (record_tile(i) == tile && record_kind(i) == KIND_SLOT) begin
+        slots++;
+      end
+    end
+    for (int i = 0; i < beat_count; i++) begin
+      if (beat_tile(i) == tile && beat_user(i) == 1'b0) begin
+        beats++;
+      end
+    end
+    slot_list = new[slots];
+    beat_list = new[beats];
+    slots = 0;
+    beats = 0;
+    for (int i = 0; i < record_count; i++) begin
+      if (record_tile(i) == tile && record_kind(i) == KIND_SLOT) begin
+        slot_list[slots++] = i;
+      end
+    end
+    for (int i = 0; i < beat_count; i++) begin
+      if (beat_tile(i) == tile && beat_user(i) == 1'b0) begin
+        beat_ordinal[i] = beats;
+        beat_list[beats++] = i;
+      end
+    end
+
+    // find the shortest repeat of the beats' bytes, tlast aside
+    period_beats = 0;
+    for (int p = 1; p <= beats / 2 && period_beats == 0; p++) begin
+      same = 1'b1;
+      for (int i = 0; i + p < beats && same; i++) begin
+        same = beat_data(beat_list[i]) == beat_data(beat_list[i + p]) &&
+               beat_keep(beat_list[i]) == beat_keep(beat_list[i + p]);
+      end
+      if (same) begin
+        period_beats = p;
+      end
+    end
+
+    // find the shortest repeat of the slots that keeps the beats in step
+    period_fields = 0;
+    if (period_beats == 0) begin
+      return;
+    end
+    for (int p = 1; p <= slots / 2 && period_fields == 0; p++) begin
+      same = 1'b1;
+      for (int i = 0; i + p < slots && same; i++) begin
+        same = expected_record[slot_list[i]][74:0] == expected_record[slot_list[i + p]][74:0] &&
+               beat_ordinal[record_beat(slot_list[i + p])] == beat_ordinal[record_beat(slot_list[i])] + period_beats;
+      end
+      if (same) begin
+        period_fields = p;
+      end
+    end
+  endtask
+
+  // whether every slot from slot from to slot to leaves, and every beat of those slots is
+  // accepted, one span after the same slot or beat one period before
+  function automatic bit ports_repeat(int slot_list [], int beat_list [], int period_beats, int period_fields,
+                                      int from, int to);
+    longint span;
+    int first_beat;
+    int last_beat;
+    span = record_egress[slot_list[from + period_fields]] - record_egress[slot_list[from]];
+    for (int i = from; i + period_fields <= to; i++) begin
+      if (record_egress[slot_list[i + period_fields]] - record_egress[slot_list[i]] != span) begin
+        return 1'b0;
+      end
+    end
+    first_beat = beat_ordinal[record_beat(slot_list[from])];
+    last_beat = beat_ordinal[record_beat(slot_list[to])];
+    for (int b = first_beat; b + period_beats <= last_beat; b++) begin
+      if (!accepted[beat_list[b]] || !accepted[beat_list[b + period_beats]] ||
+          accept_cycle[beat_list[b + period_beats]] - accept_cycle[beat_list[b]] != span) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  // whether the beat of a record's field has been accepted by a cycle
+  function automatic bit accepted_by(int index, longint at_cycle);
+    return accepted[record_beat(index)] && accept_cycle[record_beat(index)] <= at_cycle;
+  endfunction
+
+  // Throughput figure: fields per cycle summed over the tiles, each tile measured between the
+  // egress cycles of slots a and a + n * period_fields, the same field of its repeated block.
+  // The windows lie between the cycle in which every tile has been filled for fill_cycles and
+  // the first cycle in which a source has run dry. A tile's rate is exact when its ports repeat
+  // over the window. Where they do not, the rate of its lanes over the window lies within the
+  // fields that it holds (accepted but not yet out) at either end, and the figure takes the
+  // lower end, so that no error can lift it over a goal. measured is the sum of the rates at
+  // egress and bound the sum of the tiles' errors.
   task automatic measure_figure(input int first_tile, input int last_tile, input int fill_cycles,
-                                output real rate, output longint window, output longint start,
-                                output string error);
+                                input int minimum_window, output real rate, output real measured,
+                                output real bound, output string error);
+    longint start;
     longint stop;
     longint first;
-    longint slots;
-    start = -1;
-    stop = -1;
+    int slot_list [];
+    int beat_list [];
+    int period_beats;
+    int period_fields;
+    int from;
+    int periods;
+    int to;
+    longint window;
+    longint span;
+    longint held_start;
+    longint held_stop;
+    longint held;
+    int settled;
+    int blocks;
+    bit repeats;
+    string verdict;
     rate = 0.0;
-    window = 0;
+    measured = 0.0;
+    bound = 0.0;
     error = "";
+
+    // find the cycles in which every tile is filled and no source has run dry
+    start = -1;
+    stop = -1;
     for (int t = first_tile; t <= last_tile; t++) begin
       if (tile_data_beats[t] == 0) begin
         continue;
@@ -874,19 +1011,109 @@ package csv_bench_pkg;
       error = "no tile has data";
       return;
     end
-    window = ((stop - start) / 8) * 8;
-    if (window <= 0) begin
-      error = "no steady window";
-      return;
-    end
-    slots = 0;
-    for (int i = 0; i < event_count; i++) begin
-      if (int'(event_tile[i]) >= first_tile && int'(event_tile[i]) <= last_tile &&
-          event_cycle[i] > start && event_cycle[i] <= start + window) begin
-        slots += longint'(event_slots[i]);
+    $display("WINDOW every tile filled from cycle %0d, first source dry in cycle %0d", start, stop);
+
+    for (int t = first_tile; t <= last_tile; t++) begin
+      if (tile_data_beats[t] == 0) begin
+        continue;
+      end
+
+      // check that the tile's case repeats
+      tile_period(t, slot_list, beat_list, period_beats, period_fields);
+      if (period_fields == 0) begin
+        error = $sformatf("tile %0d: the case does not repeat a block of beats, so no whole period can be measured", t);
+        return;
+      end
+
+      // take whole periods from the first slot out after the start
+      from = 0;
+      while (from < slot_list.size() && record_egress[slot_list[from]] < start) begin
+        from++;
+      end
+      periods = 0;
+      while (from + (periods + 1) * period_fields < slot_list.size() &&
+             record_egress[slot_list[from + (periods + 1) * period_fields]] >= 0 &&
+             record_egress[slot_list[from + (periods + 1) * period_fields]] <= stop) begin
+        periods++;
+      end
+      if (periods == 0) begin
+        error = $sformatf("tile %0d: no whole period of %0d fields between cycles %0d and %0d", t, period_fields,
+                          start, stop);
+        return;
+      end
+      to = from + periods * period_fields;
+
+      // Find the fewest blocks over which the ports repeat, after skipping blocks while the tile
+      // settles. The window keeps two repeats at least and its minimum length.
+      repeats = 1'b0;
+      blocks = 1;
+      settled = 0;
+      for (int m = 1; m <= periods / 2 && !repeats; m++) begin
+        for (int skip = 0; skip + 2 * m <= periods && !repeats; skip++) begin
+          int whole;
+          whole = ((periods - skip) / m) * m;
+          if (record_egress[slot_list[from + (skip + whole) * period_fields]] -
+              record_egress[slot_list[from + skip * period_fields]] < minimum_window) begin
+            break;
+          end
+          if (ports_repeat(slot_list, beat_list, m * period_beats, m * period_fields,
+                           from + skip * period_fields, from + (skip + whole) * period_fields)) begin
+            repeats = 1'b1;
+            blocks = m;
+            settled = skip;
+            from += skip * period_fields;
+            to = from + whole * period_fields;
+            periods = whole;
+          end
+        end
       end
+      window = record_egress[slot_list[to]] - record_egress[slot_list[from]];
+      if (window < minimum_window) begin
+        error = $sformatf("tile %0d: window of %0d cycles is under %0d", t, window, minimum_window);
+        return;
+      end
+      span = record_egress[slot_list[from + blocks * period_fields]] - record_egress[slot_list[from]];
+
+      // Count the fields held at both ends: accepted, less the slots up to the end's own, which
+      // have all left by then.
+      held_start = -longint'(from + 1);
+      held_stop = -longint'(to + 1);
+      for (int i = 0; i < slot_list.size(); i++) begin
+        held_start += longint'(accepted_by(slot_list[i], record_egress[slot_list[from]]));
+        held_stop += longint'(accepted_by(slot_list[i], record_egress[slot_list[to]]));
+      end
+      held = held_start > held_stop ? held_start : held_stop;
+
+      // take the exact rate, or the lower bound of the lanes' rate where the ports do not repeat
+      measured += real'(periods * period_fields) / real'(window);
+      if (repeats) begin
+        rate += real'(periods * period_fields) / real'(window);
+        verdict = $sformatf("repeats every %0d blocks in %0d cycles, exact", blocks, span);
+      end else begin
+        rate += real'(periods * period_fields - held_start) / real'(window);
+        bound += real'(held) / real'(window);
+        verdict = $sformatf("does not repeat, lanes' rate %0.6f to %0.6f, blocks of",
+                            real'(periods * period_fields - held_start) / real'(window),
+                            real'(periods * period_fields + held_stop) / real'(window));
+        for (int i = 0; i < periods; i++) begin
+          verdict = {verdict, $sformatf(" %0d", record_egress[slot_list[from + (i + 1) * period_fields]] -
+                                             record_egress[slot_list[from + i * period_fields]])};
+        end
+        verdict = {verdict, " cycles"};
+      end
+      $display("WINDOW tile %0d: period %0d beats and %0d fields, %0d blocks skipped to settle, slots %0d to %0d out in cycles %0d to %0d, %0d fields of %0d blocks in %0d cycles, %0.6f fields per cycle; held %0d and %0d; %s",
+               t, period_beats, period_fields, settled, from, to, record_egress[slot_list[from]], record_egress[slot_list[to]],
+               periods * period_fields, periods, window, real'(periods * period_fields) / real'(window),
+               held_start, held_stop, verdict);
     end
-    rate = real'(slots) / real'(window);
   endtask
 
+  // print a figure cut, not rounded, to six decimals, so that a rate under a goal never prints
+  // as the goal
+  function automatic string figure_text(real value);
+    longint micro;
+    micro = longint'($floor(value * 1.0e6 + 1.0e-6));
+    return $sformatf("%0d.%06d", micro / 1000000, micro % 1000000);
+  endfunction
+
 endpackage
diff --git a/tb/csv_engine_tb.sv b/tb/csv_engine_tb.sv
index 5f2ef69..44ec9b2 100644
--- a/tb/csv_engine_tb.sv
+++ b/tb/csv_engine_tb.sv
@@ -773,8 +773,8 @@ module csv_engine_tb;
     string error;
     string assertion;
     real rate;
-    longint window;
-    longint start;
+    real measured;
+    real bound;
 
     // report latency
     assertion = enforce_latency ? "asserted" : "not asserted";
@@ -811,15 +811,13 @@ module csv_engine_tb;
       end
     end
     if (test_name == "workload") begin
-      measure_figure(0, TILES - 1, FIGURE_FILL_CYCLES, rate, window, start, error);
+      measure_figure(0, TILES - 1, FIGURE_FILL_CYCLES, FIGURE_MIN_WINDOW, rate, measured, bound, error);
       if (error != "") begin
         fail(error);
       end
-      $display("steady window: cycles %0d to %0d (%0d cycles)", start, start + window, window);
-      if (window < FIGURE_MIN_WINDOW) begin
-        fail($sformatf("steady window of %0d cycles is under %0d", window, FIGURE_MIN_WINDOW));
-      end
-      $display("FIGURE fields_per_cycle %0.3f", rate);
+      $display("WINDOW measured %s fields per cycle at egress, error at most %s", figure_text(measured),
+               figure_text(bound));
+      $display("FIGURE fields_per_cycle %s", figure_text(rate));
     end
     if (last) begin
       $display("FIGURE cycles %0d", cycle);
diff --git a/tb/csv_tile_tb.sv b/tb/csv_tile_tb.sv
index 31dd8ef..6421e4e 100644
--- a/tb/csv_tile_tb.sv
+++ b/tb/csv_tile_tb.sv
@@ -514,8 +514,8 @@ module csv_tile_tb;
     string text;
     string assertion;
     real rate;
-    longint window;
-    longint start;
+    real measured;
+    real bound;
 
     // hold the test inputs and reset
     rst_n = 1'b0;
@@ -655,15 +655,13 @@ module csv_tile_tb;
       end
     end
     if (test_name == "workload") begin
-      measure_figure(0, 0, FIGURE_FILL_CYCLES, rate, window, start, error);
+      measure_figure(0, 0, FIGURE_FILL_CYCLES, FIGURE_MIN_WINDOW, rate, measured, bound, error);
       if (error != "") begin
         fail(error);
       end
-      $display("steady window: cycles %0d to %0d (%0d cycles)", start, start + window, window);
-      if (window < FIGURE_MIN_WINDOW) begin
-        fail($sformatf("steady window of %0d cycles is under %0d", window, FIGURE_MIN_WINDOW));
-      end
-      $display("FIGURE fields_per_cycle %0.3f", rate);
+      $display("WINDOW measured %s fields per cycle at egress, error at most %s", figure_text(measured),
+               figure_text(bound));
+      $display("FIGURE fields_per_cycle %s", figure_text(rate));
     end
     $display("FIGURE cycles %0d", cycle);
     if (enforce_latency && latency_violations > 0) begin
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index fa65051..09d9f55 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -80,7 +80,9 @@ Cases
 case            content
 ==============  ==========================================================================
 workload        one stream per tile of 8-column integer and fixed-point records, fields of
-                4 to 8 bytes, about 4,000 fields per tile
+                4 to 8 bytes. Each tile repeats its own block of 24 records, exactly 21
+                beats and 192 fields, 21 times (4,032 fields per tile), so that the
+                throughput figure can be measured over whole blocks
 basic           every column type, quoted and malformed values, skip last columns, 66- and
                 70-column records, all-skip records, empty fields and lines, streams ended
                 without a line end and by a beat with no byte, empty streams, dates and
diff --git a/tests/cases/generate.py b/tests/cases/generate.py
index 44bc40d..7210378 100644
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -319,26 +319,54 @@ def words(rng, length):
 
 def case_workload():
     # Every tile gets one stream of 8-column records, integer and fixed-point columns
-    # alternating, every field 4 to 8 bytes and valid. Channel k alternates its two tiles
-    # beat by beat, so both tiles of a channel are fed.
+    # alternating, every field 4 to 8 bytes and valid. Each tile repeats its own block of
+    # WORKLOAD_RECORDS records, cut to exactly WORKLOAD_BEATS beats, so that its state
+    # repeats from block to block and the bench can measure the rate over whole blocks.
+    # Channel k alternates its two tiles beat by beat, so both tiles of a channel are fed.
     case = Case("workload", 1)
     scales = [0, 2, 0, 3, 0, 4, 0, 6]
     for feed in case.feeds:
         rng = feed.rng
         feed.config([schema(c, FIXED if c % 2 else INTEGER, scales[c]) for c in range(8)])
-        fields = 0
-        while fields < 4000:
+        lengths = workload_lengths(rng)
+        block = []
+        for start in range(0, len(lengths), 8):
             values = []
             for c in range(8):
-                length = rng.randint(4, 8)
+                length = lengths[start + c]
                 values.append(fixed_text(rng, length, scales[c]) if c % 2
                               else integer_text(rng, length))
-            feed.text(",".join(values) + "\n")
-            fields += 8
+            block.append(",".join(values) + "\n")
+        block = "".join(block)
+        assert len(block) == WORKLOAD_BEATS * BEAT
+        for _ in range(WORKLOAD_BLOCKS):
+            feed.text(block)
         feed.end()
     return case
 
 
+# 21 blocks of 24 records give 4,032 fields per tile, and 192 fields fill 24 egress beats
+# and take 64 cycles at 3 fields per cycle
+WORKLOAD_RECORDS = 24
+WORKLOAD_BEATS = 21
+WORKLOAD_BLOCKS = 21
+
+
+def workload_lengths(rng):
+    """Draw the field lengths of one block, then move them by one byte at a time to fill
+    the block's beats exactly."""
+    count = 8 * WORKLOAD_RECORDS
+    lengths = [rng.randint(4, 8) for _ in range(count)]
+    excess = sum(lengths) + count - WORKLOAD_BEATS * BEAT
+    while excess:
+        index = rng.randrange(count)
+        step = 1 if excess > 0 else -1
+        if 4 <= lengths[index] - step <= 8:
+            lengths[index] -= step
+            excess -= step
+    return lengths
+
+
 def case_basic():
     case = Case("basic", 2)
 
