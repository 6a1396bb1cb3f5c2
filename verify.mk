# verification and sign-off targets, included by the Makefile

SIGNOFF_CONFIG := signoff/$(BLOCK).toml
BEAMS_BUILT := $(shell sed -n 's/^`define BTA_BEAMS //p' rtl/bta_pkg.sv)
VERIFY_BUILD := build/verify/$(BLOCK)

.PHONY: bench bench-sizes signoff-ci ci ci-parts ci-fix-checks reset-bench-checks level-ci level-flow-ci bench-size16 bench-size20 $(addprefix ci-function-,$(LEVELS)) $(addprefix ci-flow-,$(LEVELS)) signoff level-signoff signoff-timing $(addprefix signoff-,$(LEVELS)) footprint-bta16_160 $(addprefix layout-,$(LEVELS))

# the testbench at the built beam count, and at the other ends of the accepted range
bench:
	tb/run.sh $(or $(BEAMS),$(BEAMS_BUILT))

bench-sizes: bench-size16 bench-size20

$(addprefix bench-size,16 20): bench-size%:
	BTA_TB_BUILD=$(realpath build)/tb/sizes$* tb/run.sh $*

# the part of sign-off that needs only the sources; coverage is held from RTL freeze on
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(VERIFY_BUILD)/function

# every landing, for each level: sources, the flow through placement, equivalence, early sign-off and the floorplan
# targets; the other beam counts once. The parts run CI_JOBS at a time, each in folders of its own; within a part the
# steps run one at a time, and the flow keeps its THREADS, so a part gives the same results as when run alone.
CI_JOBS ?= 4

ci:
	$(MAKE) --no-print-directory --output-sync=target -j$(CI_JOBS) ci-parts

ci-parts: bench-size16 bench-size20 ci-fix-checks $(addprefix ci-function-,$(LEVELS)) $(addprefix ci-flow-,$(LEVELS))

# the checks of the registers that the path fixes added, and their spoiled copy, one after the other
ci-fix-checks:
	$(MAKE) -j1 --no-print-directory fix_checks fix_checks_fails

$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	$(MAKE) -j1 --no-print-directory BLOCK=$* signoff-ci

$(addprefix ci-flow-,$(LEVELS)): ci-flow-%:
	$(MAKE) -j1 --no-print-directory BLOCK=$* level-flow-ci

level-ci: signoff-ci level-flow-ci

level-flow-ci: place equivalence early floorplan_check floorplan_check_fails checks checks-fails

# each level from the sources to GDS, the feed points, the project's own checks, the hand-off views read back,
# then the whole sign-off, bta16_160 first as the longest; the abstract of bta16_160 is then compared with that of
# bta16, whose footprint it keeps
signoff: $(addprefix signoff-,bta16_160 $(filter-out bta16_160,$(LEVELS))) footprint-bta16_160 ci-fix-checks \
    reset-bench-checks

footprint-bta16_160: signoff-bta16 signoff-bta16_160
	$(MAKE) -j1 --no-print-directory BLOCK=bta16_160 check-footprint check-footprint-fails

# the reset bench at three beam counts, and its runs failing on the RTL before the mend of each reset alone (the
# rule reads that RTL from git, so it needs a clone with history)
reset-bench-checks:
	$(MAKE) -j1 --no-print-directory reset_bench reset_bench_fails

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run's figures
SIGNOFF_FLAGS ?=

# each level as a goal of its own, so that make -j2 signoff takes two levels at a time (four sign-offs at once need
# more than 47 GB). Within a level the steps run one at a time, since a check and its spoiled input share their folders.
$(addprefix signoff-,$(LEVELS)): signoff-%:
	$(MAKE) -j1 --no-print-directory BLOCK=$* level-signoff

$(addprefix layout-,$(LEVELS)): layout-%:
	$(MAKE) -j1 --no-print-directory BLOCK=$* gds

$(foreach level,$(LEVELS),$(eval signoff-$(level): layout-$(level)))

level-signoff: gds power_sources power_sources_fails floorplan_check floorplan_check_fails checks checks-fails level-handoff check-views \
    check-views-fails
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

signoff-timing:
	signoff run $(SIGNOFF_CONFIG) --only timing,electrical --out $(VERIFY_BUILD)/timing
