// CSV engine constants

package csv_pkg;

  // converter lanes per tile
  localparam int LANES = 3;

  // link buffering
  localparam int IN_DEPTH = 4;
  localparam int RX_DEPTH = 3;

  // column types
  localparam logic [2:0] TYPE_SKIP = 3'd0;
  localparam logic [2:0] TYPE_INTEGER = 3'd1;
  localparam logic [2:0] TYPE_FIXED = 3'd2;
  localparam logic [2:0] TYPE_DATE = 3'd3;
  localparam logic [2:0] TYPE_TIMESTAMP = 3'd4;

  // order position units
  localparam logic [2:0] UNIT_DATE = 3'd6;
  localparam logic [2:0] UNIT_MARKER = 3'd7;

  // register map
  localparam logic [7:0] ADDR_DELIMITER = 8'h00;
  localparam logic [7:0] ADDR_QUOTE = 8'h01;
  localparam logic [7:0] ADDR_LINE_END = 8'h02;
  localparam logic [7:0] ADDR_SCHEMA = 8'h40;

  // reset values
  localparam logic [7:0] RESET_DELIMITER = 8'h2C;
  localparam logic [7:0] RESET_QUOTE = 8'h22;
  localparam logic [7:0] RESET_LINE_END = 8'h0A;
  localparam logic [7:0] RESET_SCHEMA = 8'h01;

  // boundary ranks of a word, byte i in the bits that a count up to i needs
  localparam int RANK_BITS = 135;

  // content bytes of the shortest date (YYYY-MM-DD)
  localparam int DATE_MIN_BYTES = 10;

  // engine size
  localparam int CHANNELS = 4;
  localparam int TILES = 8;

  // Cycles from in_valid high at a tile's pin to cfg_idle low at its pin, at most
  // (pin register, input FIFO write, idle register).
  localparam int IDLE_LAG = 3;

endpackage
