// Field extractor

module csv_extractor #(
  parameter int LANES = csv_pkg::LANES,
  parameter int BYTE_DEPTH = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [7:0]            quote,
  input  logic                  byte_write,
  input  logic [255:0]          byte_data,
  output logic                  byte_room,
  input  logic                  history_fill,
  input  logic                  history_shift,
  input  logic                  history_skip,
  output logic [3:0]            history_index,
  output logic                  history_second_valid,
  output logic                  byte_present,
  output logic                  byte_second_present,
  input  logic                  group_valid,
  input  logic                  group_last,
  input  logic [LANES-1:0]      group_lane_valid,
  input  logic [LANES-1:0][5:0] group_lane_position,
  input  logic [LANES-1:0][4:0] group_lane_length,
  input  logic [LANES-1:0][2:0] group_lane_type,
  input  logic [LANES-1:0][3:0] group_lane_scale,
  input  logic [LANES-1:0]      group_lane_long,
  input  logic                  group_date_valid,
  input  logic [5:0]            group_date_position,
  input  logic [5:0]            group_date_length,
  input  logic [2:0]            group_date_type,
  input  logic                  group_date_long,
  input  logic [3:0]            group_order_valid,
  input  logic [3:0][2:0]       group_order_unit,
  input  logic [3:0]            group_order_eor,
  input  logic [3:0][5:0]       group_order_column,
  input  logic [3:0][2:0]       group_order_type,
  input  logic [3:0][5:0]       group_order_stamp,
  output logic                  issue_valid,
  output logic [LANES-1:0]      lane_valid,
  output logic [LANES*128-1:0]  lane_bytes,
  output logic [LANES*5-1:0]    lane_length,
  output logic [LANES*3-1:0]    lane_type,
  output logic [LANES*4-1:0]    lane_scale,
  output logic [LANES-1:0]      lane_bad,
  output logic                  date_valid,
  output logic [255:0]          date_bytes,
  output logic [5:0]            date_length,
  output logic [2:0]            date_type,
  output logic                  date_bad,
  output logic [3:0]            order_valid,
  output logic [11:0]           order_unit,
  output logic [3:0]            order_eor,
  output logic [23:0]           order_column,
  output logic [11:0]           order_type,
  output logic [23:0]           order_stamp,
  output logic                  issue_last
);

  localparam int POINTER = $clog2(BYTE_DEPTH);

  logic [255:0]       store [BYTE_DEPTH];
  logic [POINTER-1:0] read_pointer;
  logic [POINTER-1:0] read_pointer_next;
  logic [POINTER-1:0] second_pointer;
  logic [POINTER-1:0] write_pointer;
  logic [POINTER:0]   used;
  logic [POINTER:0]   used_next;
  logic               byte_pop;
  logic               byte_pop_second;
  logic [255:0]       head_word;
  logic [255:0]       second_word;

  logic               shift_clk;
  logic               load_clk;
  logic [255:0]       history_low;
  logic [255:0]       history_high;
  logic [511:0]       window;

  logic [LANES-1:0][127:0] lane_window;
  logic [LANES-1:0][127:0] lane_content;
  logic [LANES-1:0]        lane_stray;
  logic [255:0]            date_window;
  logic [255:0]            date_content;
  logic                    date_stray;

  // align content to byte 0, widest step first so that each step only keeps what the next needs
  function automatic logic [127:0] align_lane(input logic [511:0] source, input logic [5:0] position);
    logic [511:0] level;
    level = source;
    for (int b = 5; b >= 0; b--) begin
      if (position[b]) begin
        level = level >> (8 << b);
      end
    end
    return level[127:0];
  endfunction

  function automatic logic [255:0] align_date(input logic [511:0] source, input logic [5:0] position);
    logic [511:0] level;
    level = source;
    for (int b = 5; b >= 0; b--) begin
      if (position[b]) begin
        level = level >> (8 << b);
      end
    end
    return level[255:0];
  endfunction

  // word bytes waiting for the history
  assign byte_present = (used != '0);
  assign byte_second_present = (used > (POINTER + 1)'(1));
  assign byte_pop = (history_fill | history_shift | history_skip) & byte_present;
  assign byte_pop_second = history_skip & byte_second_present;
  assign used_next = used + (POINTER + 1)'(byte_write) - (POINTER + 1)'(byte_pop) - (POINTER + 1)'(byte_pop_second);
  assign second_pointer = (read_pointer == POINTER'(BYTE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (byte_write) begin
      store[write_pointer] <= byte_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      used <= '0;
      byte_room <= 1'b0;
    end else begin
      if (byte_pop) begin
        read_pointer <= read_pointer_next;
      end
      if (byte_write) begin
        write_pointer <= (write_pointer == POINTER'(BYTE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      used <= used_next;
      byte_room <= (used_next < (POINTER + 1)'(BYTE_DEPTH));
    end
  end

  // step the read pointer past the words that the history takes
  always_comb begin
    read_pointer_next = second_pointer;
    if (byte_pop_second) begin
      read_pointer_next = (second_pointer == POINTER'(BYTE_DEPTH - 1)) ? '0 : second_pointer + 1'b1;
    end
  end

  // two-word history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_index <= 4'hF;
      history_second_valid <= 1'b0;
    end else begin
      if (history_shift) begin
        history_index <= history_index + 4'd1;
      end
      if (history_skip) begin
        history_index <= history_index + 4'd2;
      end
      if (history_fill | history_shift) begin
        history_second_valid <= byte_present;
      end
      if (history_skip) begin
        history_second_valid <= byte_second_present;
      end
    end
  end

  csv_clock_gate u_shift_gate (
    .clk(clk),
    .enable(history_shift | history_skip),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  csv_clock_gate u_load_gate (
    .clk(clk),
    .enable(byte_pop),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  // A skip moves the history two words, so the first stored word goes low.
  always_ff @(posedge shift_clk) begin
    history_low <= history_skip ? head_word : history_high;
  end

  always_comb begin
    head_word = store[0];
    second_word = store[0];
    for (int e = 1; e < BYTE_DEPTH; e++) begin
      if (read_pointer == POINTER'(e)) begin
        head_word = store[e];
      end
      if (second_pointer == POINTER'(e)) begin
        second_word = store[e];
      end
    end
  end

  always_ff @(posedge load_clk) begin
    history_high <= history_skip ? second_word : head_word;
  end

  assign window = {history_high, history_low};

  // lane windows
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [15:0] stray;

    assign lane_window[l] = align_lane(window, group_lane_position[l]);

    for (genvar i = 0; i < 16; i++) begin : g_byte
      logic in_length;

      assign in_length = (group_lane_length[l] > 5'(i));
      assign lane_content[l][8 * i +: 8] = in_length ? lane_window[l][8 * i +: 8] : 8'd0;
      assign stray[i] = in_length & (lane_window[l][8 * i +: 8] == quote);
    end

    assign lane_stray[l] = |stray;
  end

  // date window
  logic [31:0] date_stray_bits;

  assign date_window = align_date(window, group_date_position);

  for (genvar i = 0; i < 32; i++) begin : g_date_byte
    logic in_length;

    assign in_length = (group_date_length > 6'(i));
    assign date_content[8 * i +: 8] = in_length ? date_window[8 * i +: 8] : 8'd0;
    assign date_stray_bits[i] = in_length & (date_window[8 * i +: 8] == quote);
  end

  assign date_stray = |date_stray_bits;

  // issue bundle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      lane_valid <= '0;
      date_valid <= 1'b0;
      order_valid <= 4'd0;
      issue_last <= 1'b0;
    end else begin
      issue_valid <= group_valid;
      lane_valid <= {LANES{group_valid}} & group_lane_valid;
      date_valid <= group_valid & group_date_valid;
      order_valid <= {4{group_valid}} & group_order_valid;
      issue_last <= group_valid & group_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_bytes[128 * l +: 128] <= lane_content[l];
      lane_length[5 * l +: 5] <= group_lane_length[l];
      lane_type[3 * l +: 3] <= group_lane_type[l];
      lane_scale[4 * l +: 4] <= group_lane_scale[l];
      lane_bad[l] <= group_lane_long[l] | lane_stray[l];
    end

    date_bytes <= date_content;
    date_length <= group_date_length;
    date_type <= group_date_type;
    date_bad <= group_date_long | date_stray;

    for (int p = 0; p < 4; p++) begin
      order_unit[3 * p +: 3] <= group_order_unit[p];
      order_eor[p] <= group_order_eor[p];
      order_column[6 * p +: 6] <= group_order_column[p];
      order_type[3 * p +: 3] <= group_order_type[p];
      order_stamp[6 * p +: 6] <= group_order_stamp[p];
    end
  end

endmodule
