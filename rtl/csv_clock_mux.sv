// Core clock select

module csv_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic core_clk
);

  logic functional_mode;

  // Build the select from kit cells so that synthesis keeps one known clock path.
  // test_mode is static in both modes, so the AND-OR form cannot glitch.
  INVx1_ASAP7_75t_L u_mode_invert (
    .A(test_mode),
    .Y(functional_mode)
  );

  AO22x2_ASAP7_75t_L u_clock_select (
    .A1(clk),
    .A2(functional_mode),
    .B1(scan_clk),
    .B2(test_mode),
    .Y(core_clk)
  );

endmodule
