module bta_bank
  import bta_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  input  logic scan_en,

  // read issued by the scheduler
  input  logic read_valid,
  input  logic [BANK_ADDR_BITS-1:0] read_address,

  // write queue heads of the beams whose regions meet the bank
  input  logic [CANDIDATES-1:0] write_valid,
  input  logic [CANDIDATES-1:0][ADDR_BITS-1:0] write_word,
  input  logic [CANDIDATES-1:0][WORD_BITS-1:0] write_data,
  output logic [CANDIDATES-1:0] write_grant,

  // memory test
  input  logic test_block,
  input  logic test_valid,
  input  logic [BANK_BITS-1:0] test_bank,
  input  logic test_write,
  input  logic test_read,
  input  logic [BANK_ADDR_BITS-1:0] test_address,
  input  logic [WORD_BITS-1:0] test_data,
  input  logic [WORD_BITS-1:0] test_mask,

  // write data bus, which carries the mask of the facing bank in memory test
  output logic [WORD_BITS-1:0] bus_data,
  input  logic [WORD_BITS-1:0] facing_data,

  // read data
  output logic [WORD_BITS-1:0] read_data,
  output logic [WORD_BITS-1:0] mouth_data
);

  localparam int FACING = BANK ^ 1;

  logic [CANDIDATES-1:0] write_request;
  logic write_any;
  logic write_load;
  logic [CANDIDATES-1:0] pick;
  logic [BANK_ADDR_BITS-1:0] write_address;
  logic [WORD_BITS-1:0] write_word_data;
  logic [CANDIDATES-1:0] last_grant;
  logic test_hit;
  logic mask_hit;
  logic bus_load;
  logic bus_clk;
  logic functional_enable;
  logic test_enable;
  logic write_enable;
  logic read_enable;
  logic [BANK_ADDR_BITS-1:0] address;
  logic [WORD_BITS-1:0] macro_data;
  logic read_taken;
  logic read_clk;
  logic functional_read;
  logic mouth_load;
  logic mouth_clk;

  // arbiter: reads first, then the write queues in turn
  for (genvar i = 0; i < CANDIDATES; i++) begin : g_request
    assign write_request[i] = write_valid[i] & (write_word[i][ADDR_BITS-1:BANK_ADDR_BITS] == BANK_BITS'(BANK));
  end

  assign write_any = |write_request;
  assign write_load = write_any & ~read_valid & ~test_block;

  always_comb begin
    pick = '0;
    for (int previous = 0; previous < CANDIDATES; previous++) begin
      if (last_grant[previous]) begin
        for (int step = CANDIDATES; step >= 1; step--) begin
          if (write_request[(previous + step) % CANDIDATES]) begin
            pick = CANDIDATES'(1) << ((previous + step) % CANDIDATES);
          end
        end
      end
    end
  end

  // a pick always has a request, so the grant needs only the read and the memory test, which come last
  assign write_grant = pick & {CANDIDATES{~(read_valid | test_block)}};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      last_grant <= CANDIDATES'(1) << (CANDIDATES - 1);
    end else if (write_load) begin
      last_grant <= pick;
    end
  end

  always_comb begin
    write_address = '0;
    write_word_data = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      write_address = write_address | ({BANK_ADDR_BITS{pick[i]}} & write_word[i][BANK_ADDR_BITS-1:0]);
      write_word_data = write_word_data | ({WORD_BITS{pick[i]}} & write_data[i]);
    end
  end

  // memory test takes this bank, or carries the facing bank's mask
  assign test_hit = test_block & test_valid & (test_bank == BANK_BITS'(BANK));
  assign mask_hit = test_block & test_valid & (test_bank == BANK_BITS'(FACING));

  // bank input register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      functional_enable <= 1'b0;
      test_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      functional_enable <= ~test_block & (read_valid | write_any);
      test_enable <= test_hit;
      write_enable <= test_block ? test_write : write_load;
      read_enable <= test_block ? test_read : read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (test_hit) begin
      address <= test_address;
    end else if (!test_block && read_valid) begin
      address <= read_address;
    end else if (write_load) begin
      address <= write_address;
    end
  end

  // write data bus
  assign bus_load = test_hit | mask_hit | write_load;

  bta_clock_gate u_bus_gate (
    .clk(clk),
    .enable(bus_load),
    .scan_en(scan_en),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (test_hit) begin
      bus_data <= test_data;
    end else if (mask_hit) begin
      bus_data <= test_mask;
    end else begin
      bus_data <= write_word_data;
    end
  end

  bta_sram u_sram (
    .clk(clk),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .functional_enable(functional_enable),
    .test_enable(test_enable),
    .write_enable(write_enable),
    .read_enable(read_enable),
    .address(address),
    .write_data(bus_data),
    .test_mask(facing_data),
    .read_data(macro_data)
  );

  // read-data register at the macro pins, then the channel mouth
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_taken <= 1'b0;
      functional_read <= 1'b0;
      mouth_load <= 1'b0;
    end else begin
      read_taken <= (functional_enable | test_enable) & read_enable & ~test_mode;
      functional_read <= functional_enable & read_enable;
      mouth_load <= functional_read;
    end
  end

  bta_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_taken),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

  bta_clock_gate u_mouth_gate (
    .clk(clk),
    .enable(mouth_load),
    .scan_en(scan_en),
    .gated_clk(mouth_clk)
  );

  always_ff @(posedge mouth_clk) begin
    mouth_data <= read_data;
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert ((write_grant & (write_grant - 1'b1)) == '0);
      assert ((last_grant != '0) && ((last_grant & (last_grant - 1'b1)) == '0));
    end
  end

endmodule
