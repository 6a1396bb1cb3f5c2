module bta_config_sync
  import bta_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // configuration handshake, request from the APB side
  input  logic request,
  input  config_t holding,
  output logic acknowledge,
  output logic resend,

  // staged set, applied at a strobe
  output logic staged_valid,
  output logic staged_load,
  output config_t staged,
  input  logic apply,

  // losses
  input  logic [BEAMS-1:0] due_lost,
  input  logic [BEAMS-1:0] issue_lost,
  input  logic [BEAMS-1:0] word_lost,
  input  logic [BEAMS-1:0] queue_full,

  // status handshake, acknowledge from the APB side
  output logic status_request,
  output status_t snapshot,
  input  logic status_acknowledge,

  // clear handshake, request from the APB side
  input  logic clear_request,
  input  logic [1:0] clear_select,
  output logic clear_acknowledge
);

  localparam int SUM_BITS = 8;
  localparam int TERMS = 1 << width_of(BEAMS);

  localparam int STATUS_GUARD_BITS = 4;

  logic request_seen;
  logic resend_asked;
  logic [STATUS_GUARD_BITS-1:0] status_guard;
  logic take;
  logic staged_clk;
  logic status_acknowledge_seen;
  logic snapshot_load;
  logic snapshot_clk;
  logic [BEAMS-1:0] due_lost_held;
  logic [BEAMS-1:0] issue_lost_held;
  logic [BEAMS-1:0] word_lost_held;
  logic full_held;
  logic clear_request_seen;
  logic clear_take;
  logic clear_dropped;
  logic clear_queue_full;
  logic [COUNT_BITS-1:0] dropped_base;
  logic [COUNT_BITS-1:0] queue_full_base;
  logic [TERMS-1:0][SUM_BITS-1:0] lost_terms;
  logic [SUM_BITS-1:0] lost_sum;
  logic [SUM_BITS:0] low_sum;
  logic [COUNT_BITS-SUM_BITS-1:0] high_next;
  logic high_full;
  logic [COUNT_BITS-1:0] dropped_sum;
  logic [COUNT_BITS-1:0] dropped;
  logic [COUNT_BITS-1:0] queue_full_cycles;

  bta_sync u_request_sync (
    .clk(clk),
    .reset_n(reset_n),
    .data_in(request),
    .data_out(request_seen)
  );

  bta_sync u_status_sync (
    .clk(clk),
    .reset_n(reset_n),
    .data_in(status_acknowledge),
    .data_out(status_acknowledge_seen)
  );

  bta_sync u_clear_sync (
    .clk(clk),
    .reset_n(reset_n),
    .data_in(clear_request),
    .data_out(clear_request_seen)
  );

  // take the holding register once per request
  assign take = request_seen & ~acknowledge;
  assign staged_load = take;

  // a resend is asked from the first edge after the release of the reset until a set is taken, never in reset
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
      resend <= 1'b0;
      resend_asked <= 1'b0;
      staged_valid <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      resend_asked <= 1'b1;
      if (take) begin
        resend <= 1'b0;
      end else if (!resend_asked) begin
        resend <= 1'b1;
      end
      if (take) begin
        staged_valid <= 1'b1;
      end else if (apply) begin
        staged_valid <= 1'b0;
      end
    end
  end

  // staged set, clocked only when a set is taken
  bta_clock_gate u_staged_gate (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gated_clk(staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged <= holding;
  end

  // clear once per request, select held stable by the APB side while the request is seen
  assign clear_take = clear_request_seen & ~clear_acknowledge;
  assign clear_dropped = clear_take & clear_select[0];
  assign clear_queue_full = clear_take & clear_select[1];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clear_acknowledge <= 1'b0;
    end else begin
      clear_acknowledge <= clear_request_seen;
    end
  end

  // loss counters, saturating
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      due_lost_held <= '0;
      issue_lost_held <= '0;
      word_lost_held <= '0;
      full_held <= 1'b0;
    end else begin
      due_lost_held <= due_lost;
      issue_lost_held <= issue_lost;
      word_lost_held <= word_lost;
      full_held <= |queue_full;
    end
  end

  // losses of one cycle, added in pairs as a balanced tree
  always_comb begin
    for (int b = 0; b < TERMS; b++) begin
      if (b < BEAMS) begin
        lost_terms[b] = SUM_BITS'(due_lost_held[b]) + SUM_BITS'(issue_lost_held[b]) + SUM_BITS'({word_lost_held[b], 1'b0});
      end else begin
        lost_terms[b] = '0;
      end
    end
    for (int count = TERMS / 2; count >= 1; count = count / 2) begin
      for (int i = 0; i < count; i++) begin
        lost_terms[i] = lost_terms[2*i] + lost_terms[2*i+1];
      end
    end
    lost_sum = lost_terms[0];
  end

  // losses held at the clearing edge are counted after the clear
  assign dropped_base = clear_dropped ? '0 : dropped;
  assign queue_full_base = clear_queue_full ? '0 : queue_full_cycles;

  // The sum enters the low byte alone. The high byte is incremented and checked for saturation beside it, and the
  // low byte's carry only chooses, so that no carry runs through all sixteen bits.
  assign low_sum = {1'b0, dropped_base[SUM_BITS-1:0]} + (SUM_BITS + 1)'(lost_sum);
  assign high_next = dropped_base[COUNT_BITS-1:SUM_BITS] + 1'b1;
  assign high_full = &dropped_base[COUNT_BITS-1:SUM_BITS];
  assign dropped_sum = {low_sum[SUM_BITS] ? high_next : dropped_base[COUNT_BITS-1:SUM_BITS], low_sum[SUM_BITS-1:0]};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      dropped <= '0;
      queue_full_cycles <= '0;
    end else begin
      dropped <= (low_sum[SUM_BITS] && high_full) ? {COUNT_BITS{1'b1}} : dropped_sum;
      if (full_held && queue_full_base != {COUNT_BITS{1'b1}}) begin
        queue_full_cycles <= queue_full_base + 1'b1;
      end else begin
        queue_full_cycles <= queue_full_base;
      end
    end
  end

  // After the release of the reset the snapshot waits STATUS_GUARD edges, longer than the three pclk edges in which
  // the APB side can still copy the snapshot of a request that the reset cut short.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      status_guard <= '1;
    end else if (status_guard != '0) begin
      status_guard <= status_guard - 1'b1;
    end
  end

  // status request, raised with each snapshot once the guard has run out and the handshake is at rest
  assign snapshot_load = ~status_request & ~status_acknowledge_seen & (status_guard == '0);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      status_request <= 1'b0;
    end else if (snapshot_load) begin
      status_request <= 1'b1;
    end else if (status_request && status_acknowledge_seen) begin
      status_request <= 1'b0;
    end
  end

  // status snapshot, held while its request is high and kept through a reset, in which it is never loaded, so that
  // the APB side copies only a snapshot that stays stable for the whole copy
  bta_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(snapshot_load),
    .scan_en(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot.staged <= staged_valid;
    snapshot.dropped <= dropped;
    snapshot.queue_full <= queue_full_cycles;
  end

endmodule
