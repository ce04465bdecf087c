// Column schema table

module csv_schema_table (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            write_valid,
  input  logic [7:0]      write_address,
  input  logic [2:0]      write_type,
  input  logic [3:0]      write_scale,
  input  logic [3:0][5:0] read_column,
  output logic [3:0][2:0] read_type,
  output logic [3:0][3:0] read_scale,
  output logic [2:0][2:0] first_type,
  output logic [2:0][3:0] first_scale,
  output logic [63:0]     skip_columns
);

  logic [2:0]  entry_type [64];
  logic [3:0]  entry_scale [64];
  logic        table_write;
  logic [63:0] load;
  logic [63:0] gated_clk;

  // one gate per entry, open in reset
  assign table_write = write_valid & (write_address[7:6] == csv_pkg::ADDR_SCHEMA[7:6]);

  for (genvar c = 0; c < 64; c++) begin : g_entry
    assign load[c] = ~rst_n | (table_write & (write_address[5:0] == 6'(c)));

    csv_clock_gate u_gate (
      .clk(clk),
      .enable(load[c]),
      .test_enable(scan_en),
      .gated_clk(gated_clk[c])
    );

    logic [2:0] stored_type;
    logic [3:0] stored_scale;

    always_ff @(posedge gated_clk[c]) begin
      if (!rst_n) begin
        stored_type <= csv_pkg::RESET_SCHEMA[2:0];
        stored_scale <= csv_pkg::RESET_SCHEMA[7:4];
      end else begin
        stored_type <= write_type;
        stored_scale <= write_scale;
      end
    end

    assign entry_type[c] = stored_type;
    assign entry_scale[c] = stored_scale;
  end

  // four read ports
  for (genvar p = 0; p < 4; p++) begin : g_read
    assign read_type[p] = entry_type[read_column[p]];
    assign read_scale[p] = entry_scale[read_column[p]];
  end

  // columns that give no value, types 0 and 5 to 7 included
  for (genvar c = 0; c < 64; c++) begin : g_skip
    assign skip_columns[c] = (entry_type[c] == csv_pkg::TYPE_SKIP) | (entry_type[c] > csv_pkg::TYPE_TIMESTAMP);
  end

  // entries 0 to 2 without a port
  for (genvar c = 0; c < 3; c++) begin : g_first
    assign first_type[c] = entry_type[c];
    assign first_scale[c] = entry_scale[c];
  end

endmodule
