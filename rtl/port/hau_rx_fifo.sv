// ----------------------------------------------------------------------------
// hau_rx_fifo.sv  RX asynchronous FIFO, rx_clk to clk_core
// ----------------------------------------------------------------------------

module hau_rx_fifo (
  input  logic        scan_en,

  // Write side, rx_clk
  input  logic        write_clk,
  input  logic        write_reset,
  input  logic        write_clear,
  input  logic        write_valid,
  input  logic        write_start,
  input  logic [63:0] write_data,

  // Read side, clk_core
  input  logic        read_clk,
  input  logic        read_reset,
  input  logic        read_clear,
  output logic        read_valid,
  output logic        read_start,
  output logic [63:0] read_data
);

  localparam int DEPTH         = 8;
  localparam int INDEX_WIDTH   = 3;
  localparam int POINTER_WIDTH = INDEX_WIDTH + 1;

  // ---------------------------------------------------------------------------
  // Storage, written in rx_clk
  // ---------------------------------------------------------------------------

  logic [64:0]              entries [DEPTH];
  logic [DEPTH-1:0]         entry_clocks;
  logic [DEPTH-1:0]         entry_enables;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  logic [POINTER_WIDTH-1:0] write_binary;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_gray_synced;
  logic [POINTER_WIDTH-1:0] read_binary_synced;
  logic                     full;
  logic                     write_accept;
  logic                     write_clock;

  logic [POINTER_WIDTH-1:0] read_binary;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] write_gray_synced;
  logic                     empty;
  logic                     read_accept;
  logic [64:0]              head;
  logic                     read_clock;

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

  // A beat that meets a full FIFO is lost. The decoder then sees a broken
  // packet, which fails its CRC or its framing.
  assign full         = (write_binary[INDEX_WIDTH-1:0] == read_binary_synced[INDEX_WIDTH-1:0])
                      & (write_binary[INDEX_WIDTH]     != read_binary_synced[INDEX_WIDTH]);
  assign write_accept = write_valid & ~full & ~write_reset;

  // A side in reset holds its pointer and clears it only when the reset
  // bridge shows the other side in reset, so the read side never takes the
  // jump to zero through its synchronizer.
  hau_clock_gate u_write_gate (
    .clk         (write_clk),
    .enable      (write_clear | write_accept),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else begin
      write_binary <= write_binary + 1'b1;
      write_gray   <= (write_binary + 1'b1) ^ ((write_binary + 1'b1) >> 1);
    end
  end

  // Entry clock gates
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    assign entry_enables[e] = write_accept & (write_binary[INDEX_WIDTH-1:0] == INDEX_WIDTH'(e));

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

  assign empty       = (read_gray == write_gray_synced);
  assign read_accept = ~empty & ~read_reset;
  assign head        = entries[read_binary[INDEX_WIDTH-1:0]];

  // Read pointer, held in reset until the clear
  hau_clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (read_clear | read_accept),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else begin
      read_binary <= read_binary + 1'b1;
      read_gray   <= (read_binary + 1'b1) ^ ((read_binary + 1'b1) >> 1);
    end
  end

  // Read register, the first clk_core flop behind the crossing
  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_valid <= 1'b0;
      read_start <= 1'b0;
    end else begin
      read_valid <= ~empty;
      read_start <= ~empty & head[64];
    end
  end

  always_ff @(posedge read_clk) begin
    read_data <= head[63:0];
  end

endmodule
