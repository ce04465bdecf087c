// Tile testbench

`timescale 1ns/1ps

module csv_tile_tb;

  import csv_bench_pkg::*;

  // reset timing: rst_n is registered at the tile's pin, and one more edge clears every stage
  localparam int RESET_CYCLES = 8;
  localparam int RESET_ACT_CYCLES = 2;

  // link depths
  localparam int IN_DEPTH = csv_pkg::IN_DEPTH;
  localparam int RX_DEPTH = csv_pkg::RX_DEPTH;

  // a tile's latency from in_ to out_, with one more cycle for each dispatch cycle that a beat
  // needs beyond six
  localparam int LATENCY_BOUND = 18;

  // configuration waits: cfg_idle answers for a data beat from the fourth cycle after its
  // in_valid (pin register, input FIFO, cfg_idle flop and one cycle of margin), and data
  // follows the last write after one idle cycle
  localparam int CONFIG_ROUND_TRIP = 4;
  localparam int CONFIG_DATA_WAIT = 1;

  // receiver at the top: out_valid in cycle o frees its entry and pulses out_credit in o + 2
  localparam int CREDIT_DELAY = 2;

  // Leave rules of a beat that is not full (interface specification, section Egress). The age
  // counts from the in_valid cycle of the oldest slot's beat to the packer's decision, one cycle
  // before out_valid. A field whose beat had in_valid three or more cycles before out_valid is in
  // flight at that decision.
  localparam int LEAVE_AGE = 13;
  localparam int IN_FLIGHT_CYCLES = 3;

  // a beat's fields leave an empty tile within the fixed path, one cycle per dispatch cycle, one
  // cycle each for a quote word and the upper word, and one for a skip field behind the last slot
  localparam int EMPTY_TILE_CYCLES = 8 + 3;

  // latency pacing of the top, in 1/LANES cycles: three cycles of work
  localparam int WORK_LIMIT = 3 * LANES;

  // checks and windows
  localparam int NO_PROGRESS_CYCLES = 5000;
  localparam longint CYCLE_LIMIT = 400000;
  localparam int DRAIN_CYCLES = 64;
  localparam int FIGURE_FILL_CYCLES = 64;
  localparam int FIGURE_MIN_WINDOW = 1000;
  localparam int RATE_FILL_CYCLES = 32;
  localparam int RATE_MIN_WINDOW = 32;
  localparam int PROGRESS_INTERVAL = 2000;
  localparam int CREDIT_QUEUE = 16;

  logic clk;
  logic rst_n;
  logic in_valid;
  logic [511:0] in_data;
  logic [6:0] in_count;
  logic in_last;
  wire in_credit;
  logic cfg_valid;
  logic [7:0] cfg_addr;
  logic [7:0] cfg_data;
  wire cfg_idle;
  wire out_valid;
  wire [511:0] out_data;
  wire [95:0] out_user;
  wire out_last;
  logic out_credit;
  logic scan_en;
  logic [3:0] scan_in;
  wire [3:0] scan_out;

  csv_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_count(in_count),
    .in_last(in_last),
    .in_credit(in_credit),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_idle(cfg_idle),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_user(out_user),
    .out_last(out_last),
    .out_credit(out_credit),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name;
  string then_text;
  string then_names [$];
  real period_ns;
  int unsigned seed;
  int credit_extra;
  int extra_gap;
  bit stall_on;
  longint stall_start;
  longint stall_cycles;
  bit enforce_latency;
  bit reset_test;
  bit diagnose;
  longint space_falls;
  longint trace_from;
  longint trace_to;

  // run state
  longint cycle;
  longint last_out_cycle;
  int worst_empty_leave;
  longint reset_fall_cycle;
  longint reset_rise_cycle;
  bit reset_low;
  bit sources_on;
  bit finished;
  bit passed;
  string fail_reason;
  int pass_number;
  longint pass_start_cycle;
  longint last_progress;
  longint first_credit_after_reset;
  longint first_send_after_reset;
  int pass_accepted;
  int latency_margin;
  bit margin_seen;

  // source
  int head_beat;
  int head_extra;
  int write_index;
  bit write_pending;
  longint earliest;
  longint last_data_cycle;
  int credits;
  logic [7:0] delimiter;
  logic [7:0] line_end;
  logic [7:0] quote;

  // the top's pacing, with in_valid standing for the accept at the port
  pacing_state pacing;

  // receiver
  int outstanding;
  longint credit_due [CREDIT_QUEUE];
  int credit_head;
  int credit_tail;
  longint last_credit_due;

  // keep the first failure; the verdict is printed last, by the final block
  // check why a beat that is not full and has no tlast left; first and next are tile 0's records
  // before and after the beat
  function automatic string check_leave(int first, int next, int filled, logic last);
    int final_slot;
    int final_beat;
    int next_beat;
    int later_beat;
    longint age;
    longint spent;
    if (filled == 0 || filled == SLOTS || last !== 1'b0 || next >= record_count ||
        record_kind(next) != KIND_SLOT) begin
      return "";
    end
    final_slot = first;
    for (int i = 1; i < filled; i++) begin
      final_slot = find_record(0, final_slot + 1);
    end
    final_beat = record_beat(final_slot);
    next_beat = record_beat(next);

    // check that a young beat left only with no field in flight behind it
    age = cycle - 1 - accept_cycle[record_beat(first)];
    if (age < LEAVE_AGE && accepted[next_beat] && accept_cycle[next_beat] <= cycle - IN_FLIGHT_CYCLES) begin
      return $sformatf("tile 0: a beat of %0d slots left at age %0d, under %0d, while %s was in flight (beat %0d, in_valid in cycle %0d)",
                       filled, age, LEAVE_AGE, describe_record(next), next_beat, accept_cycle[next_beat]);
    end

    // check that a beat of one input beat left an otherwise empty tile without waiting for its age
    if (!enforce_latency || record_beat(first) != final_beat || last_out_cycle >= accept_cycle[final_beat]) begin
      return "";
    end
    later_beat = find_beat(0, final_beat + 1);
    while (later_beat < beat_count && beat_user(later_beat) == 1'b1) begin
      later_beat = find_beat(0, later_beat + 1);
    end
    if (later_beat < beat_count && accepted[later_beat] && accept_cycle[later_beat] < cycle) begin
      return "";
    end
    spent = cycle - accept_cycle[final_beat];
    if (int'(spent) - beat_dispatch[final_beat] > worst_empty_leave) begin
      worst_empty_leave = int'(spent) - beat_dispatch[final_beat];
    end
    if (spent > longint'(EMPTY_TILE_CYCLES + beat_dispatch[final_beat])) begin
      return $sformatf("tile 0: a beat of %0d slots from beat %0d alone left an empty tile %0d cycles after its in_valid, over %0d (no field was in flight behind it)",
                       filled, final_beat, spent, EMPTY_TILE_CYCLES + beat_dispatch[final_beat]);
    end
    return "";
  endfunction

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

  // write only while cfg_idle is 1
  always_comb begin
    cfg_valid = sources_on && write_pending && cfg_idle === 1'b1 && cycle >= earliest;
  end

  function automatic int draw_extra(int limit);
    if (limit == 0) begin
      return 0;
    end
    return int'(next_random() % (limit + 1));
  endfunction

  // next present write of the head configuration beat, from write_index on
  function automatic int next_write(int beat, int from);
    for (int w = from; w < 16; w++) begin
      if (beat_keep(beat)[4 * w +: 4] == 4'hF) begin
        return w;
      end
    end
    return 16;
  endfunction

  // move the head to the next beat of tile 0 and set up its first write
  task automatic advance_head(input int from);
    head_beat = find_beat(0, from);
    head_extra = draw_extra(extra_gap);
    write_pending = 1'b0;
    while (head_beat < beat_count && beat_user(head_beat) == 1'b1) begin
      write_index = next_write(head_beat, 0);
      if (write_index < 16) begin
        write_pending = 1'b1;
        break;
      end
      head_beat = find_beat(0, head_beat + 1);
    end
  endtask

  task automatic load_write();
    cfg_addr <= beat_data(head_beat)[32 * write_index + 8 +: 8];
    cfg_data <= beat_data(head_beat)[32 * write_index +: 8];
  endtask

  function automatic bit all_done();
    return tile_done(0) && head_beat >= beat_count;
  endfunction

  function automatic bit in_stall(longint at_cycle);
    return stall_on && pass_number == 1 && at_cycle >= pass_start_cycle + stall_start &&
           at_cycle < pass_start_cycle + stall_start + stall_cycles;
  endfunction

  // per-cycle checks, source and receiver
  always @(posedge clk) begin
    if (!finished) begin
      bit quiet;
      string error;
      longint due;
      int leave_first;
      int leave_count;

      // check that the tile is quiet in reset
      quiet = cycle >= reset_fall_cycle + RESET_ACT_CYCLES && (reset_low || cycle == reset_rise_cycle);
      if (quiet) begin
        if (in_credit !== 1'b0 || out_valid !== 1'b0) begin
          fail($sformatf("in reset: in_credit %b, out_valid %b (both must be 0)", in_credit, out_valid));
        end
      end else if (cycle >= RESET_ACT_CYCLES) begin
        if ($isunknown(in_credit) || $isunknown(out_valid) || $isunknown(cfg_idle) ||
            (out_valid === 1'b1 && $isunknown(out_last))) begin
          fail("unknown control output after reset");
        end
      end

      // print the link handshakes while debugging
      if (cycle >= trace_from && cycle <= trace_to) begin
        $display("trace %0d: rst_n %b in_valid %b count %0d last %b in_credit %b credits %0d work %0d space %b | cfg_valid %b idle %b | out_valid %b slots %0d last %b out_credit %b",
                 cycle, rst_n, in_valid, in_count, in_last, in_credit, credits, pacing.work, pacing.space, cfg_valid, cfg_idle, out_valid,
                 (int'(out_user[0]) + int'(out_user[12]) + int'(out_user[24]) + int'(out_user[36]) + int'(out_user[48]) + int'(out_user[60]) +
                  int'(out_user[72]) + int'(out_user[84])), out_last, out_credit);
      end

      // count input credits
      if (!reset_low && in_credit === 1'b1) begin
        credits++;
        if (first_credit_after_reset < 0) begin
          first_credit_after_reset = cycle;
        end
        if (credits > IN_DEPTH) begin
          fail($sformatf("tile returned more than %0d input credits", IN_DEPTH));
        end
      end

      // retire a written configuration word
      if (cfg_valid) begin
        last_progress = cycle;
        if (cfg_addr == 8'h00) begin
          delimiter = cfg_data;
        end
        if (cfg_addr == 8'h02) begin
          line_end = cfg_data;
        end
        if (cfg_addr == 8'h01) begin
          quote = cfg_data;
        end
        if (date_schema_write(cfg_addr, cfg_data)) begin
          pacing.date_columns = 1'b1;
        end
        write_index = next_write(head_beat, write_index + 1);
        if (write_index >= 16) begin
          if (beat_last(head_beat) == 1'b1) begin
            earliest = cycle + 1 + CONFIG_DATA_WAIT;
          end
          note_accept(head_beat, cycle);
          advance_head(head_beat + 1);
          if (write_pending) begin
            if (beat_gap(head_beat) + head_extra + cycle + 1 > earliest) begin
              earliest = cycle + 1 + beat_gap(head_beat) + head_extra;
            end
          end else if (head_beat < beat_count) begin
            if (cycle + 1 + beat_gap(head_beat) + head_extra > earliest) begin
              earliest = cycle + 1 + beat_gap(head_beat) + head_extra;
            end
          end
        end
        if (write_pending) begin
          load_write();
        end
      end

      // check out_ beats and schedule their credits
      // judge no out_ beat before the first reset has acted, since the start state is random
      if (out_valid === 1'b1 && cycle >= RESET_ACT_CYCLES) begin
        if (outstanding >= RX_DEPTH) begin
          fail($sformatf("out_valid with no receiver entry free (%0d beats outstanding)", outstanding));
        end
        leave_first = tile_position[0];
        leave_count = tile_checked_slots[0];
        error = check_beat(0, out_data, out_user, out_last, cycle, enforce_latency && !diagnose,
                           LATENCY_BOUND);
        if (error != "") begin
          fail(error);
        end
        if (!reset_low && !diagnose) begin
          error = check_leave(leave_first, tile_position[0], tile_checked_slots[0] - leave_count, out_last);
          if (error != "") begin
            fail(error);
          end
        end
        last_out_cycle = cycle;
        last_progress = cycle;
        outstanding++;
        due = cycle + CREDIT_DELAY + draw_extra(credit_extra);
        if (due <= last_credit_due) begin
          due = last_credit_due + 1;
        end
        last_credit_due = due;
        credit_due[credit_tail] = due;
        credit_tail = (credit_tail + 1) % CREDIT_QUEUE;
      end

      // return out_credit pulses in order, one per cycle
      if (out_credit) begin
        outstanding--;
      end
      if (!reset_low && credit_head != credit_tail && credit_due[credit_head] <= cycle + 1 && !in_stall(cycle + 1)) begin
        out_credit <= 1'b1;
        credit_head = (credit_head + 1) % CREDIT_QUEUE;
      end else begin
        out_credit <= 1'b0;
      end

      // step the top's pacing to the next cycle
      pacing_step(pacing, WORK_LIMIT);

      // send the next data beat in the next cycle
      in_valid <= 1'b0;
      if (sources_on && head_beat < beat_count && beat_user(head_beat) == 1'b0 && credits > 0 &&
          pacing.space && cycle + 1 >= earliest) begin
        in_valid <= 1'b1;
        in_data <= beat_data(head_beat);
        in_count <= 7'(keep_bytes(beat_keep(head_beat)));
        in_last <= beat_last(head_beat);
        credits--;
        pacing_accept(pacing, head_beat, delimiter, line_end, quote);
        note_accept(head_beat, cycle + 1);
        if (first_send_after_reset < 0) begin
          first_send_after_reset = cycle + 1;
          $display("cycle %0d: first in_valid, %0d cycles after rst_n rose, first in_credit in cycle %0d", cycle + 1,
                   cycle + 1 - reset_rise_cycle, first_credit_after_reset);
        end
        pass_accepted++;
        last_data_cycle = cycle + 1;
        last_progress = cycle;
        advance_head(head_beat + 1);
        if (write_pending) begin
          earliest = cycle + 1 + (beat_gap(head_beat) + head_extra + 1 > CONFIG_ROUND_TRIP ?
                                  beat_gap(head_beat) + head_extra + 1 : CONFIG_ROUND_TRIP);
          load_write();
        end else if (head_beat < beat_count) begin
          earliest = cycle + 2 + beat_gap(head_beat) + head_extra;
        end
      end

      // watch for a hang
      if (sources_on && cycle - last_progress > NO_PROGRESS_CYCLES) begin
        fail($sformatf("no transfer for %0d cycles (next beat %0d, %0d input credits, %0d beats at the receiver);%s",
                       NO_PROGRESS_CYCLES, head_beat, credits, outstanding, describe_missing(0, 0)));
      end
      if (cycle > CYCLE_LIMIT) begin
        fail($sformatf("cycle limit of %0d reached;%s", CYCLE_LIMIT, describe_missing(0, 0)));
      end
      if (cycle % PROGRESS_INTERVAL == 0 && cycle > 0 && !finished) begin
        $display("cycle %0d: pass %0d, %0d slots checked, worst latency %0d", cycle, pass_number,
                 tile_checked_slots[0], worst_latency);
      end

      cycle = cycle + 1;
    end
  end

  task automatic clear_links();
    credits = 0;
    pacing_reset(pacing);
    outstanding = 0;
    credit_head = 0;
    credit_tail = 0;
    last_credit_due = -1;
    last_out_cycle = -1;
    delimiter = 8'h2C;
    line_end = 8'h0A;
    quote = 8'h22;
    write_pending = 1'b0;
    first_credit_after_reset = -1;
    first_send_after_reset = -1;
  endtask

  task automatic release_reset();
    rst_n = 1'b1;
    reset_low = 1'b0;
    reset_rise_cycle = cycle;
  endtask

  // hold rst_n low for the minimum length, changing it just after a clock edge
  task automatic pulse_reset();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    reset_low = 1'b1;
    sources_on = 1'b0;
    reset_fall_cycle = cycle;
    in_valid <= 1'b0;
    out_credit <= 1'b0;
    clear_links();
    $display("cycle %0d: rst_n low for %0d cycles", cycle, RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    #(period_ns * 0.3);
    release_reset();
  endtask

  task automatic start_pass();
    pass_number++;
    reset_checker();
    advance_head(0);
    if (write_pending) begin
      load_write();
    end
    earliest = cycle;
    pass_accepted = 0;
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

  // load the case named by test_name
  task automatic open_case();
    string error;
    load_case(test_name, error);
    if (error != "") begin
      fail(error);
    end
    clear_statistics();
    worst_empty_leave = -1000;
    $display("case %s, tile 0: %0d data beats, %0d slots, %0d streams; period %0.3f ns, seed %0d, credit delay %0d to %0d, extra gaps 0 to %0d, stall %0d",
             test_name, tile_data_beats[0], tile_slots[0], tile_streams[0], period_ns, seed, CREDIT_DELAY,
             CREDIT_DELAY + credit_extra, extra_gap, stall_on);
    if (tile_slots[0] == 0 && tile_streams[0] == 0) begin
      fail("the case has nothing for tile 0");
    end
    // note the ingress rates, which only the engine bench judges at its ports
    for (int i = 0; i < rate_count; i++) begin
      $display("ingress rate of tile %0d not asserted in this bench, at least %0d.%03d %s per cycle at the engine",
               rate_tile[i], rate_least[i] / 1000, rate_least[i] % 1000, rate_unit[i] == RATE_BYTES ? "bytes" : "fields");
    end
    if (enforce_latency) begin
      $display("latency bound %0d cycles, plus one for each dispatch cycle of a beat beyond %0d, asserted for every slot",
               LATENCY_BOUND, BOUND_DISPATCH_CYCLES);
    end else begin
      $display("latency not asserted: out_ backpressure in this run");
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
    $display("tile 0: %0d slots and %0d streams checked", tile_checked_slots[0], tile_checked_streams[0]);
    $display("LATENCY worst %0d cycles (%s), bound %0d, %s; worst end of stream %0d", worst_latency,
             worst_latency_record >= 0 ? describe_record(worst_latency_record) : "none", LATENCY_BOUND,
             assertion, worst_stream_end_latency);
    $display("LATENCY tightest %0d cycles against a bound of %0d (%s)", tightest_latency, tightest_bound,
             tightest_record >= 0 ? describe_record(tightest_record) : "none");
    $display("LEAVE worst beat of one input beat from an empty tile: %0d cycles beyond its dispatch cycles, bound %0d",
             worst_empty_leave, EMPTY_TILE_CYCLES);
    if (enforce_latency && tightest_record >= 0 && (!margin_seen || tightest_bound - tightest_latency < latency_margin)) begin
      latency_margin = tightest_bound - tightest_latency;
      margin_seen = 1'b1;
    end

    // report rates
    if (test_name == "workload" || test_name == "rates" || test_name == "mismatch") begin
      report_rates(0, 0, test_name != "workload", RATE_FILL_CYCLES, RATE_MIN_WINDOW, error);
      if (error != "") begin
        fail(error);
      end
    end
    if (test_name == "workload") begin
      measure_figure(0, 0, FIGURE_FILL_CYCLES, FIGURE_MIN_WINDOW, rate, measured, bound, error);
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
    string text;

    // hold the test inputs and reset
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'd0;
    in_valid = 1'b0;
    in_data = 512'd0;
    in_count = 7'd0;
    in_last = 1'b0;
    cfg_addr = 8'd0;
    cfg_data = 8'd0;
    out_credit = 1'b0;
    cycle = 0;
    finished = 1'b0;
    passed = 1'b0;
    fail_reason = "";
    sources_on = 1'b0;
    reset_low = 1'b1;
    reset_fall_cycle = 0;
    reset_rise_cycle = -1;
    pass_number = 0;
    pass_start_cycle = 0;
    last_progress = 0;
    pass_accepted = 0;
    head_beat = 0;
    head_extra = 0;
    write_index = 0;
    earliest = 0;
    last_data_cycle = -1;
    latency_margin = 0;
    margin_seen = 1'b0;
    clear_links();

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
    if (!$value$plusargs("credit_delay=%d", credit_extra)) begin
      credit_extra = 0;
    end
    if (!$value$plusargs("gaps=%d", extra_gap)) begin
      extra_gap = 0;
    end
    stall_on = 1'b0;
    if ($value$plusargs("stall=%s", text)) begin
      if (text == "0" || text == "all") begin
        stall_on = 1'b1;
      end else begin
        fail({"unknown +stall=", text, " (the tile bench stalls only its own out_ link, 0 or all)"});
      end
    end
    if (!$value$plusargs("stall_start=%d", stall_start)) begin
      stall_start = 0;
    end
    if (!$value$plusargs("stall_cycles=%d", stall_cycles)) begin
      stall_cycles = 500;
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
    enforce_latency = credit_extra == 0 && !stall_on;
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
      while (pass_accepted < tile_data_beats[0] / 2) begin
        @(posedge clk);
      end
      $display("cycle %0d: %0d of tile 0's %0d data beats sent", cycle, pass_accepted, tile_data_beats[0]);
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
