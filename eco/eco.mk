# ECO 2: the patched copy of the sources; rtl/, model/ and tb/ stay as released
ECO2_DIR := build/eco2
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_SOURCES := $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.sh sim/*.v)

.PHONY: eco2-sources

eco2-sources: $(ECO2_DIR)/stamps/sources

$(ECO2_DIR)/stamps/sources.in: $(ECO2_SOURCES) $(ECO2_PATCHES) FORCE
	@mkdir -p $(ECO2_DIR)/stamps
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(ECO2_DIR)/stamps/sources: $(ECO2_DIR)/stamps/sources.in
	rm -rf $(ECO2_DIR)/rtl $(ECO2_DIR)/model $(ECO2_DIR)/tb $(ECO2_DIR)/sim
	mkdir -p $(ECO2_DIR)
	cp -r rtl model tb sim $(ECO2_DIR)/
	$(foreach patch,$(ECO2_PATCHES),patch -p1 --no-backup-if-mismatch -s -d $(ECO2_DIR) < $(patch) &&) true
	touch $@

$(ECO2_DIR)/rtl/%.sv $(ECO2_DIR)/model/%.sv $(ECO2_DIR)/tb/%.sv: $(ECO2_DIR)/stamps/sources
	@test -f $@

# the change on the base level's final database
ifneq ($(BASE),$(BLOCK))
START := $(BUILD)/$(BASE)
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef

.PHONY: eco_held_fails eco_timing

# The start is built only where it is missing. Its stages' stamps hold the thread count, so that a call with other
# THREADS would rebuild the released layout.
$(START)/6_final.odb $(START)/6_final.def &:
	$(MAKE) --no-print-directory BLOCK=$(BASE) final

$(B)/stamps/6_final: flow/eco.tcl flow/eco_route.tcl flow/eco_final.tcl flow/eco_wires.py flow/open.tcl \
    $(SETTINGS) $(OUTLINE) $(START)/6_final.odb $(START)/6_final.def FORCE
	$(STAMP) $@ $(filter-out FORCE,$^) --value "$(THREADS) $(KIT_LIB_DIR)"

# Four steps: the edit on the start's database, the touched nets routed in a scratch session in which every other net
# is held as special wiring, their wires put into the edited layout beside the start's own, and the router's checks
# with the final database. The held-wire check and the table of the touched nets' wire follow.
$(B)/6_final.odb: $(B)/stamps/6_final
	mkdir -p $(B)/logs $(B)/reports
	$(STAGE_ENV) START_DIR=$(START) $(ROUTER_RUN) flow/eco.tcl > $(B)/logs/6_1_eco_edit.log 2>&1 \
	    || (tail -20 $(B)/logs/6_1_eco_edit.log; exit 1)
	$(STAGE_ENV) $(ROUTER_RUN) flow/eco_route.tcl > $(B)/logs/6_2_eco_route.log 2>&1 \
	    || (tail -20 $(B)/logs/6_2_eco_route.log; exit 1)
	$(PYTHON) flow/eco_wires.py splice --edited $(B)/6_1_eco_edit.def --routed $(B)/6_2_eco_route.def \
	    --touched $(B)/reports/eco_touched.txt --out $(B)/6_3_eco_wired.def \
	    > $(B)/logs/6_3_eco_wires.log 2>&1 || (tail -20 $(B)/logs/6_3_eco_wires.log; exit 1)
	$(STAGE_ENV) $(ROUTER_RUN) flow/eco_final.tcl > $(B)/logs/6_4_eco_final.log 2>&1 \
	    || (tail -20 $(B)/logs/6_4_eco_final.log; exit 1)
	$(PYTHON) flow/eco_wires.py held --start $(START)/6_final.def --final $(B)/6_final.def \
	    --touched $(B)/reports/eco_touched.txt --lef $(TECH_LEF) > $(B)/reports/eco_held.txt \
	    || (cat $(B)/reports/eco_held.txt; exit 1)
	$(PYTHON) flow/eco_wires.py lengths --start $(START)/6_final.def --final $(B)/6_final.def \
	    --touched $(B)/reports/eco_touched.txt --lef $(TECH_LEF) --out $(B)/reports/eco_wire_length.txt
	grep '^final:' $(B)/logs/6_4_eco_final.log
	tail -1 $(B)/reports/eco_held.txt

# the held-wire check must fail on the final layout with one untouched net's wire moved by a track
eco_held_fails: $(B)/6_final.def
	mkdir -p $(BUILD)/bad/$(BLOCK)
	awk -v named=$(BUILD)/bad/$(BLOCK)/moved_wire_net.txt \
	    'FNR == NR {if ($$1 == "net") touched[$$2] = 1; next} \
	    /^NETS / {nets = 1} /^END NETS/ {nets = 0} nets && $$1 == "-" {name = $$2} \
	    nets && !moved && !(name in touched) && /^      NEW Metal[0-9] \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)$$/ \
	    {sub(/[0-9]+ \)$$/, $$9 + 420 " )"); moved = 1; print name > named} {print}' \
	    $(B)/reports/eco_touched.txt $(B)/6_final.def > $(BUILD)/bad/$(BLOCK)/moved_wire.def
	! $(PYTHON) flow/eco_wires.py held --start $(START)/6_final.def --final $(BUILD)/bad/$(BLOCK)/moved_wire.def \
	    --touched $(B)/reports/eco_touched.txt --lef $(TECH_LEF) > $(BUILD)/bad/$(BLOCK)/moved_wire.txt
	grep -E '^(FAIL|held check)' $(BUILD)/bad/$(BLOCK)/moved_wire.txt
	grep -qxF "FAIL  net $$(cat $(BUILD)/bad/$(BLOCK)/moved_wire_net.txt): wiring differs from the start" \
	    $(BUILD)/bad/$(BLOCK)/moved_wire.txt

# the strobe's input paths in the start and in the change, one session a corner: setup at the slow corner, hold at
# the fast one, each in both modes
eco_timing: $(B)/6_final.odb $(START)/6_final.odb flow/eco_timing.tcl
	$(foreach corner,slow fast,$(foreach level,$(BASE) $(BLOCK),$(STAGE_ENV) CORNER=$(corner) TIMED_LEVEL=$(level) \
	    TIMED_DIR=$(BUILD)/$(level) $(ROUTER_RUN) flow/eco_timing.tcl > $(B)/logs/eco_timing_$(level)_$(corner).log 2>&1 \
	    || { tail -20 $(B)/logs/eco_timing_$(level)_$(corner).log; exit 1; };))
	cat $(foreach corner,slow fast,$(foreach level,$(BASE) $(BLOCK),$(B)/reports/eco_timing_$(level)_$(corner).txt))
endif
