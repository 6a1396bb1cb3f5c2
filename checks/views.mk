# hand-off views read back as chip integration reads them: a top that holds only the block, one timer session a
# mode and corner
HANDOFF ?= build/handoff/$(BLOCK)
CHECKS ?= build/checks/$(BLOCK)
CHECK_TIME_LIMIT ?= 600
VIEWS_OUT = $(CHECKS)/views
VIEWS_NETLIST ?= $(B)/6_final.v
VIEWS_DEF ?= $(B)/6_final.def
VIEWS_THREADS := 4
VIEWS_TIMER := openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEW_FILES = $(addprefix $(HANDOFF)/$(BLOCK),.lef _slow.lib _fast.lib .v _slow.spef _fast.spef _func.sdc _shift.sdc \
    .gds)
VIEWS_CELLS := $(KIT_LIB_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell
VIEWS_NOTES := doc/integration.rst

# every level's cell name, so that the notes on one level are told from those on another
VIEWS_LEVELS = $(LEVELS)

# $(call views_check,views folder,output folder,integration notes)
views_check = $(PYTHON) checks/views_check.py --views $(1) --block $(BLOCK) --top $(TOP) --levels $(VIEWS_LEVELS) \
    --netlist $(VIEWS_NETLIST) --def $(VIEWS_DEF) --integration $(or $(3),$(VIEWS_NOTES)) \
    --interface doc/interface.rst --pins $(PIN_DIR) --constraints constraints \
    --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    --cell-liberty-slow $(VIEWS_CELLS)_slow_1p08V_125C.lib --cell-liberty-fast $(VIEWS_CELLS)_fast_1p32V_m40C.lib \
    --timer "$(VIEWS_TIMER)" --script checks/views_readback.tcl --time-limit $(CHECK_TIME_LIMIT) --out $(2)

# $(call views_link,folder,view left out): the other hand-off views linked into a folder of spoiled views
views_link = mkdir -p $(1) && $(foreach view,$(filter-out %/$(2),$(VIEW_FILES)),ln -s $(abspath $(view)) $(1)/ &&) true

.PHONY: check-views check-views-fails

check-views: $(VIEW_FILES) $(VIEWS_NETLIST) $(VIEWS_DEF)
	rm -rf $(VIEWS_OUT)/read
	mkdir -p $(VIEWS_OUT)
	$(call views_check,$(HANDOFF),$(VIEWS_OUT)/read) > $(VIEWS_OUT)/views.txt 2>&1; status=$$?; \
	    cat $(VIEWS_OUT)/views.txt; exit $$status

# the slow model without one east output, the abstract without one west input, the abstract named after another
# level, and the integration notes without this level's clock arrival table, must each fail
VIEWS_BAD = $(VIEWS_OUT)/bad
VIEWS_OTHER = $(firstword $(filter-out $(BLOCK),$(LEVELS)))

check-views-fails: $(VIEW_FILES) $(VIEWS_NETLIST) $(VIEWS_DEF)
	rm -rf $(VIEWS_BAD)
	$(call views_link,$(VIEWS_BAD)/liberty,$(BLOCK)_slow.lib)
	$(PYTHON) checks/views_spoil.py --view $(HANDOFF)/$(BLOCK)_slow.lib --port 'demod_valid[2]' \
	    --out $(VIEWS_BAD)/liberty/$(BLOCK)_slow.lib
	! $(call views_check,$(VIEWS_BAD)/liberty,$(VIEWS_BAD)/liberty_read) > $(VIEWS_BAD)/liberty.txt 2>&1
	grep -E '^(FAIL|VIEWS)' $(VIEWS_BAD)/liberty.txt
	grep -qx 'FAIL func slow: demod_valid\[2\]: no pin in $(BLOCK)_slow.lib' $(VIEWS_BAD)/liberty.txt
	$(call views_link,$(VIEWS_BAD)/lef,$(BLOCK).lef)
	$(PYTHON) checks/views_spoil.py --view $(HANDOFF)/$(BLOCK).lef --port 'beam_data[17]' \
	    --out $(VIEWS_BAD)/lef/$(BLOCK).lef
	! $(call views_check,$(VIEWS_BAD)/lef,$(VIEWS_BAD)/lef_read) > $(VIEWS_BAD)/lef.txt 2>&1
	grep -E '^(FAIL|VIEWS)' $(VIEWS_BAD)/lef.txt
	grep -q '^FAIL pins: .*port bits of the final netlist have a LEF pin: not beam_data\[17\]' $(VIEWS_BAD)/lef.txt
	grep -qx 'FAIL func slow: beam_data\[17\]: no pin in $(BLOCK).lef' $(VIEWS_BAD)/lef.txt
	$(foreach other,$(VIEWS_OTHER),$(call views_link,$(VIEWS_BAD)/name,$(BLOCK).lef) && \
	    $(PYTHON) checks/views_spoil.py --view $(HANDOFF)/$(BLOCK).lef --rename $(other) \
	    --out $(VIEWS_BAD)/name/$(BLOCK).lef && \
	    ! $(call views_check,$(VIEWS_BAD)/name,$(VIEWS_BAD)/name_read) > $(VIEWS_BAD)/name.txt 2>&1 && \
	    grep -E '^(FAIL|VIEWS)' $(VIEWS_BAD)/name.txt && \
	    grep -qx 'FAIL names: $(BLOCK).lef names $(other), not $(BLOCK)' $(VIEWS_BAD)/name.txt &&) true
	$(PYTHON) checks/views_spoil.py --view $(VIEWS_NOTES) --drop-arrivals $(BLOCK) --top $(TOP) \
	    --levels $(VIEWS_LEVELS) --out $(VIEWS_BAD)/integration.rst
	! $(call views_check,$(HANDOFF),$(VIEWS_BAD)/notes_read,$(VIEWS_BAD)/integration.rst) > $(VIEWS_BAD)/notes.txt 2>&1
	grep -E '^(FAIL|VIEWS)' $(VIEWS_BAD)/notes.txt
	grep -q '^FAIL .*: 0 tables of the clock arrival at the registers in the integration notes on $(BLOCK)' \
	    $(VIEWS_BAD)/notes.txt
