# the level: bta, the released 12-beam build, bta16, the 16-beam build, or bta16_160, the 16-beam build at 160 MHz
# in the footprint of bta16; all are made from the same RTL top
LEVELS := bta bta16 bta16_160
BLOCK := bta

# the level whose outline, macro places, grid, pins and pin orders a level takes
FOOTPRINT := $(if $(filter bta16_160,$(BLOCK)),bta16,$(BLOCK))
TOP := bta
THREADS := 8
PYTHON := python3
export PYTHONDONTWRITEBYTECODE := 1

BUILD := build/flow
B := $(BUILD)/$(BLOCK)

# the layout that the floorplan, target and scan checks read, and the floorplan it started from
PLACED := $(B)/3_3_detail_place
FLOORPLAN := $(B)/2_2_scan_swap
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist
MACRO_LEF := $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Liberty from the kit itself: the platform's copy of the macro view gives A_DOUT a capacitance limit in farads
KIT_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LIBERTY_SLOW := $(KIT_LIB_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# each level's design description, pin orders and settings; a derived level's settings are read over those of the
# level it derives from, so that only what differs stands in its folder
DESIGN := $(if $(filter bta,$(BLOCK)),design.json,designs/$(BLOCK).json)
PIN_DIR := $(if $(filter bta,$(FOOTPRINT)),flow/pins,flow/$(FOOTPRINT)/pins)
SETTINGS := flow/bta/setup.tcl flow/bta/floorplan.tcl $(if $(filter-out bta,$(BLOCK)),flow/bta16/setup.tcl \
    flow/bta16/floorplan.tcl) $(if $(filter bta16_160,$(BLOCK)),flow/bta16_160/setup.tcl flow/bta16_160/floorplan.tcl)

# sources and defines from the design description once it exists; BEAMS overrides them
RTL_FILES ?= $(shell $(PYTHON) flow/sources.py --design $(DESIGN) files)
DEFINES ?= $(shell $(PYTHON) flow/sources.py --design $(DESIGN) defines) $(if $(BEAMS),BTA_BEAMS=$(BEAMS))

SDC_FUNC := constraints/$(BLOCK)_func.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
PINS := $(PIN_DIR)/west.txt $(PIN_DIR)/east.txt

# the outline is derived from the synthesized area until a frozen copy is committed beside the settings
OUTLINE := $(if $(wildcard flow/$(FOOTPRINT)/outline.tcl),flow/$(FOOTPRINT)/outline.tcl,$(B)/outline.tcl)

# the netlist that equivalence proves
LAST_NETLIST := 3_3_detail_place.v

STAGE_ENV = BLOCK_DIR=flow/$(BLOCK) FLOW_DIR=flow OUTLINE=$(OUTLINE) PLATFORM_DIR=$(PLATFORM_DIR) KIT_LIB_DIR=$(KIT_LIB_DIR) \
    BUILD_DIR=$(B) PIN_DIR=$(PIN_DIR)
STAMP = $(PYTHON) flow/stamp.py

include tools/tools.mk

.PHONY: spare_list path_classes all synth floorplan grid place clock_tree repair global_route route final gds handoff level-handoff power_sources power_sources_update power_sources_fails place_reports picture floorplan_check floorplan_check_fails pins early \
    clean FORCE
.DELETE_ON_ERROR:

all: place place_reports floorplan_check

synth: $(B)/1_synth.v
floorplan: $(B)/2_1_floorplan.odb
grid: $(B)/2_3_grid.odb
place: $(B)/3_3_detail_place.odb
clock_tree: $(B)/4_1_clock_tree.odb
repair: $(B)/4_2_repair.odb
global_route: $(B)/5_1_global_route.odb
route: $(B)/5_2_detail_route.odb
final: $(B)/6_final.odb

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
	$$(STAMP) $$@ $$(filter-out FORCE,$$^) --value "$(THREADS) $(KIT_LIB_DIR)$(if $(PLACE_SEED), seed $(PLACE_SEED))"

$(B)/$(1).odb: $(B)/stamps/$(1)
	mkdir -p $(B)/logs $(B)/reports
	$(STAGE_ENV) $(ROUTER_RUN) $(2) > $(B)/logs/$(1).log 2>&1 || (tail -20 $(B)/logs/$(1).log; exit 1)
endef

$(eval $(call stage,2_1_floorplan,flow/floorplan.tcl,$(B)/1_synth.v $(OUTLINE) $(PINS) flow/checks.tcl))
$(eval $(call stage,2_2_scan_swap,flow/scan_swap.tcl,$(B)/2_1_floorplan.odb $(OUTLINE)))
$(eval $(call stage,2_3_grid,flow/grid.tcl,$(B)/2_2_scan_swap.odb $(OUTLINE) flow/checks.tcl))
$(eval $(call stage,3_1_global_place,flow/global_place.tcl,$(B)/2_3_grid.odb $(OUTLINE) $(SDC_FILES) flow/regions.tcl flow/spares.tcl flow/checks.tcl))
$(eval $(call stage,3_2_scan_stitch,flow/scan_stitch.tcl,$(B)/3_1_global_place.odb $(OUTLINE) $(SDC_FILES) flow/checks.tcl))
$(eval $(call stage,3_3_detail_place,flow/detail_place.tcl,$(B)/3_2_scan_stitch.odb $(OUTLINE) $(SDC_FILES) flow/regions.tcl flow/checks.tcl))
$(eval $(call stage,4_1_clock_tree,flow/clock_tree.tcl,$(B)/3_3_detail_place.odb $(OUTLINE) $(SDC_FILES)))
$(eval $(call stage,4_2_repair,flow/repair.tcl,$(B)/4_1_clock_tree.odb $(OUTLINE) $(SDC_FILES) flow/regions.tcl flow/fanout.tcl))
$(eval $(call stage,5_1_global_route,flow/global_route.tcl,$(B)/4_2_repair.odb $(OUTLINE) $(SDC_FILES) flow/fanout.tcl))
$(eval $(call stage,5_2_detail_route,flow/detail_route.tcl,$(B)/5_1_global_route.odb $(OUTLINE) $(SDC_FILES) flow/checks.tcl))
$(eval $(call stage,6_final,flow/final.tcl,$(B)/5_2_detail_route.odb $(OUTLINE) $(SDC_FILES)))

# files that a stage writes beside its database; the test makes make look at their dates again
$(B)/3_3_detail_place.def $(B)/3_3_detail_place.v: $(B)/3_3_detail_place.odb
	@test -f $@
$(B)/2_2_scan_swap.def: $(B)/2_2_scan_swap.odb
	@test -f $@
$(B)/6_final.def $(B)/6_final.v: $(B)/6_final.odb
	@test -f $@

# GDS of the final layout with the kit's cell and macro layouts, streamed from the DEF's folder
KLAYOUT := klayout
CELL_GDS := $(KIT_LIB_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/sg13g2_sram/gds/$(macro).gds)
STREAM_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEF)

gds: $(B)/6_final.gds

$(B)/6_final.gds: $(B)/6_final.def flow/stream.py
	cd $(B) && $(KLAYOUT) -zz -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lefs="$(STREAM_LEFS)" -rd design=6_final.def -rd cell_gds="$(CELL_GDS)" -rd top=$(TOP) -rd out=6_final.gds \
	    -r $(CURDIR)/flow/stream.py > logs/6_stream.log 2>&1 || (tail -20 logs/6_stream.log; exit 1)
	tail -1 $(B)/logs/6_stream.log

# hand-off views: GDS, abstract LEF, netlist, constraints, and Liberty and SPEF at each corner, one session a corner;
# each level's views name its cell after the level, so that both builds can stand in one library
HANDOFF := build/handoff/$(BLOCK)
HANDOFF_CORNERS := slow fast

handoff:
	$(foreach level,$(LEVELS),$(MAKE) --no-print-directory BLOCK=$(level) level-handoff &&) true

level-handoff: $(B)/6_final.gds $(B)/6_final.odb flow/handoff.tcl flow/rename_gds.py
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	$(foreach corner,$(HANDOFF_CORNERS),$(STAGE_ENV) VIEW=model CORNER=$(corner) HANDOFF_DIR=$(HANDOFF) CELL=$(BLOCK) \
	    $(ROUTER_RUN) flow/handoff.tcl > $(B)/logs/handoff_$(corner).log 2>&1 || { tail -20 $(B)/logs/handoff_$(corner).log; exit 1; };)
	$(STAGE_ENV) VIEW=constraints CORNER=slow HANDOFF_DIR=$(HANDOFF) CELL=$(BLOCK) $(ROUTER_RUN) flow/handoff.tcl \
	    > $(B)/logs/handoff_constraints.log 2>&1 || (tail -20 $(B)/logs/handoff_constraints.log; exit 1)
	$(KLAYOUT) -zz -rd source=$(B)/6_final.gds -rd top=$(TOP) -rd cell=$(BLOCK) -rd out=$(HANDOFF)/$(BLOCK).gds \
	    -r flow/rename_gds.py
	ls -l $(HANDOFF)

# sign-off's supply feed points: the chip's TopMetal2 stripes, one net every 75.6 um, cross the block's TopMetal1.
# Each level commits the file built from its own layout, and signoff compares the two. power_sources fails when they
# differ and never writes the committed file; power_sources_update copies it after a change of the grid, to be
# committed. power_sources_fails shows the comparison failing on a committed file with one feed point moved.
$(B)/power_sources.toml: $(B)/6_final.def flow/power_sources.py
	$(PYTHON) flow/power_sources.py --def $< --pitch 75.6 --offset 13.6 --out $@

# $(call power_compare,built,committed)
power_compare = if cmp -s $(1) $(2); then echo "$(2) holds the feed points of the layout"; else diff $(2) $(1) | head -10; \
    echo "$(2) differs from the feed points of the layout (make BLOCK=$(BLOCK) power_sources_update)"; exit 1; fi

power_sources: $(B)/power_sources.toml
	@$(call power_compare,$<,signoff/$(BLOCK).power.toml)

power_sources_update: $(B)/power_sources.toml
	cp $< signoff/$(BLOCK).power.toml

power_sources_fails: $(B)/power_sources.toml
	sed '0,/\["TopMetal1", \([0-9.]*\), /s//["TopMetal1", 1\1, /' signoff/$(BLOCK).power.toml > $(B)/power_spoiled.toml
	! cmp -s signoff/$(BLOCK).power.toml $(B)/power_spoiled.toml
	! ($(call power_compare,$<,$(B)/power_spoiled.toml))

# timing, congestion and density of the placed block
place_reports: $(B)/reports/3_place.rpt

$(B)/reports/3_place.rpt: $(B)/3_3_detail_place.odb flow/place_report.tcl flow/channel_report.py $(SETTINGS) flow/open.tcl
	$(STAGE_ENV) $(ROUTER_RUN) flow/place_report.tcl > $(B)/logs/3_place_report.log 2>&1 || (tail -20 $(B)/logs/3_place_report.log; exit 1)
	$(PYTHON) flow/channel_report.py --congestion $(B)/reports/3_congestion.rpt --channels $(B)/reports/3_regions.txt \
	    >> $@
	cat $@

# setup slack and failing endpoints of the placed block by path class, with the worst path of each
CLASS_STAGE ?= 3_3_detail_place
CLASS_NEAR ?= 0.5

path_classes: $(B)/$(CLASS_STAGE).odb flow/path_classes.tcl
	$(STAGE_ENV) CLASS_STAGE=$(CLASS_STAGE) CLASS_NEAR=$(CLASS_NEAR) $(ROUTER_RUN) flow/path_classes.tcl \
	    > $(B)/logs/$(CLASS_STAGE)_classes.log 2>&1 || (tail -20 $(B)/logs/$(CLASS_STAGE)_classes.log; exit 1)
	sed -n '1,/^endpoints below/p' $(B)/reports/$(CLASS_STAGE)_classes.txt

# the released level's pictures keep their names, a derived level's carry its own
IMAGES := doc/images/$(if $(filter-out bta,$(BLOCK)),$(BLOCK)_)

picture: $(IMAGES)placed.png $(IMAGES)routed.png

$(IMAGES)placed.png: $(B)/3_3_detail_place.def flow/picture.tcl
	mkdir -p doc/images
	LAYOUT=$< WIRES=none WIDTH=800 PLATFORM_DIR=$(PLATFORM_DIR) IMAGE=$@ $(PICTURE_RUN) flow/picture.tcl > $(B)/logs/picture_placed.log 2>&1 \
	    || (tail -20 $(B)/logs/picture_placed.log; exit 1)

$(IMAGES)routed.png: $(B)/6_final.def flow/picture.tcl
	mkdir -p doc/images
	LAYOUT=$< WIRES=all WIDTH=560 PLATFORM_DIR=$(PLATFORM_DIR) IMAGE=$@ $(PICTURE_RUN) flow/picture.tcl > $(B)/logs/picture_routed.log 2>&1 \
	    || (tail -20 $(B)/logs/picture_routed.log; exit 1)

CHECK_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEF)

floorplan_check: $(PLACED).def $(FLOORPLAN).def
	$(PYTHON) checks/floorplan_check.py --def $(PLACED).def --floorplan $(FLOORPLAN).def \
	    --lef $(CHECK_LEFS) --settings $(SETTINGS) --pins $(PIN_DIR)

# the check must fail on a layout with one west pin moved to the east edge, on one with the first and last beams
# swapped on the west edge, on the layout held to the derivation's utilization in place of revision B's, and on the
# layout held to another level's pin orders
floorplan_check_fails: $(PLACED).def $(FLOORPLAN).def
	mkdir -p $(BUILD)/bad/$(BLOCK)
	awk -v width=$$(awk '/^DIEAREA/ {print $$7; exit}' $(PLACED).def) \
	    '/^    - beam_valid\[0\] / {moving = 1} moving && /PLACED|FIXED/ {sub(/\( [0-9]+ /, "( " width - 360 " "); moving = 0} {print}' \
	    $(PLACED).def > $(BUILD)/bad/$(BLOCK)/moved_pin.def
	! $(PYTHON) checks/floorplan_check.py --def $(BUILD)/bad/$(BLOCK)/moved_pin.def --floorplan $(FLOORPLAN).def \
	    --lef $(CHECK_LEFS) --settings $(SETTINGS) --pins $(PIN_DIR)
	$(PYTHON) checks/bad_inputs.py swap-pins --def $(PLACED).def --out $(BUILD)/bad/$(BLOCK)/swapped_pins.def \
	    --pins 'beam_valid[0]' 'beam_valid[$(CHECK_LAST_BEAM)]'
	! $(PYTHON) checks/floorplan_check.py --def $(BUILD)/bad/$(BLOCK)/swapped_pins.def --floorplan $(FLOORPLAN).def \
	    --lef $(CHECK_LEFS) --settings $(SETTINGS) --pins $(PIN_DIR) > $(BUILD)/bad/$(BLOCK)/swapped_pins.txt
	grep -E '^(FAIL|floorplan check)' $(BUILD)/bad/$(BLOCK)/swapped_pins.txt
	grep -qx 'FAIL  west pins in the committed order from north to south' $(BUILD)/bad/$(BLOCK)/swapped_pins.txt
	cat $(SETTINGS) > $(BUILD)/bad/$(BLOCK)/derived_utilization.tcl
	echo 'set kept_outline_utilization 0.52' >> $(BUILD)/bad/$(BLOCK)/derived_utilization.tcl
	! $(PYTHON) checks/floorplan_check.py --def $(PLACED).def --floorplan $(FLOORPLAN).def --lef $(CHECK_LEFS) \
	    --settings $(BUILD)/bad/$(BLOCK)/derived_utilization.tcl --pins $(PIN_DIR) > $(BUILD)/bad/$(BLOCK)/utilization.txt
	grep -E '^(FAIL|floorplan check)' $(BUILD)/bad/$(BLOCK)/utilization.txt
	grep -q '^FAIL  utilization at the floorplan' $(BUILD)/bad/$(BLOCK)/utilization.txt
	$(foreach level,$(filter-out $(FOOTPRINT) bta16_160,$(LEVELS)),! $(PYTHON) checks/floorplan_check.py \
	    --def $(PLACED).def --floorplan $(FLOORPLAN).def --lef $(CHECK_LEFS) --settings $(SETTINGS) \
	    --pins $(if $(filter bta,$(level)),flow/pins,flow/$(level)/pins) > $(BUILD)/bad/$(BLOCK)/pins_of_$(level).txt && \
	    grep -E '^(FAIL|floorplan check)' $(BUILD)/bad/$(BLOCK)/pins_of_$(level).txt && \
	    grep -q '^FAIL  every \(port has a planned edge\|planned pin is a port\)' \
	    $(BUILD)/bad/$(BLOCK)/pins_of_$(level).txt &&) true

# the spare clusters of the final layout by place, for the integration notes; SPARE_SOURCE names the run
SPARE_SOURCE ?= this checkout

spare_list: $(B)/6_final.def flow/spare_list.py
	mkdir -p doc/spares
	$(PYTHON) flow/spare_list.py --def $< --level $(BLOCK) --source "$(SPARE_SOURCE)" --out doc/spares/$(BLOCK).rst

# pin orders from the beam count of the synthesized netlist
pins: $(B)/1_synth.v
	$(PYTHON) flow/pins.py --out $(PIN_DIR) --beams \
	    $$(grep -Eo 'input \[([0-9]+):0\] beam_valid' $< | grep -Eo '[0-9]+' | head -1 | awk '{print $$1 + 1}')

# constraints and taps of the placed block
early: $(B)/3_3_detail_place.def
	signoff run signoff/$(BLOCK).toml --early $< --out $(BUILD)/early/$(BLOCK)

clean:
	rm -rf $(B) $(BUILD)/early/$(BLOCK) $(BUILD)/equivalence/$(BLOCK)

FORCE:

include verify.mk
include checks/checks.mk
include checks/views.mk
include checks/footprint.mk
include checks/load_rates.mk
include tests/clear_bench.mk
include tests/bench160.mk
include tests/fix_checks.mk
include tests/reset_bench.mk
