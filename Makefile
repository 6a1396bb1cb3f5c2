BLOCK := bta
TOP := bta
THREADS := 8
PYTHON := python3
export PYTHONDONTWRITEBYTECODE := 1

BUILD := build/flow
B := $(BUILD)/$(BLOCK)
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist
MACRO_LEF := $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Liberty from the kit itself: the platform's copy of the macro view gives A_DOUT a capacitance limit in farads
KIT_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LIBERTY_SLOW := $(KIT_LIB_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# sources and defines from design.json once it exists; BEAMS overrides the package default
RTL_FILES ?= $(shell $(PYTHON) flow/sources.py files)
DEFINES ?= $(shell $(PYTHON) flow/sources.py defines) $(if $(BEAMS),BTA_BEAMS=$(BEAMS))

SDC_FUNC := constraints/bta_func.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
SETTINGS := flow/$(BLOCK)/setup.tcl flow/$(BLOCK)/floorplan.tcl
PINS := flow/pins/west.txt flow/pins/east.txt

# the outline is derived from the synthesized area until a frozen copy is committed beside the settings
OUTLINE := $(if $(wildcard flow/$(BLOCK)/outline.tcl),flow/$(BLOCK)/outline.tcl,$(B)/outline.tcl)

LAST_NETLIST := 7_detail_place.v

STAGE_ENV = BLOCK_DIR=flow/$(BLOCK) FLOW_DIR=flow OUTLINE=$(OUTLINE) PLATFORM_DIR=$(PLATFORM_DIR) KIT_LIB_DIR=$(KIT_LIB_DIR) \
    BUILD_DIR=$(B) PIN_DIR=flow/pins
STAMP = $(PYTHON) flow/stamp.py

include tools/tools.mk

.PHONY: all synth floorplan grid place place_reports picture floorplan_check floorplan_check_fails pins early \
    clean FORCE
.DELETE_ON_ERROR:

all: place place_reports floorplan_check

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
grid: $(B)/4_grid.odb
place: $(B)/7_detail_place.odb

# a stage reruns when the content of its inputs changes, not their dates
$(B)/stamps/1_synth: $(RTL_FILES) tools/synth.tcl $(SDC_FILES) flow/cell_report.py FORCE
	$(STAMP) $@ $(filter-out FORCE,$^) --value "$(TOP) $(DEFINES) $(MACROS) $(RTL_FILES) $(KIT_LIB_DIR)"

$(B)/stamps/outline: $(B)/1_synth.v flow/outline.py flow/settings.py $(SETTINGS) FORCE
	$(STAMP) $@ $(filter-out FORCE,$^)

$(B)/outline.tcl: $(B)/stamps/outline
	$(PYTHON) flow/outline.py --netlist $(B)/1_synth.v --top $(TOP) --liberty $(LIBERTY_SLOW) \
	    --macro-lef $(MACRO_LEF) --settings $(SETTINGS) --out $@

# stage name, script, inputs beyond the script, the settings and the shared opening
define stage
$(B)/stamps/$(1): $(2) flow/open.tcl $(SETTINGS) $(3) FORCE
	$$(STAMP) $$@ $$(filter-out FORCE,$$^) --value "$(THREADS) $(KIT_LIB_DIR)"

$(B)/$(1).odb: $(B)/stamps/$(1)
	mkdir -p $(B)/logs $(B)/reports
	$(STAGE_ENV) $(ROUTER_RUN) $(2) > $(B)/logs/$(1).log 2>&1 || (tail -20 $(B)/logs/$(1).log; exit 1)
endef

$(eval $(call stage,2_floorplan,flow/floorplan.tcl,$(B)/1_synth.v $(OUTLINE) $(PINS)))
$(eval $(call stage,3_scan_swap,flow/scan_swap.tcl,$(B)/2_floorplan.odb $(OUTLINE)))
$(eval $(call stage,4_grid,flow/grid.tcl,$(B)/3_scan_swap.odb $(OUTLINE)))
$(eval $(call stage,5_global_place,flow/global_place.tcl,$(B)/4_grid.odb $(OUTLINE) $(SDC_FILES)))
$(eval $(call stage,6_scan_stitch,flow/scan_stitch.tcl,$(B)/5_global_place.odb $(OUTLINE) $(SDC_FILES)))
$(eval $(call stage,7_detail_place,flow/detail_place.tcl,$(B)/6_scan_stitch.odb $(OUTLINE) $(SDC_FILES)))

$(B)/7_detail_place.def $(B)/7_detail_place.v: $(B)/7_detail_place.odb
$(B)/3_scan_swap.def: $(B)/3_scan_swap.odb

# timing, congestion and density of the placed block
place_reports: $(B)/reports/7_place.rpt

$(B)/reports/7_place.rpt: $(B)/7_detail_place.odb flow/place_report.tcl flow/channel_report.py
	$(STAGE_ENV) $(ROUTER_RUN) flow/place_report.tcl > $(B)/logs/7_place_report.log 2>&1 || (tail -20 $(B)/logs/7_place_report.log; exit 1)
	$(PYTHON) flow/channel_report.py --congestion $(B)/reports/7_congestion.rpt --channels $(B)/reports/7_channels.txt \
	    >> $@
	cat $@

picture: doc/images/placed.png

doc/images/placed.png: $(B)/7_detail_place.def flow/picture.tcl
	mkdir -p doc/images
	BUILD_DIR=$(B) PLATFORM_DIR=$(PLATFORM_DIR) IMAGE=$@ $(PICTURE_RUN) flow/picture.tcl > $(B)/logs/picture.log 2>&1 \
	    || (tail -20 $(B)/logs/picture.log; exit 1)

CHECK_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEF)

floorplan_check: $(B)/7_detail_place.def $(B)/3_scan_swap.odb
	$(PYTHON) checks/floorplan_check.py --def $(B)/7_detail_place.def --floorplan $(B)/3_scan_swap.def \
	    --lef $(CHECK_LEFS) --settings $(SETTINGS) --pins flow/pins

# the check must fail on a layout with one west pin moved to the east edge
floorplan_check_fails: $(B)/7_detail_place.def $(B)/3_scan_swap.odb
	mkdir -p $(BUILD)/bad
	awk -v width=$$(awk '/^DIEAREA/ {print $$7; exit}' $(B)/7_detail_place.def) \
	    '/^    - beam_valid\[0\] / {moving = 1} moving && /PLACED|FIXED/ {sub(/\( [0-9]+ /, "( " width - 360 " "); moving = 0} {print}' \
	    $(B)/7_detail_place.def > $(BUILD)/bad/moved_pin.def
	! $(PYTHON) checks/floorplan_check.py --def $(BUILD)/bad/moved_pin.def --floorplan $(B)/3_scan_swap.def \
	    --lef $(CHECK_LEFS) --settings $(SETTINGS) --pins flow/pins

# pin orders from the beam count of the synthesized netlist
pins: $(B)/1_synth.v
	$(PYTHON) flow/pins.py --out flow/pins --beams \
	    $$(grep -Eo 'input \[([0-9]+):0\] beam_valid' $< | grep -Eo '[0-9]+' | head -1 | awk '{print $$1 + 1}')

# constraints and taps of the placed block
early: $(B)/7_detail_place.def
	signoff run signoff/$(BLOCK).toml --early $< --out $(BUILD)/early

clean:
	rm -rf $(B) $(BUILD)/early $(BUILD)/equivalence

FORCE:

include verify.mk
include checks/checks.mk
