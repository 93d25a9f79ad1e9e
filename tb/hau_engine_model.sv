// ----------------------------------------------------------------------------
// hau_engine_model.sv  Engine side: commands, resumes, pulls, read return
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module hau_engine_model
  import hau_tb_pkg::*;
  import hau_ref_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic         eng_cmd_valid,
  input  logic         eng_cmd_ready,
  output logic         eng_cmd_write,
  output logic [4:0]   eng_cmd_context,
  output logic [7:0]   eng_cmd_id,
  output logic [40:0]  eng_cmd_address,
  output logic [1:0]   eng_cmd_lines,
  output logic         eng_rsm_valid,
  input  logic         eng_rsm_ready,
  output logic [4:0]   eng_rsm_context,
  input  logic         eng_wdp_req_valid,
  output logic         eng_wdp_req_ready,
  input  logic [7:0]   eng_wdp_req_slot,
  input  logic [4:0]   eng_wdp_req_context,
  input  logic [7:0]   eng_wdp_req_id,
  input  logic [1:0]   eng_wdp_req_fragment,
  output logic         eng_wdp_data_valid,
  output logic [255:0] eng_wdp_data,
  input  logic         eng_rdr_valid,
  output logic         eng_rdr_ready,
  input  logic [1:0]   eng_rdr_kind,
  input  logic [4:0]   eng_rdr_context,
  input  logic [7:0]   eng_rdr_id,
  input  logic [1:0]   eng_rdr_fragment,
  input  logic         eng_rdr_last,
  input  logic [255:0] eng_rdr_data
);

  typedef struct {
    longint cycle;
    int     context_number;
  } scheduled_resume_t;

  longint            cycle          = 0;
  bit                started        = 0;
  realtime           presented      = 0.0;
  bit                cmd_ready_was  = 0;
  bit                rsm_ready_was  = 0;
  int                pulls_open [$];
  int                pull_beats_seen = 0;
  int                reset_low      = 0;
  int                reset_high     = 0;
  bit                flushed        = 0;
  bit                presenting     = 0;
  bit                resume_busy    = 0;
  int                return_beat    = 0;
  logic [255:0]      pull_beats[$];
  scheduled_resume_t scheduled[$];

  // Output channels held from the previous cycle
  logic              held_pull_valid;
  logic [22:0]       held_pull_fields;
  logic              held_return_valid;
  logic [273:0]      held_return_fields;

  initial begin
    command_t     command;
    logic [255:0] beat;
    bit           beat_valid;
    logic [56:0]  next_command;
    logic [4:0]   next_resume;

    eng_cmd_valid      = 1'b0;
    eng_cmd_write      = 1'b0;
    eng_cmd_context    = '0;
    eng_cmd_id         = '0;
    eng_cmd_address    = '0;
    eng_cmd_lines      = '0;
    eng_rsm_valid      = 1'b0;
    eng_rsm_context    = '0;
    eng_wdp_req_ready  = 1'b0;
    eng_wdp_data_valid = 1'b0;
    eng_wdp_data       = '0;
    eng_rdr_ready      = 1'b0;
    next_command       = '0;
    next_resume        = '0;
    held_pull_valid    = 1'b0;
    held_return_valid  = 1'b0;
    held_pull_fields   = '0;
    held_return_fields = '0;

    forever begin
      @(posedge clk_core);
      cycle++;
      if (checks_paused)
        continue;

      // ---------------------------------------------------------------------
      // Reset of the core domain
      // ---------------------------------------------------------------------

      if (!rst_core_n) begin
        reset_low++;
        reset_high = 0;
        pull_beats.delete();
      end
      else begin
        reset_high++;
        reset_low = 0;
      end

      // outputs are judged once the first reset has acted
      if (reset_low > 9)
        started = 1;
      if (!started)
        continue;

      if (reset_high > 9 && !eng_rsm_ready)
        tb_error("eng_rsm_ready is low more than eight cycles after the core reset");
      if (reset_low > 9 && eng_rsm_ready)
        tb_error("eng_rsm_ready is high more than eight cycles into the core reset");

      // a ready output stays high until its transfer or a core reset
      if (reset_low == 0 && reset_high > 1) begin
        if (cmd_ready_was && !eng_cmd_ready)
          tb_error("eng_cmd_ready fell without a transfer");
        if (rsm_ready_was && !eng_rsm_ready)
          tb_error("eng_rsm_ready fell without a core reset");
      end
      cmd_ready_was = eng_cmd_ready && !eng_cmd_valid;
      rsm_ready_was = eng_rsm_ready && !eng_rsm_valid;

      // a transfer is presented from the edge before it is first seen
      if (eng_rdr_valid && !held_return_valid)
        presented = $realtime - core_period_ns;
      if (!eng_rsm_ready) begin
        if (eng_cmd_ready || eng_wdp_req_valid || eng_rdr_valid)
          tb_error($sformatf("engine port offers a transfer in reset (cmd_ready %0d wdp_req_valid %0d rdr_valid %0d)",
                             eng_cmd_ready, eng_wdp_req_valid, eng_rdr_valid));
        if (!flushed) begin
          scoreboard.core_reset();
          pull_beats.delete();
          pulls_open.delete();
          pull_beats_seen = 0;
          scheduled.delete();
          resume_queue.delete();
          resume_busy       = 0;
          eng_rsm_valid     = 1'b0;
          foreach (notice_time[c]) begin
            notice_time[c] = 0.0;
            resume_time[c] = 0.0;
          end
          return_beat       = 0;
          held_pull_valid   = 1'b0;
          held_return_valid = 1'b0;
          flushed           = 1;
        end
      end
      else
        flushed = 0;

      // ---------------------------------------------------------------------
      // Valid held until the transfer, fields unchanged
      // ---------------------------------------------------------------------

      if (eng_rsm_ready) begin
        if (held_pull_valid && (!eng_wdp_req_valid
            || held_pull_fields != {eng_wdp_req_slot, eng_wdp_req_context, eng_wdp_req_id, eng_wdp_req_fragment}))
          tb_error("eng_wdp_req changed before its transfer");
        if (held_return_valid && (!eng_rdr_valid
            || held_return_fields != {eng_rdr_kind, eng_rdr_context, eng_rdr_id, eng_rdr_fragment, eng_rdr_last, eng_rdr_data}))
          tb_error("eng_rdr changed before its transfer");
      end
      pull_offered       = eng_wdp_req_valid && eng_rsm_ready;
      held_pull_valid    = eng_wdp_req_valid && !eng_wdp_req_ready && eng_rsm_ready;
      held_pull_fields   = {eng_wdp_req_slot, eng_wdp_req_context, eng_wdp_req_id, eng_wdp_req_fragment};
      held_return_valid  = eng_rdr_valid && !eng_rdr_ready && eng_rsm_ready;
      held_return_fields = {eng_rdr_kind, eng_rdr_context, eng_rdr_id, eng_rdr_fragment, eng_rdr_last, eng_rdr_data};

      // ---------------------------------------------------------------------
      // Transfers at this edge
      // ---------------------------------------------------------------------

      if (eng_cmd_valid && eng_cmd_ready) begin
        scoreboard.add_command(eng_cmd_write, int'(eng_cmd_context), int'(eng_cmd_id), eng_cmd_address,
                               int'(eng_cmd_lines) + 1);
        commands_accepted++;
        presenting = 0;
        trace($sformatf("engine: command accepted, context %0d id %0d", eng_cmd_context, eng_cmd_id));
      end

      if (eng_rsm_valid && eng_rsm_ready) begin
        resumes_sent++;
        resume_time[eng_rsm_context] = $realtime;
        resume_busy = 0;
        trace($sformatf("engine: resume of context %0d accepted", eng_rsm_context));
      end

      if (eng_wdp_req_valid && eng_wdp_req_ready) begin
        hau_line      line;
        pull_record_t record;
        line_data_t   data;
        line = scoreboard.engine_pull(int'(eng_wdp_req_slot), int'(eng_wdp_req_context), int'(eng_wdp_req_id),
                                      int'(eng_wdp_req_fragment));
        data = line == null ? '0 : write_pattern(line.serial);
        for (int j = 0; j < 4; j++)
          pull_beats.push_back(data[256*j +: 256]);

        // at most two pulls outstanding for each port, eight in all
        pulls_open.push_back(line == null ? 0 : port_of(line.address));
        begin
          int same_port;
          same_port = 0;
          foreach (pulls_open[i])
            same_port += pulls_open[i] == pulls_open[pulls_open.size() - 1];
          if (pulls_open.size() > 8 || same_port > 2)
            tb_error($sformatf("%0d pulls outstanding, %0d of them for port %0d", pulls_open.size(), same_port,
                               pulls_open[pulls_open.size() - 1]));
        end
        record.time_ns  = $realtime;
        record.slot     = int'(eng_wdp_req_slot);
        record.context_number  = int'(eng_wdp_req_context);
        record.id       = int'(eng_wdp_req_id);
        record.fragment = int'(eng_wdp_req_fragment);
        pull_log.push_back(record);
        pulls_accepted++;
        trace($sformatf("engine: pull slot %0d context %0d id %0d fragment %0d", eng_wdp_req_slot, eng_wdp_req_context,
                        eng_wdp_req_id, eng_wdp_req_fragment));
      end

      if (eng_rdr_valid && eng_rdr_ready) begin
        if (eng_rdr_kind == 2'(KIND_DATA)) begin
          if (return_beat == 0 && sample_returns)
            return_line_times.push_back($realtime);
          return_beat = (return_beat + 1) % 4;
        end
        scoreboard.engine_transfer(int'(eng_rdr_kind), int'(eng_rdr_context), int'(eng_rdr_id),
                                   int'(eng_rdr_fragment), eng_rdr_last, eng_rdr_data, presented);
        trace($sformatf("engine: return kind %0d context %0d id %0d fragment %0d", eng_rdr_kind, eng_rdr_context,
                        eng_rdr_id, eng_rdr_fragment));
        if (eng_rdr_kind == 2'(KIND_FAULT)) begin
          fault_notices++;
          notice_time[eng_rdr_context] = $realtime;
          if (auto_resume)
            scheduled.push_back('{cycle + $urandom_range(resume_delay_max, resume_delay_min), int'(eng_rdr_context)});
        end
      end

      // ---------------------------------------------------------------------
      // Next cycle's inputs
      // ---------------------------------------------------------------------

      if (!presenting && command_queue.size() > 0) begin
        int id;
        command = command_queue[0];
        id = scoreboard.allocate_id(command.context_number);
        if (id >= 0) begin
          void'(command_queue.pop_front());
          presenting   = 1;
          next_command = {command.write, 5'(command.context_number), 8'(id), command.address, 2'(command.lines - 1)};
        end
      end
      engine_presenting = presenting || command_queue.size() > 0;

      for (int i = 0; i < scheduled.size(); i++)
        if (scheduled[i].cycle <= cycle) begin
          resume_queue.push_back(scheduled[i].context_number);
          scheduled.delete(i);
          i--;
        end
      if (!resume_busy && resume_queue.size() > 0) begin
        next_resume = 5'(resume_queue.pop_front());
        resume_busy = 1;
      end

      beat       = '0;
      beat_valid = 0;
      if (pull_beats.size() > 0 && !chance(wdp_gap_percent)) begin
        beat       = pull_beats.pop_front();
        beat_valid = 1;
        pull_beats_seen++;
        if (pull_beats_seen == 4) begin
          pull_beats_seen = 0;
          void'(pulls_open.pop_front());
        end
      end

      #(core_period_ns * 0.25);
      {eng_cmd_write, eng_cmd_context, eng_cmd_id, eng_cmd_address, eng_cmd_lines} = next_command;
      eng_rsm_context    = next_resume;
      eng_cmd_valid      = presenting;
      eng_rsm_valid      = resume_busy;
      eng_wdp_req_ready  = !wdp_stop && chance(wdp_ready_percent);
      eng_wdp_data_valid = beat_valid;
      eng_wdp_data       = beat;
      eng_rdr_ready      = !rdr_stop && chance(rdr_ready_percent);
    end
  end

endmodule
