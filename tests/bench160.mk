# the locked testbench with clk_core at 6.25 ns, and its edges against each run's watchdog

BENCH160 := build/bench160
BENCH160_PERIOD := 6.25
BENCH160_RUNS := workload offsets enables plans resets apb bist strobes "random +seed=1" "random +seed=2" clear \
    clear_resets strobe_wide strobe_pair strobe_reset strobe_bist
BENCH160_SOURCES := $(wildcard rtl/*.sv model/*.sv tb/*.sv) sim/sg13g2_slgcp_1.v
BENCH160_SCRIPT := $(PYTHON) tests/bench_edges.py

.PHONY: bench160 bench160-edges bench160-fails

bench160: bench160-edges bench160-fails

# the locked bench, built by its own script with one run, which is taken again below
$(BENCH160)/beams%/obj/bta_tb: $(BENCH160_SOURCES) tb/run.sh
	rm -f $@
	mkdir -p $(BENCH160)
	BTA_TB_BUILD=$(abspath $(BENCH160))/beams$* tb/run.sh $* offsets > $(BENCH160)/build$*.out 2>&1 || true
	test -x $@ || (tail -30 $(BENCH160)/build$*.out; exit 1)

# $(call bench160_runs,beams,period,runs)
define bench160_runs
$(BENCH160_SCRIPT) run --binary $(BENCH160)/beams$(1)/obj/bta_tb --beams $(1) --period $(2) \
    --logs $(BENCH160)/beams$(1)/p$(2) $(3)
endef

bench160-edges: $(BENCH160)/beams12/obj/bta_tb $(BENCH160)/beams16/obj/bta_tb $(BENCH160)/beams20/obj/bta_tb
	$(call bench160_runs,16,8.333,$(BENCH160_RUNS))
	$(call bench160_runs,16,$(BENCH160_PERIOD),$(BENCH160_RUNS))
	$(call bench160_runs,12,8.333,$(BENCH160_RUNS))
	$(call bench160_runs,20,8.333,$(BENCH160_RUNS))
	$(BENCH160_SCRIPT) table --out $(BENCH160)/edges.txt --runs $(BENCH160_RUNS) --groups \
	    locked:16:8.333:$(BENCH160)/beams16/p8.333 locked:16:$(BENCH160_PERIOD):$(BENCH160)/beams16/p$(BENCH160_PERIOD) \
	    locked:12:8.333:$(BENCH160)/beams12/p8.333 locked:20:8.333:$(BENCH160)/beams20/p8.333

# The table must refuse a log cut off before its verdict, a pass whose end of run is missing, and a watchdog that is
# not a plain number.
BENCH160_SPOIL := $(BENCH160)/spoil

bench160-fails: $(BENCH160)/beams16/obj/bta_tb
	rm -rf $(BENCH160_SPOIL)
	$(BENCH160_SCRIPT) run --binary $(BENCH160)/beams16/obj/bta_tb --beams 16 --period $(BENCH160_PERIOD) \
	    --logs $(BENCH160_SPOIL)/whole apb
	mkdir -p $(BENCH160_SPOIL)/cut $(BENCH160_SPOIL)/end
	sed '/^BENCH /,$$d' $(BENCH160_SPOIL)/whole/test=apb.log > $(BENCH160_SPOIL)/cut/test=apb.log
	! $(BENCH160_SCRIPT) table --out $(BENCH160_SPOIL)/cut.txt --runs apb --groups locked:16:6.25:$(BENCH160_SPOIL)/cut \
	    2> $(BENCH160_SPOIL)/cut.err
	grep -F 'cannot read: $(BENCH160_SPOIL)/cut/test=apb.log: ends with' $(BENCH160_SPOIL)/cut.err
	grep -v '^run apb: ' $(BENCH160_SPOIL)/whole/test=apb.log > $(BENCH160_SPOIL)/end/test=apb.log
	! $(BENCH160_SCRIPT) table --out $(BENCH160_SPOIL)/end.txt --runs apb --groups locked:16:6.25:$(BENCH160_SPOIL)/end \
	    2> $(BENCH160_SPOIL)/end.err
	grep -F 'a pass without its end of run' $(BENCH160_SPOIL)/end.err
	sed 's/watchdog_edges = 80000;/watchdog_edges = 8 * 10000;/' tb/bta_bench_pkg.sv > $(BENCH160_SPOIL)/bench_pkg.sv
	! cmp -s tb/bta_bench_pkg.sv $(BENCH160_SPOIL)/bench_pkg.sv
	! $(BENCH160_SCRIPT) table --package $(BENCH160_SPOIL)/bench_pkg.sv --out $(BENCH160_SPOIL)/watchdog.txt \
	    --runs apb --groups locked:16:6.25:$(BENCH160_SPOIL)/whole 2> $(BENCH160_SPOIL)/watchdog.err
	grep -F 'task test_apb has 1 watchdog settings, 0 of them a plain number' $(BENCH160_SPOIL)/watchdog.err
	$(BENCH160_SCRIPT) table --out $(BENCH160_SPOIL)/whole.txt --runs apb --groups locked:16:6.25:$(BENCH160_SPOIL)/whole
	@echo "the edge table refuses each spoiled input and reads the whole log"
