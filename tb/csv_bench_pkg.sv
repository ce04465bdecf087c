// Testbench case records and egress checks

`timescale 1ns/1ps

// case folder, from the project's root
// A patched copy of the project under the build folder names its own folder here.
`ifndef CSV_CASES_DIR
`define CSV_CASES_DIR "tests/cases/"
`endif

package csv_bench_pkg;

  localparam int TILES = 8;
  localparam int CHANNELS = 4;
  localparam int SLOTS = 8;
  localparam int LANES = 3;
  localparam int WORD_BYTES = 32;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_RECORDS = 262144;
  localparam int MAX_EVENTS = 262144;
  localparam int MAX_RATES = TILES;

  localparam int KIND_SLOT = 0;
  localparam int KIND_STREAM_END = 1;
  localparam int KIND_FILE_END = 3;

  // case files
  logic [591:0] beat_record [MAX_BEATS];
  logic [103:0] expected_record [MAX_RECORDS];
  logic [31:0] rate_record [MAX_RATES + 1];
  int beat_count;
  int record_count;

  // least ingress rates of the case, in thousandths of a field or byte per cycle
  localparam int RATE_FIELDS = 0;
  localparam int RATE_BYTES = 1;
  int rate_count;
  int rate_tile [MAX_RATES];
  int rate_unit [MAX_RATES];
  int rate_least [MAX_RATES];

  // case statistics per tile
  int tile_data_beats [TILES];
  longint tile_data_bytes [TILES];
  int tile_slots [TILES];
  int tile_value_slots [TILES];
  int tile_streams [TILES];
  longint tile_pacing_work [TILES];

  // checker state per tile
  int tile_position [TILES];
  bit stream_end_pending [TILES];
  int tile_worst_latency [TILES];
  longint tile_checked_slots [TILES];
  longint tile_checked_streams [TILES];

  // ingress acceptance per beat index
  longint accept_cycle [MAX_BEATS];
  bit accepted [MAX_BEATS];

  // dispatch cycles of each beat beyond the six that the latency bound covers
  localparam int BOUND_DISPATCH_CYCLES = 6;
  int beat_allowance [MAX_BEATS];
  int beat_dispatch [MAX_BEATS];
  int beat_slots [MAX_BEATS];
  longint tile_first_accept [TILES];
  longint tile_last_accept [TILES];

  // worst latency of the run
  int worst_latency;
  int worst_latency_tile;
  int worst_latency_record;
  int worst_stream_end_latency;
  int worst_last_beat_latency;
  longint latency_violations;
  int first_violation_record;
  int first_violation_latency;

  // slot with the least margin to its own bound, allowance included
  int tightest_latency;
  int tightest_bound;
  int tightest_record;

  // egress cycle of each expected slot, for the figure
  longint record_egress [MAX_RECORDS];

  // egress beats for the rate windows
  longint event_cycle [MAX_EVENTS];
  byte event_tile [MAX_EVENTS];
  byte event_slots [MAX_EVENTS];
  int event_count;

  // random numbers
  int unsigned random_state;

  function automatic void seed_random(int unsigned seed);
    random_state = seed * 32'h9E3779B9 + 32'h6D2B79F5;
    if (random_state == 0) begin
      random_state = 32'h1234_5678;
    end
  endfunction

  function automatic int unsigned next_random();
    int unsigned x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  // ingress record fields
  function automatic logic [511:0] beat_data(int index);
    return beat_record[index][511:0];
  endfunction

  function automatic logic [63:0] beat_keep(int index);
    return beat_record[index][575:512];
  endfunction

  function automatic logic beat_last(int index);
    return beat_record[index][576];
  endfunction

  function automatic logic beat_dest(int index);
    return beat_record[index][577];
  endfunction

  function automatic logic beat_user(int index);
    return beat_record[index][578];
  endfunction

  function automatic int beat_channel(int index);
    return int'(beat_record[index][580:579]);
  endfunction

  function automatic int beat_tile(int index);
    return 2 * beat_channel(index) + int'(beat_dest(index));
  endfunction

  function automatic int beat_gap(int index);
    return int'(beat_record[index][590:585]);
  endfunction

  function automatic int keep_bytes(logic [63:0] keep);
    int count;
    count = 0;
    for (int i = 0; i < 64; i++) begin
      if (keep[i] === 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  // latency pacing of the top, in units of 1/LANES cycle
  localparam int PACING_FLOOR = 2 * LANES;
  localparam int PACING_LAST = 3 * LANES;
  localparam int PACING_BLOCK_BYTES = 8;
  localparam int DATE_MIN_BYTES = 10;

  // mark delimiter and line-end bytes outside quotes, past tkeep too
  // quote_in is the quote state before byte 0, 0 at a stream start.
  function automatic logic [63:0] boundary_bytes(int index, logic [7:0] delimiter, logic [7:0] line_end,
                                                 logic [7:0] quote, bit quote_in);
    logic [511:0] data;
    logic [63:0] marks;
    bit quoted;
    data = beat_data(index);
    quoted = quote_in;
    for (int i = 0; i < 64; i++) begin
      quoted ^= data[8 * i +: 8] == quote;
      marks[i] = !quoted && (data[8 * i +: 8] == delimiter || data[8 * i +: 8] == line_end);
    end
    return marks;
  endfunction

  // quote state after a data beat, as the tile's next beat sees it
  function automatic bit quote_tail(int index, logic [7:0] quote, bit quote_in);
    logic [511:0] data;
    bit quoted;
    if (beat_last(index)) begin
      return 1'b0;
    end
    data = beat_data(index);
    quoted = quote_in;
    for (int i = 0; i < 64; i++) begin
      quoted ^= data[8 * i +: 8] == quote;
    end
    return quoted;
  endfunction

  // bytes that the pacing looks at: every 8-byte block that starts below the byte count
  function automatic int counted_bytes(int index);
    int count;
    count = keep_bytes(beat_keep(index));
    return ((count + PACING_BLOCK_BYTES - 1) / PACING_BLOCK_BYTES) * PACING_BLOCK_BYTES;
  endfunction

  // boundary bytes among the counted bytes
  function automatic int boundary_count(int index, logic [7:0] delimiter, logic [7:0] line_end,
                                       logic [7:0] quote, bit quote_in);
    logic [63:0] marks;
    int count;
    marks = boundary_bytes(index, delimiter, line_end, quote, quote_in);
    count = 0;
    for (int i = 0; i < counted_bytes(index); i++) begin
      count += int'(marks[i]);
    end
    return count;
  endfunction

  // fields of DATE_MIN_BYTES or more that a counted boundary byte ends
  // free_run is the number of boundary-free bytes just before byte 0, 0 at a stream start.
  function automatic int long_field_count(int index, logic [7:0] delimiter, logic [7:0] line_end,
                                         logic [7:0] quote, bit quote_in, int free_run);
    logic [63:0] marks;
    int run;
    int count;
    marks = boundary_bytes(index, delimiter, line_end, quote, quote_in);
    run = free_run;
    count = 0;
    for (int i = 0; i < counted_bytes(index); i++) begin
      if (marks[i]) begin
        if (run >= DATE_MIN_BYTES) begin
          count++;
        end
        run = 0;
      end else begin
        run++;
      end
    end
    return count;
  endfunction

  // long fields that follow a long field, and whether the last counted boundary ended one
  // long_in is that state before byte 0, 0 at a stream start.
  function automatic int long_pair_count(int index, logic [7:0] delimiter, logic [7:0] line_end,
                                         logic [7:0] quote, bit quote_in, int free_run,
                                         bit long_in, output bit long_out);
    logic [63:0] marks;
    int run;
    int count;
    bit previous;
    marks = boundary_bytes(index, delimiter, line_end, quote, quote_in);
    run = free_run;
    count = 0;
    previous = long_in;
    for (int i = 0; i < counted_bytes(index); i++) begin
      if (marks[i]) begin
        if (run >= DATE_MIN_BYTES && previous) begin
          count++;
        end
        previous = run >= DATE_MIN_BYTES;
        run = 0;
      end else begin
        run++;
      end
    end
    long_out = beat_last(index) ? 1'b0 : previous;
    return count;
  endfunction

  // boundary-free bytes at the end of a data beat, as the tile's next beat sees them
  // A TLAST beat ends the stream, so the next beat starts from a boundary.
  function automatic int free_tail(int index, logic [7:0] delimiter, logic [7:0] line_end,
                                  logic [7:0] quote, bit quote_in, int free_run);
    logic [63:0] marks;
    int run;
    if (beat_last(index)) begin
      return 0;
    end
    marks = boundary_bytes(index, delimiter, line_end, quote, quote_in);
    run = free_run;
    for (int i = 0; i < 64; i++) begin
      run = marks[i] ? 0 : run + 1;
    end
    return run > DATE_MIN_BYTES ? DATE_MIN_BYTES : run;
  endfunction

  // whole charge of a data beat
  // The date unit takes one field a cycle, so a long field costs LANES units, but only on a
  // tile whose schema has held a date or timestamp column since reset.
  // A long field right after another also takes a dispatch cycle of its own, in which the lanes
  // idle, so it costs LANES units in place of its boundary's one.
  function automatic int pacing_charge(int index, logic [7:0] delimiter, logic [7:0] line_end,
                                       logic [7:0] quote, bit quote_in, bit date_columns, int free_run,
                                       bit long_in);
    int work;
    int date_work;
    int run_work;
    int long_count;
    bit long_out;
    work = boundary_count(index, delimiter, line_end, quote, quote_in);
    if (date_columns) begin
      long_count = long_field_count(index, delimiter, line_end, quote, quote_in, free_run);
      date_work = LANES * long_count;
      run_work = work - long_count +
                 LANES * long_pair_count(index, delimiter, line_end, quote, quote_in, free_run, long_in, long_out);
      if (date_work > work) begin
        work = date_work;
      end
      if (run_work > work) begin
        work = run_work;
      end
    end
    if (work < PACING_FLOOR) begin
      work = PACING_FLOOR;
    end
    return work + (beat_last(index) ? PACING_LAST : 0);
  endfunction

  // a schema write of a date or timestamp type sets the tile's date flag
  function automatic bit date_schema_write(logic [7:0] address, logic [7:0] data);
    return address[7:6] == 2'b01 && (data[2:0] == 3'd3 || data[2:0] == 3'd4);
  endfunction

  // the top's pacing state for one tile, stepped once a cycle
  typedef struct {
    int work;
    bit space;
    bit accepted;
    int accepted_excess;
    int counting_excess;
    int landing_excess;
    bit date_columns;
    int free_run;
    bit long_run;
    bit quote_run;
  } pacing_state;

  function automatic void pacing_reset(ref pacing_state state);
    state.work = 0;
    state.space = 1'b0;
    state.accepted = 1'b0;
    state.accepted_excess = 0;
    state.counting_excess = 0;
    state.landing_excess = 0;
    state.date_columns = 1'b0;
    state.free_run = 0;
    state.long_run = 1'b0;
    state.quote_run = 1'b0;
  endfunction

  // step from cycle c to c + 1 and give space for c + 1
  // The floor is charged at the accept and the rest two cycles later, when the count lands,
  // so space stays low in the cycle after an accept, and in the next one it counts the rest
  // that is still on its way.
  function automatic void pacing_step(ref pacing_state state, input int work_limit);
    state.work = (state.work > LANES ? state.work - LANES : 0) + state.landing_excess;
    state.space = state.work + state.counting_excess <= work_limit && !state.accepted;
    state.landing_excess = state.counting_excess;
    state.counting_excess = state.accepted ? state.accepted_excess : 0;
    if (state.accepted) begin
      state.work += PACING_FLOOR;
    end
    state.accepted = 1'b0;
  endfunction

  // take a data beat in the cycle that the last step led to
  function automatic void pacing_accept(ref pacing_state state, input int index, input logic [7:0] delimiter,
                                        input logic [7:0] line_end, input logic [7:0] quote);
    bit long_out;
    state.accepted = 1'b1;
    state.accepted_excess = pacing_charge(index, delimiter, line_end, quote, state.quote_run, state.date_columns,
                                          state.free_run, state.long_run) - PACING_FLOOR;
    void'(long_pair_count(index, delimiter, line_end, quote, state.quote_run, state.free_run, state.long_run,
                          long_out));
    state.long_run = long_out;
    state.free_run = free_tail(index, delimiter, line_end, quote, state.quote_run, state.free_run);
    state.quote_run = quote_tail(index, quote, state.quote_run);
  endfunction

  // expected record fields
  function automatic logic [63:0] record_value(int index);
    return expected_record[index][63:0];
  endfunction

  function automatic int record_column(int index);
    return int'(expected_record[index][69:64]);
  endfunction

  function automatic int record_type(int index);
    return int'(expected_record[index][72:70]);
  endfunction

  function automatic logic record_malformed(int index);
    return expected_record[index][73];
  endfunction

  function automatic logic record_end_of_record(int index);
    return expected_record[index][74];
  endfunction

  function automatic int record_tile(int index);
    return int'(expected_record[index][78:76]);
  endfunction

  function automatic int record_kind(int index);
    return int'(expected_record[index][81:80]);
  endfunction

  function automatic int record_beat(int index);
    return int'(expected_record[index][103:88]);
  endfunction

  // expected slot as it appears in tuser
  function automatic logic [11:0] record_user(int index);
    logic [11:0] bits;
    bits = 12'd0;
    bits[0] = 1'b1;
    bits[1] = record_end_of_record(index);
    bits[2] = record_malformed(index);
    bits[5:3] = expected_record[index][72:70];
    bits[11:6] = expected_record[index][69:64];
    return bits;
  endfunction

  function automatic string describe_slot(logic [11:0] bits, logic [63:0] value);
    return $sformatf("column %0d type %0d malformed %0b eor %0b value %0d (0x%016h)",
                     bits[11:6], bits[5:3], bits[2], bits[1], $signed(value), value);
  endfunction

  function automatic string describe_record(int index);
    if (index >= record_count) begin
      return "nothing (all records of the tile done)";
    end
    if (record_kind(index) == KIND_STREAM_END) begin
      return $sformatf("record %0d: end of stream (beat %0d)", index, record_beat(index));
    end
    return $sformatf("record %0d: %s, beat %0d", index,
                     describe_slot(record_user(index), record_value(index)), record_beat(index));
  endfunction

  function automatic int find_record(int tile, int from);
    for (int i = from; i < record_count; i++) begin
      if (record_tile(i) == tile) begin
        return i;
      end
    end
    return record_count;
  endfunction

  function automatic int find_beat(int tile, int from);
    for (int i = from; i < beat_count; i++) begin
      if (beat_tile(i) == tile) begin
        return i;
      end
    end
    return beat_count;
  endfunction

  // split each tile's text into fields as the reference model does, and count per beat the
  // date and timestamp fields of DATE_MIN_BYTES or more and those shorter, quotes included
  task automatic count_date_fields(ref int long_dates [], ref int short_dates []);
    logic [7:0] delimiter [TILES];
    logic [7:0] quote [TILES];
    logic [7:0] line_end [TILES];
    logic [7:0] schema [TILES][64];
    bit in_quote [TILES];
    bit field_open [TILES];
    int column [TILES];
    int length [TILES];
    logic [511:0] data;
    logic [7:0] character;
    logic [7:0] address;
    int tile;
    bit date_field;

    // start every tile from its reset values
    for (int t = 0; t < TILES; t++) begin
      delimiter[t] = 8'h2C;
      quote[t] = 8'h22;
      line_end[t] = 8'h0A;
      for (int c = 0; c < 64; c++) begin
        schema[t][c] = 8'h01;
      end
      in_quote[t] = 1'b0;
      field_open[t] = 1'b0;
      column[t] = 0;
      length[t] = 0;
    end

    for (int b = 0; b < beat_count; b++) begin
      tile = beat_tile(b);
      data = beat_data(b);
      long_dates[b] = 0;
      short_dates[b] = 0;

      // apply the writes of a configuration beat
      if (beat_user(b) == 1'b1) begin
        for (int w = 0; w < 16; w++) begin
          if (beat_keep(b)[4 * w +: 4] == 4'hF) begin
            address = data[32 * w + 8 +: 8];
            case (address)
              8'h00: delimiter[tile] = data[32 * w +: 8];
              8'h01: quote[tile] = data[32 * w +: 8];
              8'h02: line_end[tile] = data[32 * w +: 8];
              default: if (address[7:6] == 2'b01) schema[tile][address[5:0]] = data[32 * w +: 8];
            endcase
          end
        end
        continue;
      end

      // close a field at every boundary byte outside quotes, and at the stream end
      for (int i = 0; i <= keep_bytes(beat_keep(b)); i++) begin
        bit boundary;
        bit record_end;
        boundary = 1'b0;
        record_end = 1'b0;
        if (i == keep_bytes(beat_keep(b))) begin
          if (!beat_last(b)) begin
            break;
          end
          boundary = field_open[tile];
          record_end = 1'b1;
        end else begin
          character = data[8 * i +: 8];
          if (character == quote[tile]) begin
            in_quote[tile] = !in_quote[tile];
          end else if (!in_quote[tile] && (character == line_end[tile] || character == delimiter[tile])) begin
            boundary = 1'b1;
            record_end = character == line_end[tile];
          end
        end
        if (boundary) begin
          date_field = column[tile] < 64 &&
                       (schema[tile][column[tile]][2:0] == 3'd3 || schema[tile][column[tile]][2:0] == 3'd4);
          if (date_field && length[tile] < DATE_MIN_BYTES) begin
            short_dates[b]++;
          end else if (date_field) begin
            long_dates[b]++;
          end
          column[tile] = record_end ? 0 : column[tile] + 1;
          field_open[tile] = !record_end;
          length[tile] = 0;
        end else if (i < keep_bytes(beat_keep(b))) begin
          length[tile]++;
          field_open[tile] = 1'b1;
        end
      end
      if (beat_last(b)) begin
        in_quote[tile] = 1'b0;
        field_open[tile] = 1'b0;
        column[tile] = 0;
        length[tile] = 0;
      end
    end
  endtask

  // Read the least ingress rates of a case. A case without the file asserts none, and a file
  // that cannot be read whole fails the load.
  task automatic load_rates(input string path, output string error);
    int handle;
    error = "";
    rate_count = 0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return;
    end
    $fclose(handle);
    for (int i = 0; i <= MAX_RATES; i++) begin
      rate_record[i] = 'x;
    end
    $readmemh(path, rate_record);
    for (int i = 0; i <= MAX_RATES; i++) begin
      if ($isunknown(rate_record[i])) begin
        error = $sformatf("%s line %0d: unknown bits or no end of file record", path, i);
        return;
      end
      if (rate_record[i][31]) begin
        if (rate_record[i][30:0] != 31'd0) begin
          error = $sformatf("%s line %0d: nonzero bits in the end of file record", path, i);
        end
        return;
      end
      if (i == MAX_RATES || rate_record[i][30:24] != 7'd0 || rate_record[i][19:0] == 20'd0) begin
        error = $sformatf("%s line %0d: too many records, nonzero reserved bits or a zero rate", path, i);
        return;
      end
      rate_least[rate_count] = int'(rate_record[i][19:0]);
      rate_unit[rate_count] = int'(rate_record[i][20]);
      rate_tile[rate_count] = int'(rate_record[i][23:21]);
      rate_count++;
    end
  endtask

  // Judge a tile's sustained rate at its ingress accepts. The window runs from the first accept
  // at least fill_cycles after the tile's first data beat to its last accept, both on data beats
  // without tlast, because the pacing charges a TLAST beat 3 more cycles. It counts the fields or
  // bytes of the beats accepted after its first cycle.
  task automatic judge_accept_rate(input int index, input int fill_cycles, input int minimum_window,
                                   output string error);
    int tile;
    longint start;
    longint stop;
    longint units;
    real rate;
    string unit;
    error = "";
    tile = rate_tile[index];
    unit = rate_unit[index] == RATE_BYTES ? "bytes" : "fields";

    // find the window
    start = -1;
    stop = -1;
    for (int b = 0; b < beat_count; b++) begin
      if (beat_tile(b) == tile && beat_user(b) == 1'b0 && beat_last(b) == 1'b0 && accepted[b]) begin
        if (start < 0 && accept_cycle[b] >= tile_first_accept[tile] + fill_cycles) begin
          start = accept_cycle[b];
        end
        if (accept_cycle[b] > stop) begin
          stop = accept_cycle[b];
        end
      end
    end
    if (start < 0 || stop - start < minimum_window) begin
      error = $sformatf("tile %0d: no ingress window of %0d cycles to judge its rate (first data beat accepted in cycle %0d)",
                        tile, minimum_window, tile_first_accept[tile]);
      return;
    end

    // count the window's fields or bytes
    units = 0;
    for (int b = 0; b < beat_count; b++) begin
      if (beat_tile(b) == tile && beat_user(b) == 1'b0 && beat_last(b) == 1'b0 && accepted[b] &&
          accept_cycle[b] > start && accept_cycle[b] <= stop) begin
        units += longint'(rate_unit[index] == RATE_FIELDS ? beat_slots[b] : keep_bytes(beat_keep(b)));
      end
    end
    rate = real'(units) / real'(stop - start);
    $display("RATE tile %0d at ingress: %s %s per cycle, %0d %s of beats accepted in cycles %0d to %0d, at least %s asserted",
             tile, figure_text(rate), unit, units, unit, start, stop, figure_text(real'(rate_least[index]) / 1000.0));
    if (units * 1000 < longint'(rate_least[index]) * (stop - start)) begin
      error = $sformatf("tile %0d: %s %s per cycle accepted at ingress in cycles %0d to %0d, under the least rate of %s",
                        tile, figure_text(rate), unit, start, stop, figure_text(real'(rate_least[index]) / 1000.0));
    end
  endtask

  // read and validate both case files
  task automatic load_case(input string name, output string error);
    string in_path;
    string out_path;
    int handle;
    logic [7:0] delimiters [TILES];
    logic [7:0] line_ends [TILES];
    logic [7:0] quotes [TILES];
    bit long_runs [TILES];
    bit long_out;
    bit date_flags [TILES];
    int free_runs [TILES];
    bit quote_runs [TILES];
    int tile;
    in_path = {`CSV_CASES_DIR, name, ".in.hex"};
    out_path = {`CSV_CASES_DIR, name, ".out.hex"};
    error = "";

    // check that both files exist
    handle = $fopen(in_path, "r");
    if (handle == 0) begin
      error = {"missing case file ", in_path};
      return;
    end
    $fclose(handle);
    handle = $fopen(out_path, "r");
    if (handle == 0) begin
      error = {"missing case file ", out_path};
      return;
    end
    $fclose(handle);

    $readmemh(in_path, beat_record);
    $readmemh(out_path, expected_record);
    load_rates({`CSV_CASES_DIR, name, ".rate.hex"}, error);
    if (error != "") begin
      return;
    end

    // find the end of file records
    beat_count = -1;
    for (int i = 0; i < MAX_BEATS; i++) begin
      if (beat_record[i][584] === 1'b1) begin
        beat_count = i;
        break;
      end
    end
    if (beat_count < 0) begin
      error = {"no end of file record in ", in_path};
      return;
    end
    record_count = -1;
    for (int i = 0; i < MAX_RECORDS; i++) begin
      if (expected_record[i][81:80] === 2'd3) begin
        record_count = i;
        break;
      end
    end
    if (record_count < 0) begin
      error = {"no end of file record in ", out_path};
      return;
    end

    for (int t = 0; t < TILES; t++) begin
      tile_data_beats[t] = 0;
      tile_data_bytes[t] = 0;
      tile_slots[t] = 0;
      tile_value_slots[t] = 0;
      tile_streams[t] = 0;
    end

    // validate the beats
    for (int t = 0; t < TILES; t++) begin
      tile_pacing_work[t] = 0;
      delimiters[t] = 8'h2C;
      line_ends[t] = 8'h0A;
      quotes[t] = 8'h22;
      date_flags[t] = 1'b0;
      free_runs[t] = 0;
      long_runs[t] = 1'b0;
      quote_runs[t] = 1'b0;
    end
    for (int i = 0; i < beat_count; i++) begin
      logic [63:0] keep;
      int count;
      if ($isunknown(beat_record[i]) || beat_record[i][583:581] != 3'd0 || beat_record[i][591] != 1'b0) begin
        error = $sformatf("%s line %0d: unknown or nonzero reserved bits", in_path, i);
        return;
      end
      if (beat_user(i) == 1'b0) begin
        keep = beat_keep(i);
        count = keep_bytes(keep);
        if (count < 64 && keep != (64'd1 << count) - 64'd1) begin
          error = $sformatf("%s line %0d: tkeep %016h is not contiguous from byte 0", in_path, i, keep);
          return;
        end
        if (count < 64 && beat_last(i) == 1'b0) begin
          error = $sformatf("%s line %0d: partial beat without tlast", in_path, i);
          return;
        end
        tile = beat_tile(i);
        tile_data_beats[tile]++;
        tile_data_bytes[tile] += longint'(count);
        tile_pacing_work[tile] += longint'(pacing_charge(i, delimiters[tile], line_ends[tile], quotes[tile],
                                                         quote_runs[tile], date_flags[tile], free_runs[tile],
                                                         long_runs[tile]));
        void'(long_pair_count(i, delimiters[tile], line_ends[tile], quotes[tile], quote_runs[tile], free_runs[tile],
                              long_runs[tile], long_out));
        long_runs[tile] = long_out;
        free_runs[tile] = free_tail(i, delimiters[tile], line_ends[tile], quotes[tile], quote_runs[tile],
                                    free_runs[tile]);
        quote_runs[tile] = quote_tail(i, quotes[tile], quote_runs[tile]);
      end else begin
        for (int w = 0; w < 16; w++) begin
          if (beat_keep(i)[4 * w +: 4] == 4'hF && beat_data(i)[32 * w + 8 +: 8] == 8'h00) begin
            delimiters[beat_tile(i)] = beat_data(i)[32 * w +: 8];
          end
          if (beat_keep(i)[4 * w +: 4] == 4'hF && beat_data(i)[32 * w + 8 +: 8] == 8'h02) begin
            line_ends[beat_tile(i)] = beat_data(i)[32 * w +: 8];
          end
          if (beat_keep(i)[4 * w +: 4] == 4'hF && beat_data(i)[32 * w + 8 +: 8] == 8'h01) begin
            quotes[beat_tile(i)] = beat_data(i)[32 * w +: 8];
          end
          if (beat_keep(i)[4 * w +: 4] == 4'hF &&
              date_schema_write(beat_data(i)[32 * w + 8 +: 8], beat_data(i)[32 * w +: 8])) begin
            date_flags[beat_tile(i)] = 1'b1;
          end
        end
      end
    end

    // validate the expected records
    for (int i = 0; i < record_count; i++) begin
      int beat;
      if ($isunknown(expected_record[i]) || expected_record[i][75] != 1'b0 ||
          expected_record[i][79] != 1'b0 || expected_record[i][87:82] != 6'd0 ||
          record_kind(i) > KIND_STREAM_END) begin
        error = $sformatf("%s line %0d: unknown bits, nonzero reserved bits or bad kind", out_path, i);
        return;
      end
      beat = record_beat(i);
      if (beat >= beat_count || beat_tile(beat) != record_tile(i) || beat_user(beat) != 1'b0) begin
        error = $sformatf("%s line %0d: beat index %0d is not a data beat of tile %0d", out_path, i,
                          beat, record_tile(i));
        return;
      end
      if (record_kind(i) == KIND_STREAM_END) begin
        tile_streams[record_tile(i)]++;
      end else begin
        tile_slots[record_tile(i)]++;
        if (record_type(i) == 1 || record_type(i) == 2) begin
          tile_value_slots[record_tile(i)]++;
        end
      end
    end

    // count the dispatch cycles that each beat needs at the tile's rates
    for (int b = 0; b < beat_count; b++) begin
      beat_allowance[b] = 0;
      beat_dispatch[b] = 0;
    end
    begin
      int numeric_slots [];
      int date_slots [];
      int all_slots [];
      int long_dates [];
      int short_dates [];
      int cycles;
      numeric_slots = new[beat_count];
      date_slots = new[beat_count];
      all_slots = new[beat_count];
      long_dates = new[beat_count];
      short_dates = new[beat_count];
      for (int i = 0; i < record_count; i++) begin
        if (record_kind(i) != KIND_STREAM_END) begin
          all_slots[record_beat(i)]++;
          if (record_type(i) == 1 || record_type(i) == 2) begin
            numeric_slots[record_beat(i)]++;
          end
          if (record_type(i) == 3 || record_type(i) == 4) begin
            date_slots[record_beat(i)]++;
          end
        end
      end

      // check the field split against the records, then count short dates in the lane term
      // A date or timestamp of fewer than DATE_MIN_BYTES bytes is malformed and takes a lane.
      count_date_fields(long_dates, short_dates);
      for (int b = 0; b < beat_count; b++) begin
        if (long_dates[b] + short_dates[b] != date_slots[b]) begin
          error = $sformatf("%s line %0d: the beat's text ends %0d date and timestamp fields, its records hold %0d",
                            in_path, b, long_dates[b] + short_dates[b], date_slots[b]);
          return;
        end
      end
      for (int b = 0; b < beat_count; b++) begin
        beat_slots[b] = all_slots[b];
        cycles = (numeric_slots[b] + short_dates[b] + LANES - 1) / LANES;
        if (long_dates[b] > cycles) begin
          cycles = long_dates[b];
        end
        if ((all_slots[b] + 3) / 4 > cycles) begin
          cycles = (all_slots[b] + 3) / 4;
        end
        beat_dispatch[b] = cycles;
        if (cycles > BOUND_DISPATCH_CYCLES) begin
          beat_allowance[b] = cycles - BOUND_DISPATCH_CYCLES;
        end
      end
    end
  endtask

  // start a new pass over the case
  function automatic void reset_checker();
    for (int t = 0; t < TILES; t++) begin
      tile_position[t] = find_record(t, 0);
      stream_end_pending[t] = 1'b0;
    end
    for (int i = 0; i < beat_count; i++) begin
      accepted[i] = 1'b0;
    end
  endfunction

  function automatic void clear_statistics();
    for (int t = 0; t < TILES; t++) begin
      tile_worst_latency[t] = -1;
      tile_checked_slots[t] = 0;
      tile_checked_streams[t] = 0;
    end
    worst_latency = -1;
    worst_latency_tile = -1;
    worst_latency_record = -1;
    worst_stream_end_latency = -1;
    worst_last_beat_latency = -1;
    latency_violations = 0;
    first_violation_record = -1;
    first_violation_latency = -1;
    tightest_latency = -1;
    tightest_bound = 0;
    tightest_record = -1;
    event_count = 0;
    for (int i = 0; i < record_count; i++) begin
      record_egress[i] = -1;
    end
    for (int t = 0; t < TILES; t++) begin
      tile_first_accept[t] = -1;
      tile_last_accept[t] = -1;
    end
  endfunction

  function automatic bit tile_done(int tile);
    return tile_position[tile] >= record_count && !stream_end_pending[tile];
  endfunction

  function automatic void note_accept(int index, longint cycle);
    int tile;
    accept_cycle[index] = cycle;
    accepted[index] = 1'b1;
    tile = beat_tile(index);
    if (beat_user(index) == 1'b0) begin
      if (tile_first_accept[tile] < 0) begin
        tile_first_accept[tile] = cycle;
      end
      tile_last_accept[tile] = cycle;
    end
  endfunction

  // check one egress beat of a tile against its next expected records
  function automatic string check_beat(int tile, logic [511:0] data, logic [95:0] user, logic last,
                                       longint cycle, bit enforce, int bound);
    int filled;
    bit closed;
    int position;
    int latency;
    int beat_worst;
    logic [11:0] bits;
    logic [63:0] value;
    string where;
    filled = 0;
    beat_worst = -1;
    closed = 1'b0;
    where = $sformatf("tile %0d", tile);

    for (int slot = 0; slot < SLOTS; slot++) begin
      bits = user[12 * slot +: 12];
      value = data[64 * slot +: 64];

      // check an unused slot
      if (bits[0] !== 1'b1) begin
        if (bits !== 12'd0 || value !== 64'd0) begin
          return $sformatf("%s slot %0d: unused slot with nonzero bits (tuser %03h, value %016h)",
                           where, slot, bits, value);
        end
        closed = 1'b1;
        continue;
      end
      if (closed) begin
        return $sformatf("%s slot %0d: valid slot after an unused slot", where, slot);
      end
      if (stream_end_pending[tile]) begin
        return $sformatf("%s slot %0d: the stream's last slot left in the previous beat without tlast, so this beat must be empty with tlast; got %s",
                         where, slot, describe_slot(bits, value));
      end

      // compare with the next record
      position = tile_position[tile];
      if (position >= record_count) begin
        return $sformatf("%s slot %0d: extra slot %s, every expected record of the tile is done",
                         where, slot, describe_slot(bits, value));
      end
      if (record_kind(position) == KIND_STREAM_END) begin
        return $sformatf("%s slot %0d: extra slot %s where the stream ends (%s), tlast is missing",
                         where, slot, describe_slot(bits, value), describe_record(position));
      end
      if (bits !== record_user(position) || value !== record_value(position)) begin
        return $sformatf("%s slot %0d: got %s, expected %s", where, slot,
                         describe_slot(bits, value), describe_record(position));
      end

      // check the latency of the field
      if (!accepted[record_beat(position)]) begin
        return $sformatf("%s slot %0d: %s left before its beat was accepted", where, slot,
                         describe_record(position));
      end
      latency = int'(cycle - accept_cycle[record_beat(position)]);
      if (latency > beat_worst) begin
        beat_worst = latency;
      end
      if (latency > tile_worst_latency[tile]) begin
        tile_worst_latency[tile] = latency;
      end
      if (latency > worst_latency) begin
        worst_latency = latency;
        worst_latency_tile = tile;
        worst_latency_record = position;
      end
      if (tightest_record < 0 ||
          latency - bound - beat_allowance[record_beat(position)] > tightest_latency - tightest_bound) begin
        tightest_latency = latency;
        tightest_bound = bound + beat_allowance[record_beat(position)];
        tightest_record = position;
      end
      if (latency > bound + beat_allowance[record_beat(position)]) begin
        if (latency_violations == 0) begin
          first_violation_record = position;
          first_violation_latency = latency;
        end
        latency_violations++;
      end
      if (enforce && latency > bound + beat_allowance[record_beat(position)]) begin
        return $sformatf("%s slot %0d: latency %0d cycles is over the bound of %0d for %s", where, slot,
                         latency, bound + beat_allowance[record_beat(position)], describe_record(position));
      end

      record_egress[position] = cycle;
      tile_position[tile] = find_record(tile, position + 1);
      tile_checked_slots[tile]++;
      filled++;
    end

    // log the beat for the rate windows
    if (event_count < MAX_EVENTS) begin
      event_cycle[event_count] = cycle;
      event_tile[event_count] = byte'(tile);
      event_slots[event_count] = byte'(filled);
      event_count++;
    end

    // check tlast against the end of the stream
    position = tile_position[tile];
    if (last === 1'b1) begin
      if (position >= record_count || record_kind(position) != KIND_STREAM_END) begin
        return $sformatf("%s: tlast before the end of the stream, next expected %s", where,
                         describe_record(position));
      end
      latency = int'(cycle - accept_cycle[record_beat(position)]);
      if (latency > worst_stream_end_latency) begin
        worst_stream_end_latency = latency;
      end
      if (beat_worst > worst_last_beat_latency) begin
        worst_last_beat_latency = beat_worst;
      end
      tile_position[tile] = find_record(tile, position + 1);
      stream_end_pending[tile] = 1'b0;
      tile_checked_streams[tile]++;
    end else if (last !== 1'b0) begin
      return $sformatf("%s: tlast is unknown", where);
    end else begin
      if (filled == 0) begin
        return $sformatf("%s: beat with no valid slot and no tlast", where);
      end
      if (position < record_count && record_kind(position) == KIND_STREAM_END) begin
        stream_end_pending[tile] = 1'b1;
      end
    end
    return "";
  endfunction

  // first records that a stuck tile still waits for
  function automatic string describe_missing(int first_tile, int last_tile);
    string text;
    text = "";
    for (int t = first_tile; t <= last_tile; t++) begin
      if (!tile_done(t)) begin
        if (stream_end_pending[t]) begin
          text = {text, $sformatf(" tile %0d waits for an empty tlast beat;", t)};
        end else begin
          text = {text, $sformatf(" tile %0d waits for %s;", t, describe_record(tile_position[t]))};
        end
      end
    end
    return text;
  endfunction

  // whether the tile's fields allow LANES values per cycle (numeric values only, and no more
  // than WORD_BYTES / LANES bytes per value because the tile takes one 32-byte word a cycle)
  function automatic bit fields_allow_full_rate(int tile);
    return tile_slots[tile] > 0 && tile_value_slots[tile] == tile_slots[tile] &&
           longint'(tile_slots[tile]) * WORD_BYTES >= longint'(LANES) * tile_data_bytes[tile];
  endfunction

  // slots of a tile's beats in (first, last] with both edges on its own beats
  task automatic tile_window(input int tile, input longint from_cycle, input longint to_cycle,
                             output longint start, output longint stop, output longint slots);
    start = -1;
    stop = -1;
    slots = 0;
    for (int i = 0; i < event_count; i++) begin
      if (int'(event_tile[i]) == tile && event_cycle[i] >= from_cycle && event_cycle[i] <= to_cycle) begin
        if (start < 0) begin
          start = event_cycle[i];
        end else begin
          slots += longint'(event_slots[i]);
          stop = event_cycle[i];
        end
      end
    end
  endtask

  function automatic longint first_event(int tile);
    for (int i = 0; i < event_count; i++) begin
      if (int'(event_tile[i]) == tile) begin
        return event_cycle[i];
      end
    end
    return -1;
  endfunction

  // per-tile rate lines; a judged tile must reach LANES values per cycle less one cycle of
  // window edge, because both edges sit on beat acceptances that fall on whole cycles
  task automatic report_rates(input int first_tile, input int last_tile, input bit judge,
                              input int fill_cycles, input int minimum_window, output string error);
    longint start;
    longint stop;
    longint slots;
    longint first;
    real rate;
    real pacing;
    bit allow;
    string answer;
    error = "";
    for (int t = first_tile; t <= last_tile; t++) begin
      allow = fields_allow_full_rate(t);
      first = first_event(t);
      pacing = tile_pacing_work[t] > 0 ? real'(tile_slots[t] * LANES) / real'(tile_pacing_work[t]) : 0.0;
      if (first < 0 || tile_last_accept[t] < 0) begin
        $display("RATE tile %0d: no data", t);
        if (judge && allow) begin
          error = $sformatf("tile %0d: no egress beat to measure", t);
        end
        continue;
      end
      tile_window(t, first + fill_cycles, tile_last_accept[t], start, stop, slots);
      if (start < 0 || stop <= start) begin
        $display("RATE tile %0d: no window (first beat at cycle %0d, source dry at cycle %0d)", t, first,
                 tile_last_accept[t]);
        if (judge && allow) begin
          error = $sformatf("tile %0d: no steady window to measure", t);
        end
        continue;
      end
      rate = real'(slots) / real'(stop - start);
      answer = allow ? "yes" : "no";
      $display("RATE tile %0d: %0.3f values per cycle, %0d slots in cycles %0d to %0d; fields allow %0d.0: %s; pacing estimate allows %0.3f",
               t, rate, slots, start, stop, LANES, answer, pacing);
      if (judge && allow) begin
        if (stop - start < minimum_window) begin
          error = $sformatf("tile %0d: steady window of %0d cycles is under %0d", t, stop - start, minimum_window);
        end else if (slots < longint'(LANES) * (stop - start - 1)) begin
          error = $sformatf("tile %0d: %0.3f values per cycle, under %0d.0", t, rate, LANES);
        end
      end
    end
  endtask

  // Judge each tile's sustained rate at egress against LANES fields per cycle. The window runs
  // from the first cycle in which every tile has sent egress beats for fill_cycles to the first
  // cycle in which a source has run dry, with both edges on the tile's own egress beats. At every
  // egress beat of the window the shortfall is LANES times the cycles since the first edge less the
  // slots sent since, and a tile fails when the largest shortfall exceeds allowance.
  task automatic judge_sustained_rate(input int first_tile, input int last_tile, input int fill_cycles,
                                      input int allowance, output string error);
    longint start;
    longint stop;
    longint first;
    longint from_cycle;
    longint last_cycle;
    longint slots;
    longint shortfall;
    longint largest;
    longint largest_cycle;
    longint quarters [4];
    int quarter;
    real rate;
    string failures;
    error = "";
    failures = "";

    // find the cycles in which every tile is filled and no source has run dry
    start = -1;
    stop = -1;
    for (int t = first_tile; t <= last_tile; t++) begin
      first = first_event(t);
      if (first < 0 || tile_last_accept[t] < 0) begin
        error = $sformatf("tile %0d gave no egress beat, so its sustained rate cannot be judged", t);
        return;
      end
      if (first + fill_cycles > start) begin
        start = first + fill_cycles;
      end
      if (stop < 0 || tile_last_accept[t] < stop) begin
        stop = tile_last_accept[t];
      end
    end
    $display("RATE sustained window: every tile filled from cycle %0d, first source dry in cycle %0d, allowance %0d fields",
             start, stop, allowance);

    for (int t = first_tile; t <= last_tile; t++) begin
      // step through the tile's egress beats
      from_cycle = -1;
      last_cycle = -1;
      slots = 0;
      largest = 0;
      largest_cycle = -1;
      quarters = '{default: 0};
      for (int i = 0; i < event_count; i++) begin
        if (int'(event_tile[i]) != t || event_cycle[i] < start || event_cycle[i] > stop) begin
          continue;
        end
        if (from_cycle < 0) begin
          from_cycle = event_cycle[i];
          continue;
        end
        slots += longint'(event_slots[i]);
        last_cycle = event_cycle[i];
        shortfall = longint'(LANES) * (last_cycle - from_cycle) - slots;
        quarter = int'(4 * (last_cycle - from_cycle) / (stop - from_cycle + 1));
        if (shortfall > quarters[quarter]) begin
          quarters[quarter] = shortfall;
        end
        if (shortfall > largest) begin
          largest = shortfall;
          largest_cycle = last_cycle;
        end
      end
      if (last_cycle < 0) begin
        error = $sformatf("tile %0d: no egress window between cycles %0d and %0d to judge its sustained rate", t,
                          start, stop);
        return;
      end

      // report the tile, and keep the first that falls short
      rate = real'(slots) / real'(last_cycle - from_cycle);
      shortfall = longint'(LANES) * (last_cycle - from_cycle) - slots;
      $display("RATE tile %0d sustained: %s fields per cycle at egress, %0d slots in cycles %0d to %0d, shortfall %0d at the end and %0d at most (cycle %0d), by quarter %0d %0d %0d %0d, allowance %0d",
               t, figure_text(rate), slots, from_cycle, last_cycle, shortfall, largest, largest_cycle, quarters[0],
               quarters[1], quarters[2], quarters[3], allowance);
      if (largest > allowance && failures == "") begin
        failures = $sformatf("tile %0d: %0d fields short of %0d per cycle at egress by cycle %0d of the window from cycle %0d, over the shortfall allowance of %0d (%s fields per cycle)",
                             t, largest, LANES, largest_cycle, from_cycle, allowance, figure_text(rate));
      end
    end
    error = failures;
  endtask

  // A tile's part of the case is periodic when its data beats repeat every period_beats beats
  // and its slots every period_fields slots, with slot i + period_fields in the beat
  // period_beats after that of slot i. slot_list and beat_list give the tile's slot records
  // and data beats in order, and beat_ordinal maps a beat index to its place in beat_list.
  int beat_ordinal [MAX_BEATS];

  task automatic tile_period(input int tile, output int slot_list [], output int beat_list [],
                             output int period_beats, output int period_fields);
    int slots;
    int beats;
    bit same;

    // list the tile's slots and data beats
    slots = 0;
    beats = 0;
    for (int i = 0; i < record_count; i++) begin
      if (record_tile(i) == tile && record_kind(i) == KIND_SLOT) begin
        slots++;
      end
    end
    for (int i = 0; i < beat_count; i++) begin
      if (beat_tile(i) == tile && beat_user(i) == 1'b0) begin
        beats++;
      end
    end
    slot_list = new[slots];
    beat_list = new[beats];
    slots = 0;
    beats = 0;
    for (int i = 0; i < record_count; i++) begin
      if (record_tile(i) == tile && record_kind(i) == KIND_SLOT) begin
        slot_list[slots++] = i;
      end
    end
    for (int i = 0; i < beat_count; i++) begin
      if (beat_tile(i) == tile && beat_user(i) == 1'b0) begin
        beat_ordinal[i] = beats;
        beat_list[beats++] = i;
      end
    end

    // find the shortest repeat of the beats' bytes, tlast aside
    period_beats = 0;
    for (int p = 1; p <= beats / 2 && period_beats == 0; p++) begin
      same = 1'b1;
      for (int i = 0; i + p < beats && same; i++) begin
        same = beat_data(beat_list[i]) == beat_data(beat_list[i + p]) &&
               beat_keep(beat_list[i]) == beat_keep(beat_list[i + p]);
      end
      if (same) begin
        period_beats = p;
      end
    end

    // find the shortest repeat of the slots that keeps the beats in step
    period_fields = 0;
    if (period_beats == 0) begin
      return;
    end
    for (int p = 1; p <= slots / 2 && period_fields == 0; p++) begin
      same = 1'b1;
      for (int i = 0; i + p < slots && same; i++) begin
        same = expected_record[slot_list[i]][74:0] == expected_record[slot_list[i + p]][74:0] &&
               beat_ordinal[record_beat(slot_list[i + p])] == beat_ordinal[record_beat(slot_list[i])] + period_beats;
      end
      if (same) begin
        period_fields = p;
      end
    end
  endtask

  // whether every slot from slot from to slot to leaves, and every beat of those slots is
  // accepted, one span after the same slot or beat one period before
  function automatic bit ports_repeat(int slot_list [], int beat_list [], int period_beats, int period_fields,
                                      int from, int to);
    longint span;
    int first_beat;
    int last_beat;
    span = record_egress[slot_list[from + period_fields]] - record_egress[slot_list[from]];
    for (int i = from; i + period_fields <= to; i++) begin
      if (record_egress[slot_list[i + period_fields]] - record_egress[slot_list[i]] != span) begin
        return 1'b0;
      end
    end
    first_beat = beat_ordinal[record_beat(slot_list[from])];
    last_beat = beat_ordinal[record_beat(slot_list[to])];
    for (int b = first_beat; b + period_beats <= last_beat; b++) begin
      if (!accepted[beat_list[b]] || !accepted[beat_list[b + period_beats]] ||
          accept_cycle[beat_list[b + period_beats]] - accept_cycle[beat_list[b]] != span) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // whether the beat of a record's field has been accepted by a cycle
  function automatic bit accepted_by(int index, longint at_cycle);
    return accepted[record_beat(index)] && accept_cycle[record_beat(index)] <= at_cycle;
  endfunction

  // Throughput figure: fields per cycle summed over the tiles, each tile measured between the
  // egress cycles of slots a and a + n * period_fields, the same field of its repeated block.
  // The windows lie between the cycle in which every tile has been filled for fill_cycles and
  // the first cycle in which a source has run dry. A tile's rate is exact when its ports repeat
  // over the window. Where they do not, the rate of its lanes over the window lies within the
  // fields that it holds (accepted but not yet out) at either end, and the figure takes the
  // lower end, so that no error can lift it over a goal. measured is the sum of the rates at
  // egress and bound the sum of the tiles' errors.
  task automatic measure_figure(input int first_tile, input int last_tile, input int fill_cycles,
                                input int minimum_window, output real rate, output real measured,
                                output real bound, output string error);
    longint start;
    longint stop;
    longint first;
    int slot_list [];
    int beat_list [];
    int period_beats;
    int period_fields;
    int from;
    int periods;
    int to;
    longint window;
    longint span;
    longint held_start;
    longint held_stop;
    longint held;
    int settled;
    int blocks;
    bit repeats;
    string verdict;
    rate = 0.0;
    measured = 0.0;
    bound = 0.0;
    error = "";

    // find the cycles in which every tile is filled and no source has run dry
    start = -1;
    stop = -1;
    for (int t = first_tile; t <= last_tile; t++) begin
      if (tile_data_beats[t] == 0) begin
        continue;
      end
      first = first_event(t);
      if (first < 0 || tile_last_accept[t] < 0) begin
        error = $sformatf("tile %0d gave no egress beat", t);
        return;
      end
      if (first + fill_cycles > start) begin
        start = first + fill_cycles;
      end
      if (stop < 0 || tile_last_accept[t] < stop) begin
        stop = tile_last_accept[t];
      end
    end
    if (start < 0) begin
      error = "no tile has data";
      return;
    end
    $display("WINDOW every tile filled from cycle %0d, first source dry in cycle %0d", start, stop);

    for (int t = first_tile; t <= last_tile; t++) begin
      if (tile_data_beats[t] == 0) begin
        continue;
      end

      // check that the tile's case repeats
      tile_period(t, slot_list, beat_list, period_beats, period_fields);
      if (period_fields == 0) begin
        error = $sformatf("tile %0d: the case does not repeat a block of beats, so no whole period can be measured", t);
        return;
      end

      // take whole periods from the first slot out after the start
      from = 0;
      while (from < slot_list.size() && record_egress[slot_list[from]] < start) begin
        from++;
      end
      periods = 0;
      while (from + (periods + 1) * period_fields < slot_list.size() &&
             record_egress[slot_list[from + (periods + 1) * period_fields]] >= 0 &&
             record_egress[slot_list[from + (periods + 1) * period_fields]] <= stop) begin
        periods++;
      end
      if (periods == 0) begin
        error = $sformatf("tile %0d: no whole period of %0d fields between cycles %0d and %0d", t, period_fields,
                          start, stop);
        return;
      end
      to = from + periods * period_fields;

      // Find the fewest blocks over which the ports repeat, after skipping blocks while the tile
      // settles. The window keeps two repeats at least and its minimum length.
      repeats = 1'b0;
      blocks = 1;
      settled = 0;
      for (int m = 1; m <= periods / 2 && !repeats; m++) begin
        for (int skip = 0; skip + 2 * m <= periods && !repeats; skip++) begin
          int whole;
          whole = ((periods - skip) / m) * m;
          if (record_egress[slot_list[from + (skip + whole) * period_fields]] -
              record_egress[slot_list[from + skip * period_fields]] < minimum_window) begin
            break;
          end
          if (ports_repeat(slot_list, beat_list, m * period_beats, m * period_fields,
                           from + skip * period_fields, from + (skip + whole) * period_fields)) begin
            repeats = 1'b1;
            blocks = m;
            settled = skip;
            from += skip * period_fields;
            to = from + whole * period_fields;
            periods = whole;
          end
        end
      end
      window = record_egress[slot_list[to]] - record_egress[slot_list[from]];
      if (window < minimum_window) begin
        error = $sformatf("tile %0d: window of %0d cycles is under %0d", t, window, minimum_window);
        return;
      end
      span = record_egress[slot_list[from + blocks * period_fields]] - record_egress[slot_list[from]];

      // Count the fields held at both ends: accepted, less the slots up to the end's own, which
      // have all left by then.
      held_start = -longint'(from + 1);
      held_stop = -longint'(to + 1);
      for (int i = 0; i < slot_list.size(); i++) begin
        held_start += longint'(accepted_by(slot_list[i], record_egress[slot_list[from]]));
        held_stop += longint'(accepted_by(slot_list[i], record_egress[slot_list[to]]));
      end
      held = held_start > held_stop ? held_start : held_stop;

      // take the exact rate, or the lower bound of the lanes' rate where the ports do not repeat
      measured += real'(periods * period_fields) / real'(window);
      if (repeats) begin
        rate += real'(periods * period_fields) / real'(window);
        verdict = $sformatf("repeats every %0d blocks in %0d cycles, exact", blocks, span);
      end else begin
        rate += real'(periods * period_fields - held_start) / real'(window);
        bound += real'(held) / real'(window);
        verdict = $sformatf("does not repeat, lanes' rate %0.6f to %0.6f, blocks of",
                            real'(periods * period_fields - held_start) / real'(window),
                            real'(periods * period_fields + held_stop) / real'(window));
        for (int i = 0; i < periods; i++) begin
          verdict = {verdict, $sformatf(" %0d", record_egress[slot_list[from + (i + 1) * period_fields]] -
                                             record_egress[slot_list[from + i * period_fields]])};
        end
        verdict = {verdict, " cycles"};
      end
      $display("WINDOW tile %0d: period %0d beats and %0d fields, %0d blocks skipped to settle, slots %0d to %0d out in cycles %0d to %0d, %0d fields of %0d blocks in %0d cycles, %0.6f fields per cycle; held %0d and %0d; %s",
               t, period_beats, period_fields, settled, from, to, record_egress[slot_list[from]], record_egress[slot_list[to]],
               periods * period_fields, periods, window, real'(periods * period_fields) / real'(window),
               held_start, held_stop, verdict);
    end
  endtask

  // print a figure cut, not rounded, to six decimals, so that a rate under a goal never prints
  // as the goal
  function automatic string figure_text(real value);
    longint micro;
    micro = longint'($floor(value * 1.0e6 + 1.0e-6));
    return $sformatf("%0d.%06d", micro / 1000000, micro % 1000000);
  endfunction

  // split a +then= list of case names at its commas
  function automatic void split_names(input string text, output string names [$]);
    int start;
    names = {};
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

endpackage
