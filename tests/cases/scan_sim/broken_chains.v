// ----------------------------------------------------------------------------
// broken_chains.v  Two scan chains, each with one fault
// ----------------------------------------------------------------------------

// Chain 0 is stitched whole, but its middle flop has its scan enable tied
// low, so it takes its functional input while shifting. Chain 1 loses the
// link from its second flop to its third, whose scan input takes a
// functional net instead. Both chains run on a root mux to test_clk.
module scan_case (clk_core,
    data_in,
    scan_en,
    scan_in,
    scan_out,
    test_clk,
    test_mode);
 input clk_core;
 input data_in;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input test_clk;
 input test_mode;

 wire functional_select;
 wire clock;
 wire low;
 wire scan_in_buffered;
 wire chain0_1;
 wire chain0_2;
 wire chain1_1;
 wire chain1_2;
 wire state0;
 wire state1;

 INVx1_ASAP7_75t_R u_select_inverter (.A(test_mode),
    .Y(functional_select));
 AO22x2_ASAP7_75t_R u_select (.A1(clk_core),
    .A2(functional_select),
    .B1(test_clk),
    .B2(test_mode),
    .Y(clock));
 TIELOx1_ASAP7_75t_R u_tie (.L(low));
 BUFx2_ASAP7_75t_R u_scan_in_buffer (.A(scan_in[0]),
    .Y(scan_in_buffered));
 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clock),
    .D(data_in),
    .QN(chain0_1),
    .SE(scan_en),
    .SI(scan_in_buffered));
 SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clock),
    .D(data_in),
    .QN(chain0_2),
    .SE(low),
    .SI(chain0_1));
 SDFHx1_ASAP7_75t_L chain0_flop2 (.CLK(clock),
    .D(chain0_1),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(chain0_2));
 SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clock),
    .D(data_in),
    .QN(chain1_1),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_SL chain1_flop1 (.CLK(clock),
    .D(chain1_1),
    .QN(chain1_2),
    .SE(scan_en),
    .SI(chain1_1));
 AND2x2_ASAP7_75t_R u_state (.A(chain1_2),
    .B(data_in),
    .Y(state1));
 INVx1_ASAP7_75t_R u_state_inverter (.A(state1),
    .Y(state0));
 SDFHx1_ASAP7_75t_R chain1_flop2 (.CLK(clock),
    .D(state1),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(state0));
endmodule
