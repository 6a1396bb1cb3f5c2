# outline fixed from the first synthesized netlist of the 16-beam level (the frozen RTL with 16 beams), written by
# flow/outline.py in flow run r27, and kept here so that later netlists are placed in the same outline
# synthesized cells: 39554 cells, 723246.6 um2 (build/flow/bta16/1_synth.v)
# scan swap: 9366 flops to their scan twins, +136159.8 um2
# macros: 8 x 784.48 x 118.78 um = 745444.3 um2
# core area at 52%: (859406.4 + 745444.3) / 0.52 = 3086251.4 um2
# die 1.4 times as wide as tall, core margins 7.68 and 7.56 um: die height 1497.79 um
# core rounded to 392 rows of 3.78 um and 4334 sites of 0.48 um: utilization 0.5206, aspect 1.4000
# channel: 168 wires x 0.42 um / (2 layers x 0.6) = 58.80 um, at least 70.0 um, raised to 71.18 um so that a pair pitch of 313.74 um is whole rows
# column: 4 x 313.74 - 5.0 = 1249.96 um of a core 1481.76 um tall, 29 rows north and 30 rows south
set cell_area 859406.4
set macro_area 745444.3
set die_width 2095.68
set die_height 1496.88
set core_llx 7.68
set core_lly 7.56
set core_urx 2088.0
set core_ury 1489.32
set macro_width 784.48
set macro_height 118.78
set channel_height 71.18
set pair_pitch 313.74
set column_x 655.68
set column_bottom 123.92
set column_top 1373.88
set rows_north 29
set rows_south 30
