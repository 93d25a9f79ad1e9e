// ----------------------------------------------------------------------------
// hau_slot_pick.sv  Two-level pipelined find-first over 256 slots
// ----------------------------------------------------------------------------

module hau_slot_pick #(
  parameter bit ROUND_ROBIN = 1'b0,
  parameter bit BACK_TO_BACK = 1'b1
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [255:0] request,
  input  logic [255:0] early,
  input  logic         take,
  output logic         pick_valid,
  output logic [7:0]   pick_slot
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic              taken;
  logic [255:0]      live;
  logic              last_taken;
  logic [7:0]        last_slot;

  logic [15:0]       any_valid_next;
  logic [15:0][3:0]  any_index_next;

  logic [15:0]       any_valid;
  logic [15:0][3:0]  any_index;
  logic              turn_valid;
  logic [3:0]        turn_index;
  logic [3:0]        turn_group;

  logic [15:0]       any_live;
  logic              turn_live;
  logic [15:0]       later_live;
  logic              later_found;
  logic [3:0]        later_group;
  logic [3:0]        any_group;
  logic [3:0]        chosen_group;
  logic [3:0]        chosen_index;

  function automatic logic [3:0] first_set(input logic [15:0] bits);
    first_set = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        first_set = 4'(i);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Taken slots
  // ---------------------------------------------------------------------------

  // The owner clears a taken slot's request one edge later, so a first-level
  // result may still name the slot taken in this cycle or the one before.
  // A picker that serves a take in every cycle masks the slot taken in this
  // cycle at the first level, and its second level drops a result that names
  // it. Any other picker offers nothing in the cycle after a take, and its
  // second level drops a result that names the slot taken the cycle before,
  // which keeps the take out of the search.
  assign taken = take & pick_valid;

  if (BACK_TO_BACK) begin : g_mask
    logic [15:0] taken_group;
    logic [15:0] taken_index;

    assign taken_group = {15'd0, taken} << pick_slot[7:4];
    assign taken_index = 16'd1 << pick_slot[3:0];

    for (genvar i = 0; i < 256; i++) begin : g_live
      assign live[i] = request[i] & ~(taken_group[i / 16] & taken_index[i % 16]);
    end

    assign last_taken = 1'b0;
    assign last_slot  = '0;
  end else begin : g_unmasked
    assign live = request;

    always_ff @(posedge clk) begin
      if (reset) begin
        last_taken <= 1'b0;
      end else begin
        last_taken <= taken;
      end
    end

    always_ff @(posedge clk) begin
      last_slot <= pick_slot;
    end
  end


  function automatic logic stale(input logic [3:0] group, input logic [3:0] index,
                                 input logic now_taken, input logic [7:0] now_slot,
                                 input logic before_taken, input logic [7:0] before_slot);
    if (BACK_TO_BACK) begin
      stale = now_taken & (now_slot == {group, index});
    end else begin
      stale = before_taken & (before_slot == {group, index});
    end
  endfunction

  // ---------------------------------------------------------------------------
  // First level, sixteen groups of sixteen
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      any_valid_next[g] = |(live[16*g +: 16] | early[16*g +: 16]);
      any_index_next[g] = first_set(live[16*g +: 16] | early[16*g +: 16]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      any_valid <= '0;
    end else begin
      any_valid <= any_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    any_index <= any_index_next;
  end

  // Early requests, known late in the cycle, only join the search from slot
  // 0. A round-robin picker also searches the pointer's own group from the
  // pointer up. Groups above it count whole, groups below only when nothing
  // at or above the pointer asks.
  if (ROUND_ROBIN) begin : g_turn
    logic [7:0]  pointer;
    logic [3:0]  pointer_group;
    logic [15:0] turn_bits;
    logic        turn_valid_next;
    logic [3:0]  turn_index_next;
    logic        pointer_clock;

    assign pointer_group   = pointer[7:4];
    assign turn_bits       = live[16*pointer_group +: 16] & (16'hFFFF << pointer[3:0]);
    assign turn_valid_next = |turn_bits;
    assign turn_index_next = first_set(turn_bits);

    always_ff @(posedge clk) begin
      if (reset) begin
        turn_valid <= 1'b0;
      end else begin
        turn_valid <= turn_valid_next;
      end
    end

    hau_clock_gate u_pointer_gate (
      .clk         (clk),
      .enable      (reset | taken),
      .test_enable (scan_en),
      .gated_clk   (pointer_clock)
    );

    always_ff @(posedge pointer_clock) begin
      if (reset) begin
        pointer <= '0;
      end else begin
        pointer <= pick_slot + 8'd1;
      end
    end

    always_ff @(posedge clk) begin
      turn_index <= turn_index_next;
      turn_group <= pointer_group;
    end
  end else begin : g_fixed
    assign turn_valid = 1'b0;
    assign turn_index = '0;
    assign turn_group = '0;
  end

  // ---------------------------------------------------------------------------
  // Second level
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      any_live[g]   = any_valid[g] & ~stale(4'(g), any_index[g], taken, pick_slot, last_taken, last_slot);
      later_live[g] = ROUND_ROBIN & any_live[g] & (4'(g) > turn_group);
    end
  end

  assign turn_live    = turn_valid & ~stale(turn_group, turn_index, taken, pick_slot, last_taken, last_slot);
  assign later_found  = |later_live;
  assign later_group  = first_set(later_live);
  assign any_group    = first_set(any_live);
  assign chosen_group = turn_live ? turn_group : (later_found ? later_group : any_group);
  assign chosen_index = turn_live ? turn_index : any_index[chosen_group];

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      pick_slot  <= '0;
    end else begin
      pick_valid <= ((|any_live) | turn_live) & (BACK_TO_BACK | ~taken);
      pick_slot  <= {chosen_group, chosen_index};
    end
  end

endmodule
