// ----------------------------------------------------------------------------
// block.v  Partition of the flat timing case
// ----------------------------------------------------------------------------

module flat_block (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;

 wire stage0;
 wire stage1;
 wire stage2;
 wire stage3;

 INVx1_ASAP7_75t_R u_delay0 (.A(data_in),
    .Y(stage0));
 INVx1_ASAP7_75t_R u_delay1 (.A(stage0),
    .Y(stage1));
 INVx1_ASAP7_75t_R u_delay2 (.A(stage1),
    .Y(stage2));
 INVx1_ASAP7_75t_R u_delay3 (.A(stage2),
    .Y(stage3));
 DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk),
    .D(stage3),
    .QN(data_out));
endmodule
