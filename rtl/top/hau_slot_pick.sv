// ----------------------------------------------------------------------------
// hau_slot_pick.sv  Two-level pipelined find-first over 256 slots
// ----------------------------------------------------------------------------

module hau_slot_pick #(
  parameter bit ROUND_ROBIN = 1'b0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic [255:0] request,
  input  logic         take,
  output logic         pick_valid,
  output logic [7:0]   pick_slot
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic [255:0]      taken_mask;
  logic [255:0]      live;
  logic              taken;
  logic [7:0]        pointer;

  logic [15:0]       any_valid_next;
  logic [15:0][3:0]  any_index_next;
  logic [15:0]       high_valid_next;
  logic [15:0][3:0]  high_index_next;

  logic [15:0]       any_valid;
  logic [15:0][3:0]  any_index;
  logic [15:0]       high_valid;
  logic [15:0][3:0]  high_index;

  logic [15:0]       any_live;
  logic [15:0]       high_live;
  logic [3:0]        any_group;
  logic [3:0]        high_group;
  logic              choose_high;
  logic [3:0]        chosen_group;
  logic [3:0]        chosen_index;

  function automatic logic [255:0] decode(input logic valid, input logic [7:0] slot);
    logic [15:0] high;
    logic [15:0] low;
    high = {15'd0, valid} << slot[7:4];
    low  = 16'd1 << slot[3:0];
    for (int i = 0; i < 256; i++) begin
      decode[i] = high[i / 16] & low[i % 16];
    end
  endfunction

  function automatic logic [3:0] first_set(input logic [15:0] bits);
    first_set = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        first_set = 4'(i);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Taken slot
  // ---------------------------------------------------------------------------

  // The owner clears a taken slot's request one edge later, so the first
  // level masks it here and the second level drops it from its stale result.
  assign taken      = take & pick_valid;
  assign taken_mask = decode(taken, pick_slot);
  assign live       = request & ~taken_mask;

  // ---------------------------------------------------------------------------
  // First level, sixteen groups of sixteen
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      logic [15:0] group_bits;
      logic [15:0] high_bits;

      group_bits = live[16*g +: 16];
      if (!ROUND_ROBIN) begin
        high_bits = 16'd0;
      end else if (4'(g) > pointer[7:4]) begin
        high_bits = group_bits;
      end else if (4'(g) == pointer[7:4]) begin
        high_bits = group_bits & (16'hFFFF << pointer[3:0]);
      end else begin
        high_bits = 16'd0;
      end

      any_valid_next[g]  = |group_bits;
      any_index_next[g]  = first_set(group_bits);
      high_valid_next[g] = |high_bits;
      high_index_next[g] = first_set(high_bits);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      any_valid  <= '0;
      high_valid <= '0;
    end else begin
      any_valid  <= any_valid_next;
      high_valid <= high_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    any_index  <= any_index_next;
    high_index <= high_index_next;
  end

  // ---------------------------------------------------------------------------
  // Second level
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      any_live[g]  = any_valid[g]
                   & ~(taken & (pick_slot[7:4] == 4'(g)) & (pick_slot[3:0] == any_index[g]));
      high_live[g] = high_valid[g]
                   & ~(taken & (pick_slot[7:4] == 4'(g)) & (pick_slot[3:0] == high_index[g]));
    end
  end

  assign any_group    = first_set(any_live);
  assign high_group   = first_set(high_live);
  assign choose_high  = |high_live;
  assign chosen_group = choose_high ? high_group : any_group;
  assign chosen_index = choose_high ? high_index[high_group] : any_index[any_group];

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      pick_slot  <= '0;
    end else begin
      pick_valid <= |any_live;
      pick_slot  <= {chosen_group, chosen_index};
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin pointer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset || !ROUND_ROBIN) begin
      pointer <= '0;
    end else if (taken) begin
      pointer <= pick_slot + 8'd1;
    end
  end

endmodule
