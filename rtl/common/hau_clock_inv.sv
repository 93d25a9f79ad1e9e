// ----------------------------------------------------------------------------
// hau_clock_inv.sv  Clock inverter for a forwarded clock
// ----------------------------------------------------------------------------

module hau_clock_inv (
  input  logic clk_in,
  output logic clk_out
);

  INVx3_ASAP7_75t_R u_inverter (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
