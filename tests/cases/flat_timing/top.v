// ----------------------------------------------------------------------------
// top.v  Top of the flat timing case, one partition instance
// ----------------------------------------------------------------------------

module flat_case (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;

 wire launched;
 wire returned;

 DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk),
    .D(data_in),
    .QN(launched));
 flat_block u_block0 (.clk(clk),
    .data_in(launched),
    .data_out(returned));
 BUFx2_ASAP7_75t_R u_out (.A(returned),
    .Y(data_out));
endmodule
