// ----------------------------------------------------------------------------
// bad_synth.v  Netlist of the bad case, one inverter and the macro
// ----------------------------------------------------------------------------

module bad_partition (clk_a, data_in, data_out);
  input clk_a;
  input data_in;
  output data_out;

  INVx1_ASAP7_75t_R inverter_0 (
    .A(data_in),
    .Y(data_out)
  );
  fakeram7_256x32 table_ram (
    .clk(clk_a)
  );
endmodule
