# the testbench and model of ECO 2 on the patched RTL, and on the RTL of release 2.0

ECO2_BENCH := build/eco2_bench
ECO2_BENCH_BEAMS ?= 12 16 20
# The last run is the form in which sign-off takes the new runs, after the released strobes run in one simulation,
# since it allows a bench twelve runs.
ECO2_BENCH_TESTS := workload offsets enables plans resets apb bist strobes "random +seed=1" "random +seed=2" clear \
    clear_resets strobe_wide strobe_pair strobe_reset strobe_bist \
    "strobes +then=strobe_wide,strobe_pair,strobe_reset,strobe_bist"
ECO2_RELEASE := $(ECO2_BENCH)/release

.PHONY: eco2-bench eco2-bench-fails

eco2-bench: $(addprefix eco2-bench-beams,$(ECO2_BENCH_BEAMS))

# every run on the patched copy, then the workload of release 2.0 as committed, whose figures must not change
eco2-bench-beams%: eco2-sources
	cd $(ECO2_DIR) && BTA_TB_BUILD=$(abspath $(ECO2_BENCH))/beams$* tb/run.sh $* $(ECO2_BENCH_TESTS)
	BTA_TB_BUILD=$(abspath $(ECO2_BENCH))/release_beams$* tb/run.sh $* workload
	grep '^FIGURE' $(ECO2_BENCH)/release_beams$*/test=workload.log > $(ECO2_BENCH)/release_beams$*/figures.txt
	grep '^FIGURE' $(ECO2_BENCH)/beams$*/test=workload.log | diff $(ECO2_BENCH)/release_beams$*/figures.txt -
	@echo "beams $*: workload figures as in release 2.0"

# The patched testbench and model on the RTL of release 2.0, where every edge of a wide strobe is a strobe, so the
# wide-strobe run must fail against the one-cycle strobe.
eco2-bench-fails: eco2-sources
	rm -rf $(ECO2_RELEASE)
	mkdir -p $(ECO2_RELEASE)
	cp -r rtl $(ECO2_RELEASE)/rtl
	cp -r $(ECO2_DIR)/model $(ECO2_DIR)/tb $(ECO2_DIR)/sim $(ECO2_RELEASE)/
	! (cd $(ECO2_RELEASE) && BTA_TB_BUILD=$(abspath $(ECO2_RELEASE))/beams16 tb/run.sh 16 strobe_wide)
	grep 'BENCH FAIL strobe_wide: ' $(ECO2_RELEASE)/beams16/test=strobe_wide.log
	grep -m 1 'differs from a one-cycle strobe' $(ECO2_RELEASE)/beams16/test=strobe_wide.log
	@echo "the wide-strobe run fails on the release 2.0 RTL as expected"
