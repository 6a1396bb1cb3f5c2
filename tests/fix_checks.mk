# the locked testbench with the checks of the registers that the path fixes added, on the RTL and on a spoiled copy

FIX_CHECKS := build/fix_checks
FIX_CHECKS_RUNS := workload bist enables random
FIX_CHECKS_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FIX_CHECKS_FILES := sim/sg13g2_slgcp_1.v $(FIX_CHECKS_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(FIX_CHECKS_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v model/bta_model_pkg.sv tb/bta_tb_if.sv tb/bta_bench_pkg.sv \
    tb/bta_tb.sv tests/bta_fix_checks.sv

.PHONY: fix_checks fix_checks_fails

# $(call fix_checks_build,folder,rtl folder)
define fix_checks_build
	mkdir -p $(1)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module bta_tb \
	    -Mdir $(1)/obj -o bta_tb +define+BTA_BEAMS=16 +define+FUNCTIONAL $(2)/bta_pkg.sv \
	    $$(ls $(2)/*.sv | grep -v '/bta_pkg.sv$$')  $(FIX_CHECKS_FILES) > $(1)/build.log 2>&1 \
	    || (tail -20 $(1)/build.log; exit 1)
endef

fix_checks:
	$(call fix_checks_build,$(FIX_CHECKS)/rtl,rtl)
	$(foreach run,$(FIX_CHECKS_RUNS),$(FIX_CHECKS)/rtl/obj/bta_tb +test=$(run) +period_ns=8.333 \
	    > $(FIX_CHECKS)/rtl/$(run).log 2>&1 && grep -qx 'BENCH PASS' $(FIX_CHECKS)/rtl/$(run).log && \
	    ! grep -q '^ERROR' $(FIX_CHECKS)/rtl/$(run).log && echo "$(run): pass" &&) true

# an issue flop loaded from this cycle's slot in place of the next one must fail
fix_checks_fails:
	rm -rf $(FIX_CHECKS)/bad
	mkdir -p $(FIX_CHECKS)/bad
	cp -r rtl $(FIX_CHECKS)/bad/rtl
	sed -i 's/issue_now <= slot_next\[b % SLOTS\]/issue_now <= slot[b % SLOTS]/' $(FIX_CHECKS)/bad/rtl/bta_scheduler.sv
	! cmp -s rtl/bta_scheduler.sv $(FIX_CHECKS)/bad/rtl/bta_scheduler.sv
	$(call fix_checks_build,$(FIX_CHECKS)/bad,$(FIX_CHECKS)/bad/rtl)
	! $(FIX_CHECKS)/bad/obj/bta_tb +test=workload +period_ns=8.333 > $(FIX_CHECKS)/bad/workload.log 2>&1
	grep -m 1 '^ERROR .*: beam [0-9]*: issue ' $(FIX_CHECKS)/bad/workload.log
