module bta_apb
  import bta_pkg::*;
(
  input  logic pclk,
  input  logic reset_n,
  input  logic scan_en,

  // APB3 slave
  input  logic [11:0] paddr,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [DATA_BITS-1:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  // configuration handshake to the core
  output logic request,
  output config_t holding,
  input  logic acknowledge,
  input  logic resend,

  // status handshake from the core
  input  logic status_request,
  input  status_t snapshot,
  output logic status_acknowledge,

  // clear handshake to the core
  output logic clear_request,
  output logic [1:0] clear_select,
  input  logic clear_acknowledge
);

  // register word addresses
  localparam logic [9:0] INFO = 10'h000;
  localparam logic [9:0] COMMIT = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] ENABLE = 10'h003;
  localparam logic [9:0] PLAN_FFT = 10'h004;
  localparam logic [9:0] PLAN_SYMBOLS = 10'h005;
  localparam logic [9:0] PLAN_CP = 10'h006;
  localparam logic [9:0] PLAN_LONG = 10'h007;
  localparam logic [9:0] DROPPED = 10'h008;
  localparam logic [9:0] QUEUE_FULL = 10'h009;
  localparam logic [9:0] CLEAR = 10'h00A;
  localparam logic [3:0] OFFSET_PAGE = 4'h1;

  localparam logic [31:0] INFO_VALUE = {16'(DELAY), 8'(SLOTS), 8'(BEAMS)};

  logic select_held;
  logic enable_held;
  logic write_held;
  logic [11:0] address_held;
  logic [DATA_BITS-1:0] data_held;
  logic access;
  logic access_before;
  logic respond;
  logic [9:0] word;
  logic offset_hit;
  logic [BEAM_BITS-1:0] offset_index;
  logic known;
  logic read_only;
  logic fft_bad;
  logic symbols_bad;
  logic offset_bad;
  logic commit_bad;
  logic clear_bad;
  logic error;
  logic working_write;
  logic commit;
  logic busy;
  logic holding_valid;
  logic acknowledge_seen;
  logic resend_seen;
  logic status_seen;
  logic status_load;
  logic [1:0] status_settle;
  logic status_clk;
  status_t status_copy;
  config_t working;
  logic working_clk;
  logic holding_clk;
  logic clear;
  logic clearing;
  logic clear_acknowledge_seen;
  logic [1:0] clear_wait;
  logic [OFFSET_WIDTH-1:0] offset_read;
  logic [31:0] read_value;

  // input registers
  always_ff @(posedge pclk or negedge reset_n) begin
    if (!reset_n) begin
      select_held <= 1'b0;
      enable_held <= 1'b0;
      write_held <= 1'b0;
      access_before <= 1'b0;
    end else begin
      select_held <= psel;
      enable_held <= penable;
      write_held <= pwrite;
      access_before <= access;
    end
  end

  always_ff @(posedge pclk) begin
    address_held <= paddr;
    data_held <= pwdata;
  end

  // one answer for each access phase, two edges after its first
  assign access = select_held & enable_held;
  assign respond = access & ~access_before;

  // decode
  assign word = address_held[11:2];
  assign offset_hit = (word[9:6] == OFFSET_PAGE) & (word[5:0] < 6'(BEAMS));
  assign offset_index = word[BEAM_BITS-1:0];
  assign known = (address_held[1:0] == 2'b00) & ((word <= CLEAR) | offset_hit);
  assign read_only = (word == INFO) | (word == STATUS) | (word == DROPPED) | (word == QUEUE_FULL);
  assign fft_bad = (word == PLAN_FFT) & ((data_held[FFT_BITS-1:0] == '0) | (data_held[FFT_BITS-1:0] > FFT_BITS'(FFT_MAX)));
  assign symbols_bad = (word == PLAN_SYMBOLS) & ((data_held[SYMBOL_COUNT_BITS-1:0] == '0) | (data_held[SYMBOL_COUNT_BITS-1:0] > SYMBOL_COUNT_BITS'(SYMBOLS_MAX)));
  assign offset_bad = offset_hit & (data_held[OFFSET_BITS-1:0] > OFFSET_BITS'(OFFSET_MAX));
  assign commit_bad = (word == COMMIT) & data_held[0] & busy;
  assign clear_bad = (word == CLEAR) & (|data_held[1:0]) & clearing;
  assign error = ~known | (write_held & (read_only | fft_bad | symbols_bad | offset_bad | commit_bad | clear_bad));

  assign working_write = respond & write_held & ~error & ((word >= ENABLE & word <= PLAN_LONG) | offset_hit);
  assign commit = respond & write_held & ~error & (word == COMMIT) & data_held[0];
  assign clear = respond & write_held & ~error & (word == CLEAR) & (|data_held[1:0]);

  // working registers, clocked only on a legal write
  bta_clock_gate u_working_gate (
    .clk(pclk),
    .enable(working_write),
    .scan_en(scan_en),
    .gated_clk(working_clk)
  );

  always_ff @(posedge working_clk or negedge reset_n) begin
    if (!reset_n) begin
      working.enable <= '0;
      working.fft <= FFT_BITS'(1024);
      working.symbols <= SYMBOL_COUNT_BITS'(14);
      working.cp_long <= CP_BITS'(80);
      working.cp_short <= CP_BITS'(72);
      working.long_mask <= SYMBOLS_MAX'(16'h0081);
      working.offset <= '0;
    end else begin
      if (word == ENABLE) begin
        working.enable <= data_held[BEAMS-1:0];
      end
      if (word == PLAN_FFT) begin
        working.fft <= data_held[FFT_BITS-1:0];
      end
      if (word == PLAN_SYMBOLS) begin
        working.symbols <= data_held[SYMBOL_COUNT_BITS-1:0];
      end
      if (word == PLAN_CP) begin
        working.cp_short <= data_held[CP_BITS-1:0];
        working.cp_long <= data_held[16+CP_BITS-1:16];
      end
      if (word == PLAN_LONG) begin
        working.long_mask <= data_held[SYMBOLS_MAX-1:0];
      end
      for (int b = 0; b < BEAMS; b++) begin
        if (offset_hit && offset_index == BEAM_BITS'(b)) begin
          working.offset[b] <= data_held[OFFSET_WIDTH-1:0];
        end
      end
    end
  end

  // holding register, kept through an APB reset so that a transfer in flight reads stable data
  bta_clock_gate u_holding_gate (
    .clk(pclk),
    .enable(commit),
    .scan_en(scan_en),
    .gated_clk(holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding <= working;
  end

  // configuration handshake, the acknowledge synchronizer with its reset held off, so that BUSY shows the core's
  // acknowledge from the first cycle after presetn and a commit then cannot start a transfer that the core, still
  // acknowledging the last one, would never take
  bta_sync u_acknowledge_sync (
    .clk(pclk),
    .reset_n(1'b1),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  bta_sync u_resend_sync (
    .clk(pclk),
    .reset_n(reset_n),
    .data_in(resend),
    .data_out(resend_seen)
  );

  assign busy = request | acknowledge_seen;

  always_ff @(posedge pclk or negedge reset_n) begin
    if (!reset_n) begin
      request <= 1'b0;
      holding_valid <= 1'b0;
    end else begin
      if (commit) begin
        holding_valid <= 1'b1;
      end
      if (commit) begin
        request <= 1'b1;
      end else if (request && acknowledge_seen) begin
        request <= 1'b0;
      end else if (!busy && resend_seen && holding_valid) begin
        request <= 1'b1;
      end
    end
  end

  // Status handshake. The synchronizer and the acknowledge are kept through presetn, so that the reset cannot end an
  // acknowledge early and let the core load its next snapshot while this side may still copy the last one. No copy
  // is taken in reset or at the first two edges after it, so the first copy comes no earlier than the synchronizer
  // would give it from reset; a request acknowledged in that time is not copied, and the next one is.
  bta_sync u_status_sync (
    .clk(pclk),
    .reset_n(1'b1),
    .data_in(status_request),
    .data_out(status_seen)
  );

  always_ff @(posedge pclk) begin
    status_acknowledge <= status_seen;
  end

  always_ff @(posedge pclk or negedge reset_n) begin
    if (!reset_n) begin
      status_settle <= 2'd2;
    end else if (status_settle != 2'd0) begin
      status_settle <= status_settle - 1'b1;
    end
  end

  // status copy, clocked only when a new snapshot is seen
  assign status_load = status_seen & ~status_acknowledge & (status_settle == 2'd0);

  bta_clock_gate u_status_gate (
    .clk(pclk),
    .enable(status_load),
    .scan_en(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk or negedge reset_n) begin
    if (!reset_n) begin
      status_copy <= '0;
    end else begin
      status_copy <= snapshot;
    end
  end

  // clear handshake
  assign clearing = clear_request | clear_acknowledge_seen | (clear_wait != 2'd0);

  // The select is held data qualified by the request. It is kept through presetn, so that a reset in mid-clear
  // cannot clear part of a counter.
  always_ff @(posedge pclk) begin
    if (clear) begin
      clear_select <= data_held[1:0];
    end
  end

  always_ff @(posedge pclk or negedge reset_n) begin
    if (!reset_n) begin
      clear_request <= 1'b0;
    end else if (clear) begin
      clear_request <= 1'b1;
    end else if (clear_request && clear_acknowledge_seen) begin
      clear_request <= 1'b0;
    end
  end

  // acknowledge synchronizer with its reset held off, so that clearing shows the core's handshake from the first
  // cycle after presetn
  bta_sync u_clear_acknowledge_sync (
    .clk(pclk),
    .reset_n(1'b1),
    .data_in(clear_acknowledge),
    .data_out(clear_acknowledge_seen)
  );

  // wait for two status copies, because only the second one after the acknowledge is sure to follow the clearing edge
  always_ff @(posedge pclk or negedge reset_n) begin
    if (!reset_n) begin
      clear_wait <= 2'd0;
    end else if (clear_request && clear_acknowledge_seen) begin
      clear_wait <= 2'd2;
    end else if (status_load && clear_wait != 2'd0) begin
      clear_wait <= clear_wait - 1'b1;
    end
  end

  // read data
  always_comb begin
    offset_read = '0;
    for (int b = 0; b < BEAMS; b++) begin
      if (offset_index == BEAM_BITS'(b)) begin
        offset_read = working.offset[b];
      end
    end
  end

  always_comb begin
    read_value = '0;
    if (offset_hit) begin
      read_value = 32'(offset_read);
    end else begin
      case (word)
        INFO: read_value = INFO_VALUE;
        STATUS: read_value = {28'd0, clearing, status_copy.staged, holding_valid, busy};
        ENABLE: read_value = 32'(working.enable);
        PLAN_FFT: read_value = 32'(working.fft);
        PLAN_SYMBOLS: read_value = 32'(working.symbols);
        PLAN_CP: read_value = {6'd0, working.cp_long, 6'd0, working.cp_short};
        PLAN_LONG: read_value = 32'(working.long_mask);
        DROPPED: read_value = 32'(status_copy.dropped);
        QUEUE_FULL: read_value = 32'(status_copy.queue_full);
        default: read_value = '0;
      endcase
    end
  end

  // output registers
  always_ff @(posedge pclk or negedge reset_n) begin
    if (!reset_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= respond;
      pslverr <= respond & error;
      prdata <= (respond && !write_held && !error) ? read_value : '0;
    end
  end

endmodule
