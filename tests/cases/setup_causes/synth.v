// ----------------------------------------------------------------------------
// synth.v  Synthesized netlist of the setup causes case
// ----------------------------------------------------------------------------
module rebuffered(clk, data_out);
  input clk;
  output data_out;
  wire state;
  wire state_n;
  DFFHQNx1_ASAP7_75t_R flop_0 (
    .CLK(clk),
    .D(state_n),
    .QN(state)
  );
  DFFHQNx1_ASAP7_75t_R flop_1 (
    .CLK(clk),
    .D(state_n),
    .QN(data_out)
  );
  INVx1_ASAP7_75t_R _5_ (
    .A(state),
    .Y(state_n)
  );
endmodule
