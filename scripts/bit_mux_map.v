// ----------------------------------------------------------------------------
// bit_mux_map.v  Bitwise multiplexers as one multiplexer per bit
// ----------------------------------------------------------------------------

// A write to one element of an array at a variable index reaches its flops
// through a bitwise multiplexer, in which the pass that folds hold feedback
// into enables can't see the feedback. One multiplexer per bit shows it.
(* techmap_celltype = "$bwmux" *)
module bit_mux_map (A, B, S, Y);

  parameter WIDTH = 1;

  input  [WIDTH-1:0] A;
  input  [WIDTH-1:0] B;
  input  [WIDTH-1:0] S;
  output [WIDTH-1:0] Y;

  genvar index;

  generate
    for (index = 0; index < WIDTH; index = index + 1) begin : g_bit
      \$mux #(.WIDTH(1)) u_mux (
        .A (A[index]),
        .B (B[index]),
        .S (S[index]),
        .Y (Y[index])
      );
    end
  endgenerate

endmodule
