# outline frozen at RTL freeze: written by flow/outline.py from the synthesized netlist of the frozen RTL
# (commit e0a9c63) in flow run r17, and kept here so that later netlists are placed in the same outline
# synthesized cells: 37431 cells, 652866.3 um2 (build/flow_h3/bta/1_synth.v)
# scan swap: 7933 flops to their scan twins, +115453.9 um2
# macros: 8 x 784.48 x 118.78 um = 745444.3 um2
# core area at 52%: (768320.2 + 745444.3) / 0.52 = 2911085.4 um2
# die 1.4 times as wide as tall, core margins 7.68 and 7.56 um: die height 1455.04 um
# core rounded to 381 rows of 3.78 um and 4213 sites of 0.48 um: utilization 0.5198, aspect 1.4001
# channel: 168 wires x 0.42 um / (2 layers x 0.6) = 58.80 um, at least 70.0 um, raised to 71.18 um so that a pair pitch of 313.74 um is whole rows
# column: 4 x 313.74 - 5.0 = 1249.96 um of a core 1440.18 um tall, 24 rows north and 24 rows south
set cell_area 768320.2
set macro_area 745444.3
set die_width 2037.6
set die_height 1455.3
set core_llx 7.68
set core_lly 7.56
set core_urx 2029.92
set core_ury 1447.74
set macro_width 784.48
set macro_height 118.78
set channel_height 71.18
set pair_pitch 313.74
set column_x 626.4
set column_bottom 101.24
set column_top 1351.2
set rows_north 24
set rows_south 24
