# outline
set core_utilization 0.52
# revision B in the outline that the first freeze derived at 52%
set kept_outline_utilization 0.4845
set die_aspect 1.4
set core_margin_x 7.68
set core_margin_y 7.56

# macro column
set macro_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_pairs 4
set pair_gap 5.0
set halo_side 4.8
# pin edge: the macro's NWell reaches 0.225 um past its edge and a flipped row's NWell 0.39 um below the row, and
# PWell between NWells of different nets must be 1.8 um wide (NW.b1), so a flipped first row needs 2.415 um
set halo_pin 3.0
set halo_back 2.5

# channel tracks
set channel_wires 168
set channel_layers 2
set channel_track_pitch 0.42
set channel_track_use 0.6
set channel_min_height 70.0
set edge_min_rows 2

# regions: cells found by name below each bank, beam and port
set west_mouth_registers {bus_data*}
set east_mouth_registers {mouth_data*}
set ingress_prefix {g_ingress[%d].u_ingress.}
set egress_prefix {g_egress[%d].u_egress.}
set west_mouth_width 160.0
set east_mouth_width 100.0
set mouth_reach 50.0
set egress_width 100.0
set crossing_prefix u_config_sync.
set crossing_width 300.0
set crossing_height 160.0
set read_mux_gap 40.0
set read_mux_width 40.0

# pins
set west_pins_by_band 0
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set north_middle_pins {clk_core rst_core_n}
set north_east_pins {slot_strobe pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}
set south_west_pins {bist_en bist_bank* bist_men bist_wen bist_ren bist_addr* bist_din* bist_bm*}
set south_east_pins {bist_dout* scan_en test_mode scan_in* scan_out*}

# routing
set routing_layer_bottom Metal1
set routing_layer_top TopMetal1
set track_pitch_x 0.48
set track_pitch_y 0.42

# grid
set rail_width 0.44
set top_stripe_width 2.2
set top_stripe_pitch 75.6
set top_stripe_offset 13.6
set macro_stripe_width 2.0
set macro_grid_halo 0.1
set macro_stripes_upright {VDD 18.78 VSS 48.78 VDD 78.78 VSS 108.78}
