// ----------------------------------------------------------------------------
// hau_ref_model.sv  Reference model and scoreboard of lines and memory
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package hau_ref_pkg;

  import hau_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // One line of a command
  // ---------------------------------------------------------------------------

  class hau_line;
    int            serial;
    bit            write;
    int            context_number;
    int            id;
    int            fragment;
    bit            last;
    line_address_t address;
    realtime       accept_time;
    int            generation;
    int            slot;
    int            faults_pending;
    int            faults_acked;
    int            faults_noticed;
    realtime       fault_ack_time;
    int            bad_answers;
    int            sends;
    bit            at_host;
    bit            done_answered;
    bit            performed;
    bit            delivered;
    realtime       header_time;
    realtime       trailer_time;
    realtime       return_time;

    function new();
      slot         = -1;
      header_time  = -1.0;
      trailer_time = -1.0;
      return_time  = -1.0;
    endfunction

    function string name();
      return $sformatf("line %0d (context %0d id %0d fragment %0d %s address %h slot %0d)",
                       serial, context_number, id, fragment, write ? "write" : "read", address, slot);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Host's request and response records
  // ---------------------------------------------------------------------------

  class hau_host_request;
    realtime due;
    int      slot;
    hau_line line;
  endclass

  class hau_response;
    int      seq;
    int      slot;
    int      answer;
    hau_line line;
    packet_t beats;
    bit      sent;
    bit      clean;
    realtime last_sent;
    int      credits_carried;
    int      retry_carried;
  endclass

  typedef struct {
    realtime time_ns;
    int      serial;
  } version_t;

  typedef version_t history_t[$];
  typedef hau_line  line_queue_t[$];

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------

  class hau_ref_model;
    line_queue_t context_lines [CONTEXTS];
    hau_line     write_lines [int];
    hau_line     known_writes [int];
    hau_line     slot_lines [int];
    history_t    history [line_address_t];
    int          next_id [CONTEXTS];
    int          generation;
    int          next_serial;
    int          issued_total;
    int          delivered_total;
    int          delivered_since_reset;
    int          writes_performed;
    int          reads_checked;
    hau_line     beat_line;
    int          beat_index;
    line_data_t  beat_data;
    hau_line     last_delivered;
    int          first_sent [CONTEXTS][PORTS];

    function new();
      generation            = 0;
      next_serial           = 1;
      issued_total          = 0;
      delivered_total       = 0;
      delivered_since_reset = 0;
      writes_performed      = 0;
      reads_checked         = 0;
      beat_line             = null;
      beat_index            = 0;
      last_delivered        = null;
      foreach (next_id[c])
        next_id[c] = 0;
      foreach (first_sent[c, p])
        first_sent[c][p] = 0;
    endfunction

    // Engine side: commands and identifiers

    function int id_busy(int context_number, int id);
      foreach (context_lines[context_number][i])
        if (context_lines[context_number][i].id == id)
          return 1;
      return 0;
    endfunction

    function int allocate_id(int context_number);
      for (int tries = 0; tries < 256; tries++) begin
        int id;
        id = next_id[context_number];
        next_id[context_number] = (next_id[context_number] + 1) % 256;
        if (!id_busy(context_number, id))
          return id;
      end
      return -1;
    endfunction

    function void add_command(bit write, int context_number, int id, line_address_t address, int lines);
      for (int i = 0; i < lines; i++) begin
        hau_line line;
        line             = new();
        line.serial      = next_serial++;
        line.write       = write;
        line.context_number     = context_number;
        line.id          = id;
        line.fragment    = i;
        line.last        = (i == lines - 1);
        line.address     = address + 41'(i);
        line.accept_time = $realtime;
        line.generation  = generation;
        context_lines[context_number].push_back(line);
        if (write) begin
          write_lines[line.serial]  = line;
          known_writes[line.serial] = line;
        end
        issued_total++;
      end
    endfunction

    function int outstanding();
      int count;
      count = 0;
      foreach (context_lines[c])
        count += context_lines[c].size();
      return count;
    endfunction

    function hau_line find_line(int context_number, int id, int fragment);
      foreach (context_lines[context_number][i]) begin
        hau_line line;
        line = context_lines[context_number][i];
        if (line.id == id && line.fragment == fragment)
          return line;
      end
      return null;
    endfunction

    // Host memory

    function line_data_t memory_data(line_address_t address);
      if (history.exists(address) && history[address].size() > 0)
        return write_pattern(history[address][history[address].size() - 1].serial);
      return initial_pattern(address);
    endfunction

    function void perform_write(hau_line line);
      version_t version;
      if (line.performed)
        tb_error($sformatf("host performs %s twice", line.name()));
      line.performed   = 1;
      version.time_ns  = $realtime;
      version.serial   = line.serial;
      history[line.address].push_back(version);
      writes_performed++;
    endfunction

    // Any value the address held from the command's acceptance to now is
    // accepted, as the host may perform outstanding lines to one address in
    // either order.
    function int read_matches(hau_line line, line_data_t data);
      history_t versions;
      int       base;
      if (!history.exists(line.address))
        return data == initial_pattern(line.address);
      versions = history[line.address];
      base     = -1;
      foreach (versions[i])
        if (versions[i].time_ns <= line.accept_time)
          base = versions[i].serial;
      if (base < 0 && data == initial_pattern(line.address))
        return 1;
      if (base >= 0 && data == write_pattern(base))
        return 1;
      foreach (versions[i])
        if (versions[i].time_ns >= line.accept_time && data == write_pattern(versions[i].serial))
          return 1;
      return 0;
    endfunction

    // Host side: a request accepted in sequence with a good CRC

    function hau_line host_request(int port, int slot, bit write, int context_number, line_address_t address,
                                   const ref packet_t beats);
      hau_line    line;
      line_data_t data;
      line = null;
      if (write)
        for (int i = 0; i < 16; i++)
          data[64*i +: 64] = beats[1 + i];
      if (slot_lines.exists(slot)) begin
        line = slot_lines[slot];
      end
      else if (write) begin
        int serial;
        serial = serial_of(data);
        if (serial > 0 && write_lines.exists(serial) && write_lines[serial].slot < 0)
          line = write_lines[serial];
      end
      else begin
        foreach (context_lines[context_number][i]) begin
          hau_line candidate;
          candidate = context_lines[context_number][i];
          if (line == null && !candidate.write && candidate.address == address && candidate.slot < 0)
            line = candidate;
        end
      end
      if (line == null) begin
        string known;
        known = "";
        if (write) begin
          int serial;
          serial = serial_of(data);
          known = $sformatf(", data of serial %0d", serial);
          if (write_lines.exists(serial))
            known = {known, ", which is ", write_lines[serial].name()};
        end
        tb_error($sformatf("port %0d: %s request for slot %0d (context %0d address %h) matches no outstanding line%s",
                           port, write ? "write" : "read", slot, context_number, address, known));
        return null;
      end
      if (line.write != write || line.context_number != context_number || line.address != address) begin
        tb_error($sformatf("port %0d: request (slot %0d %s context %0d address %h) does not match %s",
                           port, slot, write ? "write" : "read", context_number, address, line.name()));
        return null;
      end
      if (line.generation != generation) begin
        tb_error($sformatf("port %0d: request for %s from before the core reset", port, line.name()));
        return null;
      end
      if (line.delivered)
        tb_error($sformatf("port %0d: request for %s, which was already delivered", port, line.name()));
      if (line.at_host)
        tb_error($sformatf("port %0d: request for %s while the host still holds its earlier request", port, line.name()));
      if (port_of(address) != port)
        tb_error($sformatf("port %0d: %s belongs to port %0d", port, line.name(), port_of(address)));
      if (write && data != write_pattern(line.serial))
        tb_error($sformatf("port %0d: write data of %s differs from the engine's (serial %0d seen)",
                           port, line.name(), serial_of(data)));
      if (line.slot < 0) begin
        line.slot = slot;
        slot_lines[slot] = line;
      end

      // first sends keep context order on each port
      if (line.sends == 0) begin
        if (line.serial < first_sent[line.context_number][port])
          tb_error($sformatf("port %0d: %s first sent after a later line of its context", port, line.name()));
        else
          first_sent[line.context_number][port] = line.serial;
        if (notice_time[line.context_number] > resume_time[line.context_number]
            && line.accept_time > notice_time[line.context_number])
          tb_error($sformatf("port %0d: %s of a parked context sent before the context was resumed", port, line.name()));
      end
      line.at_host = 1;
      line.sends++;
      return line;
    endfunction

    // Every write packet with a good CRC carries one line's true contents
    // under that line's own header, also a replayed one that the host drops
    // for its sequence number and one that arrives around a core reset.
    function void check_write_contents(int port, const ref packet_t beats);
      line_data_t data;
      int         serial;
      hau_line    line;
      for (int i = 0; i < 16; i++)
        data[64*i +: 64] = beats[1 + i];
      serial = serial_of(data);
      if (serial <= 0 || !known_writes.exists(serial)) begin
        tb_error($sformatf("port %0d: write with a good CRC carries data of no issued line (serial %0d)", port, serial));
        return;
      end
      line = known_writes[serial];
      if (line.address != beats[0][40:0] || line.context_number != int'(beats[0][45:41])
          || data != write_pattern(serial)
          || (line.generation == generation && line.slot >= 0 && line.slot != int'(beats[0][53:46])))
        tb_error($sformatf("port %0d: write with a good CRC (slot %0d address %h) does not carry the contents of %s",
                           port, beats[0][53:46], beats[0][40:0], line.name()));
    endfunction

    function void host_answer(hau_line line, int answer);
      line.at_host = 0;
      if (answer == ANSWER_FAULT)
        line.faults_pending++;
      if (answer == ANSWER_DONE) begin
        line.done_answered = 1;
        if (line.write)
          perform_write(line);
      end
    endfunction

    // Engine side: pulls and the read return

    function hau_line engine_pull(int slot, int context_number, int id, int fragment);
      hau_line line;
      line = find_line(context_number, id, fragment);
      if (line == null || !line.write) begin
        tb_error($sformatf("pull for slot %0d context %0d id %0d fragment %0d names no outstanding write",
                           slot, context_number, id, fragment));
        return null;
      end
      if (line.slot < 0) begin
        if (slot_lines.exists(slot))
          tb_error($sformatf("pull names slot %0d, still held by %s", slot, slot_lines[slot].name()));
        line.slot = slot;
        slot_lines[slot] = line;
      end
      else if (line.slot != slot)
        tb_error($sformatf("pull for %s names slot %0d", line.name(), slot));
      return line;
    endfunction

    function void deliver(hau_line line);
      void'(context_lines[line.context_number].pop_front());
      line.delivered = 1;
      if (line.slot >= 0 && slot_lines.exists(line.slot) && slot_lines[line.slot] == line)
        slot_lines.delete(line.slot);
      if (line.write)
        write_lines.delete(line.serial);
      delivered_total++;
      delivered_since_reset++;
      last_delivered = line;
    endfunction

    function hau_line head_of(int context_number, int kind, int id, int fragment);
      hau_line head;
      if (context_lines[context_number].size() == 0) begin
        tb_error($sformatf("return kind %0d for context %0d id %0d fragment %0d with no line outstanding",
                           kind, context_number, id, fragment));
        return null;
      end
      head = context_lines[context_number][0];
      if (head.id != id || head.fragment != fragment || head.write != (kind == KIND_WRITE)) begin
        tb_error($sformatf("return kind %0d id %0d fragment %0d on context %0d, expected %s next",
                           kind, id, fragment, context_number, head.name()));
        return null;
      end
      return head;
    endfunction

    // A page fault acknowledged by the block was accepted before the ack left
    // it, so every transfer of the context presented after that follows the
    // fault notice.
    function void check_notice_first(int context_number, realtime presented);
      foreach (context_lines[context_number][i]) begin
        hau_line line;
        line = context_lines[context_number][i];
        if (line.faults_acked > line.faults_noticed && presented > line.fault_ack_time)
          tb_error($sformatf("transfer of context %0d presented at %.3f ns, ahead of the fault notice of %s",
                             context_number, presented, line.name()));
      end
    endfunction

    function void engine_transfer(int kind, int context_number, int id, int fragment, bit last, logic [255:0] data,
                                  realtime presented);
      hau_line line;
      if (beat_line != null) begin
        if (kind != KIND_DATA || context_number != beat_line.context_number || id != beat_line.id || fragment != beat_line.fragment) begin
          tb_error($sformatf("beat %0d of %s interleaved with kind %0d context %0d id %0d fragment %0d",
                             beat_index, beat_line.name(), kind, context_number, id, fragment));
          beat_line = null;
          return;
        end
        if (last != (beat_index == 3 && beat_line.last))
          tb_error($sformatf("eng_rdr_last %0d on beat %0d of %s", last, beat_index, beat_line.name()));
        beat_data[256*beat_index +: 256] = data;
        beat_index++;
        if (beat_index == 4) begin
          if (!read_matches(beat_line, beat_data))
            tb_error($sformatf("read data of %s matches no value of its address (serial %0d seen)",
                               beat_line.name(), serial_of(beat_data)));
          reads_checked++;
          beat_line = null;
        end
        return;
      end
      case (kind)
        KIND_DATA: begin
          check_notice_first(context_number, presented);
          line = head_of(context_number, kind, id, fragment);
          if (line == null)
            return;
          if (!line.done_answered)
            tb_error($sformatf("data returned for %s, which the host never answered done", line.name()));
          if (last)
            tb_error($sformatf("eng_rdr_last on beat 0 of %s", line.name()));
          line.return_time = $realtime;
          beat_line  = line;
          beat_index = 1;
          beat_data  = '0;
          beat_data[255:0] = data;
          deliver(line);
        end
        KIND_WRITE: begin
          check_notice_first(context_number, presented);
          line = head_of(context_number, kind, id, fragment);
          if (line == null)
            return;
          if (!line.performed)
            tb_error($sformatf("write done for %s, which the host never performed", line.name()));
          if (data != '0)
            tb_error($sformatf("write done for %s carries nonzero data", line.name()));
          if (last != line.last)
            tb_error($sformatf("eng_rdr_last %0d on the write done of %s", last, line.name()));
          line.return_time = $realtime;
          deliver(line);
        end
        KIND_FAULT: begin
          line = find_line(context_number, id, fragment);
          if (line == null) begin
            tb_error($sformatf("fault notice for context %0d id %0d fragment %0d names no outstanding line",
                               context_number, id, fragment));
            return;
          end
          if (line.faults_pending == 0)
            tb_error($sformatf("fault notice for %s, which the host did not answer page fault", line.name()));
          else
            line.faults_pending--;
          line.faults_noticed++;
          if (data[40:0] != line.address || data[255:41] != '0)
            tb_error($sformatf("fault notice for %s carries address %h", line.name(), data[40:0]));
          if (last)
            tb_error($sformatf("eng_rdr_last on the fault notice of %s", line.name()));
        end
        default:
          tb_error($sformatf("return of unknown kind %0d", kind));
      endcase
    endfunction

    // Core reset: every line in flight is lost

    function void core_reset();
      generation++;
      foreach (context_lines[c])
        context_lines[c].delete();
      slot_lines.delete();
      foreach (first_sent[c, p])
        first_sent[c][p] = 0;
      beat_line             = null;
      delivered_since_reset = 0;
    endfunction

    function void report_outstanding(int most);
      int shown;
      shown = 0;
      foreach (context_lines[c])
        foreach (context_lines[c][i])
          if (shown < most) begin
            hau_line line;
            line = context_lines[c][i];
            note($sformatf("  outstanding %s: sends %0d at host %0d done %0d faults %0d",
                           line.name(), line.sends, line.at_host, line.done_answered, line.faults_pending));
            shown++;
          end
    endfunction
  endclass

  hau_ref_model scoreboard;

endpackage
