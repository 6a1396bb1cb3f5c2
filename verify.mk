# verification and sign-off targets, included by the Makefile

SIGNOFF_CONFIG := signoff/$(BLOCK).toml
BEAMS_BUILT := $(shell sed -n 's/^`define BTA_BEAMS //p' rtl/bta_pkg.sv)
VERIFY_BUILD := build/verify/$(BLOCK)

.PHONY: bench bench-sizes signoff-ci ci level-ci signoff level-signoff signoff-timing $(addprefix signoff-,$(LEVELS))

# the testbench's runs as the design description lists them; the bench's own default list lacks the clear runs
BENCH_TESTS := workload offsets enables plans resets apb bist strobes "random +seed=1" "random +seed=2" clear \
    clear_resets

# the testbench at the built beam count, and at the other ends of the accepted range
bench:
	tb/run.sh $(or $(BEAMS),$(BEAMS_BUILT)) $(BENCH_TESTS)

bench-sizes:
	BTA_TB_BUILD=$(realpath build)/tb/sizes16 tb/run.sh 16 $(BENCH_TESTS)
	BTA_TB_BUILD=$(realpath build)/tb/sizes20 tb/run.sh 20 $(BENCH_TESTS)

# the part of sign-off that needs only the sources; coverage is held from RTL freeze on
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(VERIFY_BUILD)/function

# every landing, for each level: sources, the flow through placement, equivalence, early sign-off and the floorplan
# targets; the other beam counts once
ci: bench-sizes
	$(foreach level,$(LEVELS),$(MAKE) --no-print-directory BLOCK=$(level) level-ci &&) true

level-ci: signoff-ci place equivalence early floorplan_check floorplan_check_fails checks checks-fails

# each level from the sources to GDS, the feed points, the project's own checks, the hand-off views read back,
# then the whole sign-off
signoff: $(addprefix signoff-,$(LEVELS))

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run's figures
SIGNOFF_FLAGS ?=

# each level as a goal of its own, so that make -j2 signoff takes both levels at once. Within a level the steps run
# one at a time, since a check and its spoiled input share their folders.
$(addprefix signoff-,$(LEVELS)): signoff-%:
	$(MAKE) -j1 --no-print-directory BLOCK=$* level-signoff

level-signoff: gds power_sources floorplan_check floorplan_check_fails checks checks-fails level-handoff check-views \
    check-views-fails
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

signoff-timing:
	signoff run $(SIGNOFF_CONFIG) --only timing,electrical --out $(VERIFY_BUILD)/timing
