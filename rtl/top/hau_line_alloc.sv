// ----------------------------------------------------------------------------
// hau_line_alloc.sv  Slot free list, prefetch and tag table write
// ----------------------------------------------------------------------------

module hau_line_alloc (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Lines from the split
  input  logic         line_valid,
  output logic         line_take,
  input  logic [40:0]  line_address,
  input  logic [4:0]   line_context,
  input  logic [7:0]   line_id,
  input  logic [1:0]   line_fragment,
  input  logic         line_last,
  input  logic         line_write,
  input  logic [1:0]   line_port,

  // Free list
  input  logic [255:0] free_vector,
  output logic         reserve_valid,
  output logic [7:0]   reserve_slot,
  input  logic         release_valid,
  output logic [8:0]   free_slots,

  // Room downstream
  input  logic [3:0]   issue_room,
  input  logic         append_room,

  // Allocated line
  output logic         alloc_valid,
  output logic [7:0]   alloc_slot,
  output logic [40:0]  alloc_address,
  output logic [4:0]   alloc_context,
  output logic [7:0]   alloc_id,
  output logic [1:0]   alloc_fragment,
  output logic         alloc_write,
  output logic [1:0]   alloc_port,

  // Tag table write
  output logic [1:0]   tag_write_enable,
  output logic [6:0]   tag_write_address,
  output logic [63:0]  tag_write_data
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic       pick_valid;
  logic [7:0] pick_slot;
  logic       pick_take;
  logic [7:0] first_prefetch;
  logic [7:0] second_prefetch;
  logic [1:0] prefetch_count;
  logic       alloc_last;
  logic       pick_to_first;
  logic       first_enable;
  logic       second_enable;
  logic       first_clock;
  logic       second_clock;
  logic       count_clock;
  logic       alloc_clock;

  // ---------------------------------------------------------------------------
  // Find-first over free slots
  // ---------------------------------------------------------------------------

  hau_slot_pick #(
    .ROUND_ROBIN (1'b0)
  ) u_pick (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .request    (free_vector),
    .early      ('0),
    .take       (pick_take),
    .pick_valid (pick_valid),
    .pick_slot  (pick_slot)
  );

  assign pick_take     = pick_valid & (prefetch_count != 2'd2);
  assign reserve_valid = pick_take;
  assign reserve_slot  = pick_slot;

  // ---------------------------------------------------------------------------
  // Two prefetched slots
  // ---------------------------------------------------------------------------

  assign line_take = line_valid
                   & (prefetch_count != 2'd0)
                   & issue_room[line_port]
                   & append_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_count <= '0;
    end else begin
      prefetch_count <= prefetch_count + {1'b0, pick_take} - {1'b0, line_take};
    end
  end

  assign pick_to_first  = pick_take & ((prefetch_count == 2'd0) | ((prefetch_count == 2'd1) & line_take));
  assign first_enable   = line_take | pick_to_first;
  assign second_enable  = pick_take & ~pick_to_first;

  hau_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_enable),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  hau_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_enable),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge first_clock) begin
    first_prefetch <= pick_to_first ? pick_slot : second_prefetch;
  end

  always_ff @(posedge second_clock) begin
    second_prefetch <= pick_slot;
  end

  // Free count
  hau_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (reset | release_valid | line_take),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (reset) begin
      free_slots <= 9'd256;
    end else begin
      free_slots <= free_slots + {8'd0, release_valid} - {8'd0, line_take};
    end
  end

  // ---------------------------------------------------------------------------
  // Allocation register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= line_take;
    end
  end

  hau_clock_gate u_alloc_gate (
    .clk         (clk),
    .enable      (line_take),
    .test_enable (scan_en),
    .gated_clk   (alloc_clock)
  );

  always_ff @(posedge alloc_clock) begin
    alloc_slot     <= first_prefetch;
    alloc_address  <= line_address;
    alloc_context  <= line_context;
    alloc_id       <= line_id;
    alloc_fragment <= line_fragment;
    alloc_last     <= line_last;
    alloc_write    <= line_write;
    alloc_port     <= line_port;
  end

  // ---------------------------------------------------------------------------
  // Tag table write
  // ---------------------------------------------------------------------------

  assign tag_write_enable[0] = alloc_valid & ~alloc_slot[7];
  assign tag_write_enable[1] = alloc_valid & alloc_slot[7];
  assign tag_write_address   = alloc_slot[6:0];
  assign tag_write_data      = {4'd0, alloc_write, alloc_port, alloc_last, alloc_fragment,
                                alloc_id, alloc_context, alloc_address};

endmodule
