// ----------------------------------------------------------------------------
// hau_tb_pkg.sv  Testbench types, CRC, data patterns and settings
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package hau_tb_pkg;

  // ---------------------------------------------------------------------------
  // Sizes and codes
  // ---------------------------------------------------------------------------

  localparam int PORTS    = 4;
  localparam int CONTEXTS = 32;
  localparam int SLOTS    = 256;

  localparam logic [3:0] OP_READ     = 4'h1;
  localparam logic [3:0] OP_WRITE    = 4'h2;
  localparam logic [3:0] OP_DONE     = 4'h4;
  localparam logic [3:0] OP_RETRY    = 4'h5;
  localparam logic [3:0] OP_FAULT    = 4'h6;
  localparam logic [3:0] OP_LINK     = 4'h8;
  localparam logic [3:0] OP_INIT     = 4'h9;
  localparam logic [3:0] OP_INIT_ACK = 4'hA;

  localparam int ANSWER_DONE  = 0;
  localparam int ANSWER_RETRY = 1;
  localparam int ANSWER_FAULT = 2;

  localparam int KIND_DATA  = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_FAULT = 2;

  localparam logic [15:0] REG_ID       = 16'h0000;
  localparam logic [15:0] REG_STATUS   = 16'h0004;
  localparam logic [15:0] REG_PARKED   = 16'h0008;
  localparam logic [15:0] REG_SCRATCH  = 16'h000C;
  localparam logic [15:0] REG_LINES    = 16'h0010;
  localparam logic [15:0] REG_RETRIES  = 16'h0014;
  localparam logic [15:0] REG_FAULTS   = 16'h0018;
  localparam logic [15:0] REG_RESUMES  = 16'h001C;
  localparam logic [15:0] REG_ERRORS   = 16'h0020;
  localparam logic [15:0] REG_CREDITS  = 16'h0030;
  localparam logic [31:0] HAU_ID_VALUE = 32'h4841_5501;

  typedef logic [40:0]   line_address_t;
  typedef logic [1023:0] line_data_t;
  typedef logic [63:0]   beat_t;
  typedef beat_t         packet_t[$];

  // ---------------------------------------------------------------------------
  // Errors and notes
  // ---------------------------------------------------------------------------

  int error_count   = 0;
  int error_limit   = 12;
  bit verbose       = 0;
  bit checks_paused = 0;

  function automatic void tb_error(string text);
    error_count++;
    $display("%t ERROR %s", $realtime, text);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("%t %s", $realtime, text);
  endfunction

  function automatic void trace(string text);
    if (verbose)
      $display("%t   %s", $realtime, text);
  endfunction

  // ---------------------------------------------------------------------------
  // CRC-32, polynomial 0x04C11DB7, all ones start, MSB first, no reflection
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] crc_bits(logic [31:0] crc, logic [63:0] value, int bits);
    logic feedback;
    for (int i = 63; i > 63 - bits; i--) begin
      feedback = crc[31] ^ value[i];
      crc      = crc << 1;
      if (feedback)
        crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  // every beat but the trailer, then the trailer's link field
  function automatic logic [31:0] packet_crc(const ref packet_t beats);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < beats.size() - 1; i++)
      crc = crc_bits(crc, beats[i], 64);
    crc = crc_bits(crc, beats[beats.size() - 1], 32);
    return crc;
  endfunction

  function automatic void seal_packet(ref packet_t beats, input logic [31:0] link_field);
    beats.push_back({link_field, 32'h0});
    beats[beats.size() - 1][31:0] = packet_crc(beats);
  endfunction

  // ---------------------------------------------------------------------------
  // Line addresses and data
  // ---------------------------------------------------------------------------

  function automatic int port_of(line_address_t address);
    logic [1:0] port;
    port = address[1:0] ^ address[3:2] ^ address[5:4] ^ address[7:6];
    return int'(port);
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB_352D;
    value = value ^ (value >> 15);
    value = value * 32'h846C_A68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // Every word of written data names its line's serial, and bit 63 tells it
  // from the memory's initial contents.
  function automatic line_data_t write_pattern(int unsigned serial);
    line_data_t data;
    for (int i = 0; i < 16; i++)
      data[64*i +: 64] = {1'b0, serial[30:0], mix32(serial * 16 + i)};
    return data;
  endfunction

  function automatic line_data_t initial_pattern(line_address_t address);
    line_data_t data;
    for (int i = 0; i < 16; i++)
      data[64*i +: 64] = {1'b1, address[30:0], address[40:31], 4'(i), mix32({address[17:0], 4'(i)})[17:0]};
    return data;
  endfunction

  function automatic int serial_of(line_data_t data);
    if (data[63])
      return -1;
    return int'({1'b0, data[62:32]});
  endfunction

  // ---------------------------------------------------------------------------
  // Host settings, one set per port
  // ---------------------------------------------------------------------------

  typedef struct {
    int initial_credits;
    int initial_retry_credits;
    int retry_grant_delay;
    int latency_min;
    int latency_max;
    int ack_delay;
    bit ack_one_per_cycle;
    int percent_retry;
    int percent_fault;
    int bad_answers_max;
    int percent_flip_out;
    int percent_drop_out;
    int percent_duplicate_out;
    int percent_truncate_out;
    int percent_flip_in;
    int percent_drop_in;
    int percent_gap_out;
    int ack_timeout;
    int init_delay;
    bit hold_all;
    bit hold_credits;
    bit check_block_ack;
    int drop_link_packets;
    int drop_block_link_packets;
    int flip_all_out_until;
  } host_config_t;

  host_config_t host_config [PORTS];

  function automatic host_config_t default_host_config();
    host_config_t config_value;
    config_value.initial_credits       = 32;
    config_value.initial_retry_credits = 4;
    config_value.retry_grant_delay     = 40;
    config_value.latency_min           = 4;
    config_value.latency_max           = 40;
    config_value.ack_delay             = 0;
    config_value.ack_one_per_cycle     = 0;
    config_value.percent_retry         = 0;
    config_value.percent_fault         = 0;
    config_value.bad_answers_max       = 3;
    config_value.percent_flip_out      = 0;
    config_value.percent_drop_out      = 0;
    config_value.percent_duplicate_out = 0;
    config_value.percent_truncate_out  = 0;
    config_value.percent_flip_in       = 0;
    config_value.percent_drop_in       = 0;
    config_value.percent_gap_out       = 0;
    config_value.ack_timeout           = 600;
    config_value.init_delay            = 0;
    config_value.hold_all              = 0;
    config_value.hold_credits          = 0;
    config_value.check_block_ack       = 1;
    config_value.drop_link_packets     = 0;
    config_value.drop_block_link_packets = 0;
    config_value.flip_all_out_until    = 0;
    return config_value;
  endfunction

  // Scripted answers by line address, taken before the random policy
  typedef int answer_queue_t[$];
  answer_queue_t answer_script [line_address_t];
  bit            hold_address  [line_address_t];
  int            manual_retry_grants  [PORTS];
  int            manual_credit_grants [PORTS];
  realtime       force_packet_time    [PORTS];
  realtime       silent_until         [PORTS];
  int            bad_link_packets     [PORTS];
  int            odd_opcode           [PORTS];
  realtime       odd_opcode_sent      [PORTS];

  // Set by a scenario on settled links: the host models judge every TX beat
  // from the fall of rst_core_n until the block's first init packet after it
  bit            judge_core_resets   = 0;

  // ---------------------------------------------------------------------------
  // Host state visible to scenarios
  // ---------------------------------------------------------------------------

  typedef struct {
    bit         link_up;
    int         inits;
    int         credits_granted;
    int         requests_accepted;
    int         retry_granted;
    int         retry_used;
    int         retries_answered;
    int         faults_answered;
    int         flips_out;
    int         truncates_out;
    int         length_flips;
    int         naks_received;
    int         naks_sent;
    int         replays_seen;
    int         drops_in;
    int         flips_in;
    bit         crc_uncertain;
    bit         disturbed;
    int         held_requests;
    int         pending_responses;
    int         unacked_responses;
    bit         settled;
    int         tx_beat_in_packet;
    logic [3:0] tx_opcode;
  } host_status_t;

  host_status_t host_status [PORTS];

  typedef struct {
    realtime       time_ns;
    int            port;
    int            slot;
    int            context_number;
    bit            write;
    line_address_t address;
  } request_record_t;

  request_record_t request_log[$];

  // every request header with a good CRC, also those dropped for their sequence
  typedef struct {
    realtime time_ns;
    int      port;
    int      seq;
    int      slot;
    bit      write;
  } header_record_t;

  header_record_t header_log[$];

  // tx_clk of a port held low by the PHY
  bit tx_clock_held [PORTS];

  // link clock periods, set before the first edge of a run
  real rx_period_ns [PORTS] = '{default: 1.0};
  real tx_period_ns [PORTS] = '{default: 1.0};

  // throughput samples
  realtime write_header_times  [PORTS][$];
  realtime read_response_times [PORTS][$];
  bit      sample_throughput = 0;

  // ---------------------------------------------------------------------------
  // Engine settings and requests
  // ---------------------------------------------------------------------------

  typedef struct {
    bit            write;
    int            context_number;
    line_address_t address;
    int            lines;
  } command_t;

  command_t command_queue[$];
  int       resume_queue[$];
  realtime  notice_time [CONTEXTS];
  realtime  resume_time [CONTEXTS];

  real     core_period_ns    = 0.941;
  int      rdr_ready_percent = 100;
  bit      rdr_stop          = 0;
  int      wdp_ready_percent = 100;
  bit      wdp_stop          = 0;
  int      wdp_gap_percent   = 0;
  bit      auto_resume       = 1;
  int      resume_delay_min  = 4;
  int      resume_delay_max  = 30;
  int      commands_accepted = 0;
  int      resumes_sent      = 0;
  int      pulls_accepted    = 0;
  bit      engine_presenting = 0;
  bit      pull_offered      = 0;
  int      fault_notices     = 0;
  bit      sample_returns    = 0;
  realtime return_line_times[$];

  typedef struct {
    realtime time_ns;
    int      slot;
    int      context_number;
    int      id;
    int      fragment;
  } pull_record_t;

  pull_record_t pull_log[$];

  function automatic void issue(bit write, int context_number, line_address_t address, int lines);
    command_t command;
    command.write          = write;
    command.context_number = context_number;
    command.address        = address;
    command.lines          = lines;
    command_queue.push_back(command);
  endfunction

  function automatic void resume(int context_number);
    resume_queue.push_back(context_number);
  endfunction

  function automatic int chance(int percent);
    return ($urandom_range(99) < percent) ? 1 : 0;
  endfunction

  // A random line address on the given port, from a small pool when
  // pool_bits is set so that lines meet on one address
  function automatic line_address_t address_on_port(int port, int pool_bits);
    line_address_t address;
    address = {$urandom, $urandom};
    if (pool_bits > 0)
      address = address & ((41'h1 << pool_bits) - 1) | 41'h1_0000_0000;
    address[1:0] = 2'(port) ^ address[3:2] ^ address[5:4] ^ address[7:6];
    return address;
  endfunction

  // ---------------------------------------------------------------------------
  // Park point seen at the pins
  // ---------------------------------------------------------------------------

  // A page fault parks its context from this many core cycles after the
  // last beat of its response at the RX pins
  localparam int PARK_CYCLES = 16;

  typedef struct {
    realtime       time_ns;
    longint        cycle;
    int            port;
    int            slot;
    int            context_number;
    line_address_t address;
  } fault_beat_t;

  typedef struct {
    longint        cycle;
    int            context_number;
    line_address_t address;
    int            fault;
  } held_line_t;

  bit          park_check          = 0;
  longint      core_edges          = 0;
  fault_beat_t fault_beats[$];
  int          park_fault [CONTEXTS];
  longint      resume_edge [CONTEXTS];
  held_line_t  held_lines[$];
  int          return_stop_kind    = KIND_DATA;
  int          return_stop_context = -1;

endpackage
