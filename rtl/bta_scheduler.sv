module bta_scheduler
  import bta_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // slot strobe pin
  input  logic slot_strobe,
  output logic strobe,

  // ingress
  input  logic [BEAMS-1:0] sample_valid,
  input  logic [BEAMS-1:0] arrival,
  input  logic [BEAMS-1:0][RING_BITS-1:0] ring,
  output logic [BEAMS-1:0] write_running,
  output logic [BEAMS-1:0] applied_enable,
  output logic [BEAMS-1:0] write_stop,

  // staged configuration
  input  logic staged_valid,
  input  config_t staged,
  output logic apply,

  // memory test owns the banks
  input  logic test_block,

  // reads to the banks
  output logic [BANKS-1:0] read_valid,
  output logic [BANKS-1:0][BANK_ADDR_BITS-1:0] read_address,

  // issue register of each port
  output logic [PORTS-1:0] issue_valid,
  output logic [PORTS-1:0][BANK_BITS-1:0] issue_bank,
  output logic [PORTS-1:0] issue_half,
  output logic [PORTS-1:0][BEAM_BITS-1:0] issue_beam,
  output logic [PORTS-1:0][SYMBOL_BITS-1:0] issue_symbol,
  output logic [PORTS-1:0] issue_start,

  // losses
  output logic [BEAMS-1:0] due_lost,
  output logic [BEAMS-1:0] issue_lost,

  // read check
  output logic [BEAMS-1:0] read_issue,
  output logic [BEAMS-1:0][ADDR_BITS-1:0] read_word
);

  localparam logic [SAMPLE_COUNT_BITS-1:0] COUNT_DELAY = SAMPLE_COUNT_BITS'(DELAY);
  localparam logic [SAMPLE_COUNT_BITS-1:0] COUNT_PAST = SAMPLE_COUNT_BITS'(DELAY + 1);
  localparam logic [RING_BITS:0] POINTER_WRAP = (RING_BITS + 1)'(WINDOW);
  localparam logic [RING_BITS-1:0] POINTER_LAST = RING_BITS'(WINDOW - 1);
  localparam int ORDER_BITS = 16;

  // position against a plan value, as {below, equal}. It is written as a tree over bit pairs, so that synthesis
  // neither builds a ripple chain nor shares one comparator behind the choice of value.
  function automatic logic [1:0] order(input logic [POSITION_BITS-1:0] position, input logic [POSITION_BITS-1:0] value);
    logic [ORDER_BITS-1:0] below;
    logic [ORDER_BITS-1:0] equal;
    below = ORDER_BITS'(~position & value);
    equal = ~ORDER_BITS'(position ^ value);
    for (int level = 1; level < ORDER_BITS; level = level * 2) begin
      for (int i = 0; i < ORDER_BITS / (2 * level); i++) begin
        below[i] = below[2*i+1] | (equal[2*i+1] & below[2*i]);
        equal[i] = equal[2*i+1] & equal[2*i];
      end
    end
    return {below[0], equal[0]};
  endfunction

  // due queue entry
  typedef struct packed {
    logic [BANK_BITS-1:0] bank;
    logic [BANK_ADDR_BITS-1:0] address;
    logic half;
    logic [SYMBOL_BITS-1:0] symbol;
    logic start;
  } due_t;

  logic [SLOTS-1:0] slot;
  logic [SLOTS-1:0] slot_next;
  logic [BEAMS-1:0] enable_next;
  logic [BEAMS-1:0] write_at_strobe;
  logic [BEAMS-1:0][OFFSET_WIDTH-1:0] applied_offset;
  plan_t plan_bank [2];
  plan_t staged_plan;
  logic apply_clk;
  logic [1:0] plan_load;
  logic newest;
  logic [BEAMS-1:0] issue;
  due_t [BEAMS-1:0] due_head;
  logic slot_strobe_before;

  // The pin as taken at the edge before has no reset: it must follow the pin while the core is in reset, so that a
  // strobe already high at the first edge after reset is no strobe.
  always_ff @(posedge clk) begin
    slot_strobe_before <= slot_strobe;
  end

  // slot strobe register, loaded on the rising edge of the pin
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      strobe <= 1'b0;
    end else begin
      strobe <= slot_strobe & ~slot_strobe_before;
    end
  end

  // slot of the coming edge, restarted two edges after the strobe
  assign slot_next = strobe ? SLOTS'(1) : {slot[SLOTS-2:0], slot[SLOTS-1]};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot <= SLOTS'(1);
    end else begin
      slot <= slot_next;
    end
  end

  // configuration applied at a strobe
  assign apply = strobe & staged_valid;
  assign enable_next = staged_valid ? staged.enable : applied_enable;

  assign staged_plan.symbols = staged.symbols;
  assign staged_plan.cp_long = staged.cp_long;
  assign staged_plan.cp_short = staged.cp_short;
  assign staged_plan.last_long = POSITION_BITS'(staged.cp_long) + staged.fft - 1'b1;
  assign staged_plan.last_short = POSITION_BITS'(staged.cp_short) + staged.fft - 1'b1;
  assign staged_plan.long_mask = staged.long_mask;

  // applied set, clocked only at an apply
  bta_clock_gate u_apply_gate (
    .clk(clk),
    .enable(apply),
    .scan_en(scan_en),
    .gated_clk(apply_clk)
  );

  always_ff @(posedge apply_clk or negedge reset_n) begin
    if (!reset_n) begin
      applied_enable <= '0;
      newest <= 1'b0;
    end else begin
      applied_enable <= staged.enable;
      newest <= ~newest;
    end
  end

  always_ff @(posedge apply_clk) begin
    applied_offset <= staged.offset;
  end

  // plan banks in turn, each clocked only when it takes the staged plan
  assign plan_load[0] = apply & newest;
  assign plan_load[1] = apply & ~newest;

  for (genvar i = 0; i < 2; i++) begin : g_plan_bank
    logic plan_clk;
    plan_t plan;

    bta_clock_gate u_gate (
      .clk(clk),
      .enable(plan_load[i]),
      .scan_en(scan_en),
      .gated_clk(plan_clk)
    );

    always_ff @(posedge plan_clk) begin
      plan <= staged_plan;
    end

    assign plan_bank[i] = plan;
  end

  // beam state
  for (genvar b = 0; b < BEAMS; b++) begin : g_beam
    localparam logic [ADDR_BITS-1:0] BASE = ADDR_BITS'(b * REGION);

    logic beam_clk;
    logic state_enable;
    logic running;
    logic [SAMPLE_COUNT_BITS-1:0] count;
    logic at_delay;
    logic accept;
    logic switchover;
    logic read_enabled;
    logic plan_select;
    logic [RING_BITS:0] pointer_sum;
    logic [RING_BITS-1:0] pointer_start;
    logic [RING_BITS-1:0] pointer;
    logic [SYMBOL_BITS-1:0] symbol;
    logic [POSITION_BITS-1:0] position;
    logic past_end;
    logic position_load;
    logic position_clk;
    plan_t plan;
    logic long_symbol;
    logic [1:0] order_cp_long;
    logic [1:0] order_cp_short;
    logic [1:0] order_last_long;
    logic [1:0] order_last_short;
    logic beyond;
    logic in_prefix;
    logic symbol_end;
    logic counted;
    logic push;
    logic push_accepted;
    logic [ADDR_BITS-1:0] word;
    due_t due_new;
    due_t head;
    due_t tail;
    logic [1:0] due_count;
    logic [1:0] due_count_next;
    logic issue_now;
    logic head_from_tail;
    logic head_load;
    logic head_clk;
    logic tail_load;
    logic tail_clk;

    assign state_enable = strobe | sample_valid[b] | arrival[b] | (due_count != 2'd0);

    bta_clock_gate u_gate (
      .clk(clk),
      .enable(state_enable),
      .scan_en(scan_en),
      .gated_clk(beam_clk)
    );

    // write side and strobe count
    assign at_delay = count == COUNT_DELAY;
    assign write_running[b] = running;
    assign write_at_strobe[b] = running | enable_next[b];
    assign write_stop[b] = running & at_delay & ~applied_enable[b];
    assign accept = sample_valid[b] & (strobe ? write_at_strobe[b] : (running & ~write_stop[b]));
    assign switchover = sample_valid[b] & ~strobe & running & at_delay;

    always_ff @(posedge beam_clk or negedge reset_n) begin
      if (!reset_n) begin
        running <= 1'b0;
        count <= '0;
      end else begin
        if (strobe) begin
          running <= running | enable_next[b];
          count <= SAMPLE_COUNT_BITS'(accept);
        end else begin
          if (write_stop[b] && sample_valid[b]) begin
            running <= 1'b0;
          end
          if (accept && count != COUNT_PAST) begin
            count <= count + 1'b1;
          end
        end
      end
    end

    // read side taken at the switchover
    always_ff @(posedge beam_clk or negedge reset_n) begin
      if (!reset_n) begin
        read_enabled <= 1'b0;
        plan_select <= 1'b0;
      end else if (switchover) begin
        read_enabled <= applied_enable[b];
        plan_select <= newest;
      end
    end

    // read pointer: sample D less the lag D - offset, with D = 2R - 4, is ring + offset + 4 modulo 2R
    assign pointer_sum = {1'b0, ring[b]} + (RING_BITS + 1)'(applied_offset[b]) + (RING_BITS + 1)'(4);
    assign pointer_start = RING_BITS'((pointer_sum >= POINTER_WRAP) ? pointer_sum - POINTER_WRAP : pointer_sum);

    always_ff @(posedge beam_clk) begin
      if (switchover) begin
        pointer <= pointer_start;
      end else if (counted) begin
        pointer <= (pointer == POINTER_LAST) ? '0 : pointer + 1'b1;
      end
    end

    // plan position of the next due sample. The position is compared with both symbol kinds at once, and the
    // symbol's kind picks the result, so the mask lookup runs beside the comparisons.
    assign plan = plan_select ? plan_bank[1] : plan_bank[0];
    assign long_symbol = plan.long_mask[symbol];
    assign order_cp_long = order(position, POSITION_BITS'(plan.cp_long));
    assign order_cp_short = order(position, POSITION_BITS'(plan.cp_short));
    assign order_last_long = order(position, plan.last_long);
    assign order_last_short = order(position, plan.last_short);
    assign beyond = past_end | ({1'b0, symbol} >= plan.symbols);
    assign in_prefix = long_symbol ? order_cp_long[1] : order_cp_short[1];
    assign symbol_end = long_symbol ? ~order_last_long[1] : ~order_last_short[1];
    assign counted = arrival[b] & read_enabled;

    // the position and due queue groups load only while state_enable is high, so their gates take clk directly
    assign position_load = switchover | counted;

    bta_clock_gate u_position_gate (
      .clk(clk),
      .enable(position_load),
      .scan_en(scan_en),
      .gated_clk(position_clk)
    );

    always_ff @(posedge position_clk or negedge reset_n) begin
      if (!reset_n) begin
        symbol <= '0;
        position <= '0;
        past_end <= 1'b0;
      end else if (switchover) begin
        symbol <= '0;
        position <= '0;
        past_end <= 1'b0;
      end else if (!beyond) begin
        if (symbol_end) begin
          symbol <= symbol + 1'b1;
          position <= '0;
          past_end <= ({1'b0, symbol} + 1'b1) >= plan.symbols;
        end else begin
          position <= position + 1'b1;
        end
      end else begin
        past_end <= 1'b1;
      end
    end

    // due sample
    assign word = BASE + ADDR_BITS'(pointer[RING_BITS-1:1]);

    assign due_new.bank = word[ADDR_BITS-1:BANK_ADDR_BITS];
    assign due_new.address = word[BANK_ADDR_BITS-1:0];
    assign due_new.half = pointer[0];
    assign due_new.symbol = symbol;
    assign due_new.start = long_symbol ? order_cp_long[0] : order_cp_short[0];

    // due queue of two. A sample that finds two waiting is lost, even when the head leaves at that edge.
    assign push = counted & ~beyond & ~in_prefix;
    assign push_accepted = push & (due_count != 2'd2);
    assign due_lost[b] = push & (due_count == 2'd2);
    assign issue[b] = issue_now;
    assign read_issue[b] = issue[b] & ~test_block;
    assign issue_lost[b] = issue[b] & test_block;
    assign due_head[b] = head;
    assign read_word[b] = {head.bank, head.address};

    always_comb begin
      due_count_next = due_count;
      if (push_accepted && !issue[b]) begin
        due_count_next = due_count + 2'd1;
      end else if (issue[b] && !push_accepted) begin
        due_count_next = due_count - 2'd1;
      end
    end

    always_ff @(posedge beam_clk or negedge reset_n) begin
      if (!reset_n) begin
        due_count <= 2'd0;
      end else begin
        due_count <= due_count_next;
      end
    end

    // The beam's issue in its slot is registered from the next slot and the next due count, so that the bank
    // arbitration across the die starts at a flop on the free-running clock. The due count can only change while
    // the beam's clock runs, so the flop equals the slot and a nonzero count in every cycle.
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        issue_now <= 1'b0;
      end else begin
        issue_now <= slot_next[b % SLOTS] & (due_count_next != 2'd0);
      end
    end

    // head takes the tail when two wait, else the new entry
    assign head_from_tail = issue[b] & (due_count == 2'd2);
    assign head_load = head_from_tail | (push_accepted & ((due_count == 2'd0) | issue[b]));
    assign tail_load = push_accepted & (due_count == 2'd1) & ~issue[b];

    bta_clock_gate u_head_gate (
      .clk(clk),
      .enable(head_load),
      .scan_en(scan_en),
      .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (due_count == 2'd2) begin
        head <= tail;
      end else begin
        head <= due_new;
      end
    end

    bta_clock_gate u_tail_gate (
      .clk(clk),
      .enable(tail_load),
      .scan_en(scan_en),
      .gated_clk(tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      tail <= due_new;
    end

    always_ff @(posedge clk) begin
      if (reset_n) begin
        assert (due_count != 2'd3);
      end
    end
  end

  // one read per bank, from the beams whose regions meet it
  for (genvar k = 0; k < BANKS; k++) begin : g_bank_read
    localparam int FIRST = bank_first_beam(k);
    localparam int LAST = bank_last_beam(k);

    logic [LAST-FIRST:0] hit;

    always_comb begin
      read_address[k] = '0;
      for (int i = 0; i <= LAST - FIRST; i++) begin
        hit[i] = issue[FIRST+i] & (due_head[FIRST+i].bank == BANK_BITS'(k));
        read_address[k] = read_address[k] | ({BANK_ADDR_BITS{hit[i]}} & due_head[FIRST+i].address);
      end
    end

    assign read_valid[k] = |hit;

    always_ff @(posedge clk) begin
      if (reset_n) begin
        assert ((hit & (hit - 1'b1)) == '0);
      end
    end
  end

  // issue register, at most one beam of a port in each slot
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    localparam int FIRST = port_first_beam(p);
    localparam int LAST = port_last_beam(p);

    logic [LAST-FIRST:0] hit;
    logic [BANK_BITS-1:0] bank_next;
    logic half_next;
    logic [BEAM_BITS-1:0] beam_next;
    logic [SYMBOL_BITS-1:0] symbol_next;
    logic start_next;

    always_comb begin
      bank_next = '0;
      half_next = 1'b0;
      beam_next = '0;
      symbol_next = '0;
      start_next = 1'b0;
      for (int i = 0; i <= LAST - FIRST; i++) begin
        hit[i] = read_issue[FIRST+i];
        bank_next = bank_next | ({BANK_BITS{hit[i]}} & due_head[FIRST+i].bank);
        half_next = half_next | (hit[i] & due_head[FIRST+i].half);
        beam_next = beam_next | ({BEAM_BITS{hit[i]}} & BEAM_BITS'(FIRST + i));
        symbol_next = symbol_next | ({SYMBOL_BITS{hit[i]}} & due_head[FIRST+i].symbol);
        start_next = start_next | (hit[i] & due_head[FIRST+i].start);
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        issue_valid[p] <= 1'b0;
        issue_bank[p] <= '0;
        issue_half[p] <= 1'b0;
        issue_beam[p] <= '0;
        issue_symbol[p] <= '0;
        issue_start[p] <= 1'b0;
      end else begin
        issue_valid[p] <= |hit;
        issue_bank[p] <= bank_next;
        issue_half[p] <= half_next;
        issue_beam[p] <= beam_next;
        issue_symbol[p] <= symbol_next;
        issue_start[p] <= start_next;
      end
    end

    always_ff @(posedge clk) begin
      if (reset_n) begin
        assert ((hit & (hit - 1'b1)) == '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert ((slot != '0) && ((slot & (slot - 1'b1)) == '0));
    end
  end

endmodule
