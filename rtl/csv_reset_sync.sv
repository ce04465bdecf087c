// Reset synchronizer

module csv_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic first_inverted;
  logic second_stage;
  logic functional_mode;

  // synchronizer flops
  // The kit flops have only QN, so the two inversions cancel.
  DFFHQNx1_ASAP7_75t_L u_first (
    .CLK(clk),
    .D(rst_n),
    .QN(first_inverted)
  );

  DFFHQNx1_ASAP7_75t_L u_second (
    .CLK(clk),
    .D(first_inverted),
    .QN(second_stage)
  );

  // bypass in test mode
  INVx1_ASAP7_75t_L u_mode_invert (
    .A(test_mode),
    .Y(functional_mode)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1(second_stage),
    .A2(functional_mode),
    .B1(rst_n),
    .B2(test_mode),
    .Y(sync_rst_n)
  );

endmodule
