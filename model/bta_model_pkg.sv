package bta_model_pkg;

  import bta_pkg::BEAMS;
  import bta_pkg::PORTS;
  import bta_pkg::BANKS;
  import bta_pkg::BANK_WORDS;
  import bta_pkg::SLOTS;
  import bta_pkg::DELAY;

  localparam int HISTORY = 4096;

  // per-beam arrays are sized to a power of two: Verilator loses pop_front on elements of other sizes
  localparam int BEAM_ROWS = 32;

  typedef struct packed {
    bit [11:0] fft;
    bit [4:0]  symbols;
    bit [9:0]  cp_short;
    bit [9:0]  cp_long;
    bit [15:0] long_mask;
  } symbol_plan_t;

  typedef struct packed {
    bit [BEAMS-1:0]      enable;
    bit [BEAMS-1:0][8:0] offset;
    symbol_plan_t        plan;
  } beam_config_t;

  typedef struct packed {
    bit        valid;
    bit        start;
    bit [31:0] data;
    bit [4:0]  beam;
    bit [3:0]  symbol;
  } east_t;

  class due_sample;
    bit [31:0] data;
    bit [3:0] symbol;
    bit start;
    longint enter;
    longint ready;
  endclass

  function automatic symbol_plan_t make_plan(int fft, int symbols, int cp_short, int cp_long, int long_mask);
    symbol_plan_t plan;
    plan.fft = fft;
    plan.symbols = symbols;
    plan.cp_short = cp_short;
    plan.cp_long = cp_long;
    plan.long_mask = long_mask;
    return plan;
  endfunction

  function automatic symbol_plan_t default_plan();
    return make_plan(1024, 14, 72, 80, 'h0081);
  endfunction

  function automatic beam_config_t default_config();
    beam_config_t settings;
    settings.enable = '0;
    settings.offset = '0;
    settings.plan = default_plan();
    return settings;
  endfunction

  function automatic int plan_samples(symbol_plan_t plan);
    int total = 0;
    for (int j = 0; j < plan.symbols; j++)
      total += plan.fft + (plan.long_mask[j] ? plan.cp_long : plan.cp_short);
    return total;
  endfunction

  // delivery rule of the east ports, edge by edge
  class bta_model;

    // configuration
    beam_config_t staged;
    bit staged_valid;
    bit [BEAMS-1:0] applied_enable;
    int applied_offset [BEAM_ROWS];
    symbol_plan_t plan_bank [2];
    int newest;

    // strobe edges, newest first
    longint strobes [$];

    // The pin as sampled at the edge before is kept in every cycle and not cleared by reset(), since the pin is
    // sampled also while the core is in reset. strobe_on_rise 0 gives the rule of release 2.0.
    bit strobe_on_rise;
    bit strobe_before;
    bit strobe_edge;

    // write side
    bit write_running [BEAM_ROWS];
    int count [BEAM_ROWS];
    longint written [BEAM_ROWS];
    bit [31:0] history [BEAM_ROWS][HISTORY];

    // read side
    bit read_enable [BEAM_ROWS];
    int lag [BEAM_ROWS];
    int bank [BEAM_ROWS];
    int symbol [BEAM_ROWS];
    int position [BEAM_ROWS];
    bit past_end [BEAM_ROWS];
    due_sample pending [BEAM_ROWS][$];
    due_sample due_queue [BEAM_ROWS][$];
    due_sample entering [BEAM_ROWS][$];
    bit entry_lost [BEAM_ROWS];

    // issue to east pin
    east_t pipe [8][PORTS];

    longint edge_number;
    bit bist_block;

    // counters since the last core reset
    longint due_lost;
    longint bist_lost;
    longint lost_at_issue;

    // losses since the last core reset, by the edge at which they occur
    longint loss_at [longint];

    // counters over the whole run
    longint delivered [BEAM_ROWS];
    longint delivered_total;
    int model_errors;

    function new(bit strobe_on_rise = 1);
      this.strobe_on_rise = strobe_on_rise;
      strobe_before = 0;
      strobe_edge = 0;
      edge_number = 0;
      delivered_total = 0;
      model_errors = 0;
      for (int b = 0; b < BEAMS; b++)
        delivered[b] = 0;
      reset();
    endfunction

    function void reset();
      staged = default_config();
      staged_valid = 0;
      applied_enable = '0;
      plan_bank[0] = default_plan();
      plan_bank[1] = default_plan();
      newest = 0;
      strobes.delete();
      for (int b = 0; b < BEAMS; b++) begin
        applied_offset[b] = 0;
        write_running[b] = 0;
        count[b] = 0;
        written[b] = 0;
        read_enable[b] = 0;
        past_end[b] = 0;
        lag[b] = DELAY;
        bank[b] = 0;
        symbol[b] = 0;
        position[b] = 0;
        pending[b].delete();
        due_queue[b].delete();
        entering[b].delete();
        entry_lost[b] = 0;
      end
      for (int i = 0; i < 8; i++)
        for (int p = 0; p < PORTS; p++)
          pipe[i][p] = '0;
      bist_block = 0;
      due_lost = 0;
      bist_lost = 0;
      lost_at_issue = 0;
      loss_at.delete();
    endfunction

    function void note_loss();
      if (loss_at.exists(edge_number))
        loss_at[edge_number]++;
      else
        loss_at[edge_number] = 1;
    endfunction

    function void stage(beam_config_t settings);
      staged = settings;
      staged_valid = 1;
    endfunction

    function int slot_of(longint c);
      foreach (strobes[i])
        if (strobes[i] <= c - 2)
          return int'((c - strobes[i] - 2) % SLOTS);
      return -1;
    endfunction

    // also called by the bench for a set that it finds applied at a strobe already past, before any switchover
    function void apply_staged();
      if (staged_valid) begin
        applied_enable = staged.enable;
        for (int b = 0; b < BEAMS; b++)
          applied_offset[b] = staged.offset[b];
        plan_bank[1 - newest] = staged.plan;
        newest = 1 - newest;
        staged_valid = 0;
      end
    endfunction

    function void apply_strobe();
      apply_staged();
      strobes.push_front(edge_number);
      if (strobes.size() > 4)
        void'(strobes.pop_back());
      for (int b = 0; b < BEAMS; b++) begin
        count[b] = 0;
        if (!write_running[b] && applied_enable[b]) begin
          write_running[b] = 1;
          written[b] = 0;
        end
      end
    endfunction

    function void arrive(int b, bit [31:0] data);
      int number;
      longint index;
      symbol_plan_t plan;
      int prefix;
      due_sample due;

      if (!write_running[b])
        return;
      number = count[b];
      count[b]++;

      // switchover at sample D
      if (number == DELAY) begin
        read_enable[b] = applied_enable[b];
        lag[b] = DELAY - applied_offset[b];
        bank[b] = newest;
        symbol[b] = 0;
        position[b] = 0;
        past_end[b] = 0;
        if (!read_enable[b]) begin
          write_running[b] = 0;
          return;
        end
      end

      history[b][written[b] % HISTORY] = data;
      written[b]++;
      if (!read_enable[b])
        return;

      index = written[b] - 1 - lag[b];
      if (index < 0) begin
        model_errors++;
        $display("MODEL beam %0d due sample before its write side started at edge %0d", b, edge_number);
        return;
      end

      // plan walk, looked up in the beam's plan bank at every position; once past the last symbol, the
      // beam stays past the end until its next switchover, even if a later plan in its bank has more symbols
      plan = plan_bank[bank[b]];
      if (past_end[b] || symbol[b] >= plan.symbols) begin
        past_end[b] = 1;
        return;
      end
      prefix = plan.long_mask[symbol[b]] ? plan.cp_long : plan.cp_short;
      if (position[b] >= prefix) begin
        due = new();
        due.data = history[b][index % HISTORY];
        due.symbol = symbol[b];
        due.start = (position[b] == prefix);
        due.enter = edge_number + 2;
        due.ready = edge_number + 3;
        pending[b].push_back(due);
      end
      position[b]++;
      if (position[b] >= prefix + plan.fft) begin
        symbol[b]++;
        position[b] = 0;
      end
    endfunction

    function void issue();
      int slot;
      int b;
      due_sample due;
      east_t sample;

      slot = slot_of(edge_number);
      if (slot < 0)
        return;
      for (int p = 0; p < PORTS; p++) begin
        b = p * SLOTS + slot;
        if (b >= BEAMS || due_queue[b].size() == 0)
          continue;
        if (due_queue[b][0].ready > edge_number)
          continue;
        due = due_queue[b].pop_front();
        if (bist_block) begin
          bist_lost++;
          note_loss();
          continue;
        end
        sample.valid = 1;
        sample.start = due.start;
        sample.data = due.data;
        sample.beam = 5'(b);
        sample.symbol = due.symbol;
        pipe[(edge_number + 6) % 8][p] = sample;
      end
    endfunction

    // a due sample that finds two waiting before its entry edge is lost, even if the head leaves at that edge
    function void judge_entries();
      for (int b = 0; b < BEAMS; b++) begin
        entry_lost[b] = 0;
        while (pending[b].size() > 0 && pending[b][0].enter == edge_number) begin
          if (due_queue[b].size() + entering[b].size() >= 2) begin
            due_lost++;
            note_loss();
            entry_lost[b] = 1;
          end else begin
            entering[b].push_back(pending[b][0]);
          end
          void'(pending[b].pop_front());
        end
      end
    endfunction

    function void enter();
      for (int b = 0; b < BEAMS; b++) begin
        if (entry_lost[b] && due_queue[b].size() < 2)
          lost_at_issue++;
        while (entering[b].size() > 0)
          due_queue[b].push_back(entering[b].pop_front());
      end
    endfunction

    // one clk_core edge: taken is 0 in reset and at the two edges after it
    function void step(bit taken, bit strobe, bit [BEAMS-1:0] valid, bit [BEAMS-1:0][31:0] data,
                       bit bist_en, output east_t [PORTS-1:0] out);
      edge_number++;
      strobe_edge = taken && strobe && !(strobe_on_rise && strobe_before);
      strobe_before = strobe;
      if (strobe_edge)
        apply_strobe();
      if (taken)
        for (int b = 0; b < BEAMS; b++)
          if (valid[b])
            arrive(b, data[b]);

      judge_entries();
      issue();
      enter();

      for (int p = 0; p < PORTS; p++) begin
        out[p] = pipe[edge_number % 8][p];
        pipe[edge_number % 8][p] = '0;
        if (out[p].valid) begin
          delivered[out[p].beam]++;
          delivered_total++;
        end
      end
      bist_block = taken && bist_en;
    endfunction

    function longint dropped();
      return due_lost + bist_lost;
    endfunction

    // losses at edge e and later, which a counter cleared at edge e holds before it saturates
    function longint dropped_since(longint e);
      longint total = 0;
      longint key;
      if (loss_at.last(key))
        do begin
          if (key < e)
            break;
          total += loss_at[key];
        end while (loss_at.prev(key));
      return total;
    endfunction

    // value of a 16-bit loss counter
    function longint counter_value(longint losses);
      return losses > 65535 ? 65535 : losses;
    endfunction

  endclass

  typedef struct packed {
    bit        valid;
    bit [2:0]  bank;
    bit [7:0]  address;
    bit [63:0] data;
    bit [63:0] known;
  } bist_read_t;

  // memory-test port, with the bits of each word that the bench knows
  class bta_memory_model;

    bit [63:0] word [BANKS][BANK_WORDS];
    bit [63:0] known [BANKS][BANK_WORDS];
    bist_read_t pipe [8];
    bit [63:0] dout;
    bit [63:0] dout_known;
    bit [2:0] dout_bank;
    bit [7:0] dout_address;
    bit fresh;
    longint edge_number;
    int reads;

    function new();
      edge_number = 0;
      reads = 0;
      forget();
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < 8; i++)
        pipe[i] = '0;
      dout = '0;
      dout_known = '1;
      fresh = 0;
    endfunction

    function void forget();
      for (int k = 0; k < BANKS; k++)
        for (int a = 0; a < BANK_WORDS; a++)
          known[k][a] = '0;
    endfunction

    function void step(bit taken, bit en, bit [2:0] bank, bit men, bit wen, bit ren, bit [7:0] addr,
                       bit [63:0] din, bit [63:0] bm);
      bist_read_t result;
      edge_number++;
      fresh = 0;
      if (taken && en && men) begin
        if (wen) begin
          word[bank][addr] = (word[bank][addr] & ~bm) | (din & bm);
          known[bank][addr] = known[bank][addr] | bm;
        end
        if (ren) begin
          result.valid = 1;
          result.bank = bank;
          result.address = addr;
          result.data = word[bank][addr];
          result.known = known[bank][addr];
          pipe[(edge_number + 4) % 8] = result;
          reads++;
        end
      end
      if (pipe[edge_number % 8].valid) begin
        dout = pipe[edge_number % 8].data;
        dout_known = pipe[edge_number % 8].known;
        dout_bank = pipe[edge_number % 8].bank;
        dout_address = pipe[edge_number % 8].address;
        fresh = 1;
        pipe[edge_number % 8] = '0;
      end
    endfunction

  endclass

endpackage
