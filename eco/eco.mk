# ECO 2: the patched copy of the sources; rtl/, model/ and tb/ stay as released
ECO2_DIR := build/eco2
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_SOURCES := $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.sh sim/*.v)

.PHONY: eco2-sources eco2-bench eco2-bench-fails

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

$(START)/6_final.odb $(START)/6_final.def: FORCE
	$(MAKE) --no-print-directory BLOCK=$(BASE) final

$(B)/stamps/6_final: flow/eco.tcl flow/eco_route.tcl flow/eco_final.tcl flow/eco_wires.py flow/open.tcl flow/checks.tcl \
    $(SETTINGS) $(OUTLINE) $(SDC_FILES) $(START)/6_final.odb $(START)/6_final.def $(B)/1_synth.v FORCE
	$(STAMP) $@ $(filter-out FORCE,$^) --value "$(THREADS) $(KIT_LIB_DIR)"

# Four steps: the edit on the start's database, the touched nets routed in a scratch session in which every other net
# is held as special wiring, their wires put into the edited layout beside the start's own, and the router's checks
# with the final database.
$(B)/6_final.odb: $(B)/stamps/6_final
	mkdir -p $(B)/logs $(B)/reports
	$(STAGE_ENV) START_DIR=$(START) SYNTH_NETLIST=$(B)/1_synth.v $(ROUTER_RUN) flow/eco.tcl > $(B)/logs/6_1_eco_edit.log 2>&1 \
	    || (tail -20 $(B)/logs/6_1_eco_edit.log; exit 1)
	$(STAGE_ENV) $(ROUTER_RUN) flow/eco_route.tcl > $(B)/logs/6_2_eco_route.log 2>&1 \
	    || (tail -20 $(B)/logs/6_2_eco_route.log; exit 1)
	$(PYTHON) flow/eco_wires.py splice --start $(START)/6_final.def --edited $(B)/6_1_eco_edit.def \
	    --routed $(B)/6_2_eco_route.def --touched $(B)/reports/eco_touched.txt --out $(B)/6_3_eco_wired.def \
	    > $(B)/logs/6_3_eco_wires.log 2>&1 || (tail -20 $(B)/logs/6_3_eco_wires.log; exit 1)
	$(STAGE_ENV) $(ROUTER_RUN) flow/eco_final.tcl > $(B)/logs/6_4_eco_final.log 2>&1 \
	    || (tail -20 $(B)/logs/6_4_eco_final.log; exit 1)
	$(PYTHON) flow/eco_wires.py held --start $(START)/6_final.def --final $(B)/6_final.def \
	    --touched $(B)/reports/eco_touched.txt > $(B)/reports/eco_held.txt || (tail -20 $(B)/reports/eco_held.txt; exit 1)
	tail -3 $(B)/reports/eco_held.txt
endif
