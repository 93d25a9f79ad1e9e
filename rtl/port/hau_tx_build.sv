// ----------------------------------------------------------------------------
// hau_tx_build.sv  Packet beats, trailer and CRC into the TX FIFO
// ----------------------------------------------------------------------------

module hau_tx_build (
  input  logic        clk,
  input  logic        reset,
  input  logic        fifo_reset,

  // Packet descriptor from the link
  input  logic        packet_start,
  input  logic [63:0] packet_header,
  input  logic [31:0] packet_header_crc,
  input  logic        packet_data,
  input  logic        packet_line,
  input  logic [31:0] link_field,
  output logic        packet_open,

  // Write data from the line buffers
  output logic        fetch_line,
  output logic [3:0]  fetch_beat,
  input  logic [63:0] fetch_data,
  output logic        data_done,

  // Trailer report
  output logic        trailer_sent,
  output logic [5:0]  trailer_ack,
  output logic        trailer_nak,

  // TX FIFO write
  output logic        write_enable,
  output logic        write_start,
  output logic [63:0] write_data
);

  import hau_pkg::*;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_DATA,
    PHASE_TRAILER
  } phase_t;

  phase_t      phase;
  logic [3:0]  beat_count;
  logic        line;
  logic [63:0] data_beat;
  logic [31:0] link;
  logic [31:0] crc;
  logic [31:0] crc_data_part;
  logic [31:0] crc_state_part;
  logic [31:0] crc_next;
  logic [31:0] link_crc;
  logic [31:0] link_crc_next;
  logic [31:0] trailer_state_part;
  logic [31:0] trailer_crc;
  logic        data_phase;
  logic        trailer_phase;

  assign data_phase    = (phase == PHASE_DATA) & ~fifo_reset;
  assign trailer_phase = (phase == PHASE_TRAILER) & ~fifo_reset;

  // A descriptor taken in this cycle writes its header in the next one.
  assign packet_open   = ~packet_start & ((phase == PHASE_IDLE) | (phase == PHASE_TRAILER));

  // ---------------------------------------------------------------------------
  // Beat sequence
  // ---------------------------------------------------------------------------

  // A TX FIFO reset abandons the packet at once. The link replays it.
  always_ff @(posedge clk) begin
    if (reset | fifo_reset) begin
      phase      <= PHASE_IDLE;
      beat_count <= '0;
      line       <= 1'b0;
    end else if (packet_start) begin
      phase      <= packet_data ? PHASE_DATA : PHASE_TRAILER;
      beat_count <= '0;
      line       <= packet_line;
    end else if (phase == PHASE_DATA) begin
      phase      <= (beat_count == 4'd15) ? PHASE_TRAILER : PHASE_DATA;
      beat_count <= beat_count + 1'b1;
    end else if (phase == PHASE_TRAILER) begin
      phase      <= PHASE_IDLE;
    end
  end

  // Data beat prefetch, one cycle ahead of its FIFO write
  assign fetch_line = packet_start ? packet_line : line;
  assign fetch_beat = packet_start ? 4'd0 : beat_count + 1'b1;

  always_ff @(posedge clk) begin
    data_beat <= fetch_data;
  end

  // The trailer carries the link field of the cycle before it, together with
  // that field's part of the CRC.
  hau_crc32 #(
    .WIDTH (32)
  ) u_link_crc (
    .crc_in  ('0),
    .data_in (link_field),
    .crc_out (link_crc_next)
  );

  always_ff @(posedge clk) begin
    link     <= link_field;
    link_crc <= link_crc_next;
  end

  assign data_done = data_phase & (beat_count == 4'd15);

  // ---------------------------------------------------------------------------
  // CRC
  // ---------------------------------------------------------------------------

  // The CRC is linear, so the state and data parts are computed apart. The
  // header's CRC comes ready from the link.
  hau_crc32 #(
    .WIDTH (64)
  ) u_beat_crc (
    .crc_in  ('0),
    .data_in (data_beat),
    .crc_out (crc_data_part)
  );

  hau_crc32 #(
    .WIDTH (64)
  ) u_state_crc (
    .crc_in  (crc),
    .data_in ('0),
    .crc_out (crc_state_part)
  );

  assign crc_next = packet_start ? packet_header_crc : (crc_data_part ^ crc_state_part);

  // The state is only read in the beat after a header or data beat, so it is
  // loaded every cycle.
  always_ff @(posedge clk) begin
    crc <= crc_next;
  end

  hau_crc32 #(
    .WIDTH (32)
  ) u_trailer_crc (
    .crc_in  (crc),
    .data_in ('0),
    .crc_out (trailer_state_part)
  );

  assign trailer_crc = trailer_state_part ^ link_crc;

  // ---------------------------------------------------------------------------
  // FIFO write
  // ---------------------------------------------------------------------------

  assign write_enable = ~fifo_reset & (packet_start | (phase != PHASE_IDLE));
  assign write_start  = packet_start;
  assign write_data   = packet_start ? packet_header
                      : (phase == PHASE_DATA) ? data_beat
                      : {link, trailer_crc};

  // ---------------------------------------------------------------------------
  // Trailer report
  // ---------------------------------------------------------------------------

  assign trailer_sent = trailer_phase;
  assign trailer_ack  = link[LINK_ACK +: SEQUENCE_WIDTH];
  assign trailer_nak  = link[LINK_NAK];

endmodule
