# the extra testbench of each reset alone, on the RTL and on the RTL of an earlier commit

RESET_BENCH := build/reset_bench
RESET_BENCH_RTL := $(shell python3 flow/sources.py files)
RESET_BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RESET_BENCH_MODELS := sim/sg13g2_slgcp_1.v $(RESET_BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(RESET_BENCH_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v
RESET_BENCH_FILES := tb/bta_tb_if.sv tests/bta_reset_tb.sv
RESET_BENCH_TESTS := reset_commit reset_status reset_apb
RESET_BENCH_BEAMS ?= 12 16 20

.PHONY: reset_bench reset_bench_fails reset_bench_before_rtl

# $(call reset_bench_build,folder,beams,rtl files)
define reset_bench_build
	mkdir -p $(1)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module bta_reset_tb \
	    -Mdir $(1)/obj -o bta_reset_tb +define+BTA_BEAMS=$(2) +define+FUNCTIONAL $(3) $(RESET_BENCH_MODELS) \
	    $(RESET_BENCH_FILES) > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
endef

# a run passes when its last line before the simulator's report is BENCH PASS and nothing failed
# $(call reset_bench_passes,folder,test)
define reset_bench_passes
(timeout 60 $(1)/obj/bta_reset_tb +test=$(2) +period_ns=8.333 > $(1)/$(2).log 2>&1; \
    test "$$(grep -v -e '^- ' -e '^$$' $(1)/$(2).log | tail -1)" = "BENCH PASS" && \
    ! grep -q -e 'BENCH FAIL' -e '%Error' $(1)/$(2).log)
endef

reset_bench: $(addprefix reset_bench_beams,$(RESET_BENCH_BEAMS))

# every test runs, and the beam count fails after the last one if any failed
reset_bench_beams%:
	$(call reset_bench_build,$(RESET_BENCH)/beams$*,$*,$(RESET_BENCH_RTL))
	@failed=0; \
	for test in $(RESET_BENCH_TESTS); do \
	    begin=$$(date +%s); \
	    if $(call reset_bench_passes,$(RESET_BENCH)/beams$*,$$test); then \
	        echo "beams $* $$test pass, $$(($$(date +%s) - begin)) s"; \
	    else \
	        grep -m 5 -e 'BENCH FAIL' -e '%Error' $(RESET_BENCH)/beams$*/$$test.log; \
	        echo "beams $* $$test FAIL, $$(($$(date +%s) - begin)) s"; \
	        failed=1; \
	    fi; \
	done; \
	test $$failed = 0

# Before the mend, the core asked for a resend from the assertion of its reset, so BUSY read 1 in a core reset and
# a commit there was refused; the status snapshot was reset with the core, so reads in a core reset could show 0;
# and presetn reset the acknowledge synchronizer, so a commit in the first access after presetn, with clk_core
# stopped while the core still acknowledged, was accepted and never taken. Each run must fail there with its
# messages. The file list is that of the earlier commit.
RESET_BENCH_BEFORE ?= e535222
RESET_BENCH_OLD := $(RESET_BENCH)/before
RESET_BENCH_OLD_BEAMS ?= 16
RESET_BENCH_BUSY_TEXT := pclk cycles into the core reset, before any commit in it, expected
RESET_BENCH_COMMIT_TEXT := COMMIT in the core reset refused with pslverr
RESET_BENCH_COUNTER_TEXT := three pclk cycles into the core reset, expected
RESET_BENCH_STAGED_TEXT := STAGED expected 1 from the copy before the reset
RESET_BENCH_LOST_TEXT := COMMIT accepted in the first access after presetn: the strobe did not apply the expected set

reset_bench_before_rtl:
	rm -rf $(RESET_BENCH_OLD)
	mkdir -p $(RESET_BENCH_OLD)
	git archive $(RESET_BENCH_BEFORE) rtl design.json | tar -x -C $(RESET_BENCH_OLD)

reset_bench_fails: reset_bench_before_rtl
	$(call reset_bench_build,$(RESET_BENCH_OLD),$(RESET_BENCH_OLD_BEAMS),$(addprefix $(RESET_BENCH_OLD)/,\
	    $(shell cd $(RESET_BENCH_OLD) && python3 $(CURDIR)/flow/sources.py files)))
	! $(call reset_bench_passes,$(RESET_BENCH_OLD),reset_commit)
	grep 'BENCH FAIL reset_commit: ' $(RESET_BENCH_OLD)/reset_commit.log | grep -m 1 -F '$(RESET_BENCH_BUSY_TEXT)'
	grep 'BENCH FAIL reset_commit: ' $(RESET_BENCH_OLD)/reset_commit.log | grep -m 1 -F '$(RESET_BENCH_COMMIT_TEXT)'
	! $(call reset_bench_passes,$(RESET_BENCH_OLD),reset_status)
	grep 'BENCH FAIL reset_status: ' $(RESET_BENCH_OLD)/reset_status.log | grep -m 1 -F '$(RESET_BENCH_COUNTER_TEXT)'
	grep 'BENCH FAIL reset_status: ' $(RESET_BENCH_OLD)/reset_status.log | grep -m 1 -F '$(RESET_BENCH_STAGED_TEXT)'
	! $(call reset_bench_passes,$(RESET_BENCH_OLD),reset_apb)
	grep 'BENCH FAIL reset_apb: ' $(RESET_BENCH_OLD)/reset_apb.log | grep -m 1 -F '$(RESET_BENCH_LOST_TEXT)'
	@echo "reset_commit, reset_status and reset_apb fail on the RTL of $(RESET_BENCH_BEFORE) as expected"
