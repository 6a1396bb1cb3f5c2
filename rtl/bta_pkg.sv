`ifndef BTA_BEAMS
`define BTA_BEAMS 12
`endif

package bta_pkg;

  // sizing
  localparam int BEAMS = `BTA_BEAMS;
  localparam int PORTS = 4;
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 256;
  localparam int WORDS = BANKS * BANK_WORDS;

  // read slots and regions
  localparam int SLOTS = (BEAMS + PORTS - 1) / PORTS;
  localparam int REGION = WORDS / BEAMS;
  localparam int WINDOW = 2 * REGION;

  // width of a count of values
  function automatic int width_of(int values);
    int width;
    width = 1;
    while ((1 << width) < values)
      width++;
    return width;
  endfunction

  // total delay and legal offsets, in samples
  localparam int DELAY = WINDOW - 4;
  localparam int OFFSET_MAX = DELAY - 4;

  // plan limits
  localparam int SYMBOLS_MAX = 16;
  localparam int FFT_MAX = 2048;
  localparam int CP_MAX = 1023;

  // field widths
  localparam int BEAM_BITS = 5;
  localparam int SYMBOL_BITS = 4;
  localparam int ADDR_BITS = 11;
  localparam int RING_BITS = width_of(WINDOW);
  localparam int OFFSET_BITS = 9;
  localparam int FFT_BITS = 12;
  localparam int CP_BITS = 10;
  localparam int POSITION_BITS = 12;
  localparam int COUNT_BITS = 16;

  // strobe count and offset widths
  localparam int SAMPLE_COUNT_BITS = width_of(DELAY + 2);
  localparam int OFFSET_WIDTH = width_of(OFFSET_MAX + 1);
  localparam int SYMBOL_COUNT_BITS = 5;
  localparam int BANK_BITS = 3;
  localparam int BANK_ADDR_BITS = 8;
  localparam int WORD_BITS = 64;
  localparam int SAMPLE_BITS = 32;
  localparam int DATA_BITS = 26;

  // beams whose regions meet a bank, in order
  function automatic int bank_first_beam(int bank);
    return bank * BANK_WORDS / REGION;
  endfunction

  function automatic int bank_last_beam(int bank);
    int last;
    last = ((bank + 1) * BANK_WORDS - 1) / REGION;
    if (last > BEAMS - 1)
      last = BEAMS - 1;
    return last;
  endfunction

  function automatic int most_candidates();
    int most;
    most = 0;
    for (int bank = 0; bank < BANKS; bank++)
      if (bank_last_beam(bank) - bank_first_beam(bank) + 1 > most)
        most = bank_last_beam(bank) - bank_first_beam(bank) + 1;
    return most;
  endfunction

  localparam int CANDIDATES = most_candidates();

  // banks that a beam's region meets
  function automatic int beam_first_bank(int beam);
    return beam * REGION / BANK_WORDS;
  endfunction

  function automatic int beam_last_bank(int beam);
    return ((beam + 1) * REGION - 1) / BANK_WORDS;
  endfunction

  // beams and banks served by an east port
  function automatic int port_first_beam(int port);
    return port * SLOTS;
  endfunction

  function automatic int port_last_beam(int port);
    int last;
    last = (port + 1) * SLOTS - 1;
    if (last > BEAMS - 1)
      last = BEAMS - 1;
    return last;
  endfunction

  function automatic int port_first_bank(int port);
    return beam_first_bank(port_first_beam(port));
  endfunction

  function automatic int port_last_bank(int port);
    return beam_last_bank(port_last_beam(port));
  endfunction

  // committed configuration, as it crosses to the core
  typedef struct packed {
    logic [BEAMS-1:0] enable;
    logic [FFT_BITS-1:0] fft;
    logic [SYMBOL_COUNT_BITS-1:0] symbols;
    logic [CP_BITS-1:0] cp_long;
    logic [CP_BITS-1:0] cp_short;
    logic [SYMBOLS_MAX-1:0] long_mask;
    logic [BEAMS-1:0][OFFSET_WIDTH-1:0] offset;
  } config_t;

  // plan bank, with the last position of each symbol kind
  typedef struct packed {
    logic [SYMBOL_COUNT_BITS-1:0] symbols;
    logic [CP_BITS-1:0] cp_long;
    logic [CP_BITS-1:0] cp_short;
    logic [POSITION_BITS-1:0] last_long;
    logic [POSITION_BITS-1:0] last_short;
    logic [SYMBOLS_MAX-1:0] long_mask;
  } plan_t;

  // status snapshot from the core
  typedef struct packed {
    logic staged;
    logic [COUNT_BITS-1:0] dropped;
    logic [COUNT_BITS-1:0] queue_full;
  } status_t;

endpackage
