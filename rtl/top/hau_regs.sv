// ----------------------------------------------------------------------------
// hau_regs.sv  Four-phase register port, status and counters
// ----------------------------------------------------------------------------

module hau_regs (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  // Register port
  input  logic            reg_req,
  output logic            reg_ack,
  input  logic            reg_write,
  input  logic [15:0]     reg_address,
  input  logic [31:0]     reg_wdata,
  output logic [31:0]     reg_rdata,

  // Status
  input  logic [3:0]      link_up,
  input  logic [8:0]      free_slots,
  input  logic [31:0]     parked,
  input  logic [3:0][7:0] request_credits,
  input  logic [3:0][7:0] retry_credits,

  // Events
  input  logic            line_done,
  input  logic [3:0]      retry_accepted,
  input  logic [1:0]      fault_accepted,
  input  logic            resume_counted,
  input  logic [3:0]      crc_error,
  input  logic [3:0]      replay
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  localparam logic [31:0] HAU_ID = 32'h4841_5501;

  logic             request;
  logic             write;
  logic [13:0]      word;
  logic [31:0]      write_data;
  logic             access;
  logic             armed;
  logic             serve;
  logic [31:0]      read_value;
  logic [31:0]      read_q;
  logic [3:0]       link_up_edge;
  logic [3:0][7:0]  request_credits_edge;
  logic [3:0]       link_up_q;
  logic [3:0][7:0]  request_credits_q;

  logic [31:0]      scratch;
  logic [31:0]      lines_done;
  logic [31:0]      retries;
  logic [31:0]      faults;
  logic [31:0]      resumes;
  logic [3:0][15:0] crc_errors;
  logic [3:0][15:0] replays;
  logic [2:0]       retry_count;
  logic [1:0]       fault_count;
  logic             line_event;
  logic [3:0]       retry_event;
  logic [1:0]       fault_event;
  logic             resume_event;
  logic [3:0]       crc_event;
  logic [3:0]       replay_event;
  logic             read_clock;
  logic             scratch_clock;
  logic             lines_clock;
  logic             retries_clock;
  logic             faults_clock;
  logic             resumes_clock;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  // The request is registered at the pins, the read value a cycle later,
  // and the access is served from that flop, so the acknowledge rises three
  // cycles after the request and one or two after the request falls.
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write      <= reg_write;
    word       <= reg_address[15:2];
    write_data <= reg_wdata;
  end

  assign access = request & ~reg_ack;
  assign serve  = access & armed;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
    end else begin
      armed <= access & ~armed;
    end
  end

  hau_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reset | ~request | serve),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (reset || !request) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= 1'b1;
      reg_rdata <= write ? 32'd0 : read_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  // Partition status is registered twice on its way across the die
  always_ff @(posedge clk) begin
    link_up_edge         <= link_up;
    request_credits_edge <= request_credits;
    link_up_q            <= link_up_edge;
    request_credits_q    <= request_credits_edge;
    read_q               <= read_value;
  end

  always_comb begin
    read_value = '0;
    case (word)
      14'h0000: read_value = HAU_ID;
      14'h0001: read_value = {7'd0, free_slots, 12'd0, link_up_q};
      14'h0002: read_value = parked;
      14'h0003: read_value = scratch;
      14'h0004: read_value = lines_done;
      14'h0005: read_value = retries;
      14'h0006: read_value = faults;
      14'h0007: read_value = resumes;
      14'h0008: read_value = {replays[0], crc_errors[0]};
      14'h0009: read_value = {replays[1], crc_errors[1]};
      14'h000A: read_value = {replays[2], crc_errors[2]};
      14'h000B: read_value = {replays[3], crc_errors[3]};
      14'h000C: read_value = {16'd0, retry_credits[0], request_credits_q[0]};
      14'h000D: read_value = {16'd0, retry_credits[1], request_credits_q[1]};
      14'h000E: read_value = {16'd0, retry_credits[2], request_credits_q[2]};
      14'h000F: read_value = {16'd0, retry_credits[3], request_credits_q[3]};
      default:  read_value = '0;
    endcase
  end

  hau_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (reset | (serve & write & (word == 14'h0003))),
    .test_enable (scan_en),
    .gated_clk   (scratch_clock)
  );

  always_ff @(posedge scratch_clock) begin
    if (reset) begin
      scratch <= '0;
    end else begin
      scratch <= write_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // Events are registered first, since some come straight from the slot
  // table's lookups.
  always_ff @(posedge clk) begin
    if (reset) begin
      line_event   <= 1'b0;
      retry_event  <= '0;
      fault_event  <= '0;
      resume_event <= 1'b0;
      crc_event    <= '0;
      replay_event <= '0;
    end else begin
      line_event   <= line_done;
      retry_event  <= retry_accepted;
      fault_event  <= fault_accepted;
      resume_event <= resume_counted;
      crc_event    <= crc_error;
      replay_event <= replay;
    end
  end

  assign retry_count = 3'(retry_event[0]) + 3'(retry_event[1])
                     + 3'(retry_event[2]) + 3'(retry_event[3]);

  // Both commit channels can take a page fault in one cycle
  assign fault_count = 2'(fault_event[0]) + 2'(fault_event[1]);

  // One gate per counter, open on its event and in reset
  hau_clock_gate u_lines_gate (
    .clk         (clk),
    .enable      (reset | line_event),
    .test_enable (scan_en),
    .gated_clk   (lines_clock)
  );

  hau_clock_gate u_retries_gate (
    .clk         (clk),
    .enable      (reset | (|retry_event)),
    .test_enable (scan_en),
    .gated_clk   (retries_clock)
  );

  hau_clock_gate u_faults_gate (
    .clk         (clk),
    .enable      (reset | (|fault_event)),
    .test_enable (scan_en),
    .gated_clk   (faults_clock)
  );

  hau_clock_gate u_resumes_gate (
    .clk         (clk),
    .enable      (reset | resume_event),
    .test_enable (scan_en),
    .gated_clk   (resumes_clock)
  );

  always_ff @(posedge lines_clock) begin
    if (reset) begin
      lines_done <= '0;
    end else begin
      lines_done <= lines_done + 32'd1;
    end
  end

  always_ff @(posedge retries_clock) begin
    if (reset) begin
      retries <= '0;
    end else begin
      retries <= retries + 32'(retry_count);
    end
  end

  always_ff @(posedge faults_clock) begin
    if (reset) begin
      faults <= '0;
    end else begin
      faults <= faults + 32'(fault_count);
    end
  end

  always_ff @(posedge resumes_clock) begin
    if (reset) begin
      resumes <= '0;
    end else begin
      resumes <= resumes + 32'd1;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic        crc_clock;
    logic        replay_clock;
    logic [15:0] crc_count;
    logic [15:0] replay_count;

    hau_clock_gate u_crc_gate (
      .clk         (clk),
      .enable      (reset | crc_event[p]),
      .test_enable (scan_en),
      .gated_clk   (crc_clock)
    );

    hau_clock_gate u_replay_gate (
      .clk         (clk),
      .enable      (reset | replay_event[p]),
      .test_enable (scan_en),
      .gated_clk   (replay_clock)
    );

    always_ff @(posedge crc_clock) begin
      if (reset) begin
        crc_count <= '0;
      end else begin
        crc_count <= crc_count + 16'd1;
      end
    end

    always_ff @(posedge replay_clock) begin
      if (reset) begin
        replay_count <= '0;
      end else begin
        replay_count <= replay_count + 16'd1;
      end
    end

    assign crc_errors[p] = crc_count;
    assign replays[p]    = replay_count;
  end

endmodule
