# the extra testbench of the loss counter clear, on the RTL and on spoiled copies of it

CLEAR_BENCH := build/clear_bench
CLEAR_BENCH_RTL := $(shell python3 flow/sources.py files)
CLEAR_BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CLEAR_BENCH_MODELS := sim/sg13g2_slgcp_1.v $(CLEAR_BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(CLEAR_BENCH_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v
CLEAR_BENCH_FILES := tb/bta_tb_if.sv tests/bta_clear_tb.sv
CLEAR_BENCH_TESTS := clear_stale clear_first_access clear_meet
CLEAR_BENCH_BEAMS ?= 12 16 20
CLEAR_SPOILS := sync refusal acknowledge commit

.PHONY: clear_bench clear_bench_fails

# $(call clear_bench_build,folder,beams,rtl files)
define clear_bench_build
	mkdir -p $(1)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module bta_clear_tb \
	    -Mdir $(1)/obj -o bta_clear_tb +define+BTA_BEAMS=$(2) +define+FUNCTIONAL $(3) $(CLEAR_BENCH_MODELS) \
	    $(CLEAR_BENCH_FILES) > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
endef

# a run passes when its last line before the simulator's report is BENCH PASS and nothing failed
# $(call clear_bench_passes,folder,test)
define clear_bench_passes
(timeout 60 $(1)/obj/bta_clear_tb +test=$(2) +period_ns=8.333 > $(1)/$(2).log 2>&1; \
    test "$$(grep -v -e '^- ' -e '^$$' $(1)/$(2).log | tail -1)" = "BENCH PASS" && \
    ! grep -q -e 'BENCH FAIL' -e '%Error' $(1)/$(2).log)
endef

clear_bench: $(addprefix clear_bench_beams,$(CLEAR_BENCH_BEAMS))

clear_bench_beams%:
	$(call clear_bench_build,$(CLEAR_BENCH)/beams$*,$*,$(CLEAR_BENCH_RTL))
	@for test in $(CLEAR_BENCH_TESTS); do \
	    if $(call clear_bench_passes,$(CLEAR_BENCH)/beams$*,$$test); then \
	        echo "beams $* $$test pass"; \
	    else \
	        grep -m 5 -e 'BENCH FAIL' -e '%Error' $(CLEAR_BENCH)/beams$*/$$test.log; \
	        echo "beams $* $$test FAIL"; \
	        exit 1; \
	    fi; \
	done

# Each spoil is a patch on a copy of the RTL, and its run must fail with its message. The crossing's first stage
# loses its reset, the refusal ignores the acknowledge, presetn resets the acknowledge synchronizer, and COMMIT is
# refused while CLEARING is 1.
clear_bench_fails: $(addprefix clear_bench_spoil_,$(CLEAR_SPOILS))

clear_bench_spoil_sync: SPOIL_TEST := clear_stale
clear_bench_spoil_sync: SPOIL_TEXT := CLEAR refused in the first access after rst_core_n
clear_bench_spoil_refusal: SPOIL_TEST := clear_first_access
clear_bench_spoil_refusal: SPOIL_TEXT := CLEAR in the first access after presetn gave pslverr 0, CLEARING read 1
clear_bench_spoil_acknowledge: SPOIL_TEST := clear_first_access
clear_bench_spoil_acknowledge: SPOIL_TEXT := no stop point kept the core acknowledging a clear across presetn
clear_bench_spoil_commit: SPOIL_TEST := clear_meet
clear_bench_spoil_commit: SPOIL_TEXT := write of 00000001 to 004: pslverr 1, expected 0

clear_bench_spoil_%:
	rm -rf $(CLEAR_BENCH)/spoil_$*
	mkdir -p $(CLEAR_BENCH)/spoil_$*
	cp -r rtl $(CLEAR_BENCH)/spoil_$*/rtl
	patch -s -p1 -d $(CLEAR_BENCH)/spoil_$* < tests/cases/clear_spoil_$*.patch
	$(call clear_bench_build,$(CLEAR_BENCH)/spoil_$*,16,$(patsubst rtl/%,$(CLEAR_BENCH)/spoil_$*/rtl/%,$(CLEAR_BENCH_RTL)))
	! $(call clear_bench_passes,$(CLEAR_BENCH)/spoil_$*,$(SPOIL_TEST))
	grep 'BENCH FAIL $(SPOIL_TEST): ' $(CLEAR_BENCH)/spoil_$*/$(SPOIL_TEST).log | grep -m 1 -F '$(SPOIL_TEXT)'
	@echo "spoil $* fails $(SPOIL_TEST) as expected"
