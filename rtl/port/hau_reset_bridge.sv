// ----------------------------------------------------------------------------
// hau_reset_bridge.sv  Joint reset of both sides of one FIFO
// ----------------------------------------------------------------------------

module hau_reset_bridge (
  input  logic clk_a,
  input  logic reset_a,
  output logic fifo_reset_a,
  output logic fifo_clear_a,

  input  logic clk_b,
  input  logic reset_b,
  output logic fifo_reset_b,
  output logic fifo_clear_b
);

  logic hold_a;
  logic hold_b;
  logic seen_in_a;
  logic seen_in_b;
  logic echo_in_a;
  logic echo_in_b;

  // A side that resets holds its request until the other side has echoed it
  // back, so a reset pulse of any length reaches both sides. A side in reset
  // keeps its pointers and takes no beat. It clears them only while it sees
  // the other side in reset, so that the jump to zero never meets a running
  // synchronizer: a seen request means the other side is held until the
  // request's end has come back as the end of its echo, and the first edge
  // of an echo comes while the own request still holds the other side. Both
  // keep the other side in reset for at least three of its edges after the
  // clear, longer than its two-flop pointer synchronizer.

  // ---------------------------------------------------------------------------
  // Side a
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_a) begin
    hold_a <= reset_a | (hold_a & ~echo_in_a);
  end

  hau_reset_sync u_seen_in_a (
    .clk        (clk_a),
    .reset_n_in (~hold_b),
    .reset_out  (seen_in_a)
  );

  hau_reset_sync u_echo_in_a (
    .clk        (clk_a),
    .reset_n_in (~seen_in_b),
    .reset_out  (echo_in_a)
  );

  assign fifo_reset_a = reset_a | hold_a | echo_in_a | seen_in_a;
  assign fifo_clear_a = echo_in_a | seen_in_a;

  // ---------------------------------------------------------------------------
  // Side b
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_b) begin
    hold_b <= reset_b | (hold_b & ~echo_in_b);
  end

  hau_reset_sync u_seen_in_b (
    .clk        (clk_b),
    .reset_n_in (~hold_a),
    .reset_out  (seen_in_b)
  );

  hau_reset_sync u_echo_in_b (
    .clk        (clk_b),
    .reset_n_in (~seen_in_a),
    .reset_out  (echo_in_b)
  );

  assign fifo_reset_b = reset_b | hold_b | echo_in_b | seen_in_b;
  assign fifo_clear_b = echo_in_b | seen_in_b;

endmodule
