// ----------------------------------------------------------------------------
// hau_tx_link.sv  Request link: replay buffer, credits, pulls, link state
// ----------------------------------------------------------------------------

module hau_tx_link #(
  parameter int REPLAY_DEPTH = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         tx_fifo_reset,

  // Line requests from the top
  input  logic         lreq_valid,
  output logic         lreq_ready,
  input  logic [7:0]   lreq_slot,
  input  logic         lreq_write,
  input  logic [4:0]   lreq_context,
  input  logic [7:0]   lreq_id,
  input  logic [1:0]   lreq_fragment,
  input  logic [40:0]  lreq_address,

  // Write-data pulls
  output logic         wdp_req_valid,
  input  logic         wdp_req_ready,
  output logic [7:0]   wdp_req_slot,
  output logic [4:0]   wdp_req_context,
  output logic [7:0]   wdp_req_id,
  output logic [1:0]   wdp_req_fragment,
  input  logic         wdp_data_valid,
  input  logic [255:0] wdp_data,

  // Link status to the top
  output logic         lnk_up,
  output logic         lnk_retry_grant,
  output logic         lnk_replay,
  output logic [7:0]   lnk_credits,

  // Received link field and sequence state from the decoder
  input  logic         link_valid,
  input  logic         link_init_ack,
  input  logic [5:0]   link_ack,
  input  logic         link_nak,
  input  logic [7:0]   link_credits,
  input  logic [7:0]   link_retry_credits,
  input  logic         nak_request,
  input  logic         packet_accepted,
  input  logic         duplicate_seen,
  input  logic [5:0]   expected_sequence,

  // Ack and pull state to the decoder's commit hold
  output logic [5:0]   ack_sequence,
  output logic [1:0]   pull_busy,
  output logic [7:0]   pull_slot [2],

  // Packet builder
  input  logic         packet_open,
  input  logic         trailer_sent,
  input  logic [5:0]   trailer_ack,
  input  logic         trailer_nak,
  input  logic         data_done,
  input  logic         fetch_line,
  input  logic [3:0]   fetch_beat,
  output logic [63:0]  fetch_data,
  output logic         packet_start,
  output logic [63:0]  packet_header,
  output logic [31:0]  packet_header_crc,
  output logic         packet_data,
  output logic         packet_line,
  output logic [31:0]  link_field,
  input  logic [5:0]   fifo_free
);

  import hau_pkg::*;

  localparam int INDEX_WIDTH = $clog2(REPLAY_DEPTH);

  // Line buffer states
  localparam logic [1:0] LINE_FREE    = 2'd0;
  localparam logic [1:0] LINE_PULLING = 2'd1;
  localparam logic [1:0] LINE_FULL    = 2'd2;
  localparam logic [1:0] LINE_SENDING = 2'd3;

  // NAK states
  localparam logic [1:0] NAK_NONE     = 2'd0;
  localparam logic [1:0] NAK_PENDING  = 2'd1;
  localparam logic [1:0] NAK_SENT     = 2'd2;

  typedef struct packed {
    logic [7:0]  slot;
    logic        write;
    logic [4:0]  line_context;
    logic [7:0]  id;
    logic [1:0]  fragment;
    logic [40:0] address;
  } entry_t;

  function automatic logic [INDEX_WIDTH-1:0] next_index(input logic [INDEX_WIDTH-1:0] index);
    next_index = (index == INDEX_WIDTH'(REPLAY_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic                   link_up;
  logic                   in_valid;
  entry_t                 in_entry;

  entry_t                 entries [REPLAY_DEPTH];
  logic [REPLAY_DEPTH-1:0] entry_clocks;
  logic [REPLAY_DEPTH-1:0] entry_enables;

  logic [INDEX_WIDTH-1:0] tail_index;
  logic [5:0]             tail_sequence;
  logic [INDEX_WIDTH-1:0] send_index;
  logic [5:0]             send_sequence;
  logic [INDEX_WIDTH-1:0] ack_index;
  logic [INDEX_WIDTH-1:0] pull_index;
  logic [5:0]             pull_sequence;
  logic [5:0]             sent_limit;
  logic                   tail_clock;
  logic                   send_clock;
  logic                   ack_clock;
  logic                   pull_clock;

  logic                   head_write;
  logic [7:0]             head_slot;
  logic [4:0]             head_context;
  logic [40:0]            head_address;
  logic [INDEX_WIDTH-1:0] head_index;
  logic                   head_fresh;
  logic                   head_ok;

  logic [7:0]             credit_limit;
  logic [7:0]             credits_used;
  logic [7:0]             credits_available;
  logic [7:0]             retry_limit;
  logic [7:0]             retry_seen;
  logic                   link_clock;
  logic                   retry_clock;

  logic                   ack_stage_valid;
  logic [5:0]             ack_stage_target;
  logic [5:0]             ack_stage_delta;
  logic                   ack_stage_nak;
  logic [5:0]             link_delta;
  logic [5:0]             link_span;
  logic [INDEX_WIDTH:0]   ack_index_sum;
  logic [INDEX_WIDTH-1:0] ack_index_new;
  logic                   send_released;
  logic                   pull_released;

  logic                   replay_pending;
  logic                   replay_now;
  logic [9:0]             timeout_count;
  logic                   timeout;

  logic                   init_due;
  logic [7:0]             init_timer;
  logic                   init_clock;
  logic [1:0]             nak_state;
  logic [5:0]             last_sent_ack;
  logic                   link_resend;
  logic                   link_dirty;
  logic [5:0]             link_wait;
  logic                   link_due;

  logic [1:0]             line_state [2];
  logic [1:0]             line_stale;
  logic [5:0]             line_sequence [2];
  logic [7:0]             line_slot [2];
  logic [1:0]             line_released;
  logic [1:0]             line_hit;
  logic [1:0]             line_reserve;
  logic [1:0]             line_fill_done;
  logic [1:0]             line_launch;
  logic [1:0]             line_send_done;
  logic [1:0]             line_drop;
  logic                   reserve_clocks [2];
  logic [255:0]           line_data [2][PULL_BEATS];
  logic                   line_clocks [2][PULL_BEATS];
  logic                   free_line;
  logic                   have_free_line;

  logic                   scan_write;
  logic [7:0]             scan_slot;
  logic [4:0]             scan_context;
  logic [7:0]             scan_id;
  logic [1:0]             scan_fragment;
  logic                   scan_active;
  logic                   scan_advance;
  logic                   scan_reserve;

  logic                   wait_valid;
  logic                   wait_line;
  logic                   wait_drop;
  logic [7:0]             wait_slot;
  logic [4:0]             wait_context;
  logic [7:0]             wait_id;
  logic [1:0]             wait_fragment;
  logic                   wait_clock;
  logic                   present_load;
  logic                   present_line;
  logic                   present_clock;

  logic                   pull_accepted;
  logic                   pull_accepted_line;
  logic [1:0]             outstanding_valid;
  logic                   outstanding_line [2];
  logic                   data_valid;
  logic [255:0]           data_beat;
  logic                   data_line;
  logic [1:0]             fill_count;
  logic                   fill_last;

  logic                   can_launch;
  logic                   room_short;
  logic                   room_long;
  logic                   head_ready;
  logic                   bypass_ready;
  logic                   init_launch;
  logic                   request_launch;
  logic                   link_launch;
  logic                   launch_line;
  logic                   launch_write;
  logic [7:0]             launch_slot;
  logic [4:0]             launch_context;
  logic [40:0]            launch_address;
  logic [63:0]            request_header;
  logic [31:0]            request_header_crc;
  logic [31:0]            link_header_crc;
  logic [31:0]            init_header_crc;

  logic [5:0]             replay_used;
  logic [6:0]             replay_free;
  logic [7:0]             credit_free;
  logic                   room_for_one;
  logic                   room_for_two;
  logic                   line_taken;

  // ---------------------------------------------------------------------------
  // Line request input register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= lreq_valid & lreq_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_entry.slot     <= lreq_slot;
    in_entry.write    <= lreq_write;
    in_entry.line_context <= lreq_context;
    in_entry.id       <= lreq_id;
    in_entry.fragment <= lreq_fragment;
    in_entry.address  <= lreq_address;
  end

  // A line taken at this edge reaches the counts only at the next, so the
  // ready flop then needs room for two lines, and otherwise for one. Asking
  // for two in a cycle that takes none would make ready toggle with one
  // credit or one replay entry free.
  assign replay_used  = tail_sequence - ack_sequence;
  assign replay_free  = 7'(REPLAY_DEPTH) - 7'(replay_used) - 7'(in_valid);
  assign credit_free  = credits_available - 8'(in_valid);
  assign room_for_one = link_up & (replay_free >= 7'd1) & (credit_free >= 8'd1);
  assign room_for_two = link_up & (replay_free >= 7'd2) & (credit_free >= 8'd2);
  assign line_taken   = lreq_valid & lreq_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      lreq_ready <= 1'b0;
    end else begin
      lreq_ready <= line_taken ? room_for_two : room_for_one;
    end
  end

  // ---------------------------------------------------------------------------
  // Replay buffer storage
  // ---------------------------------------------------------------------------

  // Accepted lines enter at the tail. Entries between the send pointer and the
  // tail form the request queue, entries between the ack pointer and the send
  // pointer wait for their ack.
  for (genvar e = 0; e < REPLAY_DEPTH; e++) begin : g_entry
    assign entry_enables[e] = in_valid & (tail_index == INDEX_WIDTH'(e));

    hau_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enables[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clocks[e])
    );

    entry_t stored;

    always_ff @(posedge entry_clocks[e]) begin
      stored <= in_entry;
    end

    assign entries[e] = stored;
  end

  // Tail pointer and used credits, open in reset
  hau_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (reset | in_valid),
    .test_enable (scan_en),
    .gated_clk   (tail_clock)
  );

  always_ff @(posedge tail_clock) begin
    if (reset) begin
      tail_index    <= '0;
      tail_sequence <= '0;
    end else begin
      tail_index    <= next_index(tail_index);
      tail_sequence <= tail_sequence + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Head prefetch
  // ---------------------------------------------------------------------------

  // The entry at the send pointer is read into a register, which keeps the
  // replay buffer's read mux out of the launch path. It is used once its
  // index matches and it was not written at the edge that loaded it.
  always_ff @(posedge clk) begin
    head_write   <= entries[send_index].write;
    head_slot    <= entries[send_index].slot;
    head_context <= entries[send_index].line_context;
    head_address <= entries[send_index].address;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_index <= '0;
      head_fresh <= 1'b0;
    end else begin
      head_index <= send_index;
      head_fresh <= ~(in_valid & (tail_index == send_index));
    end
  end

  assign head_ok = head_fresh & (head_index == send_index) & (send_sequence != tail_sequence);

  // ---------------------------------------------------------------------------
  // Link initialization and credits
  // ---------------------------------------------------------------------------

  // Only the first init acknowledge is taken. Link fields are applied only
  // while the link is up.
  hau_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (reset | (link_valid & (link_up ? ~link_init_ack : link_init_ack))),
    .test_enable (scan_en),
    .gated_clk   (link_clock)
  );

  always_ff @(posedge link_clock) begin
    if (reset) begin
      link_up      <= 1'b0;
      credit_limit <= '0;
      retry_limit  <= '0;
    end else begin
      link_up      <= 1'b1;
      credit_limit <= link_credits;
      retry_limit  <= link_retry_credits;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      init_due <= 1'b1;
    end else if (!link_up) begin
      init_due <= (init_due & ~init_launch) | (init_timer == 8'd255);
    end else begin
      init_due <= 1'b0;
    end
  end

  // The init timer stops once the link is up.
  hau_clock_gate u_init_gate (
    .clk         (clk),
    .enable      (reset | ~link_up),
    .test_enable (scan_en),
    .gated_clk   (init_clock)
  );

  always_ff @(posedge init_clock) begin
    if (reset) begin
      init_timer <= '0;
    end else begin
      init_timer <= init_timer + 1'b1;
    end
  end

  // Lines taken, on the tail pointer's clock
  always_ff @(posedge tail_clock) begin
    if (reset) begin
      credits_used <= '0;
    end else begin
      credits_used <= credits_used + 1'b1;
    end
  end

  assign credits_available = credit_limit - credits_used;

  // One pulse per retry credit
  always_ff @(posedge clk) begin
    if (reset) begin
      lnk_retry_grant <= 1'b0;
    end else begin
      lnk_retry_grant <= retry_seen != retry_limit;
    end
  end

  hau_clock_gate u_retry_gate (
    .clk         (clk),
    .enable      (reset | (retry_seen != retry_limit)),
    .test_enable (scan_en),
    .gated_clk   (retry_clock)
  );

  always_ff @(posedge retry_clock) begin
    if (reset) begin
      retry_seen <= '0;
    end else begin
      retry_seen <= retry_seen + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lnk_credits <= '0;
    end else begin
      lnk_credits <= credits_available;
    end
  end

  assign lnk_up = link_up;

  // ---------------------------------------------------------------------------
  // Ack stage
  // ---------------------------------------------------------------------------

  // An ack outside the window from the ack pointer to the highest sequence
  // number sent is ignored, with its NAK.
  assign link_delta = link_ack - ack_sequence;
  assign link_span  = sent_limit - ack_sequence;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_stage_valid  <= 1'b0;
      ack_stage_target <= '0;
      ack_stage_delta  <= '0;
      ack_stage_nak    <= 1'b0;
    end else begin
      ack_stage_valid  <= link_valid & link_up & ~link_init_ack & (link_delta <= link_span);
      ack_stage_target <= link_ack;
      ack_stage_delta  <= link_delta;
      ack_stage_nak    <= link_nak;
    end
  end

  assign ack_index_sum = {1'b0, ack_index} + (INDEX_WIDTH + 1)'(ack_stage_delta);
  assign ack_index_new = (ack_index_sum >= (INDEX_WIDTH + 1)'(REPLAY_DEPTH))
                       ? INDEX_WIDTH'(ack_index_sum - (INDEX_WIDTH + 1)'(REPLAY_DEPTH))
                       : INDEX_WIDTH'(ack_index_sum);

  // A pointer that the new ack passes moves up to it.
  assign send_released = ack_stage_valid & (6'(send_sequence - ack_sequence) < ack_stage_delta);
  assign pull_released = ack_stage_valid & (6'(pull_sequence - ack_sequence) < ack_stage_delta);

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      line_released[l] = ack_stage_valid & (6'(line_sequence[l] - ack_sequence) < ack_stage_delta);
    end
  end

  hau_clock_gate u_ack_gate (
    .clk         (clk),
    .enable      (reset | ack_stage_valid),
    .test_enable (scan_en),
    .gated_clk   (ack_clock)
  );

  always_ff @(posedge ack_clock) begin
    if (reset) begin
      ack_index    <= '0;
      ack_sequence <= '0;
    end else begin
      ack_index    <= ack_index_new;
      ack_sequence <= ack_stage_target;
    end
  end

  // ---------------------------------------------------------------------------
  // Replay
  // ---------------------------------------------------------------------------

  // A NAK, an ack timeout or a reset of the TX FIFO sends the port back to
  // its oldest unacknowledged entry. The replay waits for the ack stage and
  // for the FIFO to leave reset.
  assign timeout    = timeout_count == 10'd1023;
  assign replay_now = replay_pending & ~ack_stage_valid & ~tx_fifo_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_pending <= 1'b0;
    end else begin
      replay_pending <= (replay_pending & ~replay_now)
                      | (ack_stage_valid & ack_stage_nak)
                      | (link_up & (timeout | tx_fifo_reset));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      timeout_count <= '0;
    end else if (!link_up || (ack_sequence == sent_limit) || replay_now || timeout
                 || (ack_stage_valid && (ack_stage_delta != '0))) begin
      timeout_count <= '0;
    end else begin
      timeout_count <= timeout_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lnk_replay <= 1'b0;
    end else begin
      lnk_replay <= replay_now & (ack_sequence != sent_limit);
    end
  end

  // ---------------------------------------------------------------------------
  // Send pointer
  // ---------------------------------------------------------------------------

  hau_clock_gate u_send_gate (
    .clk         (clk),
    .enable      (reset | replay_now | send_released | request_launch),
    .test_enable (scan_en),
    .gated_clk   (send_clock)
  );

  always_ff @(posedge send_clock) begin
    if (reset) begin
      send_index    <= '0;
      send_sequence <= '0;
    end else if (replay_now) begin
      send_index    <= ack_index;
      send_sequence <= ack_sequence;
    end else if (send_released) begin
      send_index    <= ack_index_new;
      send_sequence <= ack_stage_target;
    end else begin
      send_index    <= next_index(send_index);
      send_sequence <= send_sequence + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sent_limit <= '0;
    end else if (request_launch && (send_sequence == sent_limit)) begin
      sent_limit <= sent_limit + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Packet launch
  // ---------------------------------------------------------------------------

  // Write packets need the whole line in the TX FIFO, plus one entry for the
  // trailer that the builder may be writing while this decision is taken.
  assign room_short   = fifo_free >= 6'd3;
  assign room_long    = fifo_free >= 6'd19;
  assign can_launch   = packet_open & ~tx_fifo_reset & ~ack_stage_valid & ~replay_now;

  assign line_hit[0]  = (line_state[0] == LINE_FULL) & (line_sequence[0] == send_sequence);
  assign line_hit[1]  = (line_state[1] == LINE_FULL) & (line_sequence[1] == send_sequence);
  assign launch_line  = line_hit[1];

  assign head_ready   = head_ok & (head_write ? ((|line_hit) & room_long) : room_short);
  assign bypass_ready = in_valid & ~in_entry.write & (send_sequence == tail_sequence) & room_short;

  assign init_launch    = can_launch & ~link_up & init_due & room_short;
  assign request_launch = can_launch & link_up & (head_ready | bypass_ready);
  assign link_launch    = can_launch & link_up & ~(head_ready | bypass_ready) & link_due & room_short;

  assign launch_write   = head_ok ? head_write   : in_entry.write;
  assign launch_slot    = head_ok ? head_slot    : in_entry.slot;
  assign launch_context = head_ok ? head_context : in_entry.line_context;
  assign launch_address = head_ok ? head_address : in_entry.address;

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_start <= 1'b0;
      packet_data  <= 1'b0;
    end else begin
      packet_start <= init_launch | request_launch | link_launch;
      packet_data  <= request_launch & launch_write;
    end
  end

  // The header's CRC is computed here, from the initial state, so the
  // builder's CRC path starts at a register. Link and init headers are
  // constants, and so are their CRCs.
  assign request_header = {launch_write ? OPCODE_WRITE : OPCODE_READ,
                           send_sequence,
                           launch_slot,
                           launch_context,
                           launch_address};

  hau_crc32 #(
    .WIDTH (64)
  ) u_request_crc (
    .crc_in  (CRC_INITIAL),
    .data_in (request_header),
    .crc_out (request_header_crc)
  );

  hau_crc32 #(
    .WIDTH (64)
  ) u_link_crc (
    .crc_in  (CRC_INITIAL),
    .data_in ({OPCODE_LINK, 60'd0}),
    .crc_out (link_header_crc)
  );

  hau_crc32 #(
    .WIDTH (64)
  ) u_init_crc (
    .crc_in  (CRC_INITIAL),
    .data_in ({OPCODE_INIT, 60'd0}),
    .crc_out (init_header_crc)
  );

  // The header registers are only read while packet_start is high.
  always_ff @(posedge clk) begin
    packet_line <= launch_line;
    if (request_launch) begin
      packet_header     <= request_header;
      packet_header_crc <= request_header_crc;
    end else begin
      packet_header     <= {link_up ? OPCODE_LINK : OPCODE_INIT, 60'd0};
      packet_header_crc <= link_up ? link_header_crc : init_header_crc;
    end
  end

  // ---------------------------------------------------------------------------
  // Link field and link packets
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      nak_state <= NAK_NONE;
    end else if (packet_accepted) begin
      nak_state <= NAK_NONE;
    end else if (nak_request && (nak_state == NAK_NONE)) begin
      nak_state <= NAK_PENDING;
    end else if (trailer_sent && trailer_nak && (nak_state == NAK_PENDING)) begin
      nak_state <= NAK_SENT;
    end else if (tx_fifo_reset && (nak_state == NAK_SENT)) begin
      nak_state <= NAK_PENDING;
    end
  end

  // A TX FIFO reset may lose the last trailer, so the link field is sent again.
  // So does a sequenced packet dropped as a duplicate: the host replays only
  // what it has not seen acknowledged, so the last ack may have been lost.
  always_ff @(posedge clk) begin
    if (reset) begin
      last_sent_ack <= '0;
      link_resend   <= 1'b0;
    end else begin
      if (trailer_sent) begin
        last_sent_ack <= trailer_ack;
      end
      link_resend <= tx_fifo_reset | duplicate_seen | (link_resend & ~trailer_sent);
    end
  end

  assign link_dirty = link_up & ((expected_sequence != last_sent_ack)
                                 | (nak_state == NAK_PENDING) | link_resend);
  assign link_due   = link_wait == 6'd32;

  always_ff @(posedge clk) begin
    if (reset || !link_dirty || trailer_sent || link_launch) begin
      link_wait <= '0;
    end else if (!link_due) begin
      link_wait <= link_wait + 1'b1;
    end
  end

  assign link_field = {expected_sequence, nak_state == NAK_PENDING, 8'd0, 8'd0, 9'd0};

  // ---------------------------------------------------------------------------
  // Pull scan
  // ---------------------------------------------------------------------------

  // The scan walks the queue in send order and reserves a line buffer for
  // each write it finds. Reads are stepped over.
  assign scan_write     = entries[pull_index].write;
  assign scan_slot      = entries[pull_index].slot;
  assign scan_context   = entries[pull_index].line_context;
  assign scan_id        = entries[pull_index].id;
  assign scan_fragment  = entries[pull_index].fragment;
  assign free_line      = line_state[0] != LINE_FREE;
  assign have_free_line = (line_state[0] == LINE_FREE) | (line_state[1] == LINE_FREE);
  assign scan_active    = link_up & (pull_sequence != tail_sequence) & ~ack_stage_valid & ~replay_now;
  assign scan_reserve   = scan_active & scan_write & have_free_line & ~wait_valid;
  assign scan_advance   = scan_active & (~scan_write | (have_free_line & ~wait_valid));

  hau_clock_gate u_pull_gate (
    .clk         (clk),
    .enable      (reset | replay_now | pull_released | scan_advance),
    .test_enable (scan_en),
    .gated_clk   (pull_clock)
  );

  always_ff @(posedge pull_clock) begin
    if (reset) begin
      pull_index    <= '0;
      pull_sequence <= '0;
    end else if (replay_now) begin
      pull_index    <= ack_index;
      pull_sequence <= ack_sequence;
    end else if (pull_released) begin
      pull_index    <= ack_index_new;
      pull_sequence <= ack_stage_target;
    end else begin
      pull_index    <= next_index(pull_index);
      pull_sequence <= pull_sequence + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Pull request, waiting and presented
  // ---------------------------------------------------------------------------

  // A waiting pull is dropped when a replay flushes the line buffers or when
  // its entry is acknowledged. A presented pull stays until the top takes it.
  assign wait_drop    = wait_valid & (replay_now | line_released[wait_line]);
  assign present_load = ~wdp_req_valid & wait_valid & ~wait_drop;

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_valid <= 1'b0;
    end else if (scan_reserve) begin
      wait_valid <= 1'b1;
    end else if (wait_drop || present_load) begin
      wait_valid <= 1'b0;
    end
  end

  // Waiting pull fields. Those without a reset take the scan's values in
  // reset, which nothing reads before wait_valid is set.
  hau_clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (reset | scan_reserve),
    .test_enable (scan_en),
    .gated_clk   (wait_clock)
  );

  always_ff @(posedge wait_clock) begin
    if (reset) begin
      wait_line <= 1'b0;
    end else begin
      wait_line <= free_line;
    end
  end

  always_ff @(posedge wait_clock) begin
    wait_slot     <= scan_slot;
    wait_context  <= scan_context;
    wait_id       <= scan_id;
    wait_fragment <= scan_fragment;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wdp_req_valid <= 1'b0;
    end else if (wdp_req_valid) begin
      wdp_req_valid <= ~wdp_req_ready;
    end else if (present_load) begin
      wdp_req_valid <= 1'b1;
    end
  end

  // Presented pull fields, open in reset
  hau_clock_gate u_present_gate (
    .clk         (clk),
    .enable      (reset | present_load),
    .test_enable (scan_en),
    .gated_clk   (present_clock)
  );

  always_ff @(posedge present_clock) begin
    if (reset) begin
      wdp_req_slot     <= '0;
      wdp_req_context  <= '0;
      wdp_req_id       <= '0;
      wdp_req_fragment <= '0;
      present_line     <= 1'b0;
    end else begin
      wdp_req_slot     <= wait_slot;
      wdp_req_context  <= wait_context;
      wdp_req_id       <= wait_id;
      wdp_req_fragment <= wait_fragment;
      present_line     <= wait_line;
    end
  end

  // ---------------------------------------------------------------------------
  // Outstanding pulls and pull data
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      pull_accepted      <= 1'b0;
      pull_accepted_line <= 1'b0;
      data_valid         <= 1'b0;
    end else begin
      pull_accepted      <= wdp_req_valid & wdp_req_ready;
      pull_accepted_line <= present_line;
      data_valid         <= wdp_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_beat <= wdp_data;
  end

  // The first beat can arrive while its request is still in the accepted
  // register, before it reaches the outstanding queue.
  assign data_line = outstanding_valid[0] ? outstanding_line[0] : pull_accepted_line;
  assign fill_last = data_valid & (fill_count == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_count <= '0;
    end else if (data_valid) begin
      fill_count <= fill_count + 1'b1;
    end
  end

  // Two-entry queue in request order; the head is entry 0
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding_valid   <= '0;
      outstanding_line[0] <= 1'b0;
      outstanding_line[1] <= 1'b0;
    end else begin
      case ({pull_accepted, fill_last})
        2'b10: begin
          if (!outstanding_valid[0]) begin
            outstanding_valid[0] <= 1'b1;
            outstanding_line[0]  <= pull_accepted_line;
          end else begin
            outstanding_valid[1] <= 1'b1;
            outstanding_line[1]  <= pull_accepted_line;
          end
        end
        2'b01: begin
          outstanding_valid   <= {1'b0, outstanding_valid[1]};
          outstanding_line[0] <= outstanding_line[1];
        end
        2'b11: begin
          if (outstanding_valid[1]) begin
            outstanding_line[0] <= outstanding_line[1];
            outstanding_line[1] <= pull_accepted_line;
          end else begin
            outstanding_valid   <= 2'b01;
            outstanding_line[0] <= pull_accepted_line;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Line buffers
  // ---------------------------------------------------------------------------

  for (genvar l = 0; l < 2; l++) begin : g_line
    for (genvar b = 0; b < PULL_BEATS; b++) begin : g_beat
      hau_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (data_valid & (data_line == 1'(l)) & (fill_count == 2'(b))),
        .test_enable (scan_en),
        .gated_clk   (line_clocks[l][b])
      );

      logic [255:0] stored;

      always_ff @(posedge line_clocks[l][b]) begin
        stored <= data_beat;
      end

      assign line_data[l][b] = stored;
    end

    assign line_reserve[l]   = scan_reserve & (free_line == 1'(l));
    assign line_fill_done[l] = fill_last & (data_line == 1'(l));
    assign line_launch[l]    = request_launch & head_ok & head_write & line_hit[l];
    assign line_send_done[l] = (line_state[l] == LINE_SENDING) & (data_done | tx_fifo_reset);
    assign line_drop[l]      = replay_now | line_released[l];

    // A flush or an ack frees a full line, drops a waiting pull and marks a
    // presented or outstanding pull stale, whose data is then thrown away.
    always_ff @(posedge clk) begin
      if (reset) begin
        line_state[l]    <= LINE_FREE;
        line_stale[l]    <= 1'b0;
      end else if (line_reserve[l]) begin
        line_state[l]    <= LINE_PULLING;
        line_stale[l]    <= 1'b0;
      end else if (line_fill_done[l]) begin
        line_state[l]    <= (line_stale[l] | line_drop[l]) ? LINE_FREE : LINE_FULL;
      end else if (line_launch[l]) begin
        line_state[l]    <= LINE_SENDING;
      end else if (line_send_done[l]) begin
        line_state[l]    <= LINE_FREE;
      end else if (line_drop[l]) begin
        if (line_state[l] == LINE_FULL) begin
          line_state[l] <= LINE_FREE;
        end else if (line_state[l] == LINE_PULLING) begin
          if (wait_valid && (wait_line == 1'(l))) begin
            line_state[l] <= LINE_FREE;
          end else begin
            line_stale[l] <= 1'b1;
          end
        end
      end
    end

    // Sequence and slot of the line's pull, open in reset
    hau_clock_gate u_reserve_gate (
      .clk         (clk),
      .enable      (reset | line_reserve[l]),
      .test_enable (scan_en),
      .gated_clk   (reserve_clocks[l])
    );

    logic [5:0] stored_sequence;
    logic [7:0] stored_slot;

    always_ff @(posedge reserve_clocks[l]) begin
      if (reset) begin
        stored_sequence <= '0;
        stored_slot     <= '0;
      end else begin
        stored_sequence <= pull_sequence;
        stored_slot     <= scan_slot;
      end
    end

    assign line_sequence[l] = stored_sequence;
    assign line_slot[l]     = stored_slot;

    assign pull_busy[l] = line_state[l] == LINE_PULLING;
    assign pull_slot[l] = line_slot[l];
  end

  // Builder read port; link beat i is bits 64i+63:64i of the line
  assign fetch_data = line_data[fetch_line][fetch_beat[3:2]][64*fetch_beat[1:0] +: 64];

endmodule
