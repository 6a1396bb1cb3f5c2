# ECO 1: the patched copy of the sources; rtl/, model/ and tb/ stay as released
ECO1_DIR := build/eco1
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_SOURCES := $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.sh)

.PHONY: eco1-sources

eco1-sources: $(ECO1_DIR)/stamps/sources

$(ECO1_DIR)/stamps/sources.in: $(ECO1_SOURCES) $(ECO1_PATCHES) FORCE
	@mkdir -p $(ECO1_DIR)/stamps
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(ECO1_DIR)/stamps/sources: $(ECO1_DIR)/stamps/sources.in
	rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/model $(ECO1_DIR)/tb
	mkdir -p $(ECO1_DIR)
	cp -r rtl model tb $(ECO1_DIR)/
	$(foreach patch,$(ECO1_PATCHES),patch -p1 --no-backup-if-mismatch -s -d $(ECO1_DIR) < $(patch) &&) true
	touch $@

$(ECO1_DIR)/rtl/%.sv $(ECO1_DIR)/model/%.sv $(ECO1_DIR)/tb/%.sv: $(ECO1_DIR)/stamps/sources
	@test -f $@

# the change on the base level's final database
ifneq ($(BASE),$(BLOCK))
START := $(BUILD)/$(BASE)

$(START)/6_final.odb: FORCE
	$(MAKE) --no-print-directory BLOCK=$(BASE) final

$(B)/stamps/6_final: flow/eco.tcl flow/open.tcl flow/checks.tcl $(SETTINGS) $(OUTLINE) $(SDC_FILES) $(START)/6_final.odb \
    $(B)/1_synth.v FORCE
	$(STAMP) $@ $(filter-out FORCE,$^) --value "$(THREADS) $(KIT_LIB_DIR)"

$(B)/6_final.odb: $(B)/stamps/6_final
	mkdir -p $(B)/logs $(B)/reports
	$(STAGE_ENV) START_DIR=$(START) SYNTH_NETLIST=$(B)/1_synth.v $(ROUTER_RUN) flow/eco.tcl > $(B)/logs/6_eco.log 2>&1 \
	    || (tail -20 $(B)/logs/6_eco.log; exit 1)
endif

# the added cells of an ECO level marked on its outline and macros
ifneq ($(BASE),$(BLOCK))
ECO_IMAGE := doc/images/$(BLOCK)_added.png

.PHONY: eco_picture

eco_picture: $(ECO_IMAGE)

$(ECO_IMAGE): $(B)/6_final.def $(START)/6_final.def flow/eco_picture.py
	mkdir -p doc/images
	$(KLAYOUT) -zz -rd design=$(B)/6_final.def -rd start=$(START)/6_final.def -rd width=560 -rd lefs="$(STREAM_LEFS)" \
	    -rd out=$@ -r flow/eco_picture.py > $(B)/logs/eco_picture.log 2>&1 || (tail -20 $(B)/logs/eco_picture.log; exit 1)
	tail -1 $(B)/logs/eco_picture.log
endif
