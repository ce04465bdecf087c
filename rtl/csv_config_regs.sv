// Character settings

module csv_config_regs (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       write_valid,
  input  logic [7:0] write_address,
  input  logic [7:0] write_data,
  output logic [7:0] delimiter,
  output logic [7:0] quote,
  output logic [7:0] line_end
);

  logic [2:0] load;
  logic [2:0] gated_clk;

  // gate each register by its write, and open every gate in reset
  assign load[0] = ~rst_n | (write_valid & (write_address == csv_pkg::ADDR_DELIMITER));
  assign load[1] = ~rst_n | (write_valid & (write_address == csv_pkg::ADDR_QUOTE));
  assign load[2] = ~rst_n | (write_valid & (write_address == csv_pkg::ADDR_LINE_END));

  for (genvar i = 0; i < 3; i++) begin : g_gate
    csv_clock_gate u_gate (
      .clk(clk),
      .enable(load[i]),
      .test_enable(scan_en),
      .gated_clk(gated_clk[i])
    );
  end

  always_ff @(posedge gated_clk[0]) begin
    if (!rst_n) begin
      delimiter <= csv_pkg::RESET_DELIMITER;
    end else begin
      delimiter <= write_data;
    end
  end

  always_ff @(posedge gated_clk[1]) begin
    if (!rst_n) begin
      quote <= csv_pkg::RESET_QUOTE;
    end else begin
      quote <= write_data;
    end
  end

  always_ff @(posedge gated_clk[2]) begin
    if (!rst_n) begin
      line_end <= csv_pkg::RESET_LINE_END;
    end else begin
      line_end <= write_data;
    end
  end

endmodule
