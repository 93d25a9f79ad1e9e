// ----------------------------------------------------------------------------
// hau_host_link.sv  Host side of one link port
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module hau_host_link
  import hau_tb_pkg::*;
  import hau_ref_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  output logic [63:0] rx_data,
  output logic        rx_valid,
  output logic        rx_start,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        tx_fwd_clk,
  input  logic [63:0] tx_data,
  input  logic        tx_valid,
  input  logic        tx_start,
  input  logic        rst_core_n
);

  localparam int WINDOW          = 32;
  localparam int LINK_WAIT       = 32;
  localparam int LINK_REPEAT     = 200;

  // The block's 32-cycle link wait, its RX and TX paths and one write packet
  // in progress stay well inside this bound.
  localparam int BLOCK_ACK_LIMIT = 160;

  // The block's RX path, one request header already launched and its TX
  // path stay well inside this bound, counted from an ack's trailer.
  localparam int ACK_APPLY_LIMIT = 64;

  // tx_valid is low from this tx_clk edge after the fall of rst_core_n
  localparam int CORE_RESET_TX_EDGES = 13;

  typedef struct {
    realtime time_ns;
    int      seq;
  } ack_point_t;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // link initialization
  bit      init_seen       = 0;
  realtime init_due        = 0.0;
  bit      init_ack_due    = 0;
  bit      link_up         = 0;
  bit      init_confirmed  = 0;
  bit      core_reset_seen = 0;

  // requests from the block
  int              expected_seq      = 0;
  bit              nak_outstanding   = 0;
  bit              nak_requested     = 0;
  int              credits_granted   = 0;
  int              credits_owed      = 0;
  int              requests_accepted = 0;
  int              retry_granted     = 0;
  int              retry_used        = 0;
  realtime         retry_grant_times[$];
  bit              retry_pending [SLOTS];
  hau_host_request held_requests[$];

  // responses to the block
  hau_response ready_responses[$];
  hau_response replay_buffer[$];
  int          send_position  = 0;
  int          next_seq       = 0;
  realtime     ack_wait_start = 0.0;
  bit          ack_late_shown = 0;

  // link field
  int          advertised_ack    = 0;
  ack_point_t  ack_points[$];
  ack_point_t  acks_delivered[$];
  logic [31:0] last_field_sent   = '0;
  bit          field_dirty       = 0;
  realtime     field_dirty_since = 0.0;
  int          confirmed_credits = 0;
  int          confirmed_retry   = 0;
  realtime     last_link_packet  = 0.0;
  realtime     counts_changed    = 0.0;
  int          counts_before     = 0;

  // transmit
  packet_t out_beats;
  bit      out_clean         = 0;
  int      out_index         = 0;
  bit      force_next_packet = 0;
  hau_line out_trailer_line  = null;
  hau_line trailer_line      = null;

  // receive
  packet_t in_beats;
  bit      receiving      = 0;
  int      in_length      = 0;
  realtime in_launch      = 0.0;
  realtime last_tx_rise   = 0.0;
  realtime tolerate_until = 0.0;
  realtime quiet_until    = 0.0;
  realtime core_low_since = 0.0;
  realtime tx_low_since   = 0.0;
  bit      core_low       = 0;
  bit      tx_low         = 0;
  int      last_seq_seen  = -1;

  // core reset judged from its fall
  bit          reset_judged    = 0;
  bit          packet_in_reset = 0;
  int          core_low_edges  = 0;
  logic [31:0] block_field     = '0;

  // counters for the register checks
  int retries_answered = 0;
  int faults_answered  = 0;
  int flips_out        = 0;
  int truncates_out    = 0;
  int length_flips     = 0;
  int drops_out        = 0;
  int duplicates_out   = 0;
  int naks_received    = 0;
  int naks_sent        = 0;
  int replays_seen     = 0;
  int drops_in         = 0;
  int flips_in         = 0;
  bit crc_uncertain    = 0;
  int inits            = 0;
  int naks_at_init     = 0;

  function automatic bit tolerating();
    return $realtime < tolerate_until;
  endfunction

  function automatic bit injecting();
    host_config_t config_value;
    config_value = host_config[PORT];
    return config_value.percent_flip_out > 0 || config_value.percent_drop_out > 0
        || config_value.percent_duplicate_out > 0 || config_value.percent_truncate_out > 0
        || config_value.percent_flip_in > 0 || config_value.percent_drop_in > 0
        || config_value.drop_link_packets > 0 || config_value.drop_block_link_packets > 0
        || $realtime < config_value.flip_all_out_until + 100.0;
  endfunction

  // ---------------------------------------------------------------------------
  // Link field
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] current_field();
    logic [5:0] ack;
    ack = nak_requested ? 6'(expected_seq) : 6'(advertised_ack);
    return {ack, nak_requested, 8'(credits_granted), 8'(retry_granted), 9'h0};
  endfunction

  function automatic logic [31:0] field_for_send();
    logic [31:0] field;
    field = current_field();
    if (nak_requested) begin
      advertised_ack = expected_seq;
      nak_requested  = 0;
      naks_sent++;
    end
    last_field_sent = field;
    field_dirty     = 0;
    return field;
  endfunction

  function automatic void request_nak();
    if (!nak_outstanding) begin
      nak_outstanding = 1;
      nak_requested   = 1;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Link initialization
  // ---------------------------------------------------------------------------

  function automatic void do_init();
    host_config_t config_value;
    config_value = host_config[PORT];
    init_seen         = 0;
    init_ack_due      = 1;
    link_up           = 0;
    init_confirmed    = 0;
    core_reset_seen   = 0;
    held_requests.delete();
    ready_responses.delete();
    replay_buffer.delete();
    send_position     = 0;
    next_seq          = 0;
    expected_seq      = 0;
    advertised_ack    = 0;
    ack_points.delete();
    acks_delivered.delete();
    nak_outstanding   = 0;
    nak_requested     = 0;
    credits_granted   = config_value.initial_credits;
    credits_owed      = 0;
    requests_accepted = 0;
    retry_granted     = config_value.initial_retry_credits;
    retry_used        = 0;
    retry_grant_times.delete();
    foreach (retry_pending[s])
      retry_pending[s] = 0;
    confirmed_credits = credits_granted;
    confirmed_retry   = retry_granted;
    retries_answered  = 0;
    faults_answered   = 0;
    flips_out         = 0;
    truncates_out     = 0;
    length_flips      = 0;
    drops_out         = 0;
    duplicates_out    = 0;
    drops_in          = 0;
    flips_in          = 0;
    replays_seen      = 0;
    crc_uncertain     = 0;
    last_seq_seen     = -1;
    ack_late_shown    = 0;
    naks_at_init      = naks_sent;
    inits++;
    trace($sformatf("host %0d: init, credits %0d retry credits %0d", PORT, credits_granted, retry_granted));
  endfunction

  // ---------------------------------------------------------------------------
  // Answers
  // ---------------------------------------------------------------------------

  function automatic int decide(hau_line line);
    host_config_t config_value;
    int           answer;
    int           draw;
    config_value = host_config[PORT];
    answer       = ANSWER_DONE;
    if (answer_script.exists(line.address) && answer_script[line.address].size() > 0)
      answer = answer_script[line.address].pop_front();
    else if (line.bad_answers < config_value.bad_answers_max) begin
      draw = $urandom_range(99);
      if (draw < config_value.percent_retry)
        answer = ANSWER_RETRY;
      else if (draw < config_value.percent_retry + config_value.percent_fault)
        answer = ANSWER_FAULT;
    end
    if (answer != ANSWER_DONE)
      line.bad_answers++;
    return answer;
  endfunction

  function automatic void answer_request(hau_host_request request);
    host_config_t config_value;
    hau_response  response;
    hau_line      line;
    line_data_t   data;
    logic [3:0]   opcode;
    bit           with_data;
    config_value = host_config[PORT];
    line         = request.line;
    response        = new();
    response.slot   = request.slot;
    response.line   = line;
    response.answer = decide(line);
    with_data = response.answer == ANSWER_DONE && !line.write;
    opcode    = response.answer == ANSWER_DONE  ? OP_DONE :
                response.answer == ANSWER_RETRY ? OP_RETRY : OP_FAULT;
    response.beats.push_back({opcode, 6'h0, 8'(request.slot), with_data, 45'h0});
    if (with_data) begin
      data = scoreboard.memory_data(line.address);
      for (int i = 0; i < 16; i++)
        response.beats.push_back(data[64*i +: 64]);
    end
    scoreboard.host_answer(line, response.answer);
    if (response.answer == ANSWER_RETRY) begin
      retry_pending[request.slot] = 1;
      retries_answered++;
      if (config_value.retry_grant_delay >= 0)
        retry_grant_times.push_back($realtime + config_value.retry_grant_delay);
    end
    if (response.answer == ANSWER_FAULT)
      faults_answered++;
    if (config_value.hold_credits)
      credits_owed++;
    else
      credits_granted++;
    ready_responses.push_back(response);
    trace($sformatf("host %0d: answer %0d for %s", PORT, response.answer, line.name()));
  endfunction

  function automatic void answer_due_requests();
    host_config_t config_value;
    config_value = host_config[PORT];
    for (int i = 0; i < held_requests.size(); i++) begin
      hau_host_request request;
      request = held_requests[i];
      if (request.due > $realtime || config_value.hold_all)
        continue;
      if (hold_address.exists(request.line.address) && hold_address[request.line.address])
        continue;
      held_requests.delete(i);
      i--;
      answer_request(request);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Timers, once per link cycle
  // ---------------------------------------------------------------------------

  function automatic void tick();
    host_config_t config_value;
    realtime      now;
    config_value = host_config[PORT];
    now          = $realtime;

    // init
    if (init_seen && now >= init_due)
      do_init();

    // retry and request credits
    while (retry_grant_times.size() > 0 && retry_grant_times[0] <= now) begin
      void'(retry_grant_times.pop_front());
      retry_granted++;
    end
    if (manual_retry_grants[PORT] > 0) begin
      retry_granted += manual_retry_grants[PORT];
      manual_retry_grants[PORT] = 0;
    end
    if (manual_credit_grants[PORT] > 0) begin
      credits_granted += manual_credit_grants[PORT];
      manual_credit_grants[PORT] = 0;
    end
    if (!config_value.hold_credits && credits_owed > 0) begin
      credits_granted += credits_owed;
      credits_owed = 0;
    end

    // delayed ack
    while (ack_points.size() > 0 && ack_points[0].time_ns <= now - config_value.ack_delay) begin
      int candidate;
      int distance;
      candidate = ack_points.pop_front().seq;
      distance  = (candidate - advertised_ack) & 63;
      if (distance >= 1 && distance <= WINDOW)
        advertised_ack = candidate;
      if (config_value.ack_one_per_cycle)
        break;
    end

    // answers
    if (link_up)
      answer_due_requests();
    while (ready_responses.size() > 0 && replay_buffer.size() < WINDOW) begin
      hau_response response;
      response = ready_responses.pop_front();
      response.seq = next_seq;
      response.beats[0][59:54] = 6'(next_seq);
      next_seq = (next_seq + 1) & 63;
      replay_buffer.push_back(response);
    end

    // own ack timeout
    if (send_position > 0 && now - ack_wait_start >= config_value.ack_timeout) begin
      trace($sformatf("host %0d: ack timeout, replay from %0d", PORT, replay_buffer[0].seq));
      send_position  = 0;
      ack_wait_start = now;
    end

    // block's acks
    if (config_value.check_block_ack && !checks_paused && send_position > 0 && !injecting() && !tolerating() && !ack_late_shown
        && !init_seen && !core_reset_seen && now > quiet_until
        && replay_buffer[0].clean && now - replay_buffer[0].last_sent > BLOCK_ACK_LIMIT) begin
      tb_error($sformatf("port %0d: response %0d not acknowledged %0d cycles after it was sent",
                         PORT, replay_buffer[0].seq, BLOCK_ACK_LIMIT));
      ack_late_shown = 1;
    end

    // An unconfirmed count is repeated within LINK_REPEAT, so after that
    // long the block holds it even if one link packet was lost
    if (credits_granted + 256 * retry_granted != counts_before) begin
      counts_before  = credits_granted + 256 * retry_granted;
      counts_changed = now;
    end

    // link field waiting
    if (current_field() != last_field_sent) begin
      if (!field_dirty) begin
        field_dirty       = 1;
        field_dirty_since = now;
      end
    end
    else
      field_dirty = 0;

    // status
    host_status[PORT].link_up           = link_up;
    host_status[PORT].inits             = inits;
    host_status[PORT].credits_granted   = credits_granted;
    host_status[PORT].requests_accepted = requests_accepted;
    host_status[PORT].retry_granted     = retry_granted;
    host_status[PORT].retry_used        = retry_used;
    host_status[PORT].retries_answered  = retries_answered;
    host_status[PORT].faults_answered   = faults_answered;
    host_status[PORT].flips_out         = flips_out;
    host_status[PORT].truncates_out     = truncates_out;
    host_status[PORT].length_flips      = length_flips;
    host_status[PORT].naks_received     = naks_received;
    host_status[PORT].naks_sent         = naks_sent;
    host_status[PORT].replays_seen      = replays_seen;
    host_status[PORT].drops_in          = drops_in;
    host_status[PORT].flips_in          = flips_in;
    host_status[PORT].crc_uncertain     = crc_uncertain;
    host_status[PORT].disturbed         = crc_uncertain || flips_out > 0 || truncates_out > 0 || drops_out > 0
                                          || duplicates_out > 0 || drops_in > 0 || flips_in > 0 || naks_sent > naks_at_init;
    host_status[PORT].held_requests     = held_requests.size();
    host_status[PORT].pending_responses = ready_responses.size() + replay_buffer.size() - send_position;
    host_status[PORT].unacked_responses = replay_buffer.size();
    host_status[PORT].settled           = !field_dirty && retry_grant_times.size() == 0 && credits_owed == 0
                                          && ready_responses.size() == 0 && replay_buffer.size() == 0
                                          && held_requests.size() == 0 && !init_seen && !init_ack_due
                                          && (now - counts_changed > LINK_REPEAT + 40
                                              || (credits_granted == confirmed_credits && retry_granted == confirmed_retry));
  endfunction

  // ---------------------------------------------------------------------------
  // Packet choice, one packet at a time
  // ---------------------------------------------------------------------------

  // A flip of the header's opcode or data flag can lengthen the packet, which
  // the block then drops at the next start instead of for its CRC.
  function automatic void flip_bit(ref packet_t beats);
    int beat;
    int bit_index;
    beat      = $urandom_range(beats.size() - 1);
    bit_index = $urandom_range(63);
    beats[beat][bit_index] = ~beats[beat][bit_index];
    if (beat == 0 && (bit_index >= 60 || bit_index == 45))
      length_flips++;
  endfunction

  function automatic void choose_packet();
    host_config_t config_value;
    realtime      now;
    bit           link_needed;
    config_value = host_config[PORT];
    now          = $realtime;
    out_beats.delete();
    out_clean        = 0;
    out_index        = 0;
    out_trailer_line = null;

    if (init_ack_due) begin
      out_beats.push_back({OP_INIT_ACK, 60'h0});
      seal_packet(out_beats, field_for_send());
      init_ack_due = 0;
      link_up      = 1;
      return;
    end

    // A link packet with its CRC broken goes out even while the host is
    // silent. It carries the field without sending it, as the block drops it.
    if (link_up && !init_seen && bad_link_packets[PORT] > 0) begin
      out_beats.push_back({OP_LINK, 60'h0});
      seal_packet(out_beats, current_field());
      out_beats[1][0] = ~out_beats[1][0];
      bad_link_packets[PORT]--;
      flips_out++;
      return;
    end
    if (!link_up || now < silent_until[PORT])
      return;

    // A response with an opcode that no answer uses, the sequence number
    // that the block expects and a good CRC. It takes no sequence number of
    // the host's, since the block must drop it.
    if (odd_opcode[PORT] >= 0) begin
      out_beats.push_back({4'(odd_opcode[PORT]), 6'(next_seq), 54'h0});
      seal_packet(out_beats, field_for_send());
      odd_opcode_sent[PORT] = now;
      odd_opcode[PORT]      = -1;
      return;
    end

    // hold off before a forced start, so that it begins a packet
    if (force_packet_time[PORT] > 0.0 && now < force_packet_time[PORT]) begin
      if (force_packet_time[PORT] - now < 24.0)
        return;
    end
    else if (force_packet_time[PORT] > 0.0) begin
      force_packet_time[PORT] = 0.0;
      force_next_packet       = 1;
    end

    // responses, new or replayed
    if (send_position < replay_buffer.size()) begin
      hau_response response;
      response  = replay_buffer[send_position];
      out_beats = response.beats;
      out_clean = 1;
      seal_packet(out_beats, field_for_send());
      if (send_position == 0)
        ack_wait_start = now;
      if (!response.sent && sample_throughput && response.answer == ANSWER_DONE && !response.line.write)
        read_response_times[PORT].push_back(now);
      response.sent            = 1;
      response.clean           = 1;
      response.last_sent       = now;
      response.credits_carried = credits_granted;
      response.retry_carried   = retry_granted;
      if (response.answer == ANSWER_DONE && !response.line.write)
        out_trailer_line = response.line;
      force_next_packet = 0;
      if (init_seen || !chance(config_value.percent_duplicate_out))
        send_position++;
      else
        duplicates_out++;
      if (!init_seen) begin
        if (chance(config_value.percent_drop_out)) begin
          drops_out++;
          out_clean      = 0;
          response.clean = 0;
          out_beats.delete();
          out_trailer_line = null;
          return;
        end
        if (chance(config_value.percent_flip_out) || now < config_value.flip_all_out_until) begin
          flip_bit(out_beats);
          flips_out++;
          out_clean        = 0;
          response.clean   = 0;
          out_trailer_line = null;
        end
        else if (chance(config_value.percent_truncate_out)) begin
          int keep;
          keep = $urandom_range(out_beats.size() - 1, 1);
          while (out_beats.size() > keep)
            void'(out_beats.pop_back());
          truncates_out++;
          out_clean         = 0;
          response.clean    = 0;
          force_next_packet = 1;
          out_trailer_line  = null;
        end
      end
      return;
    end

    // link packet
    link_needed = force_next_packet
               || (field_dirty && now - field_dirty_since >= LINK_WAIT)
               || ((credits_granted != confirmed_credits || retry_granted != confirmed_retry)
                   && now - last_link_packet >= LINK_REPEAT);
    if (link_needed) begin
      out_beats.push_back({OP_LINK, 60'h0});
      seal_packet(out_beats, field_for_send());
      out_clean         = 1;
      last_link_packet  = now;
      force_next_packet = 0;
      if (!init_seen && config_value.drop_link_packets > 0) begin
        host_config[PORT].drop_link_packets--;
        out_beats.delete();
        out_clean = 0;
        return;
      end
      if (!init_seen && (chance(config_value.percent_flip_out) || now < config_value.flip_all_out_until)) begin
        flip_bit(out_beats);
        flips_out++;
        out_clean = 0;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Transmit to the block
  // ---------------------------------------------------------------------------

  // Beats change 300 ps after the rx_clk edge, inside the pins' window of 150
  // to 450 ps. The edge after a trailer is the one that samples it.

  initial begin
    logic [63:0] beat;
    logic        valid;
    logic        start;
    rx_data  = '0;
    rx_valid = 1'b0;
    rx_start = 1'b0;
    foreach (retry_pending[s])
      retry_pending[s] = 0;
    forever begin
      @(posedge rx_clk);
      if (trailer_line != null) begin
        trailer_line.trailer_time = $realtime;
        trailer_line = null;
      end

      // resets seen by the link
      if (!rx_rst_n) begin
        crc_uncertain = 1;
        quiet_until   = $realtime + 3000.0;
        acks_delivered.delete();
      end
      if (!tx_rst_n)
        crc_uncertain = 1;
      if (!rst_core_n) begin
        core_reset_seen = 1;
        acks_delivered.delete();
      end

      tick();
      if (out_index >= out_beats.size())
        choose_packet();

      // next beat, with an occasional gap inside a packet
      beat  = '0;
      valid = 1'b0;
      start = 1'b0;
      if (out_index < out_beats.size() && !(out_index > 0 && chance(host_config[PORT].percent_gap_out))) begin
        beat  = out_beats[out_index];
        valid = 1'b1;
        start = out_index == 0;
        if (out_index == out_beats.size() - 1) begin
          trailer_line = out_trailer_line;
          if (out_clean && link_up && !init_seen && rx_rst_n && rst_core_n && $realtime > quiet_until)
            acks_delivered.push_back('{$realtime + 0.3, int'(beat[63:58])});
        end
        out_index++;
      end

      #0.3;
      rx_data  = beat;
      rx_valid = valid;
      rx_start = start;
    end
  end

  // ---------------------------------------------------------------------------
  // Receive from the block, on the forwarded clock
  // ---------------------------------------------------------------------------

  always @(posedge tx_clk) begin
    last_tx_rise = $realtime;
    if (!tx_rst_n || !rst_core_n)
      tolerate_until = $realtime + 150.0;
    if (!rst_core_n && !core_low)
      core_low_since = $realtime;
    if (!tx_rst_n && !tx_low)
      tx_low_since = $realtime;
    if (!rst_core_n) begin
      if (!core_low) begin
        core_low_edges = 0;
        reset_judged   = judge_core_resets;
      end
      core_low_edges++;
    end
    core_low = !rst_core_n;
    tx_low   = !tx_rst_n;
  end

  function automatic void cut_packet(string why);
    if (!tolerating())
      tb_error($sformatf("port %0d: packet from the block cut short (%s) after %0d beats", PORT, why, in_beats.size()));
    receiving = 0;
    in_beats.delete();
    host_status[PORT].tx_beat_in_packet = 0;
  endfunction

  // From the fall of rst_core_n a port may finish the packet that it is
  // sending and send packets that it built whole before the reset. The
  // scenario arms this on settled links, where those can only be init
  // packets and link packets that repeat the block's last link field. A
  // packet cut short by the TX side's reset is allowed.
  function automatic void judge_reset_beat();
    packet_t    beats;
    logic [3:0] opcode;
    if (tx_valid && core_low && core_low_edges >= CORE_RESET_TX_EDGES)
      tb_error($sformatf("port %0d: tx_valid high %0d tx_clk cycles after rst_core_n fell", PORT, core_low_edges));
    if (!tx_valid)
      return;
    if (tx_start) begin
      if (receiving)
        tb_error($sformatf("port %0d: packet start inside a packet after rst_core_n fell (header %h)", PORT, tx_data));
      packet_in_reset = 1;
      opcode          = tx_data[63:60];
      if ((opcode != OP_INIT && opcode != OP_LINK) || tx_data[59:0] != '0)
        tb_error($sformatf("port %0d: header %h after rst_core_n fell, not a packet of the block", PORT, tx_data));
      return;
    end
    if (!receiving) begin
      tb_error($sformatf("port %0d: beat %h outside a packet after rst_core_n fell", PORT, tx_data));
      return;
    end
    if (!packet_in_reset || in_beats.size() + 1 != in_length)
      return;
    beats = in_beats;
    beats.push_back(tx_data);
    opcode = beats[0][63:60];
    if (packet_crc(beats) != tx_data[31:0])
      tb_error($sformatf("port %0d: bad CRC on a packet sent after rst_core_n fell (header %h)", PORT, beats[0]));
    else if (tx_data[63:32] != (opcode == OP_INIT ? 32'h0 : block_field))
      tb_error($sformatf("port %0d: packet %h after rst_core_n fell carries link field %h, the block's is %h",
                         PORT, beats[0], tx_data[63:32], block_field));
    if (opcode == OP_INIT && !core_low) begin
      reset_judged    = 0;
      packet_in_reset = 0;
    end
  endfunction

  initial begin
    forever begin
      @(posedge tx_fwd_clk);
      if (checks_paused)
        continue;

      // tx_fwd_clk is tx_clk inverted
      if (tx_clk !== 1'b0 || ($realtime - last_tx_rise) < 0.499 || ($realtime - last_tx_rise) > 0.501)
        tb_error($sformatf("port %0d: tx_fwd_clk rises %.3f ns after tx_clk", PORT, $realtime - last_tx_rise));

      // No beat leaves the port while the logic behind it is in reset
      if (tx_valid && ((core_low && $realtime - core_low_since > 12.0) || (tx_low && $realtime - tx_low_since > 9.0)))
        tb_error($sformatf("port %0d: tx_valid high during a reset", PORT));

      if (reset_judged)
        judge_reset_beat();
      else if (tx_valid && tx_start)
        packet_in_reset = 0;

      if (tx_valid) begin
        if (tx_start) begin
          if (receiving)
            cut_packet("start inside a packet");
          in_beats.delete();
          in_beats.push_back(tx_data);
          receiving = 1;
          in_launch = last_tx_rise;
          in_length = tx_data[63:60] == OP_WRITE ? 18 : 2;
          host_status[PORT].tx_opcode = tx_data[63:60];
        end
        else if (receiving)
          in_beats.push_back(tx_data);
        else if (!tolerating())
          tb_error($sformatf("port %0d: beat from the block outside a packet", PORT));
        host_status[PORT].tx_beat_in_packet = in_beats.size();
        if (receiving && in_beats.size() == in_length) begin
          receiving = 0;
          host_status[PORT].tx_beat_in_packet = 0;
          packet_received();
        end
      end
      else if (receiving)
        cut_packet("valid low inside a packet");
    end
  end

  // ---------------------------------------------------------------------------
  // Received packets
  // ---------------------------------------------------------------------------

  function automatic void apply_link_field(logic [63:0] trailer);
    int ack;
    int oldest;
    int distance;
    int sent_count;
    ack = int'(trailer[63:58]);
    if (trailer[56:32] != '0)
      tb_error($sformatf("port %0d: block's link field carries credits or reserved bits (%h)", PORT, trailer[63:32]));
    oldest     = replay_buffer.size() > 0 ? replay_buffer[0].seq : next_seq;
    distance   = (ack - oldest) & 63;
    sent_count = 0;
    while (sent_count < replay_buffer.size() && replay_buffer[sent_count].sent)
      sent_count++;
    if (distance > sent_count) begin
      if (!tolerating())
        tb_error($sformatf("port %0d: block acknowledges %0d, outside the window from %0d of %0d sent",
                           PORT, ack, oldest, sent_count));
      return;
    end
    for (int i = 0; i < distance; i++) begin
      hau_response response;
      response = replay_buffer.pop_front();
      if (response.answer == ANSWER_FAULT) begin
        response.line.faults_acked++;
        response.line.fault_ack_time = $realtime;
        trace($sformatf("host %0d: page fault for %s acknowledged", PORT, response.line.name()));
      end
      confirmed_credits = response.credits_carried;
      confirmed_retry   = response.retry_carried;
      if (send_position > 0)
        send_position--;
    end
    if (distance > 0) begin
      ack_wait_start = $realtime;
      ack_late_shown = 0;
    end
    if (trailer[57]) begin
      naks_received++;
      send_position  = 0;
      ack_wait_start = $realtime;
      trace($sformatf("host %0d: NAK from block at %0d", PORT, ack));
    end
  endfunction

  function automatic void accept_request(realtime launch);
    hau_line         line;
    hau_host_request request;
    request_record_t record;
    host_config_t    config_value;
    bit              write;
    int              slot;
    int              context_number;
    line_address_t   address;
    config_value = host_config[PORT];
    write   = in_beats[0][63:60] == OP_WRITE;
    slot    = int'(in_beats[0][53:46]);
    context_number = int'(in_beats[0][45:41]);
    address = in_beats[0][40:0];
    requests_accepted++;
    if (requests_accepted > credits_granted)
      tb_error($sformatf("port %0d: request %0d sent with only %0d credits granted", PORT, requests_accepted, credits_granted));
    trace($sformatf("host %0d: %s request seq %0d slot %0d context %0d address %h", PORT, write ? "write" : "read",
                    in_beats[0][59:54], slot, context_number, address));
    line = scoreboard.host_request(PORT, slot, write, context_number, address, in_beats);
    if (retry_pending[slot]) begin
      retry_pending[slot] = 0;
      retry_used++;
      if (retry_used > retry_granted)
        tb_error($sformatf("port %0d: retried slot %0d sent again without a retry credit (%0d used, %0d granted)",
                           PORT, slot, retry_used, retry_granted));
    end
    record.time_ns = $realtime;
    record.port    = PORT;
    record.slot    = slot;
    record.context_number = context_number;
    record.write   = write;
    record.address = address;
    request_log.push_back(record);
    if (write && sample_throughput)
      write_header_times[PORT].push_back(launch);
    if (line == null)
      return;
    if (line.header_time < 0.0)
      line.header_time = launch;
    request      = new();
    request.due  = $realtime + $urandom_range(config_value.latency_max, config_value.latency_min);
    request.slot = slot;
    request.line = line;
    held_requests.push_back(request);
  endfunction

  // An entry that an ack has freed is never sent again, so no request older
  // than an ack delivered ACK_APPLY_LIMIT before its header may leave.
  function automatic void check_freed_entry(int seq);
    int behind;
    if (checks_paused || !link_up || init_seen || core_reset_seen)
      return;
    while (acks_delivered.size() > 1 && acks_delivered[1].time_ns <= in_launch - ACK_APPLY_LIMIT)
      void'(acks_delivered.pop_front());
    if (acks_delivered.size() == 0 || acks_delivered[0].time_ns > in_launch - ACK_APPLY_LIMIT)
      return;
    behind = (acks_delivered[0].seq - seq) & 63;
    if (behind >= 1 && behind <= WINDOW)
      tb_error($sformatf("port %0d: request %0d sent %.1f ns after the ack of %0d reached the block",
                         PORT, seq, in_launch - acks_delivered[0].time_ns, acks_delivered[0].seq));
  endfunction

  function automatic void packet_received();
    host_config_t config_value;
    logic [63:0]  header;
    logic [63:0]  trailer;
    logic [3:0]   opcode;
    bit           good;
    bit           flipped;
    int           seq;
    config_value = host_config[PORT];
    header  = in_beats[0];
    opcode  = header[63:60];
    good    = packet_crc(in_beats) == in_beats[in_beats.size() - 1][31:0];

    // Replays seen at the pins. A replay goes back in sequence, while a jump
    // forward only skips the entries that an ack freed during a replay.
    if (good && (opcode == OP_READ || opcode == OP_WRITE)) begin
      seq = int'(header[59:54]);
      if (last_seq_seen >= 0 && ((last_seq_seen - seq) & 63) < 32)
        replays_seen++;
      last_seq_seen = seq;
      check_freed_entry(seq);
    end

    // injected loss and corruption
    flipped = 0;
    if (link_up && !init_seen && opcode == OP_LINK && config_value.drop_block_link_packets > 0) begin
      host_config[PORT].drop_block_link_packets--;
      drops_in++;
      trace($sformatf("host %0d: link packet from the block dropped (ack %0d, nak %0d)",
                      PORT, in_beats[in_beats.size() - 1][63:58], in_beats[in_beats.size() - 1][57]));
      return;
    end
    if (link_up && !init_seen && opcode != OP_INIT) begin
      if (chance(config_value.percent_drop_in)) begin
        drops_in++;
        return;
      end
      if (chance(config_value.percent_flip_in)) begin
        flip_bit(in_beats);
        flips_in++;
        flipped = 1;
      end
    end
    header  = in_beats[0];
    opcode  = header[63:60];
    trailer = in_beats[in_beats.size() - 1];
    good    = packet_crc(in_beats) == trailer[31:0];
    if (good && !reset_judged && !core_low)
      block_field = trailer[63:32];

    if (!good) begin
      if (!flipped && !tolerating())
        tb_error($sformatf("port %0d: bad CRC on a packet from the block (header %h)", PORT, header));
      if (link_up && !init_seen)
        request_nak();
      return;
    end

    if (opcode == OP_WRITE)
      scoreboard.check_write_contents(PORT, in_beats);
    if (opcode == OP_READ || opcode == OP_WRITE)
      header_log.push_back('{in_launch, PORT, int'(header[59:54]), int'(header[53:46]), opcode == OP_WRITE});

    if (opcode == OP_INIT) begin
      if (header[59:0] != '0 || trailer[63:32] != '0)
        tb_error($sformatf("port %0d: init packet with nonzero fields (%h %h)", PORT, header, trailer));
      if (init_confirmed && !core_reset_seen)
        tb_error($sformatf("port %0d: init from the block without a core reset", PORT));
      if (!init_seen) begin
        init_seen = 1;
        init_due  = $realtime + config_value.init_delay;
      end
      return;
    end
    if (core_reset_seen)
      return;
    if (!link_up || init_seen) begin
      if (!tolerating())
        tb_error($sformatf("port %0d: packet %h from the block while the link is down", PORT, header));
      return;
    end
    init_confirmed = 1;
    apply_link_field(trailer);

    case (opcode)
      OP_LINK: begin
        if (header[59:0] != '0)
          tb_error($sformatf("port %0d: link packet with nonzero fields (%h)", PORT, header));
      end
      OP_READ, OP_WRITE: begin
        seq = int'(header[59:54]);
        if (seq != expected_seq) begin
          request_nak();
          return;
        end
        expected_seq    = (expected_seq + 1) & 63;
        nak_outstanding = 0;
        ack_points.push_back('{$realtime, expected_seq});
        accept_request(in_launch);
      end
      default:
        tb_error($sformatf("port %0d: packet with unknown opcode %h", PORT, opcode));
    endcase
  endfunction

endmodule
