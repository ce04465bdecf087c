Directed cases for the review's dated-field findings, in make latency_cases, and short dates in the lane term of the benches' bound

diff --git a/tb/csv_bench_pkg.sv b/tb/csv_bench_pkg.sv
index af6a700..87be151 100644
--- a/tb/csv_bench_pkg.sv
+++ b/tb/csv_bench_pkg.sv
@@ -368,6 +368,105 @@ package csv_bench_pkg;
     return beat_count;
   endfunction
 
+  // split each tile's text into fields as the reference model does, and count per beat the
+  // date and timestamp fields of DATE_MIN_BYTES or more and those shorter, quotes included
+  task automatic count_date_fields(ref int long_dates [], ref int short_dates []);
+    logic [7:0] delimiter [TILES];
+    logic [7:0] quote [TILES];
+    logic [7:0] line_end [TILES];
+    logic [7:0] schema [TILES][64];
+    bit in_quote [TILES];
+    bit field_open [TILES];
+    int column [TILES];
+    int length [TILES];
+    logic [511:0] data;
+    logic [7:0] character;
+    logic [7:0] address;
+    int tile;
+    bit date_field;
+
+    // start every tile from its reset values
+    for (int t = 0; t < TILES; t++) begin
+      delimiter[t] = 8'h2C;
+      quote[t] = 8'h22;
+      line_end[t] = 8'h0A;
+      for (int c = 0; c < 64; c++) begin
+        schema[t][c] = 8'h01;
+      end
+      in_quote[t] = 1'b0;
+      field_open[t] = 1'b0;
+      column[t] = 0;
+      length[t] = 0;
+    end
+
+    for (int b = 0; b < beat_count; b++) begin
+      tile = beat_tile(b);
+      data = beat_data(b);
+      long_dates[b] = 0;
+      short_dates[b] = 0;
+
+      // apply the writes of a configuration beat
+      if (beat_user(b) == 1'b1) begin
+        for (int w = 0; w < 16; w++) begin
+          if (beat_keep(b)[4 * w +: 4] == 4'hF) begin
+            address = data[32 * w + 8 +: 8];
+            case (address)
+              8'h00: delimiter[tile] = data[32 * w +: 8];
+              8'h01: quote[tile] = data[32 * w +: 8];
+              8'h02: line_end[tile] = data[32 * w +: 8];
+              default: if (address[7:6] == 2'b01) schema[tile][address[5:0]] = data[32 * w +: 8];
+            endcase
+          end
+        end
+        continue;
+      end
+
+      // close a field at every boundary byte outside quotes, and at the stream end
+      for (int i = 0; i <= keep_bytes(beat_keep(b)); i++) begin
+        bit boundary;
+        bit record_end;
+        boundary = 1'b0;
+        record_end = 1'b0;
+        if (i == keep_bytes(beat_keep(b))) begin
+          if (!beat_last(b)) begin
+            break;
+          end
+          boundary = field_open[tile];
+          record_end = 1'b1;
+        end else begin
+          character = data[8 * i +: 8];
+          if (character == quote[tile]) begin
+            in_quote[tile] = !in_quote[tile];
+          end else if (!in_quote[tile] && (character == line_end[tile] || character == delimiter[tile])) begin
+            boundary = 1'b1;
+            record_end = character == line_end[tile];
+          end
+        end
+        if (boundary) begin
+          date_field = column[tile] < 64 &&
+                       (schema[tile][column[tile]][2:0] == 3'd3 || schema[tile][column[tile]][2:0] == 3'd4);
+          if (date_field && length[tile] < DATE_MIN_BYTES) begin
+            short_dates[b]++;
+          end else if (date_field) begin
+            long_dates[b]++;
+          end
+          column[tile] = record_end ? 0 : column[tile] + 1;
+          field_open[tile] = !record_end;
+          length[tile] = 0;
+        end else if (i < keep_bytes(beat_keep(b))) begin
+          length[tile]++;
+          field_open[tile] = 1'b1;
+        end
+      end
+      if (beat_last(b)) begin
+        in_quote[tile] = 1'b0;
+        field_open[tile] = 1'b0;
+        column[tile] = 0;
+        length[tile] = 0;
+      end
+    end
+  endtask
+
   // read and validate both case files
   task automatic load_case(input string name, output string error);
     string in_path;
@@ -513,10 +612,14 @@ package csv_bench_pkg;
       int numeric_slots [];
       int date_slots [];
       int all_slots [];
+      int long_dates [];
+      int short_dates [];
       int cycles;
       numeric_slots = new[beat_count];
       date_slots = new[beat_count];
       all_slots = new[beat_count];
+      long_dates = new[beat_count];
+      short_dates = new[beat_count];
       for (int i = 0; i < record_count; i++) begin
         if (record_kind(i) != KIND_STREAM_END) begin
           all_slots[record_beat(i)]++;
@@ -528,10 +631,21 @@ package csv_bench_pkg;
           end
         end
       end
+
+      // check the field split against the records, then count short dates in the lane term
+      // A date or timestamp of fewer than DATE_MIN_BYTES bytes is malformed and takes a lane.
+      count_date_fields(long_dates, short_dates);
+      for (int b = 0; b < beat_count; b++) begin
+        if (long_dates[b] + short_dates[b] != date_slots[b]) begin
+          error = $sformatf("%s line %0d: the beat's text ends %0d date and timestamp fields, its records hold %0d",
+                            in_path, b, long_dates[b] + short_dates[b], date_slots[b]);
+          return;
+        end
+      end
       for (int b = 0; b < beat_count; b++) begin
-        cycles = (numeric_slots[b] + LANES - 1) / LANES;
-        if (date_slots[b] > cycles) begin
-          cycles = date_slots[b];
+        cycles = (numeric_slots[b] + short_dates[b] + LANES - 1) / LANES;
+        if (long_dates[b] > cycles) begin
+          cycles = long_dates[b];
         end
         if ((all_slots[b] + 3) / 4 > cycles) begin
           cycles = (all_slots[b] + 3) / 4;
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 9589ed4..6a0d0da 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -127,8 +127,9 @@ compares the slot with the least margin with its bound, the 18 or 23 cycles plus
 its beat.
 
 Every case that meets its bound at a level also runs in that level's sign-off bench, chained
-behind a run of another case with the bound asserted, as the table below shows. ``sparse_latency``
-misses its bound at both levels, so it runs only from ``make latency_cases``.
+behind a run of another case with the bound asserted, as the table below shows.
+``sparse_latency``, ``date_run_latency`` and ``quoted_date_latency`` miss their bounds at both
+levels, so they run only from ``make latency_cases``.
 
 =====================  ==================================================================
 sign-off run           chained latency cases
@@ -163,6 +164,10 @@ paced_latency        three beats to an idle tile. The first two hold 12 boundari
                      holds 16 one-digit and two 15-digit integers.
 paced_plain_latency  the same without the quoted field
 paced_date_latency   records of one date, with column 0 a date, as fast as ``space`` allows
+date_run_latency     12 beats back to back, each one record of four dates and ten one-digit
+                     integers, 64 bytes
+quoted_date_latency  12 beats of records ``"Jan 1, 2024"`` with column 0 a date, so each date
+                     of 13 bytes holds a delimiter inside its quotes
 ===================  =====================================================================
 
 The tile bench uses only the beats and records of tile 0 (channel 0, ``tdest`` 0), and turns
diff --git a/tests/cases/generate.py b/tests/cases/generate.py
index 79acdc7..3dfcce0 100644
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -838,6 +838,36 @@ def case_mixed_date_latency():
     return case
 
 
+def case_date_run_latency():
+    # Records of four dates and ten one-digit integers fill a beat exactly, so the date unit
+    # takes four fields a beat while the integers wait behind them in slot order.
+    case = Case("date_run_latency", 23)
+    feed = case.feeds[0]
+    rng = feed.rng
+    feed.config([schema(c, DATE) for c in range(4)])
+    for _ in range(12):
+        record = ",".join([date_text(rng, 1970, 2099) for _ in range(4)] +
+                          [digits(rng, 1) for _ in range(10)]) + "\n"
+        assert len(record) == BEAT
+        feed.text(record)
+    feed.end()
+    return case
+
+
+def case_quoted_date_latency():
+    # Column 0 is a date quoted around a delimiter, 13 bytes with its quotes, which the pacing
+    # sees as two 6-byte pieces while the date unit takes it whole.
+    case = Case("quoted_date_latency", 24)
+    feed = case.feeds[0]
+    feed.config([schema(0, DATE)])
+
+    # send whole records past 11 beats, so that a short TLAST beat makes the twelfth
+    record = '"Jan 1, 2024"\n'
+    feed.text(record * (BEAT * 11 // len(record) + 1))
+    feed.end()
+    return case
+
+
 def paced_triples(case, quoted):
     # Send three beats to an idle tile: 12 boundaries with three in each 16-byte quarter, the
     # same again, and 16 one-digit and two 15-digit integers. The second beat is accepted two
@@ -1217,7 +1247,8 @@ CASES = [case_workload, case_basic, case_rates, case_groups, case_dense, case_co
          case_full_first, case_leave_age]
 CASES += [case_beat_latency, case_beat_gap_latency, case_dense_latency, case_empty_latency,
           case_sparse_latency, case_short_date_latency, case_mixed_date_latency, case_paced_latency,
-          case_paced_plain_latency, case_paced_date_latency]
+          case_paced_plain_latency, case_paced_date_latency, case_date_run_latency,
+          case_quoted_date_latency]
 
 
 def main():
diff --git a/tools/sim.mk b/tools/sim.mk
index 765aba1..373458b 100644
--- a/tools/sim.mk
+++ b/tools/sim.mk
@@ -29,7 +29,8 @@ sim:
 # that a miss is measured to the end of the case rather than stopping at the first slot.
 
 LATENCY_CASES ?= beat_latency beat_gap_latency dense_latency empty_latency sparse_latency \
-  short_date_latency mixed_date_latency paced_latency paced_plain_latency paced_date_latency
+  short_date_latency mixed_date_latency paced_latency paced_plain_latency paced_date_latency \
+  date_run_latency quoted_date_latency
 LATENCY_DIR = $(BUILD)/sim/latency
 LATENCY_LEVELS = csv_tile csv_engine
 latency_sources = $(shell $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' designs/$(1).json)
