bind bta latency_port_monitor u_latency_ports (
  .clk(clk_core),
  .beam_valid(beam_valid),
  .beam_data(beam_data),
  .slot_strobe(slot_strobe),
  .demod_valid(demod_valid),
  .demod_data(demod_data),
  .demod_beam(demod_beam)
);

bind bta_bank latency_bank_monitor #(
  .BANK(BANK)
) u_latency_bank (
  .clk(clk),
  .functional_enable(functional_enable),
  .write_enable(write_enable),
  .read_enable(read_enable),
  .address(address),
  .macro_enable(u_sram.u_macro.A_MEN),
  .macro_write(u_sram.u_macro.A_WEN),
  .macro_read(u_sram.u_macro.A_REN),
  .macro_address(u_sram.u_macro.A_ADDR),
  .macro_data_in(u_sram.u_macro.A_DIN),
  .macro_data_out(u_sram.u_macro.A_DOUT)
);
