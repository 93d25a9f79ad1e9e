// ----------------------------------------------------------------------------
// hau_tx_fifo.sv  TX asynchronous FIFO, clk_core to tx_clk
// ----------------------------------------------------------------------------

module hau_tx_fifo (
  input  logic        scan_en,

  // Write side, clk_core
  input  logic        write_clk,
  input  logic        write_reset,
  input  logic        write_clear,
  input  logic        write_enable,
  input  logic        write_start,
  input  logic [63:0] write_data,
  output logic [5:0]  free_count,

  // Read side, tx_clk
  input  logic        read_clk,
  input  logic        read_reset,
  input  logic        read_clear,
  output logic        read_valid,
  output logic        read_start,
  output logic [63:0] read_data
);

  import hau_pkg::*;

  localparam int DEPTH         = 32;
  localparam int INDEX_WIDTH   = 5;
  localparam int POINTER_WIDTH = INDEX_WIDTH + 1;

  logic [64:0]              entries [DEPTH];
  logic [DEPTH-1:0]         entry_clocks;
  logic [DEPTH-1:0]         entry_enables;

  logic                     write_taken;
  logic [POINTER_WIDTH-1:0] write_binary;
  logic [POINTER_WIDTH-1:0] write_binary_next;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_gray_synced;
  logic [POINTER_WIDTH-1:0] read_binary_synced;

  logic [POINTER_WIDTH-1:0] read_binary;
  logic [POINTER_WIDTH-1:0] read_binary_next;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] write_gray_synced;
  logic [POINTER_WIDTH-1:0] write_binary_synced;
  logic [POINTER_WIDTH-1:0] available;
  logic [64:0]              head;
  logic                     head_write_header;
  logic                     read_enable;
  logic                     read_taken;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  hau_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .reset    (write_reset),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  always_comb begin
    read_binary_synced[POINTER_WIDTH-1] = read_gray_synced[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      read_binary_synced[i] = read_binary_synced[i+1] ^ read_gray_synced[i];
    end
  end

  assign write_taken       = write_enable & ~write_reset;
  assign write_binary_next = write_binary + POINTER_WIDTH'(write_taken);

  // A side in reset holds its pointer and clears it only when the reset
  // bridge shows the other side in reset, so the read side never takes the
  // jump to zero through its synchronizer.
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (!write_reset) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Free entries after this cycle's write; zero while either side is in reset
  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      free_count <= '0;
    end else begin
      free_count <= POINTER_WIDTH'(DEPTH) - (write_binary_next - read_binary_synced);
    end
  end

  // Entry clock gates
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    assign entry_enables[e] = write_taken & (write_binary[INDEX_WIDTH-1:0] == INDEX_WIDTH'(e));

    hau_clock_gate u_entry_gate (
      .clk         (write_clk),
      .enable      (entry_enables[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clocks[e])
    );

    logic [64:0] stored;

    always_ff @(posedge entry_clocks[e]) begin
      stored <= {write_start, write_data};
    end

    assign entries[e] = stored;
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  hau_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .reset    (read_reset),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  always_comb begin
    write_binary_synced[POINTER_WIDTH-1] = write_gray_synced[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      write_binary_synced[i] = write_binary_synced[i+1] ^ write_gray_synced[i];
    end
  end

  assign available         = write_binary_synced - read_binary;
  assign head              = entries[read_binary[INDEX_WIDTH-1:0]];
  assign head_write_header = head[63:60] == OPCODE_WRITE;

  // Beats of a packet must leave on consecutive cycles. The synchronized
  // pointer can show a beat up to two cycles late, so a write packet starts
  // only once three of its beats are visible. A two-beat packet is whole once
  // two are visible.
  assign read_enable = (available != '0) & ~head[64]
                     | head[64] & ((available >= POINTER_WIDTH'(3))
                                   | (available >= POINTER_WIDTH'(2)) & ~head_write_header);

  assign read_taken       = read_enable & ~read_reset;
  assign read_binary_next = read_binary + POINTER_WIDTH'(read_taken);

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (!read_reset) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  assign read_valid = read_taken;
  assign read_start = head[64];
  assign read_data  = head[63:0];

endmodule
