// ----------------------------------------------------------------------------
// gating_case.sv  Ungated 8-bit counter beside a gated register
// ----------------------------------------------------------------------------

module gating_case (
  input  logic       clk,
  input  logic       enable,
  input  logic       load,
  input  logic [7:0] data_in,
  output logic [7:0] count,
  output logic [7:0] shadow
);

  logic gated_clk;

  hau_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge clk) begin
    if (enable) begin
      count <= count + 8'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    shadow <= data_in;
  end

endmodule
