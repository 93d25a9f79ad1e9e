// ----------------------------------------------------------------------------
// hau_crc32.sv  CRC-32 over one word, most significant bit first
// ----------------------------------------------------------------------------

module hau_crc32 #(
  parameter int WIDTH = 64
) (
  input  logic [31:0]      crc_in,
  input  logic [WIDTH-1:0] data_in,
  output logic [31:0]      crc_out
);

  import hau_pkg::*;

  localparam int INPUTS = WIDTH + 32;

  typedef logic [31:0][INPUTS-1:0] matrix_t;

  // The bit-serial CRC is linear in the state and the data, so each output
  // bit is the XOR of a fixed set of input bits. The sets are found here, one
  // input bit at a time, and each output is built as one balanced tree.
  function automatic matrix_t build_matrix();
    matrix_t     matrix;
    logic [31:0] state;
    logic        feedback;
    for (int k = 0; k < INPUTS; k++) begin
      logic [INPUTS-1:0] unit;
      unit  = INPUTS'(1) << k;
      state = unit[INPUTS-1:WIDTH];
      for (int i = WIDTH - 1; i >= 0; i--) begin
        feedback = state[31] ^ unit[i];
        state    = {state[30:0], 1'b0} ^ ({32{feedback}} & CRC_POLYNOMIAL);
      end
      for (int j = 0; j < 32; j++) begin
        matrix[j][k] = state[j];
      end
    end
    return matrix;
  endfunction

  localparam matrix_t MATRIX = build_matrix();

  for (genvar j = 0; j < 32; j++) begin : g_bit
    assign crc_out[j] = ^({crc_in, data_in} & MATRIX[j]);
  end

endmodule
