// ----------------------------------------------------------------------------
// hau_tx_launch.sv  TX launch flops and forwarded clock
// ----------------------------------------------------------------------------

module hau_tx_launch (
  input  logic        tx_clk,
  input  logic        reset,
  input  logic        beat_valid,
  input  logic        beat_start,
  input  logic [63:0] beat_data,
  output logic        tx_fwd_clk,
  output logic [63:0] tx_data,
  output logic        tx_valid,
  output logic        tx_start
);

  // Launch flops, driven low between packets and in reset
  always_ff @(posedge tx_clk) begin
    if (reset) begin
      tx_data  <= '0;
      tx_valid <= 1'b0;
      tx_start <= 1'b0;
    end else begin
      tx_data  <= beat_valid ? beat_data : '0;
      tx_valid <= beat_valid;
      tx_start <= beat_valid & beat_start;
    end
  end

  // Forwarded clock, centred on the data eye by inversion
  hau_clock_inv u_forward_inverter (
    .clk_in  (tx_clk),
    .clk_out (tx_fwd_clk)
  );

endmodule
