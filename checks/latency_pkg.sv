package latency_pkg;

  import bta_pkg::BEAMS;
  import bta_pkg::PORTS;
  import bta_pkg::SLOTS;
  import bta_pkg::REGION;
  import bta_pkg::WINDOW;
  import bta_pkg::BANKS;
  import bta_pkg::BANK_WORDS;

  // edges of clk_core, counted from the first; monitors read it between edges
  longint core_edge = 0;

  // every west sample by its data, which the harness makes unique
  typedef struct {
    longint pin_edge;
    int ring;
    bit written;
  } sample_t;

  typedef struct {
    int bank;
    int word;
    longint issue_edge;
    logic [63:0] data;
  } read_t;

  sample_t samples [logic [31:0]];
  longint strobe_edge = -1;
  int ring_next [BEAMS];
  read_t reads [PORTS][$];

  // macro edges at which a bank was busy, and the edge at which each beam's latest word was written
  bit bank_busy [BANKS][longint];
  longint beam_written [BEAMS];

  int write_bound = 5;
  int write_later [int];
  int write_contended [int];
  int write_earlier [int];
  int read_latency [int];
  int faults = 0;

  function automatic void fault(string text);
    faults++;
    if (faults <= 20)
      $display("latency fault at edge %0d: %s", core_edge, text);
  endfunction

  // the first strobe starts every enabled beam's write side with ring index 0
  function automatic void note_strobe(longint edge_taken);
    if (strobe_edge < 0) begin
      strobe_edge = edge_taken;
      for (int b = 0; b < BEAMS; b++) begin
        ring_next[b] = 0;
        beam_written[b] = -1;
      end
    end
  endfunction

  function automatic void note_access(int bank, longint edge_taken);
    bank_busy[bank][edge_taken] = 1;
  endfunction

  // a write later than the bound must have found, at every edge from the bound on, its bank busy with another
  // access or its queue held by the beam's word before it
  function automatic bit contended(int bank, int beam, longint pin_edge, longint edge_written);
    for (longint t = pin_edge + write_bound; t < edge_written; t++)
      if (!bank_busy[bank].exists(t) && t > beam_written[beam])
        return 0;
    return 1;
  endfunction

  function automatic void note_sample(int beam, longint pin_edge, logic [31:0] data);
    sample_t sample;
    if (samples.exists(data)) begin
      fault($sformatf("sample %h of beam %0d sent twice", data, beam));
      return;
    end
    sample.pin_edge = pin_edge;
    sample.written = 0;
    sample.ring = -1;
    if (strobe_edge >= 0 && pin_edge + 1 >= strobe_edge) begin
      sample.ring = ring_next[beam];
      ring_next[beam] = (ring_next[beam] + 1) % WINDOW;
    end
    samples[data] = sample;
  endfunction

  function automatic int beam_of(int word);
    return word / REGION;
  endfunction

  function automatic int word_of(logic [31:0] data);
    return int'(data[31:27]) * REGION + samples[data].ring / 2;
  endfunction

  // a macro write at an edge: both halves of the word must be west samples at their own address
  function automatic void note_write(int bank, longint edge_written, int address, logic [63:0] data);
    int word;
    int latency;
    logic [31:0] half_data;
    word = bank * BANK_WORDS + address;
    for (int half = 0; half < 2; half++) begin
      half_data = data[32*half+:32];
      if (!samples.exists(half_data) || samples[half_data].ring < 0) begin
        fault($sformatf("bank %0d writes %h at %0d, which is no written sample", bank, half_data, address));
        continue;
      end
      if (samples[half_data].written)
        fault($sformatf("sample %h written twice", half_data));
      if (word_of(half_data) != word || samples[half_data].ring % 2 != half)
        fault($sformatf("sample %h of ring index %0d written to word %0d half %0d", half_data,
                        samples[half_data].ring, word, half));
      samples[half_data].written = 1;
      latency = int'(edge_written - samples[half_data].pin_edge);
      if (half == 0) begin
        write_earlier[latency]++;
      end else begin
        write_later[latency]++;
        if (latency > write_bound) begin
          if (contended(bank, int'(half_data[31:27]), samples[half_data].pin_edge, edge_written))
            write_contended[latency]++;
          else
            fault($sformatf("sample %h written %0d cycles after the west pin while its bank was free", half_data,
                            latency));
        end
      end
    end
    if (samples.exists(data[63:32]))
      beam_written[int'(data[63:59])] = edge_written;
  endfunction

  // a functional read whose bank input register loaded at the issue edge, with the word that the macro gave
  function automatic void note_read(int bank, longint issue_edge, int address, logic [63:0] data);
    read_t read;
    int beam;
    read.bank = bank;
    read.word = bank * BANK_WORDS + address;
    read.issue_edge = issue_edge;
    read.data = data;
    beam = beam_of(read.word);
    if (beam >= BEAMS) begin
      fault($sformatf("bank %0d reads unused word %0d", bank, address));
      return;
    end
    reads[beam / SLOTS].push_back(read);
  endfunction

  // an east sample given at an edge is the oldest read of its port
  function automatic void note_east(int port, longint edge_given, logic [31:0] data, int beam);
    read_t read;
    if (reads[port].size() == 0) begin
      fault($sformatf("port %0d gives %h without a read", port, data));
      return;
    end
    read = reads[port].pop_front();
    if (!samples.exists(data) || samples[data].ring < 0) begin
      fault($sformatf("port %0d gives %h, which is no written sample", port, data));
      return;
    end
    if (int'(data[31:27]) != beam || beam_of(read.word) != beam)
      fault($sformatf("port %0d gives %h tagged beam %0d from word %0d", port, data, beam, read.word));
    if (word_of(data) != read.word || read.data[32*(samples[data].ring % 2)+:32] !== data)
      fault($sformatf("port %0d gives %h, read from bank %0d word %0d as %h", port, data, read.bank, read.word,
                      read.data));
    // the issue cycle begins one edge before the issue edge
    read_latency[int'(edge_given - read.issue_edge + 1)]++;
  endfunction

  function automatic string distribution(int counts [int], output int total, output int largest,
                                         output int smallest);
    string text;
    text = "";
    total = 0;
    largest = -1;
    smallest = -1;
    foreach (counts[value]) begin
      text = {text, $sformatf(" %0d:%0d", value, counts[value])};
      total += counts[value];
      if (largest < 0 || value > largest)
        largest = value;
      if (smallest < 0 || value < smallest)
        smallest = value;
    end
    return text;
  endfunction

  function automatic void report(int read_cycles);
    int total;
    int largest;
    int smallest;
    int unwritten;
    int undelivered;
    int beams_written [int];
    string text;

    unwritten = 0;
    foreach (samples[data]) begin
      if (samples[data].ring >= 0 && !samples[data].written && samples[data].pin_edge < core_edge - 40)
        unwritten++;
      if (samples[data].written)
        beams_written[int'(data[31:27])] = 1;
    end
    if (unwritten > 0)
      fault($sformatf("%0d samples taken after the strobe were never written", unwritten));
    if (beams_written.size() != BEAMS)
      fault($sformatf("%0d of %0d beams were written", beams_written.size(), BEAMS));
    undelivered = 0;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < reads[p].size(); i++)
        if (reads[p][i].issue_edge < core_edge - 20)
          undelivered++;
    if (undelivered > 0)
      fault($sformatf("%0d reads never reached the east pins", undelivered));

    text = distribution(write_later, total, largest, smallest);
    $display("west pin to macro write, later sample of a pair: %0d samples, largest %0d cycles, cycles:count%s",
             total, largest, text);
    if (total == 0)
      fault("no sample was written");
    text = distribution(write_contended, total, largest, smallest);
    $display("beyond the bound of %0d cycles, each extra cycle under contention: %0d samples, cycles:count%s",
             write_bound, total, text);
    text = distribution(write_earlier, total, largest, smallest);
    $display("west pin to macro write, earlier sample of a pair: %0d samples, largest %0d cycles, cycles:count%s",
             total, largest, text);
    text = distribution(read_latency, total, largest, smallest);
    $display("read issue to east pin: %0d samples, %0d to %0d cycles, required %0d, cycles:count%s", total,
             smallest, largest, read_cycles, text);
    if (total == 0 || largest != read_cycles || smallest != read_cycles)
      fault($sformatf("read latency from %0d to %0d cycles, required %0d for every sample", smallest, largest,
                      read_cycles));
    $display("latency faults: %0d", faults);
    $display("LATENCY %s", faults == 0 ? "PASS" : "FAIL");
  endfunction

endpackage
