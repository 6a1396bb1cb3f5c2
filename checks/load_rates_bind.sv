// A signal name that the bound module lacks would otherwise become an implicit net and count no loads.
`default_nettype none

// ingress
bind bta_ingress load_rates_monitor #(
  .GROUP("sample"),
  .FLOPS(bta_pkg::SAMPLE_BITS)
) u_load_rates_sample (
  .clk(clk),
  .reset_n(reset_n),
  .load(beam_valid)
);

bind bta_ingress load_rates_monitor #(
  .GROUP("pair"),
  .FLOPS(bta_pkg::SAMPLE_BITS)
) u_load_rates_pair (
  .clk(clk),
  .reset_n(reset_n),
  .load(accept & ~ring[0])
);

bind bta_ingress load_rates_monitor #(
  .GROUP("odd word"),
  .FLOPS(bta_pkg::SAMPLE_BITS + bta_pkg::ADDR_BITS)
) u_load_rates_odd_word (
  .clk(clk),
  .reset_n(reset_n),
  .load(accept & ring[0])
);

bind bta_ingress load_rates_monitor #(
  .GROUP("ring"),
  .FLOPS(bta_pkg::RING_BITS)
) u_load_rates_ring (
  .clk(clk),
  .reset_n(reset_n),
  .load(accept | (sample_valid & ~strobe & write_stop))
);

bind bta_ingress load_rates_monitor #(
  .GROUP("head"),
  .FLOPS(bta_pkg::WORD_BITS + bta_pkg::ADDR_BITS)
) u_load_rates_head (
  .clk(clk),
  .reset_n(reset_n),
  .load((head_pop & (queue_count == 2'd2)) | (push_accepted & ((queue_count == 2'd0) | head_pop)))
);

bind bta_ingress load_rates_monitor #(
  .GROUP("tail"),
  .FLOPS(bta_pkg::WORD_BITS + bta_pkg::ADDR_BITS)
) u_load_rates_tail (
  .clk(clk),
  .reset_n(reset_n),
  .load(push_accepted & (queue_count == 2'd1) & ~head_pop)
);

// banks
bind bta_bank load_rates_monitor #(
  .GROUP("address"),
  .FLOPS(bta_pkg::BANK_ADDR_BITS)
) u_load_rates_address (
  .clk(clk),
  .reset_n(reset_n),
  .load(test_hit | (~test_block & read_valid) | write_load)
);

bind bta_bank load_rates_monitor #(
  .GROUP("bus data"),
  .FLOPS(bta_pkg::WORD_BITS)
) u_load_rates_bus_data (
  .clk(clk),
  .reset_n(reset_n),
  .load(test_hit | mask_hit | write_load)
);

bind bta_bank load_rates_monitor #(
  .GROUP("read data"),
  .FLOPS(bta_pkg::WORD_BITS)
) u_load_rates_read_data (
  .clk(clk),
  .reset_n(reset_n),
  .load(read_taken)
);

bind bta_bank load_rates_monitor #(
  .GROUP("mouth data"),
  .FLOPS(bta_pkg::WORD_BITS)
) u_load_rates_mouth_data (
  .clk(clk),
  .reset_n(reset_n),
  .load(mouth_load)
);

// crossbar
bind bta_crossbar load_rates_monitor #(
  .GROUP("tag stages"),
  .FLOPS(3 * bta_pkg::PORTS * (bta_pkg::BANK_BITS + bta_pkg::BEAM_BITS + bta_pkg::SYMBOL_BITS + 2))
) u_load_rates_tag_stages (
  .clk(clk),
  .reset_n(reset_n),
  .load(1'b1)
);

bind bta_crossbar load_rates_port_monitor u_load_rates_ports (
  .clk(clk),
  .reset_n(reset_n),
  .valid_stage(valid_stage)
);

// scheduler
bind bta_scheduler load_rates_monitor #(
  .GROUP("applied"),
  .FLOPS(bta_pkg::BEAMS + 1)
) u_load_rates_applied (
  .clk(clk),
  .reset_n(reset_n),
  .load(apply)
);

bind bta_scheduler load_rates_monitor #(
  .GROUP("applied offset"),
  .FLOPS(bta_pkg::BEAMS * bta_pkg::OFFSET_WIDTH)
) u_load_rates_applied_offset (
  .clk(clk),
  .reset_n(reset_n),
  .load(apply)
);

bind bta_scheduler load_rates_monitor #(
  .GROUP("plan bank 0"),
  .FLOPS($bits(bta_pkg::plan_t))
) u_load_rates_plan_bank_0 (
  .clk(clk),
  .reset_n(reset_n),
  .load(plan_load[0])
);

bind bta_scheduler load_rates_monitor #(
  .GROUP("plan bank 1"),
  .FLOPS($bits(bta_pkg::plan_t))
) u_load_rates_plan_bank_1 (
  .clk(clk),
  .reset_n(reset_n),
  .load(plan_load[1])
);

bind bta_scheduler load_rates_beam_monitor u_load_rates_beams (
  .clk(clk),
  .reset_n(reset_n)
);

// configuration and losses
bind bta_config_sync load_rates_monitor #(
  .GROUP("staged"),
  .FLOPS($bits(bta_pkg::config_t))
) u_load_rates_staged (
  .clk(clk),
  .reset_n(reset_n),
  .load(take)
);

bind bta_config_sync load_rates_monitor #(
  .GROUP("loss hold"),
  .FLOPS(3 * bta_pkg::BEAMS + 1)
) u_load_rates_loss_hold (
  .clk(clk),
  .reset_n(reset_n),
  .load(1'b1)
);

bind bta_config_sync load_rates_monitor #(
  .GROUP("loss counters"),
  .FLOPS(2 * bta_pkg::COUNT_BITS)
) u_load_rates_loss_counters (
  .clk(clk),
  .reset_n(reset_n),
  .load(1'b1)
);

bind bta_config_sync load_rates_monitor #(
  .GROUP("snapshot"),
  .FLOPS($bits(bta_pkg::status_t))
) u_load_rates_snapshot (
  .clk(clk),
  .reset_n(reset_n),
  .load(snapshot_load)
);

// APB registers
bind bta_apb load_rates_monitor #(
  .GROUP("held inputs"),
  .FLOPS(12 + bta_pkg::DATA_BITS)
) u_load_rates_held_inputs (
  .clk(pclk),
  .reset_n(reset_n),
  .load(1'b1)
);

bind bta_apb load_rates_monitor #(
  .GROUP("working"),
  .FLOPS($bits(bta_pkg::config_t))
) u_load_rates_working (
  .clk(pclk),
  .reset_n(reset_n),
  .load(working_write)
);

bind bta_apb load_rates_monitor #(
  .GROUP("holding"),
  .FLOPS($bits(bta_pkg::config_t))
) u_load_rates_holding (
  .clk(pclk),
  .reset_n(reset_n),
  .load(commit)
);

bind bta_apb load_rates_monitor #(
  .GROUP("status copy"),
  .FLOPS($bits(bta_pkg::status_t))
) u_load_rates_status_copy (
  .clk(pclk),
  .reset_n(reset_n),
  .load(status_load)
);

bind bta_apb load_rates_monitor #(
  .GROUP("outputs"),
  .FLOPS(34)
) u_load_rates_outputs (
  .clk(pclk),
  .reset_n(reset_n),
  .load(1'b1)
);

// east ports
bind bta_egress load_rates_monitor #(
  .GROUP("unpack"),
  .FLOPS(2 + bta_pkg::SAMPLE_BITS + bta_pkg::BEAM_BITS + bta_pkg::SYMBOL_BITS)
) u_load_rates_unpack (
  .clk(clk),
  .reset_n(reset_n),
  .load(word_valid | unpack_valid | demod_valid)
);

bind bta_egress load_rates_monitor #(
  .GROUP("output"),
  .FLOPS(2 + bta_pkg::SAMPLE_BITS + bta_pkg::BEAM_BITS + bta_pkg::SYMBOL_BITS)
) u_load_rates_output (
  .clk(clk),
  .reset_n(reset_n),
  .load(word_valid | unpack_valid | demod_valid)
);

// memory test
bind bta_bist load_rates_monitor #(
  .GROUP("request words"),
  .FLOPS(bta_pkg::BANK_ADDR_BITS + 2 * bta_pkg::WORD_BITS)
) u_load_rates_request_words (
  .clk(clk),
  .reset_n(reset_n),
  .load(request)
);

bind bta_bist load_rates_monitor #(
  .GROUP("read word"),
  .FLOPS(bta_pkg::WORD_BITS)
) u_load_rates_read_word (
  .clk(clk),
  .reset_n(reset_n),
  .load(read_stage[2])
);

`default_nettype wire
