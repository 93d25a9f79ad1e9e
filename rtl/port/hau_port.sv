// ----------------------------------------------------------------------------
// hau_port.sv  Link port partition
// ----------------------------------------------------------------------------

module hau_port #(
  parameter int REPLAY_DEPTH = 20
) (
  // Clocks, reset and test
  input  logic         clk_core,
  input  logic         core_rst,
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Line requests
  input  logic         lreq_valid,
  output logic         lreq_ready,
  input  logic [7:0]   lreq_slot,
  input  logic         lreq_write,
  input  logic [4:0]   lreq_context,
  input  logic [7:0]   lreq_id,
  input  logic [1:0]   lreq_fragment,
  input  logic [40:0]  lreq_address,

  // Response chunks and commits
  output logic         rsp_chunk_valid,
  output logic [7:0]   rsp_chunk_slot,
  output logic [2:0]   rsp_chunk_index,
  output logic [127:0] rsp_chunk_data,
  output logic         rsp_commit_valid,
  output logic [7:0]   rsp_commit_slot,
  output logic [1:0]   rsp_commit_status,

  // Write-data pulls
  output logic         wdp_req_valid,
  input  logic         wdp_req_ready,
  output logic [7:0]   wdp_req_slot,
  output logic [4:0]   wdp_req_context,
  output logic [7:0]   wdp_req_id,
  output logic [1:0]   wdp_req_fragment,
  input  logic         wdp_data_valid,
  input  logic [255:0] wdp_data,

  // Link status
  output logic         lnk_up,
  output logic         lnk_retry_grant,
  output logic         lnk_crc_error,
  output logic         lnk_replay,
  output logic [7:0]   lnk_credits,

  // RX link
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [63:0]  rx_data,
  input  logic         rx_valid,
  input  logic         rx_start,

  // TX link
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  output logic         tx_fwd_clk,
  output logic [63:0]  tx_data,
  output logic         tx_valid,
  output logic         tx_start
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic         core_reset;
  logic         rx_clock;
  logic         tx_clock;
  logic         rx_reset;
  logic         tx_reset;
  logic         rx_side_reset;
  logic         rx_side_clear;
  logic         rx_fifo_core_reset;
  logic         rx_fifo_core_clear;
  logic         tx_side_reset;
  logic         tx_side_clear;
  logic         tx_fifo_core_reset;
  logic         tx_fifo_core_clear;

  logic [63:0]  capture_data;
  logic         capture_valid;
  logic         capture_start;
  logic         rx_beat_valid;
  logic         rx_beat_start;
  logic [63:0]  rx_beat_data;

  logic         link_up;
  logic [5:0]   ack_sequence;
  logic [1:0]   pull_busy;
  logic [7:0]   pull_slot [2];
  logic         link_valid;
  logic         link_init_ack;
  logic [5:0]   link_ack;
  logic         link_nak;
  logic [7:0]   link_credits;
  logic [7:0]   link_retry_credits;
  logic         nak_request;
  logic         packet_accepted;
  logic         duplicate_seen;
  logic [5:0]   expected_sequence;

  logic         packet_open;
  logic         packet_start;
  logic [63:0]  packet_header;
  logic [31:0]  packet_header_crc;
  logic         packet_data;
  logic         packet_line;
  logic [31:0]  link_field;
  logic         trailer_sent;
  logic [5:0]   trailer_ack;
  logic         trailer_nak;
  logic         data_done;
  logic         fetch_line;
  logic [3:0]   fetch_beat;
  logic [63:0]  fetch_data;

  logic         fifo_write_enable;
  logic         fifo_write_start;
  logic [63:0]  fifo_write_data;
  logic [5:0]   fifo_free;
  logic         tx_beat_valid;
  logic         tx_beat_start;
  logic [63:0]  tx_beat_data;

  // ---------------------------------------------------------------------------
  // Clock roots and resets
  // ---------------------------------------------------------------------------

  hau_clock_mux u_rx_clock_mux (
    .clk_functional (rx_clk),
    .clk_test       (test_clk),
    .test_mode      (test_mode),
    .clk_out        (rx_clock)
  );

  hau_clock_mux u_tx_clock_mux (
    .clk_functional (tx_clk),
    .clk_test       (test_clk),
    .test_mode      (test_mode),
    .clk_out        (tx_clock)
  );

  // Last stage of the core reset pipeline
  always_ff @(posedge clk_core) begin
    core_reset <= core_rst;
  end

  hau_reset_sync u_rx_reset_sync (
    .clk        (rx_clock),
    .reset_n_in (rx_rst_n),
    .reset_out  (rx_reset)
  );

  hau_reset_sync u_tx_reset_sync (
    .clk        (tx_clock),
    .reset_n_in (tx_rst_n),
    .reset_out  (tx_reset)
  );

  hau_reset_bridge u_rx_reset_bridge (
    .clk_a        (rx_clock),
    .reset_a      (rx_reset),
    .fifo_reset_a (rx_side_reset),
    .fifo_clear_a (rx_side_clear),
    .clk_b        (clk_core),
    .reset_b      (core_reset),
    .fifo_reset_b (rx_fifo_core_reset),
    .fifo_clear_b (rx_fifo_core_clear)
  );

  hau_reset_bridge u_tx_reset_bridge (
    .clk_a        (clk_core),
    .reset_a      (core_reset),
    .fifo_reset_a (tx_fifo_core_reset),
    .fifo_clear_a (tx_fifo_core_clear),
    .clk_b        (tx_clock),
    .reset_b      (tx_reset),
    .fifo_reset_b (tx_side_reset),
    .fifo_clear_b (tx_side_clear)
  );

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // RX path
  // ---------------------------------------------------------------------------

  hau_rx_capture u_rx_capture (
    .rx_clk     (rx_clock),
    .reset      (rx_side_reset),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .rx_start   (rx_start),
    .beat_data  (capture_data),
    .beat_valid (capture_valid),
    .beat_start (capture_start)
  );

  hau_rx_fifo u_rx_fifo (
    .scan_en     (scan_en),
    .write_clk   (rx_clock),
    .write_reset (rx_side_reset),
    .write_clear (rx_side_clear),
    .write_valid (capture_valid),
    .write_start (capture_start),
    .write_data  (capture_data),
    .read_clk    (clk_core),
    .read_reset  (rx_fifo_core_reset),
    .read_clear  (rx_fifo_core_clear),
    .read_valid  (rx_beat_valid),
    .read_start  (rx_beat_start),
    .read_data   (rx_beat_data)
  );

  hau_rx_decode u_rx_decode (
    .clk                (clk_core),
    .reset              (core_reset),
    .flush              (rx_fifo_core_reset),
    .scan_en            (scan_en),
    .beat_valid         (rx_beat_valid),
    .beat_start         (rx_beat_start),
    .beat_data          (rx_beat_data),
    .link_up            (link_up),
    .ack_sequence       (ack_sequence),
    .pull_busy          (pull_busy),
    .pull_slot          (pull_slot),
    .rsp_chunk_valid    (rsp_chunk_valid),
    .rsp_chunk_slot     (rsp_chunk_slot),
    .rsp_chunk_index    (rsp_chunk_index),
    .rsp_chunk_data     (rsp_chunk_data),
    .rsp_commit_valid   (rsp_commit_valid),
    .rsp_commit_slot    (rsp_commit_slot),
    .rsp_commit_status  (rsp_commit_status),
    .lnk_crc_error      (lnk_crc_error),
    .link_valid         (link_valid),
    .link_init_ack      (link_init_ack),
    .link_ack           (link_ack),
    .link_nak           (link_nak),
    .link_credits       (link_credits),
    .link_retry_credits (link_retry_credits),
    .nak_request        (nak_request),
    .packet_accepted    (packet_accepted),
    .duplicate_seen     (duplicate_seen),
    .expected_sequence  (expected_sequence)
  );

  // ---------------------------------------------------------------------------
  // TX path
  // ---------------------------------------------------------------------------

  hau_tx_link #(
    .REPLAY_DEPTH (REPLAY_DEPTH)
  ) u_tx_link (
    .clk                (clk_core),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .tx_fifo_reset      (tx_fifo_core_reset),
    .lreq_valid         (lreq_valid),
    .lreq_ready         (lreq_ready),
    .lreq_slot          (lreq_slot),
    .lreq_write         (lreq_write),
    .lreq_context       (lreq_context),
    .lreq_id            (lreq_id),
    .lreq_fragment      (lreq_fragment),
    .lreq_address       (lreq_address),
    .wdp_req_valid      (wdp_req_valid),
    .wdp_req_ready      (wdp_req_ready),
    .wdp_req_slot       (wdp_req_slot),
    .wdp_req_context    (wdp_req_context),
    .wdp_req_id         (wdp_req_id),
    .wdp_req_fragment   (wdp_req_fragment),
    .wdp_data_valid     (wdp_data_valid),
    .wdp_data           (wdp_data),
    .lnk_up             (link_up),
    .lnk_retry_grant    (lnk_retry_grant),
    .lnk_replay         (lnk_replay),
    .lnk_credits        (lnk_credits),
    .link_valid         (link_valid),
    .link_init_ack      (link_init_ack),
    .link_ack           (link_ack),
    .link_nak           (link_nak),
    .link_credits       (link_credits),
    .link_retry_credits (link_retry_credits),
    .nak_request        (nak_request),
    .packet_accepted    (packet_accepted),
    .duplicate_seen     (duplicate_seen),
    .expected_sequence  (expected_sequence),
    .ack_sequence       (ack_sequence),
    .pull_busy          (pull_busy),
    .pull_slot          (pull_slot),
    .packet_open        (packet_open),
    .trailer_sent       (trailer_sent),
    .trailer_ack        (trailer_ack),
    .trailer_nak        (trailer_nak),
    .data_done          (data_done),
    .fetch_line         (fetch_line),
    .fetch_beat         (fetch_beat),
    .fetch_data         (fetch_data),
    .packet_start       (packet_start),
    .packet_header      (packet_header),
    .packet_header_crc  (packet_header_crc),
    .packet_data        (packet_data),
    .packet_line        (packet_line),
    .link_field         (link_field),
    .fifo_free          (fifo_free)
  );

  assign lnk_up = link_up;

  hau_tx_build u_tx_build (
    .clk           (clk_core),
    .reset         (core_reset),
    .fifo_reset    (tx_fifo_core_reset),
    .packet_start  (packet_start),
    .packet_header     (packet_header),
    .packet_header_crc (packet_header_crc),
    .packet_data   (packet_data),
    .packet_line   (packet_line),
    .link_field    (link_field),
    .packet_open   (packet_open),
    .fetch_line    (fetch_line),
    .fetch_beat    (fetch_beat),
    .fetch_data    (fetch_data),
    .data_done     (data_done),
    .trailer_sent  (trailer_sent),
    .trailer_ack   (trailer_ack),
    .trailer_nak   (trailer_nak),
    .write_enable  (fifo_write_enable),
    .write_start   (fifo_write_start),
    .write_data    (fifo_write_data)
  );

  hau_tx_fifo u_tx_fifo (
    .scan_en      (scan_en),
    .write_clk    (clk_core),
    .write_reset  (tx_fifo_core_reset),
    .write_clear  (tx_fifo_core_clear),
    .write_enable (fifo_write_enable),
    .write_start  (fifo_write_start),
    .write_data   (fifo_write_data),
    .free_count   (fifo_free),
    .read_clk     (tx_clock),
    .read_reset   (tx_side_reset),
    .read_clear   (tx_side_clear),
    .read_valid   (tx_beat_valid),
    .read_start   (tx_beat_start),
    .read_data    (tx_beat_data)
  );

  hau_tx_launch u_tx_launch (
    .tx_clk     (tx_clock),
    .reset      (tx_side_reset),
    .beat_valid (tx_beat_valid),
    .beat_start (tx_beat_start),
    .beat_data  (tx_beat_data),
    .tx_fwd_clk (tx_fwd_clk),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid),
    .tx_start   (tx_start)
  );

endmodule
