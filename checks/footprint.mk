# the abstract of a level that takes another level's footprint against that level's abstract: outline, pins, their
# shapes and layers, and the pin order along each edge
HANDOFF ?= build/handoff/$(BLOCK)
CHECKS ?= build/checks/$(BLOCK)
FOOTPRINT_LEF = build/handoff/$(FOOTPRINT)/$(FOOTPRINT).lef
FOOTPRINT_OUT = $(CHECKS)/footprint.txt

.PHONY: check-footprint check-footprint-fails

ifeq ($(FOOTPRINT),$(BLOCK))
check-footprint:
	@echo "FAIL  $(BLOCK) keeps its own footprint, so there is no other level's abstract to compare with"; exit 1
else
check-footprint:
	mkdir -p $(CHECKS)
	$(PYTHON) checks/footprint.py --lef $(HANDOFF)/$(BLOCK).lef --lef $(FOOTPRINT_LEF) > $(FOOTPRINT_OUT) 2>&1; \
	    status=$$?; cat $(FOOTPRINT_OUT); exit $$status
endif

# this level's abstract with one west pin moved by a Metal3 track, and with its width grown by a Metal2 track, must
# each fail against the abstract itself; the abstract named after another level must pass, since the name is no
# part of the footprint
FOOTPRINT_BAD = $(CHECKS)/bad/footprint
FOOTPRINT_OTHER = $(firstword $(filter-out $(BLOCK),$(LEVELS)))

check-footprint-fails:
	rm -rf $(FOOTPRINT_BAD)
	mkdir -p $(FOOTPRINT_BAD)
	$(PYTHON) checks/views_spoil.py --view $(HANDOFF)/$(BLOCK).lef --move-pin 'beam_data[17]' --step 0 0.42 \
	    --out $(FOOTPRINT_BAD)/pin_moved.lef
	! $(PYTHON) checks/footprint.py --lef $(FOOTPRINT_BAD)/pin_moved.lef --lef $(HANDOFF)/$(BLOCK).lef \
	    > $(FOOTPRINT_BAD)/pin_moved.txt 2>&1
	grep -E '^(FAIL|footprint check)' $(FOOTPRINT_BAD)/pin_moved.txt
	grep -q '^FAIL  shapes of beam_data\[17\]: Metal3 .* only in pin_moved.lef, Metal3 .* only in $(BLOCK).lef$$' \
	    $(FOOTPRINT_BAD)/pin_moved.txt
	grep -qx 'footprint check FAIL' $(FOOTPRINT_BAD)/pin_moved.txt
	$(PYTHON) checks/views_spoil.py --view $(HANDOFF)/$(BLOCK).lef --grow --step 0.48 0 \
	    --out $(FOOTPRINT_BAD)/size_grown.lef
	! $(PYTHON) checks/footprint.py --lef $(FOOTPRINT_BAD)/size_grown.lef --lef $(HANDOFF)/$(BLOCK).lef \
	    > $(FOOTPRINT_BAD)/size_grown.txt 2>&1
	grep -E '^(FAIL|footprint check)' $(FOOTPRINT_BAD)/size_grown.txt
	grep -q '^FAIL  size .* um2 in size_grown.lef, .* um2 in $(BLOCK).lef$$' $(FOOTPRINT_BAD)/size_grown.txt
	grep -qx 'footprint check FAIL' $(FOOTPRINT_BAD)/size_grown.txt
	$(PYTHON) checks/views_spoil.py --view $(HANDOFF)/$(BLOCK).lef --rename $(FOOTPRINT_OTHER) \
	    --out $(FOOTPRINT_BAD)/renamed.lef
	$(PYTHON) checks/footprint.py --lef $(FOOTPRINT_BAD)/renamed.lef --lef $(HANDOFF)/$(BLOCK).lef \
	    > $(FOOTPRINT_BAD)/renamed.txt 2>&1 || (cat $(FOOTPRINT_BAD)/renamed.txt; exit 1)
	grep -qx 'footprint check PASS' $(FOOTPRINT_BAD)/renamed.txt
