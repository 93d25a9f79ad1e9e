// ----------------------------------------------------------------------------
// hau_rx_capture.sv  RX capture flops at the link pins
// ----------------------------------------------------------------------------

module hau_rx_capture (
  input  logic        rx_clk,
  input  logic        reset,
  input  logic [63:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_start,
  output logic [63:0] beat_data,
  output logic        beat_valid,
  output logic        beat_start
);

  // Data flops take the pins directly, without a reset gate in front, to keep
  // the short minimum input delay clear of extra logic. Data is only used
  // under beat_valid.
  always_ff @(posedge rx_clk) begin
    beat_data <= rx_data;
  end

  // Control flops
  always_ff @(posedge rx_clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_start <= 1'b0;
    end else begin
      beat_valid <= rx_valid;
      beat_start <= rx_start;
    end
  end

endmodule
