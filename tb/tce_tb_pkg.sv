package tce_tb_pkg;

  localparam int EVENT_ATOM = 1;
  localparam int EVENT_TARGET = 2;
  localparam int EVENT_WAYPOINT = 3;
  localparam int EVENT_CONTEXT = 4;
  localparam int EVENT_TIMESTAMP = 5;
  localparam int EVENT_OVERFLOW = 6;
  localparam int EVENT_RESTART = 7;

  localparam int HISTORY_WORDS = 2048;

  typedef struct packed {
    bit [3:0]  kind;
    bit [1:0]  source;
    bit [63:0] value;
    bit        full;
    bit        match_before;
    bit        cut;
    int        beat;
    longint    cycle;
    longint    time_ps;
    int        first_word;
    int        last_word;
    int        last_byte;
    int        packet;
    bit [3:0]  address_bytes;
    bit [3:0]  delta_bytes;
  } decoded_event;

  typedef struct packed {
    bit [63:0] data;
    bit [1:0]  source;
    bit        literal;
    bit [10:0] distance;
    bit [3:0]  pads;
    int        beat;
    longint    cycle;
  } restored_word;

  typedef struct packed {
    bit [127:0] data;
    longint     time_ps;
    bit         enabled;
    bit         timestamps;
    bit         address_full;
    bit         ignored;
    bit [7:0]   flush_idle;
    bit [47:0]  context_before;
    bit [47:0]  context_before_taken;
  } sent_record;

  typedef struct packed {
    longint assert_ps;
    longint release_ps;
    longint ready_ps;
    bit     core;
    bit     consumed;
  } reset_episode;

  typedef struct packed {
    longint   time_ps;
    bit [3:0] address;
    bit [31:0] value;
  } top_write;

  typedef struct packed {
    longint    time_ps;
    bit [47:0] value;
    bit [47:0] taken;
  } context_change;

  function automatic string event_name(int kind);
    case (kind)
      EVENT_ATOM: return "atom";
      EVENT_TARGET: return "target";
      EVENT_WAYPOINT: return "waypoint";
      EVENT_CONTEXT: return "context";
      EVENT_TIMESTAMP: return "timestamp";
      EVENT_OVERFLOW: return "overflow";
      EVENT_RESTART: return "restart";
      default: return $sformatf("kind %0d", kind);
    endcase
  endfunction

  function automatic int packet_length(bit [7:0] header);
    int count;
    count = int'(header[3:0]);
    case (header[7:4])
      4'h1: return 1 + (count + 8) / 8;
      4'h2, 4'h3: return count <= 8 ? 1 + count : 0;
      4'h4: return header == 8'h40 ? 7 : 0;
      4'h5: return (count >= 1 && count <= 8) ? 1 + count : 0;
      4'h6: return header == 8'h68 ? 9 : 0;
      4'h7: return header == 8'h70 ? 3 : 0;
      default: return 0;
    endcase
  endfunction

  // record classes
  function automatic int event_count(sent_record record);
    if (record.ignored) return 0;
    if (!record.enabled) return 0;
    case (record.data[3:0])
      4'd1: return int'(record.data[11:8]) + 1;
      4'd2, 4'd3, 4'd4: return 1;
      4'd5: return record.timestamps ? 1 : 0;
      default: return 0;
    endcase
  endfunction

  function automatic bit droppable(sent_record record);
    if (record.ignored) return 0;
    case (record.data[3:0])
      4'd1, 4'd2, 4'd3, 4'd4: return record.enabled;
      4'd5: return record.enabled & record.timestamps;
      4'd6: return record.data[8];
      default: return 0;
    endcase
  endfunction

  function automatic bit is_top_config(sent_record record);
    return !record.ignored && record.data[3:0] == 4'd6 && record.data[8];
  endfunction

  function automatic void expected_event(bit [127:0] data, int index, output int kind, output bit [63:0] value);
    kind = int'(data[3:0]);
    case (data[3:0])
      4'd1: value = {63'd0, data[16 + index]};
      4'd4: value = {16'd0, data[111:64]};
      default: value = data[127:64];
    endcase
  endfunction

  function automatic int fewest_bytes(bit [63:0] value);
    for (int count = 8; count > 1; count--) begin
      if (value >> (8 * (count - 1)) != 0) return count;
    end
    return 1;
  endfunction

  class beat_decoder;
    bit [63:0]    history[HISTORY_WORDS];
    int           history_count;
    int           history_next;
    bit [7:0]     pending[4][9];
    int           pending_count[4];
    int           pending_first_word[4];
    int           trailing_pads[4];
    bit [63:0]    previous_address[4];
    bit [63:0]    previous_time[4];
    bit           address_known[4];
    bit           time_known[4];
    bit           full_address_due[4];
    bit           full_time_due[4];
    bit           out_of_step[4];
    bit           match_in_beat[4];
    int           packet_count;
    int           packet_end_byte;
    decoded_event events[$];
    restored_word words[$];
    int           beat_words[$];
    bit           beat_literal[$];
    longint       beat_cycle[$];
    int           match_tokens;
    int           longest_match;
    string        faults[$];
    string        notes[$];
    longint       now_cycle;
    longint       now_ps;

    function new();
      history_count = 0;
      history_next = 0;
      match_tokens = 0;
      longest_match = 0;
      packet_count = 0;
      for (int source = 0; source < 4; source++) begin
        restart_source(source);
        match_in_beat[source] = 0;
      end
    endfunction

    function void restart_source(int source);
      pending_count[source] = 0;
      trailing_pads[source] = 0;
      previous_address[source] = '0;
      previous_time[source] = '0;
      address_known[source] = 0;
      time_known[source] = 0;
      full_address_due[source] = 1;
      full_time_due[source] = 1;
      out_of_step[source] = 0;
    endfunction

    function void fault(string text);
      faults.push_back($sformatf("beat %0d (core cycle %0d): %s", beat_words.size(), now_cycle, text));
    endfunction

    function void note(int source, string text);
      notes.push_back($sformatf("source %0d, beat %0d (core cycle %0d): %s", source, beat_words.size(), now_cycle, text));
    endfunction

    function void beat(bit [127:0] data, longint cycle, longint time_ps);
      int words_before;
      bit [1:0] second;
      now_cycle = cycle;
      now_ps = time_ps;
      words_before = words.size();
      for (int source = 0; source < 4; source++) match_in_beat[source] = 0;
      if (data[63:30] != '0) fault($sformatf("bits [63:30] are not zero in %032h", data));
      second = data[23:22];
      if (!data[0] && second == 2'd0) fault("beat with no token");

      if (data[0]) begin
        int distance;
        int length;
        distance = int'(data[13:3]);
        length = int'(data[21:14]);
        match_tokens++;
        if (length > longest_match) longest_match = length;
        if (distance == 0 || length == 0 || distance > history_count) begin
          fault($sformatf("match of distance %0d and length %0d with %0d words of history", distance, length, history_count));
        end else begin
          for (int index = 0; index < length; index++) begin
            append(int'(data[2:1]), history[(history_next + HISTORY_WORDS - distance) % HISTORY_WORDS], 0, 11'(distance));
          end
        end
        match_in_beat[data[2:1]] = 1;
      end

      case (second)
        2'd1: append(int'(data[25:24]), data[127:64], 1);
        2'd2: begin
          if (data[29:26] == 4'd0) fault("restart with an empty mask");
          if (data[29:26] == 4'hf) history_count = 0;
          for (int source = 0; source < 4; source++) begin
            if (data[26 + source]) begin
              decoded_event restart;
              restart = '0;
              restart.kind = 4'(EVENT_RESTART);
              restart.source = 2'(source);
              restart.match_before = match_in_beat[source];
              restart.cut = pending_count[source] != 0;
              restart.beat = beat_words.size();
              restart.cycle = now_cycle;
              restart.time_ps = now_ps;
              restart.first_word = words.size();
              restart.last_word = words.size();
              events.push_back(restart);
              restart_source(source);
            end
          end
        end
        2'd3: fault("reserved second token");
        default: ;
      endcase

      beat_words.push_back(words.size() - words_before);
      beat_literal.push_back(second == 2'd1);
      beat_cycle.push_back(cycle);
    endfunction

    // distance: the match token's, for a copied word; 0 for a literal
    function void append(int source, bit [63:0] word, bit literal, bit [10:0] distance = '0);
      restored_word entry;
      int serial;
      history[history_next] = word;
      history_next = (history_next + 1) % HISTORY_WORDS;
      if (history_count < HISTORY_WORDS) history_count++;

      serial = words.size();
      entry.data = word;
      entry.source = 2'(source);
      entry.literal = literal;
      entry.distance = distance;
      entry.pads = 4'd0;
      entry.beat = beat_words.size();
      entry.cycle = now_cycle;
      words.push_back(entry);

      trailing_pads[source] = 0;
      for (int index = 0; index < 8; index++) begin
        bit [7:0] value;
        value = word[8 * index +: 8];
        if (out_of_step[source]) continue;
        if (pending_count[source] == 0) begin
          if (value == 8'h00) begin
            trailing_pads[source]++;
            continue;
          end
          if (packet_length(value) == 0) begin
            fault($sformatf("source %0d: reserved packet header %02h", source, value));
            out_of_step[source] = 1;
            continue;
          end
          pending_first_word[source] = serial;
        end
        trailing_pads[source] = 0;
        pending[source][pending_count[source]] = value;
        pending_count[source]++;
        if (pending_count[source] == packet_length(pending[source][0])) begin
          packet_end_byte = index;
          packet(source, serial);
          pending_count[source] = 0;
        end
      end
      words[serial].pads = 4'(trailing_pads[source]);
    endfunction

    function void emit(int source, int kind, bit [63:0] value, bit full, int last_word, int address_bytes = 0,
                       int delta_bytes = 0);
      decoded_event entry;
      entry = '0;
      entry.kind = 4'(kind);
      entry.source = 2'(source);
      entry.value = value;
      entry.full = full;
      entry.beat = beat_words.size();
      entry.cycle = now_cycle;
      entry.time_ps = now_ps;
      entry.first_word = pending_first_word[source];
      entry.last_word = last_word;
      entry.last_byte = packet_end_byte;
      entry.packet = packet_count;
      entry.address_bytes = 4'(address_bytes);
      entry.delta_bytes = 4'(delta_bytes);
      events.push_back(entry);
    endfunction

    function void packet(int source, int last_word);
      bit [7:0]  header;
      bit [63:0] body;
      int        count;
      int        length;
      header = pending[source][0];
      length = packet_length(header);
      count = int'(header[3:0]);
      packet_count++;
      body = '0;
      for (int index = 1; index < length && index <= 8; index++) body[8 * (index - 1) +: 8] = pending[source][index];

      case (header[7:4])
        4'h1: begin
          for (int index = 0; index <= count; index++) emit(source, EVENT_ATOM, {63'd0, body[index]}, 0, last_word);
          if ((body >> (count + 1)) != '0) note(source, $sformatf("atom packet %02h has unused bits set", header));
        end

        4'h2, 4'h3: begin
          bit [63:0] keep;
          bit [63:0] address;
          int        least;
          keep = count == 8 ? 64'd0 : ~64'd0 << (8 * count);
          address = (previous_address[source] & keep) | body;
          least = 0;
          while (least < 8 && ((address ^ previous_address[source]) >> (8 * least)) != '0) least++;
          // The fewest bytes are due unless the address follows a restart or an overflow. Whether
          // address_full asks for all eight depends on the record, so the scoreboard judges the count.
          if (full_address_due[source] && count != 8) begin
            note(source, $sformatf("address %016h sent with N = %0d where a full address is due", address, count));
          end
          emit(source, header[7:4] == 4'h2 ? EVENT_TARGET : EVENT_WAYPOINT, address, count == 8, last_word, count,
               full_address_due[source] ? 8 : least);
          previous_address[source] = address;
          address_known[source] = 1;
          full_address_due[source] = 0;
        end

        4'h4: emit(source, EVENT_CONTEXT, {16'd0, body[47:0]}, 0, last_word);

        4'h5: begin
          bit [63:0] value;
          value = previous_time[source] + body;
          if (full_time_due[source] || !time_known[source]) begin
            note(source, $sformatf("timestamp delta where a full timestamp is due"));
          end else if (count != fewest_bytes(body)) begin
            note(source, $sformatf("timestamp delta %0h sent in %0d bytes, not the fewest", body, count));
          end
          previous_time[source] = value;
          emit(source, EVENT_TIMESTAMP, value, 0, last_word);
        end

        4'h6: begin
          if (!full_time_due[source] && time_known[source] && body >= previous_time[source]) begin
            note(source, $sformatf("full timestamp %016h where a delta is due", body));
          end
          previous_time[source] = body;
          time_known[source] = 1;
          full_time_due[source] = 0;
          emit(source, EVENT_TIMESTAMP, body, 1, last_word);
        end

        4'h7: begin
          if (body[15:0] == 16'd0) note(source, "overflow packet with a count of zero");
          full_address_due[source] = 1;
          full_time_due[source] = 1;
          emit(source, EVENT_OVERFLOW, {48'd0, body[15:0]}, 0, last_word);
        end

        default: ;
      endcase
    endfunction
  endclass

  class scoreboard;
    sent_record   records[4][$];
    reset_episode episodes[4][$];
    top_write     top_writes[$];
    context_change context_changes[4][$];
    bit           trace_enable[4];
    bit           timestamp_enable[4];
    bit           address_full[4];
    bit [7:0]     flush_idle[4];
    bit [47:0]    last_context[4];
    bit [47:0]    last_context_taken[4];
    longint       window_ps;
    string        errors[$];
    int           overflow_packets[4];
    longint       dropped_records[4];
    int           overflow_first[4][$];
    int           overflow_finish[4][$];
    int           overflow_count[4][$];

    function new(longint window);
      window_ps = window;
      for (int source = 0; source < 4; source++) begin
        trace_enable[source] = 1;
        timestamp_enable[source] = 1;
        address_full[source] = 0;
        flush_idle[source] = 8'd8;
        last_context[source] = '0;
        last_context_taken[source] = '0;
        overflow_packets[source] = 0;
        dropped_records[source] = 0;
      end
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    // stimulus side
    function void present(int source, bit [127:0] data, longint time_ps, bit ignored);
      sent_record record;
      record.data = data;
      record.time_ps = time_ps;
      record.enabled = trace_enable[source];
      record.timestamps = timestamp_enable[source];
      record.address_full = address_full[source];
      record.ignored = ignored;
      record.flush_idle = flush_idle[source];
      record.context_before = last_context[source];
      record.context_before_taken = last_context_taken[source];
      records[source].push_back(record);

      if (data[3:0] == 4'd4 && record.enabled) begin
        last_context[source] = data[111:64];
        if (!ignored) last_context_taken[source] = data[111:64];
        context_changes[source].push_back('{time_ps, last_context[source], last_context_taken[source]});
      end
      if (ignored || data[3:0] != 4'd6) return;
      if (!data[8]) begin
        if (data[15:12] == 4'd0) begin
          trace_enable[source] = data[32];
          timestamp_enable[source] = data[33];
          address_full[source] = data[34];
        end
        if (data[15:12] == 4'd1) flush_idle[source] = data[39:32] == 8'd0 ? 8'd1 : data[39:32];
      end else if (source == 0) begin
        top_writes.push_back('{time_ps, data[15:12], data[63:32]});
      end
    endfunction

    function void reset_asserted(int source, bit core, longint time_ps);
      episodes[source].push_back('{time_ps, -1, -1, core, 1'b0});
      if (!core) begin
        trace_enable[source] = 1;
        timestamp_enable[source] = 1;
        address_full[source] = 0;
        flush_idle[source] = 8'd8;
        last_context[source] = '0;
        last_context_taken[source] = '0;
        context_changes[source].push_back('{time_ps, 48'd0, 48'd0});
      end
    endfunction

    function void reset_released(int source, bit core, longint time_ps, bit clock_running);
      for (int index = episodes[source].size() - 1; index >= 0; index--) begin
        if (episodes[source][index].core == core && episodes[source][index].release_ps < 0) begin
          episodes[source][index].release_ps = time_ps;
          if (clock_running) episodes[source][index].ready_ps = time_ps;
          break;
        end
      end
    endfunction

    function void clock_started(int source, longint time_ps);
      foreach (episodes[source][index]) begin
        if (episodes[source][index].release_ps >= 0 && episodes[source][index].ready_ps < 0) episodes[source][index].ready_ps = time_ps;
      end
    endfunction

    function longint window_end(int source, int episode);
      longint ready;
      ready = episodes[source][episode].ready_ps;
      if (ready < 0) return 64'h7fff_ffff_ffff_ffff;
      return ready + window_ps;
    endfunction

    function string record_text(int source, int index);
      if (index >= records[source].size()) return "the end of the records";
      return $sformatf("record %0d (type %0d, %h) sent at %0d ps", index, records[source][index].data[3:0],
                       records[source][index].data[127:64], records[source][index].time_ps);
    endfunction

    function string event_text(decoded_event entry);
      return $sformatf("%s %0h (beat %0d, core cycle %0d)", event_name(int'(entry.kind)), entry.value, entry.beat, entry.cycle);
    endfunction

    // Greedy match of one stretch of events, up to the next restart or overflow. The first address in
    // it whose byte count differs from the one due for its record is returned on its own, so that a
    // wrong count never changes which records the events are taken to be.
    function bit follow(int source, ref decoded_event seen[$], input int start, int first_seen,
                        output int finish, output int stop, output string why, output string length_fault);
      int record_index;
      int sub;
      int seen_index;
      record_index = start;
      sub = 0;
      seen_index = first_seen;
      why = "";
      length_fault = "";
      while (seen_index < seen.size() && seen[seen_index].kind != 4'(EVENT_RESTART) && seen[seen_index].kind != 4'(EVENT_OVERFLOW)) begin
        int kind;
        bit [63:0] value;
        while (sub == 0 && record_index < records[source].size() && event_count(records[source][record_index]) == 0) record_index++;
        if (record_index >= records[source].size()) begin
          why = $sformatf("source %0d: %s is beyond the records sent", source, event_text(seen[seen_index]));
          return 0;
        end
        expected_event(records[source][record_index].data, sub, kind, value);
        if (int'(seen[seen_index].kind) != kind || seen[seen_index].value != value) begin
          why = $sformatf("source %0d: got %s, expected %s %0h of %s", source, event_text(seen[seen_index]),
                          event_name(kind), value, record_text(source, record_index));
          return 0;
        end
        if ((kind == EVENT_TARGET || kind == EVENT_WAYPOINT) && length_fault == "") begin
          int due;
          due = records[source][record_index].address_full ? 8 : int'(seen[seen_index].delta_bytes);
          if (int'(seen[seen_index].address_bytes) != due) begin
            length_fault = $sformatf("source %0d: %s is sent with N = %0d, where address_full %0d gives %0d, for %s", source,
                                     event_text(seen[seen_index]), seen[seen_index].address_bytes,
                                     records[source][record_index].address_full, due, record_text(source, record_index));
          end
        end
        sub++;
        if (sub == event_count(records[source][record_index])) begin
          sub = 0;
          record_index++;
        end
        seen_index++;
      end
      if (sub != 0) begin
        why = $sformatf("source %0d: the stream stops inside %s", source, record_text(source, record_index));
        return 0;
      end
      finish = record_index;
      stop = seen_index;
      return 1;
    endfunction

    // an address length fault counts only when every reading of the stretch has one
    function void follow_all(int source, ref decoded_event seen[$], ref int candidates[$], ref int position, output string why);
      int survivors[$];
      int stop;
      string first_why;
      string first_fault;
      bit lengths_fit;
      stop = position;
      first_why = "";
      first_fault = "";
      lengths_fit = 0;
      foreach (candidates[index]) begin
        int finish;
        int end_seen;
        string reason;
        string fault;
        if (follow(source, seen, candidates[index], position, finish, end_seen, reason, fault)) begin
          bit known;
          known = 0;
          foreach (survivors[other]) if (survivors[other] == finish) known = 1;
          if (!known) survivors.push_back(finish);
          stop = end_seen;
          if (fault == "") lengths_fit = 1;
          else if (first_fault == "") first_fault = fault;
        end else if (first_why == "") begin
          first_why = reason;
        end
      end
      candidates = survivors;
      why = first_why;
      if (survivors.size() > 0) position = stop;
      if (survivors.size() > 0 && !lengths_fit) error(first_fault);
    endfunction

    function int first_sent_at(int source, longint time_ps);
      foreach (records[source][index]) if (records[source][index].time_ps >= time_ps) return index;
      return records[source].size();
    endfunction

    // the next count droppable records from start, or -1 when too few were sent
    function int after_dropped(int source, int start, int count);
      int index;
      index = start;
      while (count > 0) begin
        if (index >= records[source].size()) return -1;
        if (droppable(records[source][index])) count--;
        index++;
      end
      return index;
    endfunction

    // past the last record, the context is taken as it stood at time_ps, since a later source reset clears it
    function bit [47:0] context_at(int source, int index, bit taken, longint time_ps);
      bit [47:0] value;
      if (index < records[source].size()) return taken ? records[source][index].context_before_taken : records[source][index].context_before;
      value = '0;
      foreach (context_changes[source][change]) begin
        if (context_changes[source][change].time_ps > time_ps) break;
        value = taken ? context_changes[source][change].taken : context_changes[source][change].value;
      end
      return value;
    endfunction

    function bit restart_context_fits(int source, int episode, int first, int resume, bit [47:0] value);
      bit [47:0] base;
      base = episodes[source][episode].core ? context_at(source, first, 0, episodes[source][episode].assert_ps) : 48'd0;
      if (value == base) return 1;

      // a context record in the clear state writes the last context, one while rst_src_n is low does not
      for (int index = first; index < resume && index < records[source].size(); index++) begin
        if (!episodes[source][episode].core && records[source][index].ignored) continue;
        if (records[source][index].data[3:0] == 4'd4 && records[source][index].data[111:64] == value) return 1;
      end
      return 0;
    endfunction

    function bit tail_is_silent(int source, int start);
      for (int index = start; index < records[source].size(); index++) begin
        if (event_count(records[source][index]) > 0) return 0;
      end
      return 1;
    endfunction

    function void check_source(int source, beat_decoder decoder);
      decoded_event seen[$];
      int candidates[$];
      int position;
      int episode;
      bit started;
      bit since_restart;
      bit resync_open;
      string why;

      foreach (decoder.events[index]) if (decoder.events[index].source == 2'(source)) seen.push_back(decoder.events[index]);
      position = 0;
      episode = -1;
      started = 0;
      since_restart = 0;
      resync_open = 0;

      while (position < seen.size()) begin
        decoded_event entry;
        entry = seen[position];

        if (entry.kind == 4'(EVENT_RESTART)) begin
          int latest;
          int first;
          int last;
          bit [47:0] value;
          latest = -1;
          foreach (episodes[source][index]) begin
            if (!episodes[source][index].consumed && episodes[source][index].assert_ps < entry.time_ps) begin
              episodes[source][index].consumed = 1;
              latest = index;
            end
          end
          if (latest < 0 && (!started || since_restart)) begin
            error($sformatf("source %0d: restart token at beat %0d with no reset before it", source, entry.beat));
            return;
          end
          if (latest >= 0) episode = latest;
          started = 1;
          since_restart = 0;
          resync_open = 1;
          candidates = {};
          position++;
          if (position >= seen.size() || seen[position].kind == 4'(EVENT_RESTART)) continue;

          if (seen[position].kind != 4'(EVENT_CONTEXT)) begin
            error($sformatf("source %0d: after the restart at beat %0d came %s, not a context packet", source, entry.beat,
                            event_text(seen[position])));
            return;
          end
          value = seen[position].value[47:0];
          since_restart = 1;
          position++;
          first = first_sent_at(source, episodes[source][episode].assert_ps);
          last = first;
          while (last < records[source].size() && records[source][last].time_ps <= window_end(source, episode)) last++;
          for (int resume = first; resume <= last; resume++) begin
            if (resume < last && event_count(records[source][resume]) == 0) continue;
            if (restart_context_fits(source, episode, first, resume, value)) candidates.push_back(resume);
          end
          if (candidates.size() == 0) begin
            error($sformatf("source %0d: the context %h after the restart at beat %0d is not the last context sent",
                            source, value, entry.beat));
            return;
          end
          resync_open = 0;
          follow_all(source, seen, candidates, position, why);
          if (candidates.size() == 0) begin
            error($sformatf("source %0d: after the restart at beat %0d, no record sent after the reset resumes the stream: %s", source, entry.beat, why));
            return;
          end
          continue;
        end

        if (!started) begin
          error($sformatf("source %0d: %s comes before any restart token", source, event_text(entry)));
          return;
        end
        since_restart = 1;

        if (entry.kind == 4'(EVENT_OVERFLOW)) begin
          int resumed[$];
          int count;
          count = int'(entry.value[15:0]);
          overflow_packets[source]++;
          dropped_records[source] += count;
          // a reset may cut the stream between the overflow packet and its context packet
          if (position + 1 < seen.size() && seen[position + 1].kind == 4'(EVENT_RESTART)) begin
            position++;
            continue;
          end
          if (position + 1 >= seen.size() || seen[position + 1].kind != 4'(EVENT_CONTEXT)) begin
            error($sformatf("source %0d: the overflow packet at beat %0d is not followed by a context packet", source, entry.beat));
            return;
          end
          foreach (candidates[index]) begin
            int start;
            start = candidates[index];
            while (1) begin
              int finish;
              int head;
              finish = after_dropped(source, start, count);
              if (finish >= 0 && (seen[position + 1].value[47:0] == context_at(source, finish, 0, entry.time_ps) ||
                                  seen[position + 1].value[47:0] == context_at(source, finish, 1, entry.time_ps))) begin
                bit known;
                known = 0;
                foreach (resumed[other]) if (resumed[other] == finish) known = 1;
                if (!known) resumed.push_back(finish);
              end
              head = start;
              while (head < records[source].size() && !droppable(records[source][head])) head++;
              if (head < records[source].size() && is_top_config(records[source][head])) start = head + 1;
              else break;
            end
          end
          if (resumed.size() == 0) begin
            error($sformatf("source %0d: overflow of %0d at beat %0d followed by context %h fits no run of dropped records after %s",
                            source, count, entry.beat, seen[position + 1].value[47:0],
                            record_text(source, candidates.size() > 0 ? candidates[0] : 0)));
            return;
          end
          overflow_first[source].push_back(candidates.size() > 0 ? candidates[0] : 0);
          overflow_finish[source].push_back(resumed[0]);
          overflow_count[source].push_back(count);
          candidates = resumed;
          position += 2;
          follow_all(source, seen, candidates, position, why);
          if (candidates.size() == 0) begin
            error($sformatf("source %0d: after the overflow at beat %0d: %s", source, entry.beat, why));
            return;
          end
          continue;
        end

        follow_all(source, seen, candidates, position, why);
        if (candidates.size() == 0) begin
          error(why);
          return;
        end
      end

      // every record must be seen, dropped or lost in a reset window
      if (resync_open) begin
        int last;
        last = first_sent_at(source, episodes[source][episode].assert_ps);
        while (last < records[source].size() && records[source][last].time_ps <= window_end(source, episode)) last++;
        candidates = {last};
      end else if (!started) begin
        candidates = {0};
      end
      begin
        int best;
        bit done;
        best = -1;
        done = 0;
        foreach (candidates[index]) begin
          if (tail_is_silent(source, candidates[index])) done = 1;
          if (candidates[index] > best) best = candidates[index];
        end
        if (!done) begin
          while (best < records[source].size() && event_count(records[source][best]) == 0) best++;
          error($sformatf("source %0d: records never seen, from %s", source, record_text(source, best)));
        end
      end
      foreach (episodes[source][index]) begin
        if (!episodes[source][index].consumed) begin
          error($sformatf("source %0d: no restart token after the reset at %0d ps", source, episodes[source][index].assert_ps));
        end
      end
    endfunction
  endclass

endpackage
