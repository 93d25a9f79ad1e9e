// ----------------------------------------------------------------------------
// hau_pkg.sv  Shared sizes, opcodes and link field positions
// ----------------------------------------------------------------------------

package hau_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int SLOTS              = 256;
  localparam int CONTEXTS           = 32;
  localparam int PORTS              = 4;

  localparam int SLOT_WIDTH         = 8;
  localparam int CONTEXT_WIDTH      = 5;
  localparam int ID_WIDTH           = 8;
  localparam int FRAGMENT_WIDTH     = 2;
  localparam int ADDRESS_WIDTH      = 41;
  localparam int SEQUENCE_WIDTH     = 6;
  localparam int CREDIT_WIDTH       = 8;
  localparam int STATUS_WIDTH       = 2;
  localparam int KIND_WIDTH         = 2;

  localparam int BEAT_WIDTH         = 64;
  localparam int CHUNK_WIDTH        = 128;
  localparam int ENGINE_BEAT_WIDTH  = 256;
  localparam int LINE_WIDTH         = 1024;
  localparam int LINE_BEATS         = 16;
  localparam int LINE_CHUNKS        = 8;
  localparam int PULL_BEATS         = 4;
  localparam int CHUNK_INDEX_WIDTH  = 3;

  // ---------------------------------------------------------------------------
  // Request opcodes, block to host
  // ---------------------------------------------------------------------------

  localparam logic [3:0] OPCODE_READ      = 4'h1;
  localparam logic [3:0] OPCODE_WRITE     = 4'h2;
  localparam logic [3:0] OPCODE_LINK      = 4'h8;
  localparam logic [3:0] OPCODE_INIT      = 4'h9;

  // ---------------------------------------------------------------------------
  // Response opcodes, host to block
  // ---------------------------------------------------------------------------

  localparam logic [3:0] OPCODE_DONE      = 4'h4;
  localparam logic [3:0] OPCODE_RETRY     = 4'h5;
  localparam logic [3:0] OPCODE_FAULT     = 4'h6;
  localparam logic [3:0] OPCODE_INIT_ACK  = 4'hA;

  // ---------------------------------------------------------------------------
  // Commit status and read return kind
  // ---------------------------------------------------------------------------

  localparam logic [1:0] STATUS_DONE      = 2'd0;
  localparam logic [1:0] STATUS_RETRY     = 2'd1;
  localparam logic [1:0] STATUS_FAULT     = 2'd2;

  localparam logic [1:0] KIND_DATA        = 2'd0;
  localparam logic [1:0] KIND_WRITE_DONE  = 2'd1;
  localparam logic [1:0] KIND_FAULT       = 2'd2;

  // ---------------------------------------------------------------------------
  // Header fields, bit positions of the lowest bit
  // ---------------------------------------------------------------------------

  localparam int HEADER_OPCODE      = 60;
  localparam int HEADER_SEQUENCE    = 54;
  localparam int HEADER_SLOT        = 46;
  localparam int HEADER_CONTEXT     = 41;
  localparam int HEADER_DATA        = 45;
  localparam int HEADER_ADDRESS     = 0;

  // ---------------------------------------------------------------------------
  // Link field, bits 63:32 of the trailer, given here within the field
  // ---------------------------------------------------------------------------

  localparam int LINK_ACK           = 26;
  localparam int LINK_NAK           = 25;
  localparam int LINK_CREDITS       = 17;
  localparam int LINK_RETRY_CREDITS = 9;

  // ---------------------------------------------------------------------------
  // CRC-32
  // ---------------------------------------------------------------------------

  localparam logic [31:0] CRC_POLYNOMIAL = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INITIAL    = 32'hFFFF_FFFF;

endpackage
