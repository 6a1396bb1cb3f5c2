# the locked testbench with clk_core at 6.25 ns, its edges against each run's watchdog, and the crossings at a period
# slightly off 6.25 ns

BENCH160 := build/bench160
BENCH160_PERIOD := 6.25
BENCH160_RUNS := workload offsets enables plans resets apb bist strobes "random +seed=1" "random +seed=2" clear \
    clear_resets strobe_wide strobe_pair strobe_reset strobe_bist
BENCH160_SOURCES := $(wildcard rtl/*.sv model/*.sv tb/*.sv) sim/sg13g2_slgcp_1.v
BENCH160_SCRIPT := $(PYTHON) tests/bench_edges.py

# At 6.25 ns four clk_core periods equal one pclk period, so every pclk edge meets clk_core at one phase. At 6.23 ns
# the phase moves by 25 - 4 x 6.23 = 0.08 ns per pclk cycle, so it crosses a whole clk_core period in 78 pclk cycles
# (about 1.9 us) and visits every 10 ps step within 623 pclk cycles (15.6 us), which each of these runs outlasts
# several times over. 6.23 ns is within 1% of the level's 6.25 ns.
BENCH160_OFF_PERIOD := 6.23
BENCH160_PHASE_RUNS := apb enables plans resets clear clear_resets strobes
BENCH160_CLEAR_RUNS := clear_stale clear_first_access clear_meet

.PHONY: bench160 bench160-edges bench160-phase bench160-fails

bench160: bench160-edges bench160-phase bench160-fails

# the locked bench, built by its own script with one run, which is taken again below
$(BENCH160)/beams%/obj/bta_tb: $(BENCH160_SOURCES) tb/run.sh
	rm -f $@
	mkdir -p $(BENCH160)
	BTA_TB_BUILD=$(abspath $(BENCH160))/beams$* tb/run.sh $* offsets > $(BENCH160)/build$*.out 2>&1 || true
	test -x $@ || (tail -30 $(BENCH160)/build$*.out; exit 1)

$(BENCH160)/clear/obj/bta_clear_tb: $(BENCH160_SOURCES) tests/bta_clear_tb.sv
	rm -f $@
	$(call clear_bench_build,$(BENCH160)/clear,16,$(CLEAR_BENCH_RTL))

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

# the configuration, status and clear crossings at the off period, and the clear bench also at 6.25 ns
bench160-phase: $(BENCH160)/beams16/obj/bta_tb $(BENCH160)/clear/obj/bta_clear_tb
	$(call bench160_runs,16,$(BENCH160_OFF_PERIOD),$(BENCH160_PHASE_RUNS))
	$(foreach period,$(BENCH160_PERIOD) $(BENCH160_OFF_PERIOD),$(BENCH160_SCRIPT) run \
	    --binary $(BENCH160)/clear/obj/bta_clear_tb --beams 16 --period $(period) \
	    --logs $(BENCH160)/clear/p$(period) $(BENCH160_CLEAR_RUNS) &&) true
	$(BENCH160_SCRIPT) table --out $(BENCH160)/phase.txt --runs $(BENCH160_PHASE_RUNS) \
	    --clear-runs $(BENCH160_CLEAR_RUNS) --groups \
	    locked:16:$(BENCH160_OFF_PERIOD):$(BENCH160)/beams16/p$(BENCH160_OFF_PERIOD) \
	    clear:16:$(BENCH160_PERIOD):$(BENCH160)/clear/p$(BENCH160_PERIOD) \
	    clear:16:$(BENCH160_OFF_PERIOD):$(BENCH160)/clear/p$(BENCH160_OFF_PERIOD)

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
