# verification and sign-off targets, included by the Makefile

SIGNOFF_CONFIG := signoff/$(BLOCK).toml
BEAMS_BUILT := $(shell sed -n 's/^`define BTA_BEAMS //p' rtl/bta_pkg.sv)
VERIFY_BUILD := build/verify/$(BLOCK)

.PHONY: bench bench-sizes signoff-ci ci ci-parts level-ci level-flow-ci bench-size16 bench-size20 $(addprefix ci-function-,$(LEVELS) $(ECO_LEVELS)) $(addprefix ci-flow-,$(LEVELS)) signoff level-signoff signoff-timing base-identity base-identity-fails $(addprefix signoff-,$(LEVELS) $(ECO_LEVELS)) $(addprefix layout-,$(LEVELS))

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
# targets; the other beam counts once; the function part of each ECO level on its patched copy, and the ECO bench
# failing on the RTL of release 2.0. The parts run CI_JOBS at a time, each in folders of its own; within a part the
# steps run one at a time, and the flow keeps its THREADS, so a part gives the same results as when run alone.
CI_JOBS ?= 4

ci:
	$(MAKE) --no-print-directory --output-sync=target -j$(CI_JOBS) ci-parts

ci-parts: bench-size16 bench-size20 $(addprefix ci-function-,$(LEVELS) $(ECO_LEVELS)) $(addprefix ci-flow-,$(LEVELS)) \
    eco2-bench-fails

$(addprefix ci-function-,$(LEVELS) $(ECO_LEVELS)): ci-function-%:
	$(MAKE) -j1 --no-print-directory BLOCK=$* signoff-ci

$(addprefix ci-flow-,$(LEVELS)): ci-flow-%:
	$(MAKE) -j1 --no-print-directory BLOCK=$* level-flow-ci

# the ECO levels' function part reads the patched copy, which is written once at this level of make
$(foreach level,$(ECO_LEVELS),$(eval ci-function-$(level): eco2-sources))

level-ci: signoff-ci level-flow-ci

level-flow-ci: place equivalence early floorplan_check floorplan_check_fails checks checks-fails

# each level from the sources to GDS, the feed points, the project's own checks, the hand-off views read back,
# then the whole sign-off; the ECO levels after their base levels, and the ECO bench at three beam counts
signoff: $(addprefix signoff-,$(LEVELS) $(ECO_LEVELS)) eco2-bench

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run's figures
SIGNOFF_FLAGS ?=

# each level as a goal of its own, so that make -j2 signoff takes two levels at a time (four sign-offs at once need
# more than 47 GB). An ECO level waits for its
# base level's GDS, which is built once at this level of make, and for the patched copy, which both ECO levels share.
# Within a level the steps run one at a time, since a check and its spoiled input share their folders.
$(addprefix signoff-,$(LEVELS) $(ECO_LEVELS)): signoff-%:
	$(MAKE) -j1 --no-print-directory BLOCK=$* level-signoff

$(addprefix layout-,$(LEVELS)): layout-%:
	$(MAKE) -j1 --no-print-directory BLOCK=$* gds

$(foreach level,$(LEVELS),$(eval signoff-$(level): layout-$(level)))
$(foreach level,$(ECO_LEVELS),$(eval signoff-$(level): layout-$(patsubst %_eco2,%,$(level)) eco2-sources))

# an ECO level also proves its final netlist equal to the patched RTL by the project's own equivalence run, and
# shows its spare list failing on a spoiled input
level-signoff: gds power_sources floorplan_check floorplan_check_fails checks checks-fails level-handoff check-views \
    check-views-fails $(if $(filter-out $(BASE),$(BLOCK)),equivalence spare_list_fails,base-identity base-identity-fails)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

signoff-timing:
	signoff run $(SIGNOFF_CONFIG) --only timing,electrical --out $(VERIFY_BUILD)/timing

# A base level's final layout must be that of release 2.0 byte for byte, since the ECO levels are made on it. The
# digests were written by sha256sum from a build of commit 46c1a7d.
RELEASE_DEFS := runs/release_2.0_defs.sha256

base-identity: $(B)/6_final.def
	grep ' $(B)/6_final.def$$' $(RELEASE_DEFS) | sha256sum -c -

# the same layout with one space added must fail
base-identity-fails: $(B)/6_final.def
	mkdir -p $(BUILD)/bad/$(BLOCK)
	sed '$$s/$$/ /' $(B)/6_final.def > $(BUILD)/bad/$(BLOCK)/changed.def
	! (grep ' $(B)/6_final.def$$' $(RELEASE_DEFS) | sed 's| $(B)/6_final.def$$| $(BUILD)/bad/$(BLOCK)/changed.def|' | \
	    sha256sum -c -)
