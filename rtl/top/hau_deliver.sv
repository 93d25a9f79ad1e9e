// ----------------------------------------------------------------------------
// hau_deliver.sv  Per-context delivery, read return and fault notices
// ----------------------------------------------------------------------------

module hau_deliver
  import hau_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // Slot table
  input  logic [255:0]      ready_vector,
  input  logic [255:0]      early_vector,
  output logic              take_valid,
  output logic [7:0]        take_slot,
  output logic              take_notice,
  input  logic              notice_block,
  input  logic              follow_valid,
  input  logic [7:0]        follow_slot,
  output logic              restore_valid,
  output logic [7:0]        restore_slot,
  output logic              free_valid,
  output logic [7:0]        free_slot,

  // Park state
  input  logic              walk_active,
  input  logic [4:0]        walk_context,
  output logic              notice_valid,
  output logic [4:0]        notice_context,
  output logic [1:0]        busy,
  output logic [1:0][4:0]   busy_context,

  // Context chains
  output logic              chain_read,
  output logic [7:0]        chain_slot,
  output logic              chain_resolve,
  output logic [4:0]        chain_context,

  // Tag table read port
  input  logic              sender_read_valid,
  input  logic [7:0]        sender_read_slot,
  output logic              sender_read_grant,
  output logic [1:0]        tag_read_enable,
  output logic [6:0]        tag_read_address,
  input  logic [1:0][63:0]  tag_read_data,
  output logic [59:0]       tag_data,

  // Response buffer
  output logic              bank_read_valid,
  output logic [1:0]        bank_read_pair,
  output logic [7:0]        bank_read_slot,
  input  logic [3:0]        bank_pair_free,
  output logic [2:0][7:0]   bank_candidate_slot,
  input  logic [2:0]        bank_candidate_pending,
  input  logic [7:0][127:0] bank_read_data,

  // Engine read return
  output logic              eng_rdr_valid,
  input  logic              eng_rdr_ready,
  output logic [1:0]        eng_rdr_kind,
  output logic [4:0]        eng_rdr_context,
  output logic [7:0]        eng_rdr_id,
  output logic [1:0]        eng_rdr_fragment,
  output logic              eng_rdr_last,
  output logic [255:0]      eng_rdr_data,
  output logic              line_done
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // Line kinds inside the unit match the read return kinds.
  localparam logic [1:0] READ   = KIND_DATA;
  localparam logic [1:0] WRITE  = KIND_WRITE_DONE;
  localparam logic [1:0] NOTICE = KIND_FAULT;

  // Two lines are in delivery at most: line 0 is the older.
  logic [1:0]           line_valid;
  logic [1:0]           line_fresh;
  logic [1:0]           line_ident;
  logic [1:0][7:0]      line_slot;
  logic [1:0][1:0]      line_kind;
  logic [1:0][4:0]      line_context;
  logic [1:0][7:0]      line_id;
  logic [1:0][1:0]      line_fragment;
  logic [1:0]           line_last;
  logic [1:0][2:0]      line_issued;
  logic [1:0][2:0]      line_loaded;
  logic [40:0]          notice_address;
  logic                 take_ident;
  logic [1:0]           notice_history;
  logic [1:0]           abort_q;
  logic [7:0]           abort_slot_q;

  logic                 picked_valid;
  logic [7:0]           picked_slot;
  logic                 pick_offer;
  logic                 follow_use;
  logic                 take_q;
  logic [1:0]           followed;
  logic                 pick_valid;
  logic [7:0]           pick_slot;
  logic                 tag_macro;
  logic [40:0]          tag_address;
  logic [4:0]           tag_context;
  logic [7:0]           tag_id;
  logic [1:0]           tag_fragment;
  logic                 tag_last;
  logic                 tag_write;

  logic [1:0][1:0]      kind_now;
  logic [1:0][4:0]      context_now;
  logic [1:0][7:0]      id_now;
  logic [1:0][1:0]      fragment_now;
  logic [1:0]           last_now;
  logic [1:0]           abort;
  logic [1:0]           wants_beat;
  logic                 notice_busy;
  logic                 can_take;
  logic                 start_held;
  logic                 notice_ahead;
  logic                 new_position;
  logic                 take_position;
  logic [1:0]           issue_line;
  logic                 issue_new;

  logic                 arrival_valid;
  logic                 arrival_ident;
  logic [1:0]           arrival_beat;
  logic [3:0][1:0]      arrival_select;
  logic                 output_free;
  logic                 can_load;
  logic                 line_can_load;
  logic                 skid_valid;
  logic                 skid_full;
  logic                 output_full;
  logic                 skid_drop;
  logic                 single_can_load;
  logic [1:0]           skid_kind;
  logic [4:0]           skid_context;
  logic [7:0]           skid_id;
  logic [1:0]           skid_fragment;
  logic                 skid_last;
  logic                 skid_line_end;
  logic [255:0]         skid_data;
  logic [1:0]           beat_kind;
  logic [4:0]           beat_context;
  logic [7:0]           beat_id;
  logic [1:0]           beat_fragment;
  logic                 beat_last;
  logic [255:0]         beat_data;
  logic                 skid_clock;
  logic                 output_clock;
  logic                 single;
  logic                 single_next;
  logic [3:0]           single_select;
  logic                 read_request;
  logic                 bank_read_grant;
  logic                 read_pending;
  logic                 arrival_first;
  logic                 arrival_second;
  logic                 load_beat;
  logic                 load_single;
  logic                 load;
  logic                 complete;
  logic                 arrival_settled;
  logic                 complete_settled;
  logic [1:0]           rewind;
  logic                 line_end;
  logic                 output_line_end;
  logic                 shift;
  logic                 notice_clock;

  // Assertions judge only after a reset has reached this unit, since a
  // simulation from a random start can hold any state before it
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Pick, round robin over slots that head their context and are done, or
  // that hold a fault notice
  // ---------------------------------------------------------------------------

  // Each context has one head slot, so rotating over slots rotates over
  // contexts.
  hau_slot_pick #(
    .ROUND_ROBIN  (1'b1),
    .BACK_TO_BACK (1'b0)
  ) u_pick (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .request    (ready_vector),
    .early      (early_vector),
    .take       (take_valid & pick_offer),
    .pick_valid (picked_valid),
    .pick_slot  (picked_slot)
  );

  // The next line of a context is known four cycles after the take of its
  // head, when the slot table finds the new head done, two cycles before the
  // pick could offer it. Delivery takes that line directly when the pick
  // offers nothing else, so a context alone keeps the return busy. The pick
  // knows nothing of such a take, so its offers of the next two cycles are
  // dropped: the first would read the link table in two cycles in a row,
  // and the second may name the slot just taken.
  always_ff @(posedge clk) begin
    if (reset) begin
      take_q   <= 1'b0;
      followed <= '0;
    end else begin
      take_q   <= take_valid;
      followed <= {followed[0], take_valid & follow_use};
    end
  end

  assign pick_offer = picked_valid & ~(|followed);
  assign follow_use = follow_valid & ~pick_offer & ~take_q & ~notice_block & ~take_notice;
  assign pick_valid = pick_offer | follow_use;
  assign pick_slot  = pick_offer ? picked_slot : follow_slot;

  assign notice_busy = (line_valid[0] & (line_kind[0] == NOTICE))
                     | (line_valid[1] & (line_kind[1] == NOTICE));

  // A pick comes from the request vector of two cycles before. While
  // notice_block is set that vector holds notices only, and while it is
  // clear it holds none, so the delayed flag tells a notice from a line.
  always_ff @(posedge clk) begin
    if (reset) begin
      notice_history <= '0;
    end else begin
      notice_history <= {notice_history[0], notice_block};
    end
  end

  assign take_notice = notice_history[1];

  // A second line is taken once the first has sent all its bank reads, or
  // behind a single transfer that loads in the same cycle. Line 1 so never
  // waits behind a line that has not started. A notice is taken behind any
  // settled line.
  assign can_take = ~line_valid[0]
                  | (~line_fresh[0] & ~line_valid[1]
                     & (take_notice | ((line_kind[0] == READ) ? (line_issued[0] == 3'd4) : single_can_load)));

  assign take_valid = pick_valid & can_take & ~(take_notice & notice_busy) & (take_notice | ~notice_block);
  assign take_slot  = pick_slot;

  assign chain_read = take_valid & ~take_notice;
  assign chain_slot = pick_slot;

  // ---------------------------------------------------------------------------
  // Tag table read port, delivery first
  // ---------------------------------------------------------------------------

  assign sender_read_grant  = ~take_valid;
  assign tag_read_enable[0] = take_valid ? ~pick_slot[7] : (sender_read_valid & ~sender_read_slot[7]);
  assign tag_read_enable[1] = take_valid ? pick_slot[7] : (sender_read_valid & sender_read_slot[7]);
  assign tag_read_address   = take_valid ? pick_slot[6:0] : sender_read_slot[6:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_macro <= 1'b0;
    end else begin
      tag_macro <= take_valid ? pick_slot[7] : sender_read_slot[7];
    end
  end

  assign tag_data     = tag_read_data[tag_macro][59:0];
  assign tag_address  = tag_data[40:0];
  assign tag_context  = tag_data[45:41];
  assign tag_id       = tag_data[53:46];
  assign tag_fragment = tag_data[55:54];
  assign tag_last     = tag_data[56];
  assign tag_write    = tag_data[59];

  // ---------------------------------------------------------------------------
  // Line fields, from the tag table in the cycle after the take
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < 2; i++) begin : g_fields
    assign kind_now[i]     = (line_fresh[i] && (line_kind[i] != NOTICE)) ? (tag_write ? WRITE : READ)
                                                                          : line_kind[i];
    assign context_now[i]  = line_fresh[i] ? tag_context : line_context[i];
    assign id_now[i]       = line_fresh[i] ? tag_id : line_id[i];
    assign fragment_now[i] = line_fresh[i] ? tag_fragment : line_fragment[i];
    assign last_now[i]     = line_fresh[i] ? tag_last : line_last[i];

    // The walk of a context starts with its delivery stopped. A line taken
    // just before is put back at the head of its chain.
    assign abort[i] = line_valid[i] & line_fresh[i] & (line_kind[i] != NOTICE)
                    & walk_active & (tag_context == walk_context);

    // A fresh line that is not a notice reads its banks before its kind is
    // known. A read for a write line or an aborted one only wastes a cycle
    // of the bank pair, and its beat is never loaded.
    assign wants_beat[i] = line_valid[i] & (line_kind[i] == READ) & (line_issued[i] != 3'd4);

    assign busy[i]         = line_valid[i] & ~line_fresh[i] & (line_kind[i] != NOTICE);
    assign busy_context[i] = line_context[i];
  end

  // The aborted line regains its head flag a cycle later, while its
  // context is already being walked and so is not delivered.
  always_ff @(posedge clk) begin
    if (reset) begin
      abort_q      <= '0;
      abort_slot_q <= '0;
    end else begin
      abort_q      <= abort;
      abort_slot_q <= abort[1] ? line_slot[1] : line_slot[0];
    end
  end

  assign restore_valid = |abort_q;
  assign restore_slot  = abort_slot_q;

  assign chain_resolve = |(line_valid & line_fresh) & ~(|abort) & ~notice_valid;
  assign chain_context = tag_context;

  assign notice_valid   = |(line_valid & line_fresh & {line_kind[1] == NOTICE, line_kind[0] == NOTICE});
  assign notice_context = tag_context;

  // ---------------------------------------------------------------------------
  // Bank reads, older line first, then a new line's first pair
  // ---------------------------------------------------------------------------

  assign issue_line[0] = wants_beat[0];
  assign issue_line[1] = ~wants_beat[0] & wants_beat[1];
  assign issue_new     = ~wants_beat[0] & ~wants_beat[1] & take_valid & ~take_notice;

  // A read waits while its bank pair takes a chunk or a chunk of its slot
  // is still staged
  assign bank_candidate_slot = {pick_slot, line_slot[1], line_slot[0]};

  assign read_request    = |issue_line | issue_new;
  assign read_pending    = issue_line[0] ? bank_candidate_pending[0]
                         : (issue_line[1] ? bank_candidate_pending[1] : bank_candidate_pending[2]);
  assign bank_read_pair  = issue_line[0] ? line_issued[0][1:0]
                         : (issue_line[1] ? line_issued[1][1:0] : 2'd0);
  assign bank_read_slot  = issue_line[0] ? line_slot[0]
                         : (issue_line[1] ? line_slot[1] : pick_slot);
  assign bank_read_grant = read_request & bank_pair_free[bank_read_pair] & ~read_pending;
  assign bank_read_valid = bank_read_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= bank_read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_beat   <= '0;
      arrival_select <= '0;
      arrival_ident  <= 1'b0;
    end else begin
      arrival_beat   <= bank_read_pair;
      arrival_select <= {4{bank_read_pair}};
      arrival_ident  <= issue_line[0] ? line_ident[0]
                      : (issue_line[1] ? line_ident[1] : take_ident);
    end
  end

  // ---------------------------------------------------------------------------
  // Output register and skid entry
  // ---------------------------------------------------------------------------

  // The lines load a beat while the skid entry is empty, so eng_rdr_ready
  // only moves the output register and the skid entry. A beat that arrives
  // while the skid entry is full is dropped and read again. The lines see
  // copies of the skid and output valid flags, so that the flags at the
  // output stay by the pins.
  // Lines are counted a cycle after their final transfer.
  assign can_load       = ~skid_full;
  assign single_can_load = can_load & ((line_kind[0] == NOTICE) | ~output_full);
  assign line_can_load  = can_load & ~start_held;
  assign output_free    = ~eng_rdr_valid | eng_rdr_ready;
  assign arrival_first  = arrival_valid & line_valid[0] & (arrival_ident == line_ident[0])
                        & (arrival_beat == line_loaded[0][1:0]) & ~line_loaded[0][2]
                        & (kind_now[0] == READ) & ~abort[0];
  assign arrival_second = arrival_valid & line_valid[1] & (arrival_ident == line_ident[1])
                        & (arrival_beat == line_loaded[1][1:0]);
  assign load_beat      = arrival_first & line_can_load;
  assign single         = line_valid[0] & ~line_fresh[0] & (line_kind[0] != READ);
  assign load_single    = single & single_can_load & ~start_held;
  assign load           = load_beat | load_single;
  assign line_end       = load_single ? (line_kind[0] == WRITE) : (arrival_beat == 2'd3);
  assign complete       = load_single | (load_beat & (arrival_beat == 2'd3));

  // Line 1 exists only behind a line 0 that is no longer fresh, or behind a
  // fresh notice, which does not complete. The move of line 1 is so taken
  // from the line registers alone, without the tag table.
  assign arrival_settled  = arrival_valid & line_valid[0] & ~line_fresh[0] & (arrival_ident == line_ident[0])
                          & (arrival_beat == line_loaded[0][1:0]) & ~line_loaded[0][2] & (line_kind[0] == READ);
  assign complete_settled = load_single | (arrival_settled & can_load & (arrival_beat == 2'd3));
  assign rewind[0]      = arrival_first & ~line_can_load;
  assign rewind[1]      = arrival_second;

  assign beat_kind     = kind_now[0];
  assign beat_context  = context_now[0];
  assign beat_id       = id_now[0];
  assign beat_fragment = fragment_now[0];
  assign beat_last     = last_now[0] & line_end;

  // The data source is chosen by copies of the single flag, taken from the
  // line registers' next state, one for each quarter of the beat. A single
  // transfer never meets a beat.
  assign single_next = ~(take_valid & ~take_position)
                     & (new_position | (line_valid[1] & ~abort[1]))
                     & ((new_position ? kind_now[0] : kind_now[1]) != READ);

  always_ff @(posedge clk) begin
    if (reset) begin
      single_select <= '0;
    end else begin
      single_select <= {4{single_next}};
    end
  end

  // The bank pair of a beat is also kept in one copy for each quarter
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      beat_data[64*q +: 64] = bank_read_data[{arrival_select[q], q[1]}][64*q[0] +: 64];
    end
    for (int q = 0; q < 4; q++) begin
      if (single_select[q]) begin
        beat_data[64*q +: 64] = '0;
      end
    end
    if (single_select[0] && (line_kind[0] == NOTICE)) begin
      beat_data[40:0] = notice_address;
    end
  end

  // The slot is freed from a flop, a cycle after its last transfer is
  // loaded, which keeps the bank read data out of the slot table's cone.
  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b0;
      free_slot  <= '0;
    end else begin
      free_valid <= complete & (kind_now[0] != NOTICE);
      free_slot  <= line_slot[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      eng_rdr_valid   <= 1'b0;
      output_full     <= 1'b0;
      skid_valid      <= 1'b0;
      skid_full       <= 1'b0;
      line_done       <= 1'b0;
      skid_kind       <= '0;
      skid_last       <= 1'b0;
      skid_line_end   <= 1'b0;
    end else begin
      line_done <= eng_rdr_valid & eng_rdr_ready & output_line_end;
      if (output_free) begin
        eng_rdr_valid <= (skid_valid & ~skid_drop) | load;
        output_full   <= (skid_valid & ~skid_drop) | load;
        skid_valid    <= 1'b0;
        skid_full     <= 1'b0;
      end else if (load) begin
        skid_valid <= 1'b1;
        skid_full  <= 1'b1;
      end else if (skid_drop) begin
        skid_valid <= 1'b0;
        skid_full  <= 1'b0;
      end
      if (load) begin
        skid_kind     <= beat_kind;
        skid_last     <= beat_last;
        skid_line_end <= line_end;
      end
    end
  end

  // Fields behind clock gates. The output gate also opens in reset, so that
  // eng_rdr_ready reaches only the gate and the valid and skid flags.
  hau_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_context  <= beat_context;
    skid_id       <= beat_id;
    skid_fragment <= beat_fragment;
    skid_data     <= beat_data;
  end

  hau_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (reset | (output_free & ((skid_valid & ~skid_drop) | load))),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (reset) begin
      eng_rdr_kind    <= '0;
      eng_rdr_last    <= 1'b0;
      output_line_end <= 1'b0;
    end else begin
      eng_rdr_kind    <= skid_valid ? skid_kind : beat_kind;
      eng_rdr_last    <= skid_valid ? skid_last : beat_last;
      output_line_end <= skid_valid ? skid_line_end : line_end;
    end
  end

  always_ff @(posedge output_clock) begin
    eng_rdr_context  <= skid_valid ? skid_context : beat_context;
    eng_rdr_id       <= skid_valid ? skid_id : beat_id;
    eng_rdr_fragment <= skid_valid ? skid_fragment : beat_fragment;
    eng_rdr_data     <= skid_valid ? skid_data : beat_data;
  end

  // ---------------------------------------------------------------------------
  // Notice ahead of a line that has not started
  // ---------------------------------------------------------------------------

  // From the edge that takes a page fault until its notice is taken, line 0
  // does not start. The notice is then taken into line 0 and the waiting
  // line moves to line 1 with its bank reads undone, since its chain has
  // already moved on and it cannot go back.
  //
  // A transfer in the skid entry is not yet presented, so it must also go
  // behind the notice. A write completion therefore loads only into an empty
  // output register, and never waits in the skid entry. A read's first beat
  // that waits there is dropped when a fault is taken, and its line reads
  // its banks again from beat 0. Line 1 is then empty, since a second line
  // is taken only behind a read whose bank reads are all sent.
  assign skid_drop    = notice_block & skid_full & line_valid[0] & (line_kind[0] == READ)
                      & (line_loaded[0] == 3'd1);
  assign start_held   = notice_block & (line_loaded[0] == 3'd0) & (line_kind[0] != NOTICE);
  assign notice_ahead = take_valid & take_notice & line_valid[0] & (line_loaded[0] == 3'd0);

  // A notice waits in line 1 only behind a read whose beats have started,
  // and the skid entry never holds a write completion
  always_ff @(posedge clk) begin
    if (checking && !reset) begin
      assert (!(line_valid[1] & (line_kind[1] == NOTICE) & ~((line_kind[0] == READ) & (line_loaded[0] != 3'd0))));
      assert (!(skid_full & (skid_kind == WRITE)));
    end
  end

  // ---------------------------------------------------------------------------
  // Line registers
  // ---------------------------------------------------------------------------

  assign new_position  = line_valid[0] & ~complete & ~abort[0];
  assign take_position = new_position & ~notice_ahead;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= '0;
      line_fresh <= '0;
      take_ident <= 1'b0;
    end else begin
      logic [1:0] valid_next;
      logic [1:0] fresh_next;

      valid_next = line_valid & ~abort;
      fresh_next = '0;
      if (complete) begin
        valid_next[0] = 1'b0;
      end

      // Line 1 moves up when line 0 leaves
      if (!valid_next[0] && valid_next[1]) begin
        valid_next = 2'b01;
      end

      if (notice_ahead) begin
        valid_next[1] = 1'b1;
      end

      if (take_valid) begin
        valid_next[take_position] = 1'b1;
        fresh_next[take_position] = 1'b1;
      end

      // A notice taken ahead leaves the ident as it is, so the take after it
      // reuses the notice's ident and not that of the line behind it
      if (take_valid && !notice_ahead) begin
        take_ident <= ~take_ident;
      end

      line_valid <= valid_next;
      line_fresh <= fresh_next;
    end
  end

  assign shift = (~line_valid[0] | complete_settled) & line_valid[1];

  always_ff @(posedge clk) begin
    logic [1:0][2:0] issued_next;
    logic [1:0][2:0] loaded_next;

    for (int i = 0; i < 2; i++) begin
      issued_next[i] = line_issued[i] + 3'(issue_line[i] & bank_read_grant);
      loaded_next[i] = line_loaded[i];
      if (rewind[i]) begin
        issued_next[i] = line_loaded[i];
      end
    end
    if (load_beat) begin
      loaded_next[0] = line_loaded[0] + 3'd1;
    end
    if (skid_drop) begin
      issued_next[0] = '0;
      loaded_next[0] = '0;
    end

    // Fields of a fresh line come from the tag table
    for (int i = 0; i < 2; i++) begin
      if (line_fresh[i]) begin
        line_kind[i] <= kind_now[i];
      end
      line_issued[i] <= issued_next[i];
      line_loaded[i] <= loaded_next[i];
    end

    if (shift) begin
      line_ident[0]  <= line_ident[1];
      line_kind[0]   <= line_fresh[1] ? kind_now[1] : line_kind[1];
      line_issued[0] <= issued_next[1];
      line_loaded[0] <= loaded_next[1];
    end

    if (notice_ahead) begin
      line_ident[1]  <= line_ident[0];
      line_kind[1]   <= line_kind[0];
      line_issued[1] <= '0;
      line_loaded[1] <= '0;
    end

    if (take_valid) begin
      line_ident[take_position]  <= take_ident;
      line_kind[take_position]   <= take_notice ? NOTICE : READ;
      line_issued[take_position] <= 3'(issue_new & bank_read_grant);
      line_loaded[take_position] <= '0;
    end

    // Control fields are cleared last, so that the reset wins
    if (reset) begin
      line_kind   <= '0;
      line_ident  <= '0;
      line_issued <= '0;
      line_loaded <= '0;
    end
  end

  // Line fields behind clock gates. Line 0 loads on a fresh line, a shift
  // or a take, line 1 on a fresh line or a take, which covers a notice
  // taken ahead.
  for (genvar i = 0; i < 2; i++) begin : g_line_fields
    logic       field_enable;
    logic       field_clock;
    logic [7:0] field_slot;
    logic [4:0] field_context;
    logic [7:0] field_id;
    logic [1:0] field_fragment;
    logic       field_last;

    assign field_enable = line_fresh[i] | take_valid | ((i == 0) & shift);

    hau_clock_gate u_gate (
      .clk         (clk),
      .enable      (field_enable),
      .test_enable (scan_en),
      .gated_clk   (field_clock)
    );

    if (i == 0) begin : g_first
      always_ff @(posedge field_clock) begin
        if (line_fresh[0]) begin
          field_context  <= tag_context;
          field_id       <= tag_id;
          field_fragment <= tag_fragment;
          field_last     <= tag_last;
        end
        if (shift) begin
          field_slot     <= line_slot[1];
          field_context  <= context_now[1];
          field_id       <= id_now[1];
          field_fragment <= fragment_now[1];
          field_last     <= last_now[1];
        end
        if (take_valid && !take_position) begin
          field_slot <= pick_slot;
        end
      end
    end else begin : g_second
      always_ff @(posedge field_clock) begin
        if (line_fresh[1]) begin
          field_context  <= tag_context;
          field_id       <= tag_id;
          field_fragment <= tag_fragment;
          field_last     <= tag_last;
        end
        if (notice_ahead) begin
          field_slot     <= line_slot[0];
          field_context  <= line_context[0];
          field_id       <= line_id[0];
          field_fragment <= line_fragment[0];
          field_last     <= line_last[0];
        end
        if (take_valid && take_position) begin
          field_slot <= pick_slot;
        end
      end
    end

    assign line_slot[i]     = field_slot;
    assign line_context[i]  = field_context;
    assign line_id[i]       = field_id;
    assign line_fragment[i] = field_fragment;
    assign line_last[i]     = field_last;
  end

  // Fault address
  hau_clock_gate u_notice_gate (
    .clk         (clk),
    .enable      (notice_valid),
    .test_enable (scan_en),
    .gated_clk   (notice_clock)
  );

  always_ff @(posedge notice_clock) begin
    notice_address <= tag_address;
  end

endmodule
