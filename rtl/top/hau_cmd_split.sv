// ----------------------------------------------------------------------------
// hau_cmd_split.sv  Command register, line split and resume input
// ----------------------------------------------------------------------------

module hau_cmd_split (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Engine command channel
  input  logic        eng_cmd_valid,
  output logic        eng_cmd_ready,
  input  logic        eng_cmd_write,
  input  logic [4:0]  eng_cmd_context,
  input  logic [7:0]  eng_cmd_id,
  input  logic [40:0] eng_cmd_address,
  input  logic [1:0]  eng_cmd_lines,

  // Engine resume channel
  input  logic        eng_rsm_valid,
  output logic        eng_rsm_ready,
  input  logic [4:0]  eng_rsm_context,

  // Lines toward allocation
  input  logic [8:0]  free_slots,
  output logic        line_valid,
  input  logic        line_take,
  output logic [40:0] line_address,
  output logic [4:0]  line_context,
  output logic [7:0]  line_id,
  output logic [1:0]  line_fragment,
  output logic        line_last,
  output logic        line_write,
  output logic [1:0]  line_port,

  // Resumes toward the walker
  output logic        resume_valid,
  output logic [4:0]  resume_context
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic        full;
  logic        started;
  logic [1:0]  lines;
  logic        accept;
  logic        finish;
  logic        full_next;
  logic [40:0] next_address;
  logic        command_clock;
  logic        address_clock;

  function automatic logic [1:0] port_hash(input logic [7:0] address);
    port_hash = address[1:0] ^ address[3:2] ^ address[5:4] ^ address[7:6];
  endfunction

  // ---------------------------------------------------------------------------
  // Command register
  // ---------------------------------------------------------------------------

  assign accept       = eng_cmd_valid & eng_cmd_ready;
  assign finish       = line_take & line_last;
  assign full_next    = accept | (full & ~finish);
  assign next_address = line_address + 41'd1;

  // Ready comes from a register and rises in the cycle after the last line
  // of the held command takes its slot.
  always_ff @(posedge clk) begin
    if (reset) begin
      full          <= 1'b0;
      eng_cmd_ready <= 1'b0;
      started       <= 1'b0;
      line_fragment <= '0;
    end else begin
      full          <= full_next;
      eng_cmd_ready <= ~full_next;
      if (accept) begin
        started       <= 1'b0;
        line_fragment <= '0;
      end else if (line_take) begin
        started       <= 1'b1;
        line_fragment <= line_fragment + 2'd1;
      end
    end
  end

  // The empty register follows the command pins, so eng_cmd_valid selects
  // nothing. Ready is high only while the register is empty.
  hau_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (eng_cmd_ready),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  hau_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (eng_cmd_ready | line_take),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge command_clock) begin
    line_context <= eng_cmd_context;
    line_id      <= eng_cmd_id;
    line_write   <= eng_cmd_write;
    lines        <= eng_cmd_lines;
  end

  always_ff @(posedge address_clock) begin
    if (eng_cmd_ready) begin
      line_address <= eng_cmd_address;
      line_port    <= port_hash(eng_cmd_address[7:0]);
    end else begin
      line_address <= next_address;
      line_port    <= port_hash(next_address[7:0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Lines
  // ---------------------------------------------------------------------------

  // The first line waits until the free list holds a slot for every line of
  // the command. The count only falls by this command's own lines after that.
  assign line_last  = line_fragment == lines;
  assign line_valid = full & (started | (free_slots > {7'd0, lines}));

  // ---------------------------------------------------------------------------
  // Resume channel
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      eng_rsm_ready  <= 1'b0;
      resume_valid   <= 1'b0;
      resume_context <= '0;
    end else begin
      eng_rsm_ready  <= 1'b1;
      resume_valid   <= eng_rsm_valid & eng_rsm_ready;
      resume_context <= eng_rsm_context;
    end
  end

endmodule
