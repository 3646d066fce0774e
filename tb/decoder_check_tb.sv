module decoder_check_tb;
  import tce_tb_pkg::*;

  localparam int BEATS_MAX = 65536;
  localparam int EVENTS_MAX = 262144;

  logic [127:0] beats[BEATS_MAX];
  logic [71:0]  wanted[EVENTS_MAX];

  function automatic bit readable(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  initial begin
    string beat_file;
    string event_file;

    if (!$value$plusargs("beats=%s", beat_file)) beat_file = "tests/cases/decoder_beats.hex";
    if (!$value$plusargs("events=%s", event_file)) event_file = "tests/cases/decoder_events.hex";
    if (!readable(beat_file) || !readable(event_file)) begin
      $display("ERROR: cannot read %s or %s", beat_file, event_file);
      $display("BENCH FAIL");
      $finish;
    end else begin
      check(beat_file, event_file);
    end
  end

  task automatic check(string beat_file, string event_file);
    beat_decoder decoder;
    logic [71:0] expected[4][$];
    logic [71:0] decoded[4][$];
    int          beat_count;
    int          errors;

    foreach (beats[index]) beats[index] = '1;
    foreach (wanted[index]) wanted[index] = '1;
    $readmemh(beat_file, beats);
    $readmemh(event_file, wanted);

    decoder = new();
    beat_count = 0;
    foreach (beats[index]) begin
      if (beats[index] === '1) break;
      decoder.beat(beats[index], longint'(index), longint'(index));
      beat_count++;
    end

    // the order between sources is the decoder's own, so each source is compared alone
    foreach (wanted[index]) begin
      if (wanted[index] === '1) break;
      expected[wanted[index][71:68]].push_back(wanted[index]);
    end
    foreach (decoder.events[index]) begin
      decoded[decoder.events[index].source].push_back({2'b00, decoder.events[index].source, decoder.events[index].kind,
                                                       decoder.events[index].value});
    end

    errors = 0;
    foreach (decoder.faults[index]) begin
      $display("ERROR: %s", decoder.faults[index]);
      errors++;
    end
    for (int source = 0; source < 4; source++) begin
      int count;
      count = expected[source].size() < decoded[source].size() ? expected[source].size() : decoded[source].size();
      for (int index = 0; index < count; index++) begin
        if (decoded[source][index] !== expected[source][index]) begin
          $display("ERROR: source %0d event %0d: decoded %s %0h, expected %s %0h", source, index,
                   event_name(int'(decoded[source][index][67:64])), decoded[source][index][63:0],
                   event_name(int'(expected[source][index][67:64])), expected[source][index][63:0]);
          errors++;
          break;
        end
      end
      if (expected[source].size() != decoded[source].size()) begin
        $display("ERROR: source %0d: %0d events decoded, %0d expected", source, decoded[source].size(), expected[source].size());
        errors++;
      end
      $display("source %0d: %0d events", source, decoded[source].size());
    end
    $display("%0d beats decoded, %0d notes on the encoding", beat_count, decoder.notes.size());
    foreach (decoder.notes[index]) if (index < 5) $display("note: %s", decoder.notes[index]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

endmodule
