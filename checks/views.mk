# hand-off views read back as chip integration reads them: a top that holds only the block, one timer session a
# mode and corner
HANDOFF ?= build/handoff
CHECKS ?= build/checks
CHECK_TIME_LIMIT ?= 600
VIEWS_OUT = $(CHECKS)/views
VIEWS_NETLIST ?= $(B)/6_final.v
VIEWS_DEF ?= $(B)/6_final.def
VIEWS_THREADS := 4
VIEWS_TIMER := openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEW_FILES = $(addprefix $(HANDOFF)/$(BLOCK),.lef _slow.lib _fast.lib)
VIEWS_CELLS := $(KIT_LIB_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell

# $(call views_check,views folder,output folder)
views_check = $(PYTHON) checks/views_check.py --views $(1) --block $(BLOCK) --netlist $(VIEWS_NETLIST) \
    --def $(VIEWS_DEF) --integration doc/integration.rst --interface doc/interface.rst --pins flow/pins \
    --constraints constraints \
    --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    --cell-liberty-slow $(VIEWS_CELLS)_slow_1p08V_125C.lib --cell-liberty-fast $(VIEWS_CELLS)_fast_1p32V_m40C.lib \
    --timer "$(VIEWS_TIMER)" --script checks/views_readback.tcl --time-limit $(CHECK_TIME_LIMIT) --out $(2)

.PHONY: check-views check-views-fails

check-views: $(VIEW_FILES) $(VIEWS_NETLIST) $(VIEWS_DEF)
	rm -rf $(VIEWS_OUT)/read
	mkdir -p $(VIEWS_OUT)
	$(call views_check,$(HANDOFF),$(VIEWS_OUT)/read) > $(VIEWS_OUT)/views.txt 2>&1; status=$$?; \
	    cat $(VIEWS_OUT)/views.txt; exit $$status

# the slow model without one east output, and the abstract without one west input, must each fail
VIEWS_BAD = $(VIEWS_OUT)/bad

check-views-fails: $(VIEW_FILES) $(VIEWS_NETLIST) $(VIEWS_DEF)
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)/liberty $(VIEWS_BAD)/lef
	cp $(HANDOFF)/$(BLOCK).lef $(HANDOFF)/$(BLOCK)_fast.lib $(VIEWS_BAD)/liberty
	$(PYTHON) checks/views_spoil.py --view $(HANDOFF)/$(BLOCK)_slow.lib --port 'demod_valid[2]' \
	    --out $(VIEWS_BAD)/liberty/$(BLOCK)_slow.lib
	! $(call views_check,$(VIEWS_BAD)/liberty,$(VIEWS_BAD)/liberty_read) > $(VIEWS_BAD)/liberty.txt 2>&1
	grep -E '^(FAIL|VIEWS)' $(VIEWS_BAD)/liberty.txt
	grep -qx 'FAIL func slow: demod_valid\[2\]: no pin in $(BLOCK)_slow.lib' $(VIEWS_BAD)/liberty.txt
	cp $(HANDOFF)/$(BLOCK)_slow.lib $(HANDOFF)/$(BLOCK)_fast.lib $(VIEWS_BAD)/lef
	$(PYTHON) checks/views_spoil.py --view $(HANDOFF)/$(BLOCK).lef --port 'beam_data[17]' \
	    --out $(VIEWS_BAD)/lef/$(BLOCK).lef
	! $(call views_check,$(VIEWS_BAD)/lef,$(VIEWS_BAD)/lef_read) > $(VIEWS_BAD)/lef.txt 2>&1
	grep -E '^(FAIL|VIEWS)' $(VIEWS_BAD)/lef.txt
	grep -q '^FAIL pins: .*port bits of the final netlist have a LEF pin: not beam_data\[17\]' $(VIEWS_BAD)/lef.txt
	grep -qx 'FAIL func slow: beam_data\[17\]: no pin in $(BLOCK).lef' $(VIEWS_BAD)/lef.txt
