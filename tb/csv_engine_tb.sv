// Engine testbench

`timescale 1ns/1ps

module csv_engine_tb;

  import csv_bench_pkg::*;

  // reset timing: the minimum pulse, the cycles until the synchronizer, the reset pipeline and
  // one clearing cycle have acted, and the synchronizer's cycles after release
  localparam int RESET_CYCLES = 8;
  localparam int RESET_ACT_CYCLES = 4;
  localparam int RESET_RELEASE_CYCLES = 2;

  // test mode: scan_clk period, reset length and the rising edges allowed until tready rises
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int SCAN_RESET_CYCLES = 8;
  localparam int SCAN_READY_EDGES = 8;

  // a tile's 18 cycles from in_ to out_ and the top's ingress, link, receiver, spine stage
  // and egress registers, with one more cycle for each dispatch cycle that a beat needs
  // beyond six
  localparam int TILE_LATENCY_BOUND = 18;
  localparam int TOP_CYCLES = 5;
  localparam int LATENCY_BOUND = TILE_LATENCY_BOUND + TOP_CYCLES;

  // Leave rule of a part-filled beat (interface specification, section Egress beats). The packer
  // decides one cycle before out_valid, a beat reaches the tile 2 cycles after its accept and
  // egress 3 cycles after out_valid, so the age at the decision is the egress cycle less the
  // accept less 6. A later field is in flight at the decision once its beat was accepted 8 or
  // more cycles before egress. The top adds no wait only while the other tile of the column is
  // idle and tready is high, so the check runs in the leave_age case alone.
  localparam int LEAVE_AGE = 13;
  localparam int LEAVE_DECISION_CYCLES = 6;
  localparam int LEAVE_FLIGHT_CYCLES = 8;
  localparam int LEAVE_MIN_AGED = 16;
  localparam int LEAVE_MIN_EARLY = 4;

  // checks and windows
  localparam int NO_PROGRESS_CYCLES = 5000;
  localparam longint CYCLE_LIMIT = 400000;
  localparam int DRAIN_CYCLES = 64;
  localparam int FIGURE_FILL_CYCLES = 64;
  localparam int FIGURE_MIN_WINDOW = 1000;
  localparam int RATE_FILL_CYCLES = 32;
  localparam int RATE_MIN_WINDOW = 32;
  localparam int PROGRESS_INTERVAL = 2000;
  // Sustained rate: the slots counted at egress trail the lanes' fields by at most one beat of
  // SLOTS held in the packer and LANES more for a cycle's wait behind the other tile's beat.
  localparam int SUSTAINED_FILL_CYCLES = 256;
  localparam int SUSTAINED_ALLOWANCE = SLOTS + LANES;
  localparam int IDLE_SATURATION = 1000;

  // full-first order check: cycles of space low that show a tile backed up to its receiver, the
  // longest stall, the beats a tile must have left to back up, and the least exercise of the rule
  localparam int BACKED_CYCLES = 24;
  localparam int ORDER_STALL_LIMIT = 1000;
  localparam int ORDER_REMAIN_BEATS = 24;
  localparam int ORDER_MIN_EPISODES = 8;
  localparam int ORDER_MIN_OVERRIDES = 2;
  localparam int ORDER_FLOW = 0;
  localparam int ORDER_STALL = 1;
  localparam int ORDER_WATCH = 2;
  // receiver entries of each tile, and the beats watched after a release: the slice's and the
  // stage's, the first TAKEN_HELD beats that can only come from the receivers, and enough after
  // them to see each tile's next waiting beat
  localparam int ORDER_DEPTH = csv_pkg::RX_DEPTH;
  localparam int ORDER_TAKEN_HELD = 4;
  localparam int ORDER_BEATS = 2 + 2 * ORDER_DEPTH + 4;

  logic clk;
  logic scan_clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [39:0] scan_in;
  wire [39:0] scan_out;

  logic [511:0] ingress_tdata [CHANNELS];
  logic [63:0] ingress_tkeep [CHANNELS];
  logic ingress_tlast [CHANNELS];
  logic ingress_tdest [CHANNELS];
  logic ingress_tuser [CHANNELS];
  logic ingress_tvalid [CHANNELS];
  wire ingress_tready [CHANNELS];
  wire [1:0] ingress_space [CHANNELS];

  wire [511:0] egress_tdata [CHANNELS];
  wire [95:0] egress_tuser [CHANNELS];
  wire egress_tid [CHANNELS];
  wire egress_tlast [CHANNELS];
  wire egress_tvalid [CHANNELS];
  logic egress_tready [CHANNELS];

  csv_engine dut (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ingress0_tdata(ingress_tdata[0]),
    .ingress0_tkeep(ingress_tkeep[0]),
    .ingress0_tlast(ingress_tlast[0]),
    .ingress0_tdest(ingress_tdest[0]),
    .ingress0_tuser(ingress_tuser[0]),
    .ingress0_tvalid(ingress_tvalid[0]),
    .ingress0_tready(ingress_tready[0]),
    .ingress0_space(ingress_space[0]),
    .ingress1_tdata(ingress_tdata[1]),
    .ingress1_tkeep(ingress_tkeep[1]),
    .ingress1_tlast(ingress_tlast[1]),
    .ingress1_tdest(ingress_tdest[1]),
    .ingress1_tuser(ingress_tuser[1]),
    .ingress1_tvalid(ingress_tvalid[1]),
    .ingress1_tready(ingress_tready[1]),
    .ingress1_space(ingress_space[1]),
    .ingress2_tdata(ingress_tdata[2]),
    .ingress2_tkeep(ingress_tkeep[2]),
    .ingress2_tlast(ingress_tlast[2]),
    .ingress2_tdest(ingress_tdest[2]),
    .ingress2_tuser(ingress_tuser[2]),
    .ingress2_tvalid(ingress_tvalid[2]),
    .ingress2_tready(ingress_tready[2]),
    .ingress2_space(ingress_space[2]),
    .ingress3_tdata(ingress_tdata[3]),
    .ingress3_tkeep(ingress_tkeep[3]),
    .ingress3_tlast(ingress_tlast[3]),
    .ingress3_tdest(ingress_tdest[3]),
    .ingress3_tuser(ingress_tuser[3]),
    .ingress3_tvalid(ingress_tvalid[3]),
    .ingress3_tready(ingress_tready[3]),
    .ingress3_space(ingress_space[3]),
    .egress0_tdata(egress_tdata[0]),
    .egress0_tuser(egress_tuser[0]),
    .egress0_tid(egress_tid[0]),
    .egress0_tlast(egress_tlast[0]),
    .egress0_tvalid(egress_tvalid[0]),
    .egress0_tready(egress_tready[0]),
    .egress1_tdata(egress_tdata[1]),
    .egress1_tuser(egress_tuser[1]),
    .egress1_tid(egress_tid[1]),
    .egress1_tlast(egress_tlast[1]),
    .egress1_tvalid(egress_tvalid[1]),
    .egress1_tready(egress_tready[1]),
    .egress2_tdata(egress_tdata[2]),
    .egress2_tuser(egress_tuser[2]),
    .egress2_tid(egress_tid[2]),
    .egress2_tlast(egress_tlast[2]),
    .egress2_tvalid(egress_tvalid[2]),
    .egress2_tready(egress_tready[2]),
    .egress3_tdata(egress_tdata[3]),
    .egress3_tuser(egress_tuser[3]),
    .egress3_tid(egress_tid[3]),
    .egress3_tlast(egress_tlast[3]),
    .egress3_tvalid(egress_tvalid[3]),
    .egress3_tready(egress_tready[3])
  );

  // run options
  string test_name;
  string then_text;
  string then_names [$];
  real period_ns;
  int unsigned seed;
  bit ready_random;
  int ready_percent;
  int extra_gap;
  int stall_mask;
  longint stall_start;
  longint stall_cycles;
  bit enforce_latency;
  bit reset_test;
  bit order_test;
  bit leave_test;
  bit diagnose;
  longint space_falls;
  longint trace_from;
  longint trace_to;

  // run state
  longint cycle;
  longint reset_fall_cycle;
  longint reset_rise_cycle;
  bit reset_low;
  bit scan_phase;
  bit sources_on;
  bit finished;
  int pass_number;
  longint pass_start_cycle;
  longint last_progress;
  longint first_accept_after_reset;
  bit stall_reported;
  int pass_tile_accepted [TILES];
  int latency_margin;
  bit margin_seen;

  // sources
  int head_beat [TILES];
  int head_extra [TILES];
  int since_accept [CHANNELS];
  bit config_open [CHANNELS];
  int config_tile [CHANNELS];
  bit candidate_ready [TILES];
  int candidate_beat [TILES];
  logic [511:0] candidate_data [TILES];
  logic [63:0] candidate_keep [TILES];
  logic candidate_last [TILES];
  logic candidate_user [TILES];
  int chosen [CHANNELS];
  bit offer [TILES];
  bit presented [CHANNELS];
  int presented_tile [CHANNELS];

  // egress handshake stability
  bit egress_held [CHANNELS];
  logic [511:0] held_data [CHANNELS];
  logic [95:0] held_user [CHANNELS];
  logic held_tid [CHANNELS];
  logic held_last [CHANNELS];

  // full-first order check
  int backed_cycles [TILES];
  int order_state [CHANNELS];
  longint order_stall_start [CHANNELS];
  int order_flow_left [CHANNELS];
  int order_seen [CHANNELS];
  int order_tid [CHANNELS][ORDER_BEATS];
  bit order_full [CHANNELS][ORDER_BEATS];
  longint order_cycle [CHANNELS][ORDER_BEATS];
  longint order_index [CHANNELS][ORDER_BEATS];
  longint egress_beats [CHANNELS];
  int order_episodes [CHANNELS];
  int order_decisions [CHANNELS];
  int order_contests [CHANNELS];
  int order_overrides [TILES];

  // leave rule check
  int leave_aged [TILES];
  int leave_early [TILES];
  int leave_young_age;
  int leave_old_age;

  string fail_reason;
  bit passed;

  // keep the first failure; the verdict is printed last, by the final block
  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      fail_reason = reason;
      $display("cycle %0d: %s", cycle, reason);
      $finish;
    end
  endtask

  final begin
    if (passed && fail_reason == "") begin
      $display("BENCH PASS");
    end else if (fail_reason != "") begin
      $display("BENCH FAIL %s", fail_reason);
    end else begin
      $display("BENCH FAIL the run ended without a verdict at cycle %0d", cycle);
    end
  end

  // core clock
  initial begin
    real half;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", half)) begin
      half = 0.888;
    end
    half = half / 2.0;
    forever begin
      #(half) clk = ~clk;
    end
  end

  // raise tvalid only while the tile's space bit is high, then hold the beat until accepted
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      offer[t] = candidate_ready[t] && ingress_space[t / 2][t % 2] === 1'b1;
    end
    for (int k = 0; k < CHANNELS; k++) begin
      if (presented[k]) begin
        chosen[k] = presented_tile[k];
      end else if (offer[2 * k] && (!offer[2 * k + 1] || candidate_beat[2 * k] < candidate_beat[2 * k + 1])) begin
        chosen[k] = 2 * k;
      end else if (offer[2 * k + 1]) begin
        chosen[k] = 2 * k + 1;
      end else begin
        chosen[k] = -1;
      end
      ingress_tvalid[k] = sources_on && chosen[k] >= 0;
      ingress_tdest[k] = chosen[k] == 2 * k + 1;
      ingress_tdata[k] = candidate_data[chosen[k] == 2 * k + 1 ? 2 * k + 1 : 2 * k];
      ingress_tkeep[k] = candidate_keep[chosen[k] == 2 * k + 1 ? 2 * k + 1 : 2 * k];
      ingress_tlast[k] = candidate_last[chosen[k] == 2 * k + 1 ? 2 * k + 1 : 2 * k];
      ingress_tuser[k] = candidate_user[chosen[k] == 2 * k + 1 ? 2 * k + 1 : 2 * k];
    end
  end

  function automatic int draw_extra_gap();
    if (extra_gap == 0) begin
      return 0;
    end
    return int'(next_random() % (extra_gap + 1));
  endfunction

  function automatic bit in_stall(int channel, longint at_cycle);
    bit others_done;
    if (stall_mask[channel] == 1'b0 || pass_number != 1 || at_cycle < pass_start_cycle + stall_start) begin
      return 1'b0;
    end
    if (stall_cycles > 0) begin
      return at_cycle < pass_start_cycle + stall_start + stall_cycles;
    end
    others_done = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      if (stall_mask[t / 2] == 1'b0 && !tile_done(t)) begin
        others_done = 1'b0;
      end
    end
    return !others_done;
  endfunction

  function automatic bit all_done();
    for (int t = 0; t < TILES; t++) begin
      if (!tile_done(t) || head_beat[t] < beat_count) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int beats_left(int tile);
    return tile_data_beats[tile] - pass_tile_accepted[tile];
  endfunction

  // check why a part-filled beat without tlast left tile t in this cycle; first and next are the
  // tile's records before and after the beat
  function automatic string check_leave(int tile, int first, int next, int filled, logic last);
    int next_beat;
    longint age;
    bit behind;
    if (filled == 0 || filled == SLOTS || last !== 1'b0 || next >= record_count ||
        record_kind(next) != KIND_SLOT) begin
      return "";
    end
    next_beat = record_beat(next);
    age = cycle - LEAVE_DECISION_CYCLES - accept_cycle[record_beat(first)];
    behind = accepted[next_beat] && accept_cycle[next_beat] <= cycle - LEAVE_FLIGHT_CYCLES;

    // check that a young beat left only with no field in flight behind it
    if (age < LEAVE_AGE && behind) begin
      return $sformatf("tile %0d: a beat of %0d slots left at age %0d, under %0d, while %s was in flight (beat %0d accepted in cycle %0d)",
                       tile, filled, age, LEAVE_AGE, describe_record(next), next_beat, accept_cycle[next_beat]);
    end

    // check that an aged beat did not wait, since the case leaves every out_ credit free
    if (age > LEAVE_AGE) begin
      return $sformatf("tile %0d: a beat of %0d slots left at age %0d, over %0d, with %s next",
                       tile, filled, age, LEAVE_AGE, describe_record(next));
    end
    if (age == LEAVE_AGE) begin
      leave_aged[tile]++;
    end else begin
      leave_early[tile]++;
    end
    if (age < leave_young_age) begin
      leave_young_age = int'(age);
    end
    if (age > leave_old_age) begin
      leave_old_age = int'(age);
    end
    return "";
  endfunction

  // Judge the beats that left channel k after a release. The slice held beat 0 and the stage beat
  // 1, and each receiver held ORDER_DEPTH beats, which the arbiter offers from the cycle after beat
  // 1 left. A beat that a take frees room for reaches the arbiter 4 cycles after the take, so beats
  // 2 to 5 come from the held beats, at most ORDER_DEPTH of each tile. A tile's beats leave in
  // order, so while it still holds a beat its next waiting beat is the next one it sends, which
  // may come after beat 5. A decision among beats 2 to 5 is judged while both tiles still hold one
  // and the other tile's next beat is among the watched ones, with the tile of the previous beat
  // as the last in turn.
  task automatic judge_order(input int k);
    int count [2];
    int held [2];
    int previous;
    int tid;
    int other;
    int next;
    int expected;
    bit turn;

    // check that the receivers were full
    count[0] = 0;
    count[1] = 0;
    for (int j = 2; j < 2 + ORDER_TAKEN_HELD; j++) begin
      count[order_tid[k][j]]++;
    end
    if (order_cycle[k][1] != order_cycle[k][0] + 1 || order_cycle[k][2] - order_cycle[k][1] > 2 ||
        order_cycle[k][3] != order_cycle[k][2] + 1 ||
        order_cycle[k][4] != order_cycle[k][3] + 1 || order_cycle[k][5] != order_cycle[k][4] + 1 ||
        count[0] > ORDER_DEPTH || count[1] > ORDER_DEPTH) begin
      fail($sformatf("channel %0d egress beats %0d to %0d after a release: %0d and %0d beats of tiles %0d and %0d in cycles %0d, %0d and %0d to %0d, so the stage and both receivers were not full (beat 1 right after beat 0, and 4 beats back to back, at most %0d of each tile, expected)",
                     k, order_index[k][0], order_index[k][5], count[0], count[1], 2 * k, 2 * k + 1,
                     order_cycle[k][0], order_cycle[k][1], order_cycle[k][2], order_cycle[k][5], ORDER_DEPTH));
      return;
    end

    // check each decision while both tiles hold a beat
    held[0] = ORDER_DEPTH;
    held[1] = ORDER_DEPTH;
    previous = order_tid[k][1];
    for (int j = 2; j < 2 + ORDER_TAKEN_HELD && held[0] > 0 && held[1] > 0; j++) begin
      tid = order_tid[k][j];
      other = 1 - tid;
      next = j + 1;
      while (next < ORDER_BEATS && order_tid[k][next] != other) begin
        next++;
      end
      if (next == ORDER_BEATS) begin
        break;
      end
      turn = order_full[k][j] == order_full[k][next];
      expected = turn ? 1 - previous : (order_full[k][j] ? tid : other);
      order_decisions[k]++;
      if (!turn) begin
        order_contests[k]++;
        if (expected == previous) begin
          order_overrides[2 * k + expected]++;
        end
      end
      if (tid != expected && !turn) begin
        fail($sformatf("channel %0d egress beat %0d: tile %0d sent a beat that is not full while the next waiting beat of tile %0d (egress beat %0d) is full",
                       k, order_index[k][j], 2 * k + tid, 2 * k + other, order_index[k][next]));
        return;
      end
      if (tid != expected) begin
        fail($sformatf("channel %0d egress beat %0d: tile %0d went out of turn after tile %0d, with both waiting beats %s (tile %0d's is egress beat %0d)",
                       k, order_index[k][j], 2 * k + tid, 2 * k + previous,
                       order_full[k][j] ? "full" : "not full", 2 * k + other, order_index[k][next]));
        return;
      end
      held[tid]--;
      previous = tid;
    end
  endtask

  // step the order check of channel k: stall until both tiles back up, release, watch six beats
  task automatic order_step(input int k, input bit took);
    int a;
    int b;
    a = 2 * k;
    b = 2 * k + 1;
    case (order_state[k])
      ORDER_FLOW: begin
        if (order_flow_left[k] > 0) begin
          order_flow_left[k]--;
        end else if (beats_left(a) >= ORDER_REMAIN_BEATS && beats_left(b) >= ORDER_REMAIN_BEATS) begin
          order_state[k] = ORDER_STALL;
          order_stall_start[k] = cycle;
        end
      end
      // Release only when space has been low for both tiles over the last BACKED_CYCLES cycles of
      // the stall itself. A shorter stall leaves beats that the last takes freed room for still on
      // their way to the receivers.
      ORDER_STALL: begin
        if (cycle - order_stall_start[k] >= BACKED_CYCLES && backed_cycles[a] >= BACKED_CYCLES &&
            backed_cycles[b] >= BACKED_CYCLES && egress_tvalid[k] === 1'b1) begin
          order_state[k] = ORDER_WATCH;
          order_seen[k] = 0;
        end else if (cycle - order_stall_start[k] > ORDER_STALL_LIMIT) begin
          fail($sformatf("channel %0d: tiles %0d and %0d did not back up within %0d cycles of egress stall (space low for %0d and %0d cycles)",
                         k, a, b, ORDER_STALL_LIMIT, backed_cycles[a], backed_cycles[b]));
        end
      end
      default: begin
        if (took) begin
          order_tid[k][order_seen[k]] = int'(egress_tid[k]);
          order_full[k][order_seen[k]] = egress_tuser[k][12 * 7] === 1'b1;
          order_cycle[k][order_seen[k]] = cycle;
          order_index[k][order_seen[k]] = egress_beats[k];
          order_seen[k]++;
        end
        if (order_seen[k] == ORDER_BEATS) begin
          judge_order(k);
          order_episodes[k]++;
          $display("cycle %0d: channel %0d release %0d after %0d stalled cycles, tiles %0d%0d%0d%0d full %0b%0b%0b%0b, %0d decisions checked",
                   cycle, k, order_episodes[k], order_cycle[k][0] - order_stall_start[k], order_tid[k][2],
                   order_tid[k][3], order_tid[k][4], order_tid[k][5], order_full[k][2], order_full[k][3],
                   order_full[k][4], order_full[k][5], order_decisions[k]);
          order_state[k] = ORDER_FLOW;
          order_flow_left[k] = (5 * order_episodes[k] + 3 * k) % 11;
        end
      end
    endcase
  endtask

  // per-cycle checks, sources and sinks
  always @(posedge clk) begin
    if (!finished && !scan_phase) begin
      bit quiet;
      string error;
      string stall_text;
      int tile;
      int beat;
      int leave_first;
      longint leave_count;

      // check that every port is quiet in reset
      quiet = cycle >= reset_fall_cycle + RESET_ACT_CYCLES &&
              (reset_low || cycle <= reset_rise_cycle + RESET_RELEASE_CYCLES);
      if (quiet) begin
        for (int k = 0; k < CHANNELS; k++) begin
          if (ingress_tready[k] !== 1'b0 || ingress_space[k] !== 2'b00 || egress_tvalid[k] !== 1'b0) begin
            fail($sformatf("channel %0d in reset: tready %b, space %b, egress tvalid %b (all must be 0)", k,
                           ingress_tready[k], ingress_space[k], egress_tvalid[k]));
          end
        end
      end else if (cycle >= RESET_ACT_CYCLES) begin
        for (int k = 0; k < CHANNELS; k++) begin
          if ($isunknown(ingress_tready[k]) || $isunknown(ingress_space[k]) || $isunknown(egress_tvalid[k]) ||
              (egress_tvalid[k] === 1'b1 && ($isunknown(egress_tid[k]) || $isunknown(egress_tlast[k])))) begin
            fail($sformatf("channel %0d: unknown control output after reset", k));
          end
        end
      end

      // print the channels' handshakes while debugging
      if (cycle >= trace_from && cycle <= trace_to) begin
        for (int k = 0; k < CHANNELS; k++) begin
          $display("trace %0d ch %0d: rst_n %b tvalid %b tready %b space %b dest %b user %b last %b beat %0d | egress tvalid %b tready %b tid %b tlast %b",
                   cycle, k, rst_n, ingress_tvalid[k], ingress_tready[k], ingress_space[k], ingress_tdest[k],
                   ingress_tuser[k], ingress_tlast[k], chosen[k] >= 0 ? candidate_beat[chosen[k]] : -1,
                   egress_tvalid[k], egress_tready[k], egress_tid[k], egress_tlast[k]);
        end
      end

      // take accepted ingress beats
      for (int k = 0; k < CHANNELS; k++) begin
        if (presented[k] && sources_on && ingress_space[k][presented_tile[k] % 2] !== 1'b1) begin
          space_falls++;
          if (space_falls == 1) begin
            $display("cycle %0d: channel %0d: space[%0d] fell while a beat for tile %0d waits on the port", cycle, k,
                     presented_tile[k] % 2, presented_tile[k]);
          end
        end
        if (!diagnose && presented[k] && sources_on && ingress_space[k][presented_tile[k] % 2] !== 1'b1) begin
          fail($sformatf("channel %0d: space[%0d] fell while a beat for tile %0d waits on the port", k,
                         presented_tile[k] % 2, presented_tile[k]));
        end
        if (ingress_tvalid[k] && $isunknown(ingress_tready[k])) begin
          fail($sformatf("channel %0d: tready is unknown", k));
        end
        if (ingress_tvalid[k] && ingress_tready[k] === 1'b1) begin
          tile = chosen[k];
          beat = candidate_beat[tile];
          note_accept(beat, cycle);
          if (first_accept_after_reset < 0) begin
            first_accept_after_reset = cycle;
            $display("cycle %0d: first beat accepted, %0d cycles after rst_n rose", cycle, cycle - reset_rise_cycle);
          end
          pass_tile_accepted[tile]++;
          last_progress = cycle;
          head_beat[tile] = find_beat(tile, beat + 1);
          head_extra[tile] = draw_extra_gap();
          since_accept[k] = 0;
          if (beat_user(beat) == 1'b1) begin
            config_open[k] = beat_last(beat) == 1'b0;
            config_tile[k] = tile;
          end
          presented[k] <= 1'b0;
        end else begin
          if (since_accept[k] < IDLE_SATURATION) begin
            since_accept[k]++;
          end
          presented[k] <= ingress_tvalid[k];
          presented_tile[k] <= chosen[k];
        end
      end

      // count the cycles that each tile has had a beat waiting at the source and space low
      for (int t = 0; t < TILES; t++) begin
        if (candidate_ready[t] && ingress_space[t / 2][t % 2] !== 1'b1) begin
          backed_cycles[t]++;
        end else begin
          backed_cycles[t] = 0;
        end
      end

      // check egress beats
      for (int k = 0; k < CHANNELS; k++) begin
        if (egress_held[k] && !reset_low && !quiet) begin
          if (egress_tvalid[k] !== 1'b1 || egress_tdata[k] !== held_data[k] || egress_tuser[k] !== held_user[k] ||
              egress_tid[k] !== held_tid[k] || egress_tlast[k] !== held_last[k]) begin
            fail($sformatf("egress %0d dropped or changed a beat while tready was low", k));
          end
        end
        // judge no egress beat before the first reset has acted, since the start state is random
        if (egress_tvalid[k] === 1'b1 && egress_tready[k] && cycle >= RESET_ACT_CYCLES) begin
          tile = 2 * k + int'(egress_tid[k]);
          leave_first = tile_position[tile];
          leave_count = tile_checked_slots[tile];
          error = check_beat(tile, egress_tdata[k], egress_tuser[k], egress_tlast[k], cycle, enforce_latency && !diagnose,
                             LATENCY_BOUND);
          if (error != "") begin
            fail(error);
          end
          if (leave_test && !diagnose) begin
            error = check_leave(tile, leave_first, tile_position[tile], int'(tile_checked_slots[tile] - leave_count),
                                egress_tlast[k]);
            if (error != "") begin
              fail(error);
            end
          end
          last_progress = cycle;
        end
        // step the full-first order check
        if (order_test && sources_on) begin
          order_step(k, egress_tvalid[k] === 1'b1 && egress_tready[k] && cycle >= RESET_ACT_CYCLES);
        end
        if (egress_tvalid[k] === 1'b1 && egress_tready[k] && cycle >= RESET_ACT_CYCLES) begin
          egress_beats[k]++;
        end
        egress_held[k] = egress_tvalid[k] === 1'b1 && !egress_tready[k] && !reset_low && cycle >= RESET_ACT_CYCLES;
        held_data[k] = egress_tdata[k];
        held_user[k] = egress_tuser[k];
        held_tid[k] = egress_tid[k];
        held_last[k] = egress_tlast[k];
      end

      // offer the next beats in the next cycle
      for (int t = 0; t < TILES; t++) begin
        beat = head_beat[t];
        // a held beat keeps its place, because its head does not move until it is accepted
        candidate_ready[t] <= sources_on && beat < beat_count &&
                              since_accept[t / 2] >= beat_gap(beat < beat_count ? beat : 0) + head_extra[t] &&
                              (!config_open[t / 2] || config_tile[t / 2] == t);
        candidate_beat[t] <= beat;
        if (beat < beat_count) begin
          candidate_data[t] <= beat_data(beat);
          candidate_keep[t] <= beat_keep(beat);
          candidate_last[t] <= beat_last(beat);
          candidate_user[t] <= beat_user(beat);
        end
      end

      // set tready of the sinks for the next cycle
      for (int k = 0; k < CHANNELS; k++) begin
        if (order_test && sources_on) begin
          egress_tready[k] <= order_state[k] != ORDER_STALL;
        end else if (in_stall(k, cycle + 1)) begin
          egress_tready[k] <= 1'b0;
        end else if (ready_random) begin
          egress_tready[k] <= int'(next_random() % 100) < ready_percent;
        end else begin
          egress_tready[k] <= 1'b1;
        end
      end
      if (stall_mask != 0 && !stall_reported && pass_number == 1 && cycle > pass_start_cycle + stall_start &&
          !in_stall(0, cycle) && !in_stall(1, cycle) && !in_stall(2, cycle) && !in_stall(3, cycle)) begin
        stall_reported = 1'b1;
        stall_text = "";
        for (int t = 0; t < TILES; t++) begin
          if (tile_done(t)) begin
            stall_text = {stall_text, $sformatf(" %0d", t)};
          end
        end
        $display("cycle %0d: egress stall released (mask %b); tiles done:%s", cycle, stall_mask[3:0], stall_text);
      end

      // watch for a hang
      if (sources_on && cycle - last_progress > NO_PROGRESS_CYCLES) begin
        fail($sformatf("no transfer for %0d cycles;%s", NO_PROGRESS_CYCLES, describe_missing(0, TILES - 1)));
      end
      if (cycle > CYCLE_LIMIT) begin
        fail($sformatf("cycle limit of %0d reached;%s", CYCLE_LIMIT, describe_missing(0, TILES - 1)));
      end
      if (cycle % PROGRESS_INTERVAL == 0 && cycle > 0) begin
        longint slots;
        slots = 0;
        for (int t = 0; t < TILES; t++) begin
          slots += tile_checked_slots[t];
        end
        $display("cycle %0d: pass %0d, %0d slots checked, worst latency %0d", cycle, pass_number, slots, worst_latency);
      end

      cycle = cycle + 1;
    end
  end

  task automatic release_reset();
    rst_n = 1'b1;
    reset_low = 1'b0;
    reset_rise_cycle = cycle;
    first_accept_after_reset = -1;
  endtask

  task automatic assert_reset();
    rst_n = 1'b0;
    reset_low = 1'b1;
    sources_on = 1'b0;
    reset_fall_cycle = cycle;
    $display("cycle %0d: rst_n low for %0d cycles", cycle, RESET_CYCLES);
  endtask

  // pulse rst_n between clock edges, because it is asynchronous to clk
  task automatic pulse_reset();
    @(posedge clk);
    #(period_ns * 0.3);
    assert_reset();
    repeat (RESET_CYCLES) @(posedge clk);
    #(period_ns * 0.3);
    release_reset();
  endtask

  // sample the flops that drive the control outputs
  function automatic logic [4 * CHANNELS - 1:0] control_outputs();
    logic [4 * CHANNELS - 1:0] outputs;
    for (int k = 0; k < CHANNELS; k++) begin
      outputs[4 * k +: 4] = {ingress_tready[k], ingress_space[k], egress_tvalid[k]};
    end
    return outputs;
  endfunction

  // Reset the engine in test mode and release it, with scan_clk as the core clock. Every control
  // output must change only just after a rising edge of scan_clk, and tready must rise on every
  // channel. clk keeps running, so an output that follows clk is seen too.
  task automatic test_mode_reset();
    real half;
    logic [4 * CHANNELS - 1:0] before_edge;
    logic [4 * CHANNELS - 1:0] after_edge;
    int ready_edge;

    half = SCAN_PERIOD_NS / 2.0;
    @(posedge clk);
    #(period_ns * 0.3);
    scan_phase = 1'b1;
    sources_on = 1'b0;
    test_mode = 1'b1;
    rst_n = 1'b0;
    $display("cycle %0d: test mode, rst_n low for %0d scan_clk cycles", cycle, SCAN_RESET_CYCLES);

    // hold reset for some scan_clk cycles
    for (int edge_index = 0; edge_index < SCAN_RESET_CYCLES; edge_index++) begin
      #(half) scan_clk = 1'b1;
      #(half) scan_clk = 1'b0;
    end
    #(half);
    if (control_outputs() !== '0) begin
      fail($sformatf("test mode: control outputs %b in reset (all must be 0)", control_outputs()));
    end

    // release reset between edges and check each half period
    rst_n = 1'b1;
    ready_edge = -1;
    for (int edge_index = 1; edge_index <= 2 * SCAN_READY_EDGES && !finished; edge_index++) begin
      before_edge = control_outputs();
      scan_clk = 1'b1;
      #(half);
      after_edge = control_outputs();
      if ($isunknown(after_edge)) begin
        fail($sformatf("test mode: unknown control output after rising edge %0d", edge_index));
      end
      if (ready_edge < 0 && after_edge[3] === 1'b1 && after_edge[7] === 1'b1 && after_edge[11] === 1'b1 &&
          after_edge[15] === 1'b1) begin
        ready_edge = edge_index;
      end
      before_edge = control_outputs();
      scan_clk = 1'b0;
      #(half);
      after_edge = control_outputs();
      if (after_edge !== before_edge) begin
        fail($sformatf("test mode: control outputs changed from %b to %b at falling edge %0d of scan_clk",
                       before_edge, after_edge, edge_index));
      end
    end
    if (ready_edge < 0 || ready_edge > SCAN_READY_EDGES) begin
      fail($sformatf("test mode: tready did not rise on every channel within %0d rising edges of scan_clk",
                     SCAN_READY_EDGES));
    end
    $display("test mode: tready high on every channel after rising edge %0d of scan_clk", ready_edge);

    // back to the core clock
    test_mode = 1'b0;
    scan_phase = 1'b0;
  endtask

  task automatic start_pass();
    pass_number++;
    reset_checker();
    for (int t = 0; t < TILES; t++) begin
      head_beat[t] = find_beat(t, 0);
      head_extra[t] = draw_extra_gap();
      pass_tile_accepted[t] = 0;
    end
    for (int k = 0; k < CHANNELS; k++) begin
      since_accept[k] = IDLE_SATURATION;
      config_open[k] = 1'b0;
      config_tile[k] = 0;
    end
    pass_start_cycle = cycle;
    last_progress = cycle;
    sources_on = 1'b1;
    $display("cycle %0d: pass %0d starts", cycle, pass_number);
  endtask

  task automatic wait_pass();
    while (!all_done()) begin
      @(posedge clk);
    end
    $display("cycle %0d: pass %0d complete", cycle, pass_number);
  endtask

  // load the case named by test_name and set the checks that it takes
  task automatic open_case();
    string error;
    string ready_mode;
    order_test = test_name == "full_first";
    leave_test = test_name == "leave_age" || test_name == "leave_age_even";
    ready_mode = order_test ? "held low until both receivers of a column are full" : ready_random ? "random" : "high";
    enforce_latency = !ready_random && stall_mask == 0 && !order_test;
    load_case(test_name, error);
    if (error != "") begin
      fail(error);
    end
    clear_statistics();
    for (int t = 0; t < TILES; t++) begin
      backed_cycles[t] = 0;
      order_overrides[t] = 0;
      leave_aged[t] = 0;
      leave_early[t] = 0;
    end
    leave_young_age = 1000;
    leave_old_age = -1;
    for (int k = 0; k < CHANNELS; k++) begin
      order_state[k] = ORDER_FLOW;
      order_stall_start[k] = 0;
      order_flow_left[k] = 0;
      order_seen[k] = 0;
      egress_beats[k] = 0;
      order_episodes[k] = 0;
      order_decisions[k] = 0;
      order_contests[k] = 0;
    end
    $display("case %s: %0d beats, %0d records; period %0.3f ns, seed %0d, egress ready %s, extra gaps 0 to %0d, stall mask %b",
             test_name, beat_count, record_count, period_ns, seed, ready_mode, extra_gap,
             stall_mask[3:0]);
    for (int i = 0; i < rate_count; i++) begin
      $display("ingress rate of tile %0d asserted, at least %0d.%03d %s per cycle", rate_tile[i], rate_least[i] / 1000,
               rate_least[i] % 1000, rate_unit[i] == RATE_BYTES ? "bytes" : "fields");
    end
    if (enforce_latency) begin
      $display("latency bound %0d cycles, plus one for each dispatch cycle of a beat beyond %0d, asserted for every slot",
               LATENCY_BOUND, BOUND_DISPATCH_CYCLES);
    end else begin
      $display("latency not asserted: egress backpressure in this run");
    end
  endtask

  // report the case that has just drained, and fail on its misses
  task automatic report_case(input bit last);
    string error;
    string assertion;
    real rate;
    real measured;
    real bound;

    // report latency
    assertion = enforce_latency ? "asserted" : "not asserted";
    for (int t = 0; t < TILES; t++) begin
      $display("tile %0d: %0d slots and %0d streams checked, worst latency %0d cycles", t, tile_checked_slots[t],
               tile_checked_streams[t], tile_worst_latency[t]);
    end
    $display("LATENCY worst %0d cycles (tile %0d, %s), bound %0d, %s; worst end of stream %0d", worst_latency,
             worst_latency_tile, worst_latency_record >= 0 ? describe_record(worst_latency_record) : "none",
             LATENCY_BOUND, assertion, worst_stream_end_latency);
    $display("LATENCY worst slot in a tlast beat %0d cycles", worst_last_beat_latency);
    $display("LATENCY tightest %0d cycles against a bound of %0d (%s)", tightest_latency, tightest_bound,
             tightest_record >= 0 ? describe_record(tightest_record) : "none");
    if (enforce_latency && tightest_record >= 0 && (!margin_seen || tightest_bound - tightest_latency < latency_margin)) begin
      latency_margin = tightest_bound - tightest_latency;
      margin_seen = 1'b1;
    end

    // report the order check
    if (order_test) begin
      for (int k = 0; k < CHANNELS; k++) begin
        $display("ORDER channel %0d: %0d releases, %0d decisions checked, %0d between a full and a part-filled beat, full beat out of turn %0d times for tile %0d and %0d for tile %0d",
                 k, order_episodes[k], order_decisions[k], order_contests[k], order_overrides[2 * k], 2 * k,
                 order_overrides[2 * k + 1], 2 * k + 1);
        if (order_episodes[k] < ORDER_MIN_EPISODES || order_overrides[2 * k] < ORDER_MIN_OVERRIDES ||
            order_overrides[2 * k + 1] < ORDER_MIN_OVERRIDES) begin
          fail($sformatf("channel %0d: the order check was exercised too little (at least %0d releases and %0d full beats out of turn per tile needed)",
                         k, ORDER_MIN_EPISODES, ORDER_MIN_OVERRIDES));
        end
      end
    end

    // report the leave check
    if (leave_test) begin
      for (int t = 0; t < TILES; t++) begin
        if (tile_slots[t] > 0) begin
          $display("LEAVE tile %0d: %0d part-filled beats left at age %0d, %0d younger with no field known in flight",
                   t, leave_aged[t], LEAVE_AGE, leave_early[t]);
          if (!diagnose && (leave_aged[t] < LEAVE_MIN_AGED || leave_early[t] < LEAVE_MIN_EARLY)) begin
            fail($sformatf("tile %0d: the leave check was exercised too little (at least %0d beats at age %0d and %0d younger needed)",
                           t, LEAVE_MIN_AGED, LEAVE_AGE, LEAVE_MIN_EARLY));
          end
        end
      end
      $display("LEAVE ages of part-filled beats without tlast: %0d to %0d", leave_young_age, leave_old_age);
    end

    // report rates
    if (test_name == "workload" || test_name == "rates" || test_name == "mismatch" ||
        test_name == "date_flag_rates") begin
      report_rates(0, TILES - 1, test_name != "workload", RATE_FILL_CYCLES, RATE_MIN_WINDOW, error);
      if (error != "") begin
        fail(error);
      end
    end

    // judge the sustained rate of every tile
    if (test_name == "block_rate") begin
      judge_sustained_rate(0, TILES - 1, SUSTAINED_FILL_CYCLES, SUSTAINED_ALLOWANCE, error);
      if (error != "") begin
        fail(error);
      end
    end

    // judge the case's ingress rates
    for (int i = 0; i < rate_count; i++) begin
      judge_accept_rate(i, RATE_FILL_CYCLES, RATE_MIN_WINDOW, error);
      if (error != "") begin
        fail(error);
      end
    end
    if (test_name == "workload") begin
      measure_figure(0, TILES - 1, FIGURE_FILL_CYCLES, FIGURE_MIN_WINDOW, rate, measured, bound, error);
      if (error != "") begin
        fail(error);
      end
      $display("WINDOW measured %s fields per cycle at egress, error at most %s", figure_text(measured),
               figure_text(bound));
      $display("FIGURE fields_per_cycle %s", figure_text(rate));
    end
    if (last) begin
      $display("FIGURE cycles %0d", cycle);
    end
    if (last && margin_seen) begin
      $display("FIGURE latency_margin %0d", latency_margin);
    end
    if (enforce_latency && latency_violations > 0) begin
      fail($sformatf("%0d slots over the latency bound of %0d, the first %s at %0d cycles", latency_violations,
                     LATENCY_BOUND, describe_record(first_violation_record), first_violation_latency));
    end
    if (space_falls > 0) begin
      fail($sformatf("space was low in %0d cycles while a beat waited on the port", space_falls));
    end
    space_falls = 0;
  endtask

  // main sequence
  initial begin
    string stall_text;

    // hold the test inputs and reset
    scan_clk = 1'b0;
    scan_phase = 1'b0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 40'd0;
    cycle = 0;
    finished = 1'b0;
    passed = 1'b0;
    fail_reason = "";
    sources_on = 1'b0;
    reset_low = 1'b1;
    reset_fall_cycle = 0;
    reset_rise_cycle = -1;
    first_accept_after_reset = -1;
    pass_number = 0;
    pass_start_cycle = 0;
    last_progress = 0;
    stall_reported = 1'b0;
    for (int t = 0; t < TILES; t++) begin
      head_beat[t] = 0;
      head_extra[t] = 0;
      candidate_ready[t] = 1'b0;
      candidate_beat[t] = 0;
      candidate_data[t] = 512'd0;
      candidate_keep[t] = 64'd0;
      candidate_last[t] = 1'b0;
      candidate_user[t] = 1'b0;
      pass_tile_accepted[t] = 0;
    end
    latency_margin = 0;
    margin_seen = 1'b0;
    for (int k = 0; k < CHANNELS; k++) begin
      egress_tready[k] = 1'b1;
      egress_held[k] = 1'b0;
      presented[k] = 1'b0;
      presented_tile[k] = 0;
      since_accept[k] = 0;
      config_open[k] = 1'b0;
      config_tile[k] = 0;
    end

    // read the options
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.888;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_random(seed);
    ready_random = 1'b0;
    if ($value$plusargs("ready=%s", stall_text)) begin
      if (stall_text == "random") begin
        ready_random = 1'b1;
      end else if (stall_text != "high") begin
        fail({"unknown +ready=", stall_text});
      end
    end
    if (!$value$plusargs("ready_pct=%d", ready_percent)) begin
      ready_percent = 50;
    end
    if (!$value$plusargs("gaps=%d", extra_gap)) begin
      extra_gap = 0;
    end
    stall_mask = 0;
    if ($value$plusargs("stall=%s", stall_text)) begin
      if (stall_text == "all") begin
        stall_mask = 4'hF;
      end else if (stall_text.len() == 1 && stall_text[0] >= 8'h30 && stall_text[0] <= 8'h33) begin
        stall_mask = 1 << (stall_text[0] - 8'h30);
      end else begin
        fail({"unknown +stall=", stall_text});
      end
    end
    if (!$value$plusargs("stall_start=%d", stall_start)) begin
      stall_start = 0;
    end
    if (!$value$plusargs("stall_cycles=%d", stall_cycles)) begin
      stall_cycles = 0;
    end
    if (stall_mask == 4'hF && stall_cycles == 0) begin
      fail("+stall=all needs +stall_cycles=N");
    end
    if (!$value$plusargs("trace_from=%d", trace_from)) begin
      trace_from = -1;
    end
    if (!$value$plusargs("trace_to=%d", trace_to)) begin
      trace_to = -1;
    end
    then_names = {};
    if ($value$plusargs("then=%s", then_text)) begin
      split_names(then_text, then_names);
    end
    foreach (then_names[i]) begin
      if (then_names[i] == "") begin
        fail({"empty case name in +then=", then_text});
      end
    end
    reset_test = test_name == "reset";

    // report the latency and space checks at the end instead of stopping at the first miss
    diagnose = $test$plusargs("diagnose");
    space_falls = 0;

    open_case();

    // start from reset
    $display("cycle %0d: rst_n low for %0d cycles", cycle, RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    #(period_ns * 0.3);
    release_reset();
    start_pass();
    wait_pass();

    // reset alone with no traffic, then a pass cut by a reset, then a complete pass
    if (reset_test) begin
      repeat (16) @(posedge clk);
      pulse_reset();
      start_pass();
      while (pass_tile_accepted[0] < tile_data_beats[0] / 2) begin
        @(posedge clk);
      end
      $display("cycle %0d: %0d of tile 0's %0d data beats accepted", cycle, pass_tile_accepted[0], tile_data_beats[0]);
      pulse_reset();
      start_pass();
      wait_pass();

      // reset in test mode, then a functional reset and a complete pass
      test_mode_reset();
      pulse_reset();
      start_pass();
      wait_pass();
    end

    // look for extra beats
    sources_on = 1'b0;
    repeat (DRAIN_CYCLES) @(posedge clk);
    report_case(then_names.size() == 0);

    // run the chained cases, each after a reset
    foreach (then_names[i]) begin
      if (finished) begin
        break;
      end
      pulse_reset();
      test_name = then_names[i];
      open_case();
      start_pass();
      wait_pass();
      sources_on = 1'b0;
      repeat (DRAIN_CYCLES) @(posedge clk);
      report_case(i == then_names.size() - 1);
    end

    if (!finished) begin
      finished = 1'b1;
      passed = 1'b1;
      $finish;
    end
  end

endmodule
