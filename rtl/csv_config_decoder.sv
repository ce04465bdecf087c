// Configuration packet decoder

module csv_config_decoder (
  input  logic                  clk,
  input  logic                  rst_n,

  // beats held in the ingress slices
  input  logic [3:0]            beat_valid,
  input  logic [3:0]            beat_user,
  input  logic [3:0]            beat_dest,
  input  logic [3:0][6:0]       beat_count,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][511:0]     beat_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]            release_beat,

  // tile links
  input  logic [7:0]            link_quiet,
  input  logic [7:0]            tile_idle,

  // configuration bus
  output logic [7:0]            cfg_valid,
  output logic [7:0]            cfg_addr,
  output logic [7:0]            cfg_data
);

  typedef enum logic [1:0] {
    CHANNEL_IDLE,
    CHANNEL_WAIT,
    CHANNEL_WRITE,
    CHANNEL_DONE
  } channel_state_t;

  channel_state_t [3:0]    state;
  logic [3:0][2:0]         beat_tile;
  logic [3:0][4:0]         write_total;
  logic [3:0]              request;
  logic                    owner_valid;
  logic [1:0]              owner;
  logic [1:0]              last_owner;
  logic [3:0]              write_index;
  logic                    grant_valid;
  logic [1:0]              grant;
  logic                    last_write;
  logic [3:0][15:0]        channel_word;

  // tile and write count of each held beat
  // Write i is present when its four keep bits are set, which for a contiguous
  // tkeep means the first count / 4 words.
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      beat_tile[channel] = {2'(channel), beat_dest[channel]};
      write_total[channel] = beat_count[channel][6:2];
    end
  end

  // request the bus
  // A channel asks only when its tile has had no beat for the whole round
  // trip to cfg_idle and the registered cfg_idle is high, so a channel that
  // waits for its tile never holds the bus.
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      request[channel] = (state[channel] == CHANNEL_WAIT)
                       & link_quiet[beat_tile[channel]]
                       & tile_idle[beat_tile[channel]];
    end
  end

  // grant round robin from the last owner
  always_comb begin
    grant_valid = 1'b0;
    grant = last_owner;
    for (int offset = 4; offset >= 1; offset--) begin
      if (request[2'(last_owner + 2'(offset))]) begin
        grant_valid = ~owner_valid;
        grant = 2'(last_owner + 2'(offset));
      end
    end
  end

  assign last_write = owner_valid & ({1'b0, write_index} == write_total[owner] - 5'd1);

  // channel states
  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      if (!rst_n) begin
        state[channel] <= CHANNEL_IDLE;
      end else begin
        case (state[channel])
          CHANNEL_IDLE: begin
            if (beat_valid[channel] && beat_user[channel]) begin
              state[channel] <= (write_total[channel] == '0) ? CHANNEL_DONE : CHANNEL_WAIT;
            end
          end
          CHANNEL_WAIT: begin
            if (grant_valid && grant == 2'(channel)) begin
              state[channel] <= CHANNEL_WRITE;
            end
          end
          CHANNEL_WRITE: begin
            if (last_write && owner == 2'(channel)) begin
              state[channel] <= CHANNEL_DONE;
            end
          end
          default: begin
            state[channel] <= CHANNEL_IDLE;
          end
        endcase
      end
    end
  end

  // Release the beat in the cycle after its last write. The next data beat is
  // accepted one cycle later at the earliest and reaches the tile's pin three
  // cycles after that, while the write reaches the pin one cycle after it is
  // registered here and takes effect in the tile two cycles later, so the
  // write is in place before that beat reaches the classifier.
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      release_beat[channel] = state[channel] == CHANNEL_DONE;
    end
  end

  // bus owner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_valid <= 1'b0;
      owner <= 2'd0;
      last_owner <= 2'd3;
      write_index <= 4'd0;
    end else if (grant_valid) begin
      owner_valid <= 1'b1;
      owner <= grant;
      last_owner <= grant;
      write_index <= 4'd0;
    end else if (last_write) begin
      owner_valid <= 1'b0;
    end else if (owner_valid) begin
      write_index <= write_index + 4'd1;
    end
  end

  // drive one write per cycle
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      channel_word[channel] = beat_data[channel][32 * write_index +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else begin
      cfg_valid <= owner_valid ? 8'(1) << beat_tile[owner] : '0;
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr <= channel_word[owner][15:8];
    cfg_data <= channel_word[owner][7:0];
  end

  // check the bus
  always_ff @(posedge clk) begin
    if (rst_n && owner_valid) begin
      assert (state[owner] == CHANNEL_WRITE)
        else $error("bus owner is not writing");
      assert (tile_idle[beat_tile[owner]])
        else $error("configuration write to a busy tile");
    end
  end

endmodule
