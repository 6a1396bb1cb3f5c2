kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.25

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_core", "pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["beam_valid*", "beam_data*"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["slot_strobe"]
modes = ["func"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = ["demod_*"]
modes = ["func"]
output_ns = [0.0, 4.2]
load_ff = 20

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["bist_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_cycles"
max = 50000

[[goal]]
figure = "bench_beam_rate_per_kcycle"
min = 127.5

[[goal]]
figure = "bench_delivered_ratio"
min = 1.0
max = 1.0

[[goal]]
figure = "bench_dropped_samples"
max = 0

[[goal]]
figure = "bench_write_queue_full_cycles"
max = 0

[[goal]]
figure = "die_area_um2"
max = 3136982
