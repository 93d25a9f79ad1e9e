// ----------------------------------------------------------------------------
// hau_rx_decode.sv  Response framing, CRC check, chunks and commits
// ----------------------------------------------------------------------------

module hau_rx_decode (
  input  logic         clk,
  input  logic         reset,
  input  logic         flush,
  input  logic         scan_en,

  // Beats from the RX FIFO
  input  logic         beat_valid,
  input  logic         beat_start,
  input  logic [63:0]  beat_data,

  // Link state
  input  logic         link_up,
  input  logic [5:0]   ack_sequence,
  input  logic [1:0]   pull_busy,
  input  logic [7:0]   pull_slot [2],

  // Response buffer side
  output logic         rsp_chunk_valid,
  output logic [7:0]   rsp_chunk_slot,
  output logic [2:0]   rsp_chunk_index,
  output logic [127:0] rsp_chunk_data,
  output logic         rsp_commit_valid,
  output logic [7:0]   rsp_commit_slot,
  output logic [1:0]   rsp_commit_status,
  output logic         lnk_crc_error,

  // Received link field and sequence state
  output logic         link_valid,
  output logic         link_init_ack,
  output logic [5:0]   link_ack,
  output logic         link_nak,
  output logic [7:0]   link_credits,
  output logic [7:0]   link_retry_credits,
  output logic         nak_request,
  output logic         packet_accepted,
  output logic         duplicate_seen,
  output logic [5:0]   expected_sequence
);

  import hau_pkg::*;

  localparam int HOLD_ENTRIES = 4;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_DATA,
    PHASE_TRAILER
  } phase_t;

  phase_t       phase;
  logic [3:0]   beat_count;
  logic [3:0]   header_opcode;
  logic [5:0]   header_sequence;
  logic [7:0]   header_slot;
  logic         header_data;
  logic         header_clock;
  logic [31:0]  crc;
  logic [31:0]  crc_data_part;
  logic [31:0]  crc_state_part;
  logic [31:0]  crc_initial_part;
  logic [31:0]  crc_next;
  logic         crc_clock;
  logic [31:0]  crc_expected;
  logic [63:0]  low_beat;
  logic         low_beat_clock;

  logic         header_beat;
  logic         data_beat;
  logic         trailer_beat;
  logic         chunk_accept;

  logic         check_valid;
  logic [31:0]  check_syndrome;
  logic [31:0]  check_link;
  logic [3:0]   check_opcode;
  logic [5:0]   check_sequence;
  logic [7:0]   check_slot;
  logic         check_data;

  logic         crc_good;
  logic         sequenced;
  logic         undefined;
  logic         sequence_good;
  logic         accept;
  logic         data_response;
  logic         data_trailer;
  logic         release_block;
  logic         hold_room;
  logic         data_commit;
  logic         held_commit;

  logic [HOLD_ENTRIES-1:0] hold_valid;
  logic [7:0]              hold_slot     [HOLD_ENTRIES];
  logic [1:0]              hold_status   [HOLD_ENTRIES];
  logic [5:0]              hold_ack      [HOLD_ENTRIES];
  logic [HOLD_ENTRIES-1:0] hold_safe;
  logic [HOLD_ENTRIES-1:0] hold_release;
  logic [HOLD_ENTRIES-1:0] hold_insert;
  logic [HOLD_ENTRIES-1:0] hold_clocks;
  logic [7:0]              release_slot;
  logic [1:0]              release_status;

  // ---------------------------------------------------------------------------
  // Beat classes
  // ---------------------------------------------------------------------------

  assign header_beat  = beat_valid & beat_start;
  assign data_beat    = beat_valid & ~beat_start & (phase == PHASE_DATA);
  assign trailer_beat = beat_valid & ~beat_start & (phase == PHASE_TRAILER);

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------

  // A start in the middle of a packet drops the partial packet and opens the
  // new one. A beat without start outside a packet is dropped.
  always_ff @(posedge clk) begin
    if (reset | flush) begin
      phase      <= PHASE_IDLE;
      beat_count <= '0;
    end else if (header_beat) begin
      phase      <= beat_data[HEADER_DATA] ? PHASE_DATA : PHASE_TRAILER;
      beat_count <= '0;
    end else if (data_beat) begin
      phase      <= (beat_count == 4'd15) ? PHASE_TRAILER : PHASE_DATA;
      beat_count <= beat_count + 1'b1;
    end else if (trailer_beat) begin
      phase      <= PHASE_IDLE;
    end
  end

  // Header fields, open in reset
  hau_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (reset | header_beat),
    .test_enable (scan_en),
    .gated_clk   (header_clock)
  );

  always_ff @(posedge header_clock) begin
    if (reset) begin
      header_opcode   <= '0;
      header_sequence <= '0;
      header_slot     <= '0;
      header_data     <= 1'b0;
    end else begin
      header_opcode   <= beat_data[HEADER_OPCODE +: 4];
      header_sequence <= beat_data[HEADER_SEQUENCE +: SEQUENCE_WIDTH];
      header_slot     <= beat_data[HEADER_SLOT +: SLOT_WIDTH];
      header_data     <= beat_data[HEADER_DATA];
    end
  end

  // ---------------------------------------------------------------------------
  // CRC over header and data beats
  // ---------------------------------------------------------------------------

  // The CRC is linear, so the state and data parts are computed apart and the
  // header's choice of the initial state comes after both trees.
  hau_crc32 #(
    .WIDTH (64)
  ) u_beat_crc (
    .crc_in  ('0),
    .data_in (beat_data),
    .crc_out (crc_data_part)
  );

  hau_crc32 #(
    .WIDTH (64)
  ) u_state_crc (
    .crc_in  (crc),
    .data_in ('0),
    .crc_out (crc_state_part)
  );

  hau_crc32 #(
    .WIDTH (64)
  ) u_initial_crc (
    .crc_in  (CRC_INITIAL),
    .data_in ('0),
    .crc_out (crc_initial_part)
  );

  assign crc_next = crc_data_part ^ (beat_start ? crc_initial_part : crc_state_part);

  hau_crc32 #(
    .WIDTH (32)
  ) u_trailer_crc (
    .crc_in  (crc),
    .data_in (beat_data[63:32]),
    .crc_out (crc_expected)
  );

  // The state is only read after a header has set it.
  hau_clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (header_beat | data_beat),
    .test_enable (scan_en),
    .gated_clk   (crc_clock)
  );

  always_ff @(posedge crc_clock) begin
    crc <= crc_next;
  end

  // ---------------------------------------------------------------------------
  // Chunk assembly
  // ---------------------------------------------------------------------------

  hau_clock_gate u_low_beat_gate (
    .clk         (clk),
    .enable      (data_beat & ~beat_count[0]),
    .test_enable (scan_en),
    .gated_clk   (low_beat_clock)
  );

  always_ff @(posedge low_beat_clock) begin
    low_beat <= beat_data;
  end

  // Chunks go out as they arrive, but only for the response the link expects
  // next. Nothing else changes before the trailer's CRC is good.
  assign chunk_accept = data_beat & beat_count[0] & link_up
                      & (header_opcode == OPCODE_DONE) & header_data
                      & (header_sequence == expected_sequence);

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_chunk_valid <= 1'b0;
      rsp_chunk_slot  <= '0;
      rsp_chunk_index <= '0;
    end else begin
      rsp_chunk_valid <= chunk_accept;
      rsp_chunk_slot  <= header_slot;
      rsp_chunk_index <= beat_count[3:1];
    end
  end

  always_ff @(posedge clk) begin
    rsp_chunk_data <= {beat_data, low_beat};
  end

  // ---------------------------------------------------------------------------
  // Trailer check stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= trailer_beat;
    end
  end

  always_ff @(posedge clk) begin
    check_syndrome <= crc_expected ^ beat_data[31:0];
    check_link     <= beat_data[63:32];
    check_opcode   <= header_opcode;
    check_sequence <= header_sequence;
    check_slot     <= header_slot;
    check_data     <= header_data;
  end

  // A packet with a good CRC whose opcode is none of the host's is dropped
  // and NAKed like one with a bad CRC, but not counted as a CRC error.
  //
  // A done with data completes a read line, which never has a pull, so its
  // commit goes out at once. Every other commit waits in the hold entries.
  // A response that finds them all taken is dropped like one out of
  // sequence, and the NAK brings it back.
  assign crc_good      = (check_syndrome == '0);
  assign sequenced     = (check_opcode == OPCODE_DONE)
                       | (check_opcode == OPCODE_RETRY)
                       | (check_opcode == OPCODE_FAULT);
  assign undefined     = ~sequenced & (check_opcode != OPCODE_LINK) & (check_opcode != OPCODE_INIT_ACK);
  assign data_response = (check_opcode == OPCODE_DONE) & check_data;
  assign hold_room     = ~(&hold_valid);
  assign sequence_good = (check_sequence == expected_sequence) & (data_response | hold_room);
  assign accept        = check_valid & crc_good & link_up & sequenced & sequence_good;

  assign data_commit   = accept & data_response;
  assign held_commit   = accept & ~data_response;

  // ---------------------------------------------------------------------------
  // Sequence and link field
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      expected_sequence  <= '0;
      link_valid         <= 1'b0;
      link_init_ack      <= 1'b0;
      link_ack           <= '0;
      link_nak           <= 1'b0;
      link_credits       <= '0;
      link_retry_credits <= '0;
      nak_request        <= 1'b0;
      packet_accepted    <= 1'b0;
      duplicate_seen     <= 1'b0;
      lnk_crc_error      <= 1'b0;
    end else begin
      expected_sequence  <= expected_sequence + SEQUENCE_WIDTH'(accept);
      link_valid         <= check_valid & crc_good
                          & (sequenced | (check_opcode == OPCODE_LINK)
                                       | (check_opcode == OPCODE_INIT_ACK));
      link_init_ack      <= check_opcode == OPCODE_INIT_ACK;
      link_ack           <= check_link[LINK_ACK +: SEQUENCE_WIDTH];
      link_nak           <= check_link[LINK_NAK];
      link_credits       <= check_link[LINK_CREDITS +: CREDIT_WIDTH];
      link_retry_credits <= check_link[LINK_RETRY_CREDITS +: CREDIT_WIDTH];
      nak_request        <= check_valid & link_up & (~crc_good | undefined | sequenced & ~sequence_good);
      packet_accepted    <= accept;
      duplicate_seen     <= check_valid & crc_good & link_up & sequenced
                          & (check_sequence != expected_sequence);
      lnk_crc_error      <= check_valid & ~crc_good;
    end
  end

  // ---------------------------------------------------------------------------
  // Commit hold
  // ---------------------------------------------------------------------------

  // A commit leaves its hold entry once the link has applied the ack of its
  // own packet, so no pull for the slot can start after it, and once no pull
  // for the slot is presented or outstanding.
  always_comb begin
    for (int i = 0; i < HOLD_ENTRIES; i++) begin
      hold_safe[i] = hold_valid[i] & (6'(ack_sequence - hold_ack[i]) < 6'd32)
                   & ~(pull_busy[0] & (pull_slot[0] == hold_slot[i]))
                   & ~(pull_busy[1] & (pull_slot[1] == hold_slot[i]));
    end
  end

  // Commits leave at most every other cycle, which lets two ports share one
  // commit channel at the top. A release waits for the cycle after a commit
  // and for the cycle in which a data response's trailer arrives, as that
  // response's commit follows in the next cycle.
  assign data_trailer  = trailer_beat & (header_opcode == OPCODE_DONE) & header_data;
  assign release_block = data_commit | rsp_commit_valid | data_trailer;

  always_comb begin
    logic found;
    hold_release   = '0;
    release_slot   = hold_slot[0];
    release_status = hold_status[0];
    found          = release_block;
    for (int i = 0; i < HOLD_ENTRIES; i++) begin
      if (hold_safe[i] & ~found) begin
        hold_release[i] = 1'b1;
        release_slot    = hold_slot[i];
        release_status  = hold_status[i];
        found           = 1'b1;
      end
    end
  end

  always_comb begin
    logic placed;
    hold_insert = '0;
    placed      = ~held_commit;
    for (int i = 0; i < HOLD_ENTRIES; i++) begin
      if (~hold_valid[i] & ~placed) begin
        hold_insert[i] = 1'b1;
        placed         = 1'b1;
      end
    end
  end

  for (genvar i = 0; i < HOLD_ENTRIES; i++) begin : g_hold
    always_ff @(posedge clk) begin
      if (reset) begin
        hold_valid[i] <= 1'b0;
      end else if (hold_insert[i]) begin
        hold_valid[i] <= 1'b1;
      end else if (hold_release[i]) begin
        hold_valid[i] <= 1'b0;
      end
    end

    // Entry fields, open in reset
    hau_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (reset | hold_insert[i]),
      .test_enable (scan_en),
      .gated_clk   (hold_clocks[i])
    );

    logic [7:0] stored_slot;
    logic [1:0] stored_status;
    logic [5:0] stored_ack;

    always_ff @(posedge hold_clocks[i]) begin
      if (reset) begin
        stored_slot   <= '0;
        stored_status <= '0;
        stored_ack    <= '0;
      end else begin
        stored_slot   <= check_slot;
        stored_status <= check_opcode[1:0];
        stored_ack    <= check_link[LINK_ACK +: SEQUENCE_WIDTH];
      end
    end

    assign hold_slot[i]   = stored_slot;
    assign hold_status[i] = stored_status;
    assign hold_ack[i]    = stored_ack;
  end

  // ---------------------------------------------------------------------------
  // Commit output
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_commit_valid  <= 1'b0;
      rsp_commit_slot   <= '0;
      rsp_commit_status <= '0;
    end else begin
      rsp_commit_valid  <= data_commit | (|hold_release);
      rsp_commit_slot   <= data_commit ? check_slot : release_slot;
      rsp_commit_status <= data_commit ? STATUS_DONE : release_status;
    end
  end

endmodule
