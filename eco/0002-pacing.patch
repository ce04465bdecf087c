Pacing of the tiles' ingress beats and short dates to a lane (RTL, benches and the case generator)

diff --git a/designs/csv_engine.json b/designs/csv_engine.json
index 28b595d..e0bd1b4 100644
--- a/designs/csv_engine.json
+++ b/designs/csv_engine.json
@@ -69,7 +69,7 @@
       "+test=rates",
       "+test=groups",
       "+test=groups +stall=all +stall_start=50 +stall_cycles=400",
-      "+test=dense",
+      "+test=dense +then=leave_age",
       "+test=config",
       "+test=config_stall +stall=0",
       "+test=random +seed=1 +ready=random +gaps=3",
diff --git a/rtl/csv_boundary_count.sv b/rtl/csv_boundary_count.sv
index 8922d84..b25c420 100644
--- a/rtl/csv_boundary_count.sv
+++ b/rtl/csv_boundary_count.sv
@@ -17,10 +17,13 @@ module csv_boundary_count (
   input  logic [1:0][7:0] line_end,
   input  logic [1:0]      date_columns,
 
-  // a data beat whose count lands next cycle and may be over four cycles of work
-  output logic [1:0]      heavy_pending,
+  // lane and date work of the data beat in the slice, in units of 1/LANES cycle
+  output logic [1:0]      pending_valid,
+  output logic [6:0]      pending_lanes,
+  output logic [4:0]      pending_dates,
+  output logic            pending_last,
 
-  // work above the per-beat floor, in units of 1/LANES cycle
+  // work above the per-beat floor, registered, as it reaches the work count
   output logic [1:0]      excess_valid,
   output logic [6:0]      excess
 );
@@ -37,9 +40,7 @@ module csv_boundary_count (
   logic [63:0]                               boundary;
   logic [BLOCKS-1:0][3:0]                    block_total;
   logic [BLOCKS-1:0]                         block_open;
-  logic [3:0][4:0]                           quarter_total;
   logic [6:0]                                boundary_total;
-  logic                                      heavy;
   logic [1:0][DATE_MIN_BYTES:1]              carry_free;
   logic [BLOCKS-1:0][BLOCK_BYTES:0]          lead_free;
   logic [BLOCKS:0][DATE_MIN_BYTES:1]         before_free;
@@ -67,7 +68,7 @@ module csv_boundary_count (
     end
   end
 
-  // count boundaries by block and quarter
+  // count boundaries by block
   // Blocks that start past the byte count are left out. The bytes past the
   // count in the last open block of a TLAST beat are counted, which can only
   // raise the charge, by at most BLOCK_BYTES - 1 units, and takes far fewer
@@ -80,28 +81,12 @@ module csv_boundary_count (
       end
       block_open[block] = beat_count > 7'(BLOCK_BYTES * block);
     end
-    for (int quarter = 0; quarter < 4; quarter++) begin
-      quarter_total[quarter] = 5'(block_total[2 * quarter]) + 5'(block_total[2 * quarter + 1]);
-    end
     boundary_total = '0;
     for (int block = 0; block < BLOCKS; block++) begin
       boundary_total = boundary_total + (block_open[block] ? 7'(block_total[block]) : '0);
     end
   end
 
-  // flag a beat with four or more boundaries in one quarter
-  // Any other beat has at most 12 boundaries, four cycles of work, so the tile can
-  // take one more beat before this count lands without a long wait behind it.
-  always_comb begin
-    heavy = 1'b0;
-    for (int quarter = 0; quarter < 4; quarter++) begin
-      heavy = heavy | (quarter_total[quarter] >= 5'd4);
-    end
-  end
-
-  assign heavy_pending[0] = beat_fresh & ~beat_user & ~beat_dest & heavy;
-  assign heavy_pending[1] = beat_fresh & ~beat_user & beat_dest & heavy;
-
   // trace free runs around each block
   // lead_free[k][j] is set when the first j bytes of block k hold no boundary,
   // before_free[k][m] when the m bytes before block k hold none. Before block 0
@@ -148,6 +133,15 @@ module csv_boundary_count (
     end
   end
 
+  // show the beat in the slice to the space decision
+  // The link compares these with the room left under its limit, because the
+  // charge of this beat lands only after the next space is decided.
+  assign pending_valid[0] = beat_fresh & ~beat_user & ~beat_dest;
+  assign pending_valid[1] = beat_fresh & ~beat_user & beat_dest;
+  assign pending_lanes = boundary_total;
+  assign pending_dates = date_columns[beat_dest] ? 5'(LANES) * 5'(long_total) : '0;
+  assign pending_last = beat_last;
+
   // register the counts of a new data beat
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -175,11 +169,12 @@ module csv_boundary_count (
   assign beat_work = date_work > lane_work ? date_work : lane_work;
 
   // work above the floor
-  // A TLAST beat also pays one egress beat's credit time, 2 cycles, because it
-  // closes a part-filled egress beat that no slot pays for. Full egress beats
-  // are covered by the lane share, since 8 slots cost more than 2 cycles of it.
+  // A TLAST beat also pays 3 cycles for the stream end. The back holds dispatch
+  // for up to 2 cycles while the stream end's beats may not fit its output store,
+  // and the last group of a stream issues alone with a field that no boundary
+  // byte ends, which costs up to one lane cycle more than n counts.
   assign work_above_floor = beat_work > 7'(2 * LANES) ? beat_work - 7'(2 * LANES) : '0;
-  assign excess = work_above_floor + (count_last ? 7'(2 * LANES) : '0);
+  assign excess = work_above_floor + (count_last ? 7'(3 * LANES) : '0);
   assign excess_valid[0] = count_valid & ~count_dest;
   assign excess_valid[1] = count_valid & count_dest;
 
diff --git a/rtl/csv_dispatch.sv b/rtl/csv_dispatch.sv
index 5441d75..3f90fa5 100644
--- a/rtl/csv_dispatch.sv
+++ b/rtl/csv_dispatch.sv
@@ -191,6 +191,16 @@ module csv_dispatch #(
     end
   end
 
+  // A date or timestamp on a lane is a short one that the lane only flags as
+  // malformed, so the lane gets the integer type and the slot keeps the field's.
+  logic [3:0][2:0] lane_type;
+
+  for (genvar j = 0; j < 4; j++) begin : g_lane_type
+    assign lane_type[j] = (visible_type[j] == csv_pkg::TYPE_DATE) | (visible_type[j] == csv_pkg::TYPE_TIMESTAMP)
+                        ? csv_pkg::TYPE_INTEGER
+                        : visible_type[j];
+  end
+
   always_ff @(posedge clk) begin
     group_last <= |(take & visible_last);
 
@@ -206,7 +216,7 @@ module csv_dispatch #(
           group_lane_valid[l] <= 1'b1;
           group_lane_position[l] <= position[j];
           group_lane_length[l] <= visible_length[j][4:0];
-          group_lane_type[l] <= visible_type[j];
+          group_lane_type[l] <= lane_type[j];
           group_lane_scale[l] <= visible_scale[j];
           group_lane_long[l] <= visible_long[j];
         end
diff --git a/rtl/csv_engine.sv b/rtl/csv_engine.sv
index b8377ab..e940d8d 100644
--- a/rtl/csv_engine.sv
+++ b/rtl/csv_engine.sv
@@ -118,7 +118,10 @@ module csv_engine (
   logic [TILES-1:0]                      held_next;
   logic [TILES-1:0]                      waiting;
   logic [TILES-1:0]                      credit_ready;
-  logic [TILES-1:0]                      heavy_pending;
+  logic [TILES-1:0]                      pending_valid;
+  logic [CHANNELS-1:0][6:0]              pending_lanes;
+  logic [CHANNELS-1:0][4:0]              pending_dates;
+  logic [CHANNELS-1:0]                   pending_last;
   logic [TILES-1:0]                      excess_valid;
   logic [CHANNELS-1:0][6:0]              excess;
   logic [TILES-1:0][7:0]                 delimiter;
@@ -127,6 +130,7 @@ module csv_engine (
   logic [TILES-1:0]                      link_quiet;
   logic [TILES-1:0]                      tile_idle;
   logic [TILES-1:0]                      space;
+  logic [TILES-1:0]                      starved;
 
   // tile input links
   logic [CHANNELS-1:0][511:0]            link_data;
@@ -301,7 +305,10 @@ module csv_engine (
       .delimiter(delimiter[2 * channel +: 2]),
       .line_end(line_end[2 * channel +: 2]),
       .date_columns(date_columns[2 * channel +: 2]),
-      .heavy_pending(heavy_pending[2 * channel +: 2]),
+      .pending_valid(pending_valid[2 * channel +: 2]),
+      .pending_lanes(pending_lanes[channel]),
+      .pending_dates(pending_dates[channel]),
+      .pending_last(pending_last[channel]),
       .excess_valid(excess_valid[2 * channel +: 2]),
       .excess(excess[channel])
     );
@@ -329,9 +336,14 @@ module csv_engine (
       .held_next(held_next[tile]),
       .waiting(waiting[tile]),
       .credit_ready(credit_ready[tile]),
-      .heavy_pending(heavy_pending[tile]),
+      .pending_valid(pending_valid[tile]),
+      .pending_lanes(pending_lanes[tile / 2]),
+      .pending_dates(pending_dates[tile / 2]),
+      .pending_last(pending_last[tile / 2]),
       .excess_valid(excess_valid[tile]),
       .excess(excess[tile / 2]),
+      .partner_pending(pending_valid[tile ^ 1]),
+      .partner_starved(starved[tile ^ 1]),
       .write_valid(cfg_valid[tile]),
       .write_address(cfg_addr),
       .write_data(cfg_data),
@@ -339,6 +351,7 @@ module csv_engine (
       .in_credit(tile_in_credit[tile]),
       .cfg_idle(tile_cfg_idle[tile]),
       .space(space[tile]),
+      .starved(starved[tile]),
       .delimiter(delimiter[tile]),
       .line_end(line_end[tile]),
       .date_columns(date_columns[tile]),
diff --git a/rtl/csv_field_queue.sv b/rtl/csv_field_queue.sv
index e109276..a897665 100644
--- a/rtl/csv_field_queue.sv
+++ b/rtl/csv_field_queue.sv
@@ -127,6 +127,7 @@ module csv_field_queue #(
     logic              value_column;
     logic              numeric_type;
     logic              date_type;
+    logic              short_date;
     logic              number;
     logic              date;
 
@@ -153,16 +154,21 @@ module csv_field_queue #(
     assign value_column = ~field_column[k][6];
     assign numeric_type = (read_type[k] == csv_pkg::TYPE_INTEGER) | (read_type[k] == csv_pkg::TYPE_FIXED);
     assign date_type = (read_type[k] == csv_pkg::TYPE_DATE) | (read_type[k] == csv_pkg::TYPE_TIMESTAMP);
-    assign number = present[k] & ~end_only & value_column & numeric_type;
-    assign date = present[k] & ~end_only & value_column & date_type;
+
+    // send short dates to a lane as malformed
+    // A date or timestamp of fewer than DATE_MIN_BYTES bytes can only be malformed,
+    // and the pacing charges it as a boundary, not as a date unit cycle.
+    assign short_date = date_type & (raw_length < 8'(csv_pkg::DATE_MIN_BYTES));
+    assign number = present[k] & ~end_only & value_column & (numeric_type | short_date);
+    assign date = present[k] & ~end_only & value_column & date_type & ~short_date;
 
     assign typed[k].number = number;
     assign typed[k].date = date;
     assign typed[k].marker = present[k] & ~end_only & field_eor[k] & ~number & ~date;
     assign typed[k].last = field_last[k];
     assign typed[k].eor = field_eor[k];
-    assign typed[k].needs = has_content & ((number & fits_number) | (date & fits_date));
-    assign typed[k].too_long = (number & ~fits_number) | (date & ~fits_date);
+    assign typed[k].needs = has_content & ((number & fits_number & ~short_date) | (date & fits_date));
+    assign typed[k].too_long = (number & (~fits_number | short_date)) | (date & ~fits_date);
     assign typed[k].slot_type = (number | date) ? read_type[k] : csv_pkg::TYPE_SKIP;
     assign typed[k].scale = read_scale[k];
     assign typed[k].column = field_column[k][6] ? 6'd63 : field_column[k][5:0];
diff --git a/rtl/csv_tile_link.sv b/rtl/csv_tile_link.sv
index 4ba249f..037d259 100644
--- a/rtl/csv_tile_link.sv
+++ b/rtl/csv_tile_link.sv
@@ -11,11 +11,18 @@ module csv_tile_link (
   input  logic       waiting,
   output logic       credit_ready,
 
-  // boundary count of an accepted beat
-  input  logic       heavy_pending,
+  // boundary count of an accepted beat, in the slice and then landing
+  input  logic       pending_valid,
+  input  logic [6:0] pending_lanes,
+  input  logic [4:0] pending_dates,
+  input  logic       pending_last,
   input  logic       excess_valid,
   input  logic [6:0] excess,
 
+  // other tile of the channel
+  input  logic       partner_pending,
+  input  logic       partner_starved,
+
   // configuration bus as driven to the tile
   input  logic       write_valid,
   input  logic [7:0] write_address,
@@ -28,6 +35,7 @@ module csv_tile_link (
 
   // status
   output logic       space,
+  output logic       starved,
   output logic [7:0] delimiter,
   output logic [7:0] line_end,
   output logic       date_columns,
@@ -44,6 +52,7 @@ module csv_tile_link (
   // for a date, and the counter loses LANES each cycle.
   localparam int WORK_WIDTH = 8;
   localparam int WORK_FLOOR = 2 * LANES;
+  localparam int LAST_CHARGE = 3 * LANES;
 
   // A beat's boundary count lands two cycles after it is accepted and space
   // answers one cycle later, so three cycles of queued work keep the tile's
@@ -66,7 +75,11 @@ module csv_tile_link (
   logic [WORK_WIDTH:0]     work_base;
   logic [WORK_WIDTH:0]     work_sum;
   logic [WORK_WIDTH-1:0]   work_next;
+  logic signed [WORK_WIDTH+1:0] room;
+  logic                    space_ready;
+  logic                    space_pending;
   logic                    space_work;
+  logic                    space_yield;
   logic [QUIET_WIDTH-1:0]  quiet;
 
   // pin registers
@@ -104,14 +117,31 @@ module csv_tile_link (
   assign work_sum = work_base + (accept_data ? (WORK_WIDTH + 1)'(WORK_FLOOR) : '0);
   assign work_next = work_sum[WORK_WIDTH] ? '1 : work_sum[WORK_WIDTH-1:0];
 
-  // A beat's boundary count reaches the work two cycles after its accept, so space
-  // is held low in the cycle after an accept, and in the next one too when the
-  // beat may be heavy. A beat let in behind an uncounted dense beat would wait up
-  // to 21 cycles, far past the latency bound, while holding every beat for both
-  // cycles would cap the tile at one beat in three cycles.
+  // A beat's charge above the floor reaches the work two cycles after its accept,
+  // so space is held low in the cycle after an accept, and the next cycle's space
+  // counts the charge of the beat in the slice as well. A beat let in before that
+  // charge is counted waits behind more than WORK_LIMIT of work.
   // space holds while a beat for this tile waits on the port: credits cannot
   // fall then, because the slice moves nothing while tready is low.
-  assign space_work = work_base <= (WORK_WIDTH + 1)'(WORK_LIMIT);
+  // The beat fits when work_base plus its charge above the floor is at most
+  // WORK_LIMIT, so its larger share is held against the room left for it, which
+  // comes from flops. That keeps an adder off the path from the boundary count.
+  assign room = (WORK_WIDTH + 2)'(WORK_LIMIT + WORK_FLOOR) - $signed({1'b0, work_base})
+              - (pending_last ? (WORK_WIDTH + 2)'(LAST_CHARGE) : '0);
+  assign space_ready = work_base <= (WORK_WIDTH + 1)'(WORK_LIMIT);
+  assign space_pending = (room >= (WORK_WIDTH + 2)'(WORK_FLOOR))
+                       & ($signed({3'b000, pending_lanes}) <= room)
+                       & ($signed({5'b00000, pending_dates}) <= room);
+  assign space_work = pending_valid ? space_pending : space_ready;
+
+  // yield the channel to a starved partner
+  // Both tiles' space returns in the second cycle after the partner's accept, and the source
+  // may send the older beat first. A tile of lighter beats then got one beat every three
+  // cycles and its lanes ran dry. So when the partner's work is no more than the floor of the
+  // beat that it has just taken, a tile with more than that lowers space for one cycle. Its
+  // beat only waits on the port, where latency is not yet counted. Both terms come from flops.
+  assign starved = work <= WORK_WIDTH'(WORK_FLOOR);
+  assign space_yield = partner_pending & partner_starved & ~starved;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -119,7 +149,7 @@ module csv_tile_link (
       space <= 1'b0;
     end else begin
       work <= work_next;
-      space <= (space_credit & space_work & ~accept_data & ~heavy_pending) | (space & waiting);
+      space <= (space_credit & space_work & ~accept_data & ~space_yield) | (space & waiting);
     end
   end
 
diff --git a/tb/csv_bench_pkg.sv b/tb/csv_bench_pkg.sv
index 5054324..4b36dde 100644
--- a/tb/csv_bench_pkg.sv
+++ b/tb/csv_bench_pkg.sv
@@ -145,10 +145,8 @@ package csv_bench_pkg;
 
   // latency pacing of the top, in units of 1/LANES cycle
   localparam int PACING_FLOOR = 2 * LANES;
-  localparam int PACING_LAST = 2 * LANES;
+  localparam int PACING_LAST = 3 * LANES;
   localparam int PACING_BLOCK_BYTES = 8;
-  localparam int PACING_QUARTER_BYTES = 16;
-  localparam int PACING_HEAVY_BOUNDARIES = 4;
   localparam int DATE_MIN_BYTES = 10;
 
   // mark delimiter and line-end bytes, past tkeep too
@@ -239,24 +237,6 @@ package csv_bench_pkg;
     return work + (beat_last(index) ? PACING_LAST : 0);
   endfunction
 
-  // a quarter with four or more boundary bytes holds space low one more cycle
-  // All 64 bytes are looked at, past tkeep too, as the top does.
-  function automatic bit pacing_heavy(int index, logic [7:0] delimiter, logic [7:0] line_end);
-    logic [63:0] marks;
-    int count;
-    marks = boundary_bytes(index, delimiter, line_end);
-    for (int quarter = 0; quarter < 64 / PACING_QUARTER_BYTES; quarter++) begin
-      count = 0;
-      for (int i = 0; i < PACING_QUARTER_BYTES; i++) begin
-        count += int'(marks[PACING_QUARTER_BYTES * quarter + i]);
-      end
-      if (count >= PACING_HEAVY_BOUNDARIES) begin
-        return 1'b1;
-      end
-    end
-    return 1'b0;
-  endfunction
-
   // a schema write of a date or timestamp type sets the tile's date flag
   function automatic bit date_schema_write(logic [7:0] address, logic [7:0] data);
     return address[7:6] == 2'b01 && (data[2:0] == 3'd3 || data[2:0] == 3'd4);
@@ -268,9 +248,7 @@ package csv_bench_pkg;
     bit space;
     bit accepted;
     int accepted_excess;
-    bit accepted_heavy;
     int counting_excess;
-    bit counting_heavy;
     int landing_excess;
     bit date_columns;
     int free_run;
@@ -281,9 +259,7 @@ package csv_bench_pkg;
     state.space = 1'b0;
     state.accepted = 1'b0;
     state.accepted_excess = 0;
-    state.accepted_heavy = 1'b0;
     state.counting_excess = 0;
-    state.counting_heavy = 1'b0;
     state.landing_excess = 0;
     state.date_columns = 1'b0;
     state.free_run = 0;
@@ -291,14 +267,13 @@ package csv_bench_pkg;
 
   // step from cycle c to c + 1 and give space for c + 1
   // The floor is charged at the accept and the rest two cycles later, when the count lands,
-  // so space stays low in the cycle after an accept, and in the next one too behind a beat
-  // with a dense quarter.
+  // so space stays low in the cycle after an accept, and in the next one it counts the rest
+  // that is still on its way.
   function automatic void pacing_step(ref pacing_state state, input int work_limit);
     state.work = (state.work > LANES ? state.work - LANES : 0) + state.landing_excess;
-    state.space = state.work <= work_limit && !state.accepted && !state.counting_heavy;
+    state.space = state.work + state.counting_excess <= work_limit && !state.accepted;
     state.landing_excess = state.counting_excess;
     state.counting_excess = state.accepted ? state.accepted_excess : 0;
-    state.counting_heavy = state.accepted && state.accepted_heavy;
     if (state.accepted) begin
       state.work += PACING_FLOOR;
     end
@@ -311,7 +286,6 @@ package csv_bench_pkg;
     state.accepted = 1'b1;
     state.accepted_excess = pacing_charge(index, delimiter, line_end, state.date_columns, state.free_run) -
                             PACING_FLOOR;
-    state.accepted_heavy = pacing_heavy(index, delimiter, line_end);
     state.free_run = free_tail(index, delimiter, line_end, state.free_run);
   endfunction
 
diff --git a/tb/csv_engine_tb.sv b/tb/csv_engine_tb.sv
index 44ec9b2..0d8f0f0 100644
--- a/tb/csv_engine_tb.sv
+++ b/tb/csv_engine_tb.sv
@@ -24,6 +24,18 @@ module csv_engine_tb;
   localparam int TOP_CYCLES = 5;
   localparam int LATENCY_BOUND = TILE_LATENCY_BOUND + TOP_CYCLES;
 
+  // Leave rule of a part-filled beat (interface specification, section Egress beats). The packer
+  // decides one cycle before out_valid, a beat reaches the tile 2 cycles after its accept and
+  // egress 3 cycles after out_valid, so the age at the decision is the egress cycle less the
+  // accept less 6. A later field is in flight at the decision once its beat was accepted 8 or
+  // more cycles before egress. The top adds no wait only while the other tile of the column is
+  // idle and tready is high, so the check runs in the leave_age case alone.
+  localparam int LEAVE_AGE = 13;
+  localparam int LEAVE_DECISION_CYCLES = 6;
+  localparam int LEAVE_FLIGHT_CYCLES = 8;
+  localparam int LEAVE_MIN_AGED = 16;
+  localparam int LEAVE_MIN_EARLY = 4;
+
   // checks and windows
   localparam int NO_PROGRESS_CYCLES = 5000;
   localparam longint CYCLE_LIMIT = 400000;
@@ -151,6 +163,7 @@ module csv_engine_tb;
   bit enforce_latency;
   bit reset_test;
   bit order_test;
+  bit leave_test;
   bit diagnose;
   longint space_falls;
   longint trace_from;
@@ -211,6 +224,12 @@ module csv_engine_tb;
   int order_contests [CHANNELS];
   int order_overrides [TILES];
 
+  // leave rule check
+  int leave_aged [TILES];
+  int leave_early [TILES];
+  int leave_young_age;
+  int leave_old_age;
+
   string fail_reason;
   bit passed;
 
@@ -308,6 +327,45 @@ module csv_engine_tb;
     return tile_data_beats[tile] - pass_tile_accepted[tile];
   endfunction
 
+  // check why a part-filled beat without tlast left tile t in this cycle; first and next are the
+  // tile's records before and after the beat
+  function automatic string check_leave(int tile, int first, int next, int filled, logic last);
+    int next_beat;
+    longint age;
+    bit behind;
+    if (filled == 0 || filled == SLOTS || last !== 1'b0 || next >= record_count ||
+        record_kind(next) != KIND_SLOT) begin
+      return "";
+    end
+    next_beat = record_beat(next);
+    age = cycle - LEAVE_DECISION_CYCLES - accept_cycle[record_beat(first)];
+    behind = accepted[next_beat] && accept_cycle[next_beat] <= cycle - LEAVE_FLIGHT_CYCLES;
+
+    // check that a young beat left only with no field in flight behind it
+    if (age < LEAVE_AGE && behind) begin
+      return $sformatf("tile %0d: a beat of %0d slots left at age %0d, under %0d, while %s was in flight (beat %0d accepted in cycle %0d)",
+                       tile, filled, age, LEAVE_AGE, describe_record(next), next_beat, accept_cycle[next_beat]);
+    end
+
+    // check that an aged beat did not wait, since the case leaves every out_ credit free
+    if (age > LEAVE_AGE) begin
+      return $sformatf("tile %0d: a beat of %0d slots left at age %0d, over %0d, with %s next",
+                       tile, filled, age, LEAVE_AGE, describe_record(next));
+    end
+    if (age == LEAVE_AGE) begin
+      leave_aged[tile]++;
+    end else begin
+      leave_early[tile]++;
+    end
+    if (age < leave_young_age) begin
+      leave_young_age = int'(age);
+    end
+    if (age > leave_old_age) begin
+      leave_old_age = int'(age);
+    end
+    return "";
+  endfunction
+
   // Judge the beats that left channel k after a release. The slice held beat 0 and the stage beat
   // 1, and each receiver held 2 beats, which the arbiter offers from the cycle after beat 1 left.
   // A beat that a take frees room for reaches the arbiter 4 cycles after the take, so beats 2 to 5
@@ -434,6 +492,8 @@ module csv_engine_tb;
       string stall_text;
       int tile;
       int beat;
+      int leave_first;
+      longint leave_count;
 
       // check that every port is quiet in reset
       quiet = cycle >= reset_fall_cycle + RESET_ACT_CYCLES &&
@@ -527,11 +587,20 @@ module csv_engine_tb;
         // judge no egress beat before the first reset has acted, since the start state is random
         if (egress_tvalid[k] === 1'b1 && egress_tready[k] && cycle >= RESET_ACT_CYCLES) begin
           tile = 2 * k + int'(egress_tid[k]);
+          leave_first = tile_position[tile];
+          leave_count = tile_checked_slots[tile];
           error = check_beat(tile, egress_tdata[k], egress_tuser[k], egress_tlast[k], cycle, enforce_latency && !diagnose,
                              LATENCY_BOUND);
           if (error != "") begin
             fail(error);
           end
+          if (leave_test && !diagnose) begin
+            error = check_leave(tile, leave_first, tile_position[tile], int'(tile_checked_slots[tile] - leave_count),
+                                egress_tlast[k]);
+            if (error != "") begin
+              fail(error);
+            end
+          end
           last_progress = cycle;
         end
         // step the full-first order check
@@ -736,6 +805,7 @@ module csv_engine_tb;
     string error;
     string ready_mode;
     order_test = test_name == "full_first";
+    leave_test = test_name == "leave_age";
     ready_mode = order_test ? "held low until both receivers of a column are full" : ready_random ? "random" : "high";
     enforce_latency = !ready_random && stall_mask == 0 && !order_test;
     load_case(test_name, error);
@@ -746,7 +816,11 @@ module csv_engine_tb;
     for (int t = 0; t < TILES; t++) begin
       backed_cycles[t] = 0;
       order_overrides[t] = 0;
+      leave_aged[t] = 0;
+      leave_early[t] = 0;
     end
+    leave_young_age = 1000;
+    leave_old_age = -1;
     for (int k = 0; k < CHANNELS; k++) begin
       order_state[k] = ORDER_FLOW;
       order_stall_start[k] = 0;
@@ -803,6 +877,21 @@ module csv_engine_tb;
       end
     end
 
+    // report the leave check
+    if (leave_test) begin
+      for (int t = 0; t < TILES; t++) begin
+        if (tile_slots[t] > 0) begin
+          $display("LEAVE tile %0d: %0d part-filled beats left at age %0d, %0d younger with no field known in flight",
+                   t, leave_aged[t], LEAVE_AGE, leave_early[t]);
+          if (!diagnose && (leave_aged[t] < LEAVE_MIN_AGED || leave_early[t] < LEAVE_MIN_EARLY)) begin
+            fail($sformatf("tile %0d: the leave check was exercised too little (at least %0d beats at age %0d and %0d younger needed)",
+                           t, LEAVE_MIN_AGED, LEAVE_AGE, LEAVE_MIN_EARLY));
+          end
+        end
+      end
+      $display("LEAVE ages of part-filled beats without tlast: %0d to %0d", leave_young_age, leave_old_age);
+    end
+
     // report rates
     if (test_name == "workload" || test_name == "rates" || test_name == "mismatch") begin
       report_rates(0, TILES - 1, test_name != "workload", RATE_FILL_CYCLES, RATE_MIN_WINDOW, error);
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 09d9f55..0c32196 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -113,6 +113,9 @@ arbiter         in columns 0 and 1, one tile streams full beats while the other
 full_first      in every column, one tile streams full beats while the other sends streams
                 of one TLAST beat of 1 to 7 one-digit fields, and the two tiles swap roles
                 halfway
+leave_age       on tiles 1, 3, 5 and 7 only, records of a skip field of 8 to 56 letters and
+                an integer, sent as fast as ``space`` allows and then with gaps of 20 to 40
+                cycles before about every third beat
 ==============  ==========================================================================
 
 Latency cases
@@ -162,6 +165,16 @@ egress is held. Because the sign-off command allows twelve bench runs, the case
 ``overflow`` in the run ``+test=overflow +then=full_first``, where the bench resets the engine
 after the first case and then sends the second.
 
+For ``leave_age``, the bench checks the leave rule of every beat that is not full and has no
+``tlast``. With the even tiles idle and egress ``tready`` high, a beat reaches egress 3 cycles
+after its ``out_valid`` and reaches the tile 2 cycles after its accept, so the bench can time the
+packer's decision from the ports. A beat that left younger than ``LEAVE_AGE`` while the beat of
+the tile's next field had been accepted 8 or more cycles before fails the run, and so does a beat
+older than ``LEAVE_AGE``, because the case sends its beats slowly enough that every ``out_`` credit
+is free when a beat ages. The run also fails unless each tile sends at least 16 beats at exactly
+the leave age and 4 younger ones. The case runs behind ``dense`` in the run
+``+test=dense +then=leave_age``.
+
 For ``mismatch``, each tile's records depend only on its own beats, so a bench that models two
 sources on a channel can present either tile's next beat while that tile's ``space`` bit is high,
 as long as every tile keeps its own order and a configuration packet is not split.
diff --git a/tests/cases/generate.py b/tests/cases/generate.py
index 7210378..cf291cb 100644
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -733,6 +733,27 @@ def case_full_first():
     return case
 
 
+def case_leave_age():
+    # Tiles 1, 3, 5 and 7 each get records of a skip field and an integer, one to four slots a
+    # beat, so part-filled beats wait in the packer while later beats are still in the front.
+    # The even tiles stay idle, so no egress beat waits for the other tile of its column. The
+    # first half is sent as fast as space allows, and in the second half about every third beat
+    # follows a gap of 20 to 40 cycles, after which the tile is empty and a beat may leave
+    # before its age.
+    case = Case("leave_age", 23)
+    for tile in range(1, TILES, 2):
+        feed = case.feeds[tile]
+        rng = feed.rng
+        feed.config([schema(0, SKIP), schema(1, INTEGER)])
+        for index in range(160):
+            if index >= 80 and index % 6 == 0:
+                feed.gap(rng.randint(20, 40))
+            skip = "".join(rng.choice("abcdefghijklmnopqrstuvwxyz") for _ in range(rng.randint(8, 56)))
+            feed.text(skip + "," + integer_text(rng, rng.randint(1, 8)) + "\n")
+        feed.end()
+    return case
+
+
 # Latency cases
 # These run outside the sign-off benches, from make latency_cases. Each sends to tile 0 alone,
 # so the other tile of column 0 stays idle and the tile bench sees every beat of the case.
@@ -1192,7 +1213,7 @@ def case_overflow():
 
 CASES = [case_workload, case_basic, case_rates, case_groups, case_dense, case_config,
          case_config_stall, case_random, case_mismatch, case_reset, case_overflow, case_arbiter,
-         case_full_first]
+         case_full_first, case_leave_age]
 CASES += [case_beat_latency, case_beat_gap_latency, case_dense_latency, case_empty_latency,
           case_sparse_latency, case_short_date_latency, case_mixed_date_latency, case_paced_latency,
           case_paced_plain_latency, case_paced_date_latency]
