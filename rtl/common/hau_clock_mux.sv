// ----------------------------------------------------------------------------
// hau_clock_mux.sv  Clock root selection between functional and test clocks
// ----------------------------------------------------------------------------

module hau_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_select;

  // The kit has no MUX2 cell, so the mux is an AND-OR with an inverted select.
  // test_mode is static in each mode, so the select never switches under a
  // running clock.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (test_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk_functional),
    .A2 (functional_select),
    .B1 (clk_test),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
