// ----------------------------------------------------------------------------
// gating_case.v  Netlist of the gating case, gated register behind a buffer
// ----------------------------------------------------------------------------

module gating_case(clk, enable, load, data_in, count, shadow);
  input clk;
  input enable;
  input load;
  input [7:0] data_in;
  output [7:0] count;
  output [7:0] shadow;
  wire gated_clk;
  wire gated_clk_buffered;
  wire [7:0] count_next;
  wire [7:0] count_n;
  wire [7:0] shadow_n;
  ICGx1_ASAP7_75t_R \u_gate.u_gate  (
    .GCLK(gated_clk),
    .CLK(clk),
    .ENA(load),
    .SE(1'b0)
  );
  BUFx2_ASAP7_75t_R clock_buffer (
    .A(gated_clk),
    .Y(gated_clk_buffered)
  );
  DFFHQNx1_ASAP7_75t_R \count[0]$_DFFE_PP_  (
    .QN(count_n[0]),
    .CLK(clk),
    .D(count_next[0])
  );
  DFFHQNx1_ASAP7_75t_R \count[1]$_DFFE_PP_  (
    .QN(count_n[1]),
    .CLK(clk),
    .D(count_next[1])
  );
  DFFHQNx1_ASAP7_75t_R \count[2]$_DFFE_PP_  (
    .QN(count_n[2]),
    .CLK(clk),
    .D(count_next[2])
  );
  DFFHQNx1_ASAP7_75t_R \count[3]$_DFFE_PP_  (
    .QN(count_n[3]),
    .CLK(clk),
    .D(count_next[3])
  );
  DFFHQNx1_ASAP7_75t_R \count[4]$_DFFE_PP_  (
    .QN(count_n[4]),
    .CLK(clk),
    .D(count_next[4])
  );
  DFFHQNx1_ASAP7_75t_R \count[5]$_DFFE_PP_  (
    .QN(count_n[5]),
    .CLK(clk),
    .D(count_next[5])
  );
  DFFHQNx1_ASAP7_75t_R \count[6]$_DFFE_PP_  (
    .QN(count_n[6]),
    .CLK(clk),
    .D(count_next[6])
  );
  DFFHQNx1_ASAP7_75t_R \count[7]$_DFFE_PP_  (
    .QN(count_n[7]),
    .CLK(clk),
    .D(count_next[7])
  );
  DFFHQNx1_ASAP7_75t_R \shadow[0]$_DFF_P_  (
    .QN(shadow_n[0]),
    .CLK(gated_clk_buffered),
    .D(data_in[0])
  );
  DFFHQNx1_ASAP7_75t_R \shadow[1]$_DFF_P_  (
    .QN(shadow_n[1]),
    .CLK(gated_clk_buffered),
    .D(data_in[1])
  );
  DFFHQNx1_ASAP7_75t_R \shadow[2]$_DFF_P_  (
    .QN(shadow_n[2]),
    .CLK(gated_clk_buffered),
    .D(data_in[2])
  );
  DFFHQNx1_ASAP7_75t_R \shadow[3]$_DFF_P_  (
    .QN(shadow_n[3]),
    .CLK(gated_clk_buffered),
    .D(data_in[3])
  );
  DFFHQNx1_ASAP7_75t_R \shadow[4]$_DFF_P_  (
    .QN(shadow_n[4]),
    .CLK(gated_clk_buffered),
    .D(data_in[4])
  );
  DFFHQNx1_ASAP7_75t_R \shadow[5]$_DFF_P_  (
    .QN(shadow_n[5]),
    .CLK(gated_clk_buffered),
    .D(data_in[5])
  );
  DFFHQNx1_ASAP7_75t_R \shadow[6]$_DFF_P_  (
    .QN(shadow_n[6]),
    .CLK(gated_clk_buffered),
    .D(data_in[6])
  );
  DFFHQNx1_ASAP7_75t_R \shadow[7]$_DFF_P_  (
    .QN(shadow_n[7]),
    .CLK(gated_clk_buffered),
    .D(data_in[7])
  );
  INVx1_ASAP7_75t_R count_output_0 (
    .A(count_n[0]),
    .Y(count[0])
  );
  INVx1_ASAP7_75t_R shadow_output_0 (
    .A(shadow_n[0]),
    .Y(shadow[0])
  );
  INVx1_ASAP7_75t_R count_output_1 (
    .A(count_n[1]),
    .Y(count[1])
  );
  INVx1_ASAP7_75t_R shadow_output_1 (
    .A(shadow_n[1]),
    .Y(shadow[1])
  );
  INVx1_ASAP7_75t_R count_output_2 (
    .A(count_n[2]),
    .Y(count[2])
  );
  INVx1_ASAP7_75t_R shadow_output_2 (
    .A(shadow_n[2]),
    .Y(shadow[2])
  );
  INVx1_ASAP7_75t_R count_output_3 (
    .A(count_n[3]),
    .Y(count[3])
  );
  INVx1_ASAP7_75t_R shadow_output_3 (
    .A(shadow_n[3]),
    .Y(shadow[3])
  );
  INVx1_ASAP7_75t_R count_output_4 (
    .A(count_n[4]),
    .Y(count[4])
  );
  INVx1_ASAP7_75t_R shadow_output_4 (
    .A(shadow_n[4]),
    .Y(shadow[4])
  );
  INVx1_ASAP7_75t_R count_output_5 (
    .A(count_n[5]),
    .Y(count[5])
  );
  INVx1_ASAP7_75t_R shadow_output_5 (
    .A(shadow_n[5]),
    .Y(shadow[5])
  );
  INVx1_ASAP7_75t_R count_output_6 (
    .A(count_n[6]),
    .Y(count[6])
  );
  INVx1_ASAP7_75t_R shadow_output_6 (
    .A(shadow_n[6]),
    .Y(shadow[6])
  );
  INVx1_ASAP7_75t_R count_output_7 (
    .A(count_n[7]),
    .Y(count[7])
  );
  INVx1_ASAP7_75t_R shadow_output_7 (
    .A(shadow_n[7]),
    .Y(shadow[7])
  );
endmodule
