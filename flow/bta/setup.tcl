set design bta
set thread_count 8
set site CoreSite
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist}
set corner slow_1p08V_125C
set sdc constraints/bta_func.sdc

# scan
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set scan_chains 16
set scan_apb_chain 15
set scan_never_last {*sync.first_stage*}

# cells the repairs leave alone
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbp* sg13g2_dlh* sg13g2_dll* sg13g2_antennanp}

# placement
set place_density 0.55

# global routing capacity kept back per layer
set route_adjustments {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
