module bta_ingress
  import bta_pkg::*;
#(
  parameter int BEAM = 0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // west pins
  input  logic beam_valid,
  input  logic [SAMPLE_BITS-1:0] beam_data,

  // write side control
  input  logic strobe,
  input  logic write_running,
  input  logic staged_load,
  input  logic staged_enable,
  input  logic applied_enable,
  input  logic write_stop,

  // to the scheduler
  output logic sample_valid,
  output logic arrival,
  output logic [RING_BITS-1:0] ring,

  // write queue head
  output logic head_valid,
  output logic [ADDR_BITS-1:0] head_word,
  output logic [WORD_BITS-1:0] head_data,
  input  logic head_pop,

  // losses
  output logic word_lost,
  output logic queue_full,

  // read check
  input  logic read_issue,
  input  logic [ADDR_BITS-1:0] read_word
);

  localparam logic [ADDR_BITS-1:0] BASE = ADDR_BITS'(BEAM * REGION);
  localparam logic [RING_BITS-1:0] RING_LAST = RING_BITS'(WINDOW - 1);

  logic staged_valid;
  logic write_at_strobe;
  logic [SAMPLE_BITS-1:0] sample_data;
  logic sample_clk;
  logic accept;
  logic stop;
  logic write_enable;
  logic write_clk;
  logic [SAMPLE_BITS-1:0] pair_data;
  logic pair_load;
  logic pair_clk;
  logic word_valid;
  logic [SAMPLE_BITS-1:0] word_odd;
  logic [ADDR_BITS-1:0] word_address;
  logic odd_load;
  logic odd_clk;
  logic [1:0] queue_count;
  logic push;
  logic push_accepted;
  logic head_load;
  logic head_clk;
  logic [WORD_BITS-1:0] tail_data;
  logic [ADDR_BITS-1:0] tail_word;
  logic tail_load;
  logic tail_clk;

  // input register at the pin
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= beam_valid;
    end
  end

  bta_clock_gate u_sample_gate (
    .clk(clk),
    .enable(beam_valid),
    .scan_en(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_data <= beam_data;
  end

  // Copy of the crossing's staged flag, with its next state, kept here so that the flag does not cross the die
  // to every beam's write side in the cycle of a strobe.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      staged_valid <= 1'b0;
    end else begin
      if (staged_load) begin
        staged_valid <= 1'b1;
      end else if (strobe && staged_valid) begin
        staged_valid <= 1'b0;
      end
    end
  end

  // write side decision, the same rule as the scheduler's count
  assign write_at_strobe = write_running | (staged_valid ? staged_enable : applied_enable);
  assign accept = sample_valid & (strobe ? write_at_strobe : (write_running & ~write_stop));
  assign stop = sample_valid & ~strobe & write_stop;

  // write side clock, kept running until the queue drains
  assign write_enable = write_running | (strobe & write_at_strobe) | arrival | word_valid | (queue_count != 2'd0);

  bta_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  // ring index and pair packing
  always_ff @(posedge write_clk or negedge reset_n) begin
    if (!reset_n) begin
      ring <= '0;
      arrival <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      arrival <= accept;
      word_valid <= accept & ring[0];
      if (stop) begin
        ring <= '0;
      end else if (accept) begin
        ring <= (ring == RING_LAST) ? '0 : ring + 1'b1;
      end
    end
  end

  // the packing and queue groups load only while write_enable is high, so their gates take clk directly
  assign pair_load = accept & ~ring[0];
  assign odd_load = accept & ring[0];

  bta_clock_gate u_pair_gate (
    .clk(clk),
    .enable(pair_load),
    .scan_en(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_data <= sample_data;
  end

  bta_clock_gate u_odd_gate (
    .clk(clk),
    .enable(odd_load),
    .scan_en(scan_en),
    .gated_clk(odd_clk)
  );

  always_ff @(posedge odd_clk) begin
    word_odd <= sample_data;
    word_address <= BASE + ADDR_BITS'(ring[RING_BITS-1:1]);
  end

  // write queue of two words, head first. A word that finds it full is lost, even when the head leaves.
  assign push = word_valid;
  assign queue_full = queue_count == 2'd2;
  assign push_accepted = push & ~queue_full;
  assign word_lost = push & queue_full;
  assign head_valid = queue_count != 2'd0;

  always_ff @(posedge write_clk or negedge reset_n) begin
    if (!reset_n) begin
      queue_count <= 2'd0;
    end else if (push_accepted && !head_pop) begin
      queue_count <= queue_count + 2'd1;
    end else if (head_pop && !push_accepted) begin
      queue_count <= queue_count - 2'd1;
    end
  end

  // Head takes the tail when two wait, else the new word. The pop comes last in the enables, and the data choice
  // does not wait for it, since the head loads with two waiting only at a pop.
  assign head_load = (push_accepted & (queue_count == 2'd0)) | (head_pop & (queue_full | push_accepted));
  assign tail_load = push_accepted & (queue_count == 2'd1) & ~head_pop;

  bta_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (queue_full) begin
      head_data <= tail_data;
      head_word <= tail_word;
    end else begin
      head_data <= {word_odd, pair_data};
      head_word <= word_address;
    end
  end

  bta_clock_gate u_tail_gate (
    .clk(clk),
    .enable(tail_load),
    .scan_en(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_data <= {word_odd, pair_data};
    tail_word <= word_address;
  end

  // input spacing, for the read check only. Samples closer than 7 cycles can leave a due word
  // unwritten or overwritten when it is read, which the block then only counts.
  logic [2:0] since_sample;
  logic too_fast;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      since_sample <= 3'd7;
      too_fast <= 1'b0;
    end else begin
      if (accept) begin
        since_sample <= 3'd1;
      end else if (since_sample != 3'd7) begin
        since_sample <= since_sample + 3'd1;
      end
      if (accept && since_sample < 3'd7) begin
        too_fast <= 1'b1;
      end else if (stop) begin
        too_fast <= 1'b0;
      end
    end
  end

  // R1: no read of a word that is still on its way to the bank
  always_ff @(posedge clk) begin
    if (reset_n && read_issue && !too_fast) begin
      assert (!(ring[0] && read_word == BASE + ADDR_BITS'(ring[RING_BITS-1:1])));
      assert (!(word_valid && read_word == word_address));
      assert (!(head_valid && read_word == head_word));
      assert (!(queue_full && read_word == tail_word));
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (queue_count != 2'd3);
      assert (!(head_pop && !head_valid));
    end
  end

endmodule
