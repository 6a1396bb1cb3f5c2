PYTHON ?= python3
BUILD ?= build/flow
B ?= $(BUILD)/bta
PLACED ?= $(B)/3_3_detail_place
FLOORPLAN ?= $(B)/2_2_scan_swap
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
RTL_FILES ?= $(shell $(PYTHON) flow/sources.py files)

include tools/checks_tools.mk

CHECKS := build/checks/$(BLOCK)
CHECK_TIME_LIMIT := 600
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
CHECK_PACKAGE := $(filter %_pkg.sv,$(RTL_FILES))

# the level's beam count, from its defines or else the package's default, and its settings
CHECK_BEAMS := $(or $(lastword $(patsubst BTA_BEAMS=%,%,$(filter BTA_BEAMS=%,$(DEFINES)))),\
    $(shell sed -n 's/^`define BTA_BEAMS //p' $(CHECK_PACKAGE)))
CHECK_LAST_BEAM := $(shell expr $(CHECK_BEAMS) - 1)
check_setting = $(lastword $(shell sed -n 's/^set $(1) //p' $(SETTINGS)))

.PHONY: checks checks-fails check-scan check-scan-fails check-four-state check-four-state-fails check-latency \
    check-latency-fails check-targets check-targets-fails check-clock-gating check-clock-gating-fails

checks: check-scan check-four-state check-latency check-targets check-clock-gating
checks-fails: check-scan-fails check-four-state-fails check-latency-fails check-targets-fails check-clock-gating-fails

# scan shift through every chain of the placed netlist
SCAN_CHAINS := $(call check_setting,scan_chains)
SCAN_APB_CHAIN := $(call check_setting,scan_apb_chain)

# $(call scan_shift,netlist,log)
define scan_shift
	mkdir -p $(dir $(2))
	timeout $(CHECK_TIME_LIMIT) $(call CHECK_SIM_RUN,scan_shift_tb,checks/scan_shift_tb.sv $(1) $(CELL_MODELS) \
	    $(SRAM_MODELS)) > $(2) 2>&1 || (tail -20 $(2); exit 1)
endef

check-scan: $(PLACED).v
	$(call scan_shift,$<,$(CHECKS)/scan/shift.log)
	$(PYTHON) checks/scan_report.py --log $(CHECKS)/scan/shift.log --netlist $< --chains $(SCAN_CHAINS) \
	    --apb-chain $(SCAN_APB_CHAIN)

# one scan data input tied low must break its chain
check-scan-fails: $(PLACED).v
	mkdir -p $(CHECKS)/bad
	$(PYTHON) checks/bad_inputs.py cut-scan-input --netlist $< --out $(CHECKS)/bad/scan_cut.v
	$(call scan_shift,$(CHECKS)/bad/scan_cut.v,$(CHECKS)/bad/scan_cut.log)
	! $(PYTHON) checks/scan_report.py --log $(CHECKS)/bad/scan_cut.log --netlist $(CHECKS)/bad/scan_cut.v \
	    --chains $(SCAN_CHAINS) --apb-chain $(SCAN_APB_CHAIN) > $(CHECKS)/bad/scan_cut.txt
	grep -E '^(chain .* broken|FAIL|scan shift)' $(CHECKS)/bad/scan_cut.txt
	grep -q '^FAIL .* chains repeat the pattern at scan_out' $(CHECKS)/bad/scan_cut.txt

# no unknown control output from an all-X start, on the RTL and on the synthesized netlist; the first, a middle
# and the last beam, and a plan without prefixes, so that samples leave soon after the switchover
FOUR_STATE_ENABLE := $(shell printf '%x' $$(( 1 | 1 << ($(CHECK_BEAMS) - 1) / 2 | 1 << ($(CHECK_BEAMS) - 1) )))
FOUR_STATE_RUN := +enable=$(FOUR_STATE_ENABLE) +fft=64 +symbols=2 +cp_short=0 +cp_long=0 +deliver=64 +edges=6000

# $(call four_state,files,log)
define four_state
	mkdir -p $(dir $(2))
	timeout $(CHECK_TIME_LIMIT) $(call CHECK_SIM_RUN,traffic_tb,$(1) checks/traffic_tb.sv $(CELL_MODELS) \
	    $(SRAM_MODELS),$(FOUR_STATE_RUN)) > $(2) 2>&1 || (tail -20 $(2); exit 1)
	grep -E '^(unknown|edges|XCHECK)' $(2)
endef

check-four-state: $(B)/1_synth.v
	$(call four_state,$(RTL_FILES),$(CHECKS)/four_state/rtl.log)
	grep -qx 'XCHECK PASS' $(CHECKS)/four_state/rtl.log
	$(call four_state,$(CHECK_PACKAGE) $<,$(CHECKS)/four_state/synth.log)
	grep -qx 'XCHECK PASS' $(CHECKS)/four_state/synth.log

# a memory-test output register without its reset must show unknown
CHECK_RTL_DIR := $(patsubst %/,%,$(dir $(firstword $(RTL_FILES))))

check-four-state-fails: $(RTL_FILES)
	mkdir -p $(CHECKS)/bad
	$(PYTHON) checks/bad_inputs.py drop-line --rtl $(CHECK_RTL_DIR) --out $(CHECKS)/bad/rtl --file bta_bist.sv \
	    --line "bist_dout <= '0;"
	$(call four_state,$(patsubst $(CHECK_RTL_DIR)/%,$(CHECKS)/bad/rtl/%,$(RTL_FILES)),$(CHECKS)/bad/four_state.log)
	grep -qx 'XCHECK FAIL' $(CHECKS)/bad/four_state.log
	grep -q '^unknown at .*bist_dout x' $(CHECKS)/bad/four_state.log

# west pin to macro write and read issue to east pin, from monitors bound to the banks, under the workload's traffic
LATENCY_FILES = $(RTL_FILES) checks/latency_pkg.sv checks/latency_port_monitor.sv checks/latency_bank_monitor.sv \
    checks/latency_bind.sv checks/traffic_tb.sv $(CELL_MODELS) $(SRAM_MODELS)
LATENCY_RUN := +edges=20000 +offset_step=29

# $(call latency,plusargs,log)
define latency
	mkdir -p $(dir $(2))
	timeout $(CHECK_TIME_LIMIT) $(call CHECK_SIM_RUN,traffic_tb,$(LATENCY_FILES),$(LATENCY_RUN) $(1)) > $(2) 2>&1 \
	    || (tail -20 $(2); exit 1)
	grep -vE '^latency fault at' $(2)
	grep -E '^latency fault at' $(2) | head -5
endef

check-latency: $(RTL_FILES)
	$(call latency,+write_bound=5 +read_cycles=7,$(CHECKS)/latency/latency.log)
	grep -qx 'LATENCY PASS' $(CHECKS)/latency/latency.log

# a write bound of 4 cycles must fail
check-latency-fails: $(RTL_FILES)
	$(call latency,+write_bound=4 +read_cycles=7,$(CHECKS)/bad/latency.log)
	grep -qx 'LATENCY FAIL' $(CHECKS)/bad/latency.log
	grep -q 'written 5 cycles after the west pin while its bank was free' $(CHECKS)/bad/latency.log

# outline, starting utilization, pin edges and west bands against the specification's targets and the level's
# frozen outline; the outline is rounded to whole rows and sites, which moves the aspect and the utilization by less
# than 0.005
TARGETS_ARGS := --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
    --interface doc/interface.rst --aspect 1.4 --aspect-tolerance 0.005 --utilization 0.52 \
    --utilization-tolerance 0.005 --settings $(SETTINGS) --beams $(CHECK_BEAMS)
FROZEN_CELL_AREA := $(shell sed -n 's/^set cell_area //p' $(OUTLINE))

# frozen outlines of the other levels
OTHER_OUTLINES := $(wildcard $(foreach level,$(filter-out $(FOOTPRINT),$(LEVELS)),flow/$(level)/outline.tcl))

check-targets: $(PLACED).def $(FLOORPLAN).def
	$(PYTHON) checks/targets.py --def $(PLACED).def --floorplan $(FLOORPLAN).def $(TARGETS_ARGS) \
	    --outline $(OUTLINE) --frozen-cell-area $(FROZEN_CELL_AREA)

# the first and last beams swapped on the west edge must fail, and so must one pin of the last beam of channel 0
# moved south of its band, an outline for a smaller frozen netlist, and the outline of another level
check-targets-fails: $(PLACED).def $(FLOORPLAN).def
	mkdir -p $(CHECKS)/bad
	$(PYTHON) checks/bad_inputs.py swap-pins --def $(PLACED).def --out $(CHECKS)/bad/pins_swapped.def \
	    --pins 'beam_valid[0]' 'beam_valid[$(CHECK_LAST_BEAM)]'
	! $(PYTHON) checks/targets.py --def $(CHECKS)/bad/pins_swapped.def --floorplan $(FLOORPLAN).def \
	    $(TARGETS_ARGS) --outline $(OUTLINE) --frozen-cell-area $(FROZEN_CELL_AREA) > $(CHECKS)/bad/targets.txt
	cat $(CHECKS)/bad/targets.txt
	grep -q '^FAIL  west pins grouped by beam' $(CHECKS)/bad/targets.txt
	$(PYTHON) checks/bad_inputs.py cross-band --def $(PLACED).def --out $(CHECKS)/bad/pin_across_band.def \
	    --settings $(SETTINGS) --outline $(OUTLINE)
	! $(PYTHON) checks/targets.py --def $(CHECKS)/bad/pin_across_band.def --floorplan $(FLOORPLAN).def \
	    $(TARGETS_ARGS) --outline $(OUTLINE) --frozen-cell-area $(FROZEN_CELL_AREA) > $(CHECKS)/bad/targets_band.txt
	grep -E '^(FAIL|ok    west pins grouped)' $(CHECKS)/bad/targets_band.txt
	grep -q "^FAIL  west pins inside their channel's band" $(CHECKS)/bad/targets_band.txt
	grep -q '^ok    west pins grouped by beam' $(CHECKS)/bad/targets_band.txt
	! $(PYTHON) checks/targets.py --def $(PLACED).def --floorplan $(FLOORPLAN).def \
	    $(TARGETS_ARGS) --outline $(OUTLINE) --frozen-cell-area 700000 > $(CHECKS)/bad/targets_area.txt
	grep '^FAIL' $(CHECKS)/bad/targets_area.txt
	grep -q '^FAIL  utilization of the outline at RTL freeze' $(CHECKS)/bad/targets_area.txt
	$(foreach outline,$(OTHER_OUTLINES),! $(PYTHON) checks/targets.py --def $(PLACED).def \
	    --floorplan $(FLOORPLAN).def $(TARGETS_ARGS) --outline $(outline) \
	    --frozen-cell-area $$(sed -n 's/^set cell_area //p' $(outline)) > $(CHECKS)/bad/targets_outline.txt && \
	    grep '^FAIL' $(CHECKS)/bad/targets_outline.txt && \
	    grep -q '^FAIL  die .* um, frozen outline' $(CHECKS)/bad/targets_outline.txt &&) true

# flops behind a clock gate, per unit and per clock; the final netlist where the goal builds it, else the placed
# one, which has the gates but no tree yet
CLOCK_GATING_NETLIST ?= $(if $(filter signoff level-signoff gds final handoff level-handoff,$(MAKECMDGOALS)),$(B)/6_final.v,$(PLACED).v)
CLOCK_GATING_ARGS := --liberty $(KIT_MODELS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(KIT_MODELS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib --clocks clk_core pclk \
    --gated ingress banks scheduler crossbar egress apb config_sync bist --min-share 0.9

check-clock-gating: $(CLOCK_GATING_NETLIST)
	$(PYTHON) checks/clock_gating.py --netlist $< $(CLOCK_GATING_ARGS)

# the netlist without its gates must fail, and so must one without the egress gates alone or the bank gates alone
check-clock-gating-fails: $(CLOCK_GATING_NETLIST)
	mkdir -p $(CHECKS)/bad
	$(PYTHON) checks/bad_inputs.py ungate-clocks --netlist $< --out $(CHECKS)/bad/ungated.v
	! $(PYTHON) checks/clock_gating.py --netlist $(CHECKS)/bad/ungated.v $(CLOCK_GATING_ARGS) > $(CHECKS)/bad/ungated.txt
	grep -E '^(FAIL|CLOCK GATING)' $(CHECKS)/bad/ungated.txt
	grep -q '^FAIL no clock gates in ' $(CHECKS)/bad/ungated.txt
	$(PYTHON) checks/bad_inputs.py ungate-clocks --netlist $< --out $(CHECKS)/bad/egress_ungated.v --match '^\\g_egress'
	! $(PYTHON) checks/clock_gating.py --netlist $(CHECKS)/bad/egress_ungated.v $(CLOCK_GATING_ARGS) \
	    > $(CHECKS)/bad/egress_ungated.txt
	grep -E '^(FAIL|CLOCK GATING)' $(CHECKS)/bad/egress_ungated.txt
	grep -qx 'FAIL egress has none of its [0-9]* flops behind a clock gate' $(CHECKS)/bad/egress_ungated.txt
	$(PYTHON) checks/bad_inputs.py ungate-clocks --netlist $< --out $(CHECKS)/bad/banks_ungated.v --match '^\\g_bank'
	! $(PYTHON) checks/clock_gating.py --netlist $(CHECKS)/bad/banks_ungated.v $(CLOCK_GATING_ARGS) \
	    > $(CHECKS)/bad/banks_ungated.txt
	grep -E '^(FAIL|CLOCK GATING)' $(CHECKS)/bad/banks_ungated.txt
	grep -qx 'FAIL banks has none of its [0-9]* flops behind a clock gate' $(CHECKS)/bad/banks_ungated.txt
