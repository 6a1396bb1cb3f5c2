set design bta
set thread_count 8
set site CoreSite
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist}

# corners by their cell and macro library names, and the modes with their constraints
set corners {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
set sdc constraints/bta_func.sdc
set modes {func constraints/bta_func.sdc shift constraints/bta_shift.sdc}

# scan
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set scan_chains 16
set scan_apb_chain 15
set scan_never_last {*sync.first_stage*}

# cells the repairs leave alone
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbp* sg13g2_dlh* sg13g2_dll* sg13g2_antennanp}

# clock tree: IHP's fanout limit of 8 binds the leaves too; the macros get a branch of their own
set clock_cluster_size 8
set macro_clock_trunk_cell sg13g2_buf_16
set macro_clock_channel_cell sg13g2_buf_8
set clock_delay_cell sg13g2_dlygate4sd3_1
set clock_match_tolerance 0.2

# timing repair after the tree, and hold again on the global routes
set hold_margin 0.1
set fanout_limit 8
set fanout_buffer sg13g2_buf_2
set route_hold_margin 0.05
set macro_input_slew 0.357

# spare cells for metal-only changes, in clusters on a grid over the standard-cell fields
# The reach is measured straight from a cluster's place. The flops shift on clk_core behind their own clock gate
# and join the scan chains. The gate's enable is tied high: tied low, it leaves the flops unclocked in the
# functional mode, where scan_en is held at 0, and the constraint check refuses unclocked registers.
set spare_reach 210.0
set spare_gates {nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inverter sg13g2_inv_1 mux sg13g2_mux2_1 and_or sg13g2_a21o_1 buffer sg13g2_buf_1}
set spare_flop sg13g2_sdfrbpq_1
set spare_flops 1
set spare_clock_gate sg13g2_slgcp_1
set spare_clock_enable high
set spare_clock_port clk_core
set spare_scan_enable scan_en
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_keep_out_regions {channel_* west_mouth_* east_mouth_* read_mux crossing}
set spare_grid_clearance 0.96

# placement
set place_density 0.55
set place_final_overflow 0.03

# decap before detailed routing, as much as the gaps hold; each cell's capacitance in pF is that of the kit's
# typical model at 1.2 V
set decap_cells {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}
set decap_target 10000.0

# antennas and fill
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# global routing capacity kept back per layer
set route_adjustments {Metal1 0.8 Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.0 TopMetal1 0.0}
