SYNTH := gatesyn
ROUTER := laypnr
EQUIV := eqcheck

ROUTER_RUN = $(ROUTER) -no_init -no_splash -exit -threads $(THREADS)
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS)

# synthesis: plain flops, scan twins come in the layout
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* \
    sg13g2_antennanp sg13g2_fill* sg13g2_decap* sg13g2_ebufn* sg13g2_einvn*

$(B)/1_synth.v: $(B)/stamps/1_synth
	mkdir -p $(B)/logs $(B)/reports
	rm -rf $(B)/1_synth_stages
	PLATFORM_DIR=$(PLATFORM_DIR) KIT_LIB_DIR=$(KIT_LIB_DIR) SYNTH_OUT=$(B) THREADS=$(THREADS) TOP=$(TOP) MACROS="$(MACROS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_DEFINES="$(DEFINES)" SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC_FUNC) \
	$(SYNTH) tools/synth.tcl > $(B)/logs/1_synth.log 2>&1 || (tail -20 $(B)/logs/1_synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack|total negative slack)|FLOW-04[0-6]' $(B)/logs/1_synth.log
	$(PYTHON) flow/cell_report.py --netlist $@ --top $(TOP) --liberty $(LIBERTY_SLOW) --settings $(SETTINGS) \
	    > $(B)/reports/1_synth_cells.txt
	cat $(B)/reports/1_synth_cells.txt

MACRO_LIBERTIES = $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# equivalence of the flow's last netlist with the RTL; scan is held off and its outputs left out
# resolved when the rule runs, since the build folder may not exist yet when make starts and the checker refuses
# a path through a link
EQUIV_DIR = $$(realpath $(BUILD))/equivalence/$(BLOCK)
EQUIV_BUDGET := 3600

.PHONY: eqcheck equivalence

# the name the rest of the flow uses
equivalence: eqcheck

eqcheck: $(B)/$(LAST_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(TOP) --lib $(LIBERTY_SLOW) $(foreach lib,$(MACRO_LIBERTIES),--lib $(lib)) \
	    --ignore-assertions $(foreach define,$(DEFINES),-D$(define)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES)
	$(PYTHON) flow/drop_ports.py --top $(TOP) --port scan_out $< $(EQUIV_DIR)/in/netlist.v
	cp -r $(B)/1_synth_stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" \
	    "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: ['$(LIBERTY_SLOW)'$(foreach lib,$(MACRO_LIBERTIES),, '$(lib)')]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [clk_core, pclk]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "budget_wall_s: $(EQUIV_BUDGET)" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml

# equivalence of the synthesized netlist with the RTL of an earlier commit, clock gates taken as enables; the
# reference commit's RTL is read from git, so the rule needs a clone with history. REFERENCE_PATCH names a patch in
# that commit that is applied to its RTL first, as a release made its ECO levels.
REFERENCE ?= c5edf9f
REFERENCE_PATCH ?=
REFERENCE_DIR = $$(realpath $(BUILD))/reference/$(BLOCK)
# failing points that eqcheck names in its report, so that a change of behaviour shows every point it reaches
REFERENCE_REPORTED ?= 100

.PHONY: reference-equivalence

reference-equivalence: $(B)/1_synth.v
	rm -rf $(REFERENCE_DIR)
	mkdir -p $(REFERENCE_DIR)/in $(REFERENCE_DIR)/source
	git archive $(REFERENCE) rtl | tar -x -C $(REFERENCE_DIR)/source
	$(if $(REFERENCE_PATCH),git show $(REFERENCE):$(REFERENCE_PATCH) | patch -p1 -s -d $(REFERENCE_DIR)/source)
	$(SYNTH) ref --top $(TOP) --lib $(LIBERTY_SLOW) $(foreach lib,$(MACRO_LIBERTIES),--lib $(lib)) \
	    --ignore-assertions $(foreach define,$(DEFINES),-D$(define)) --findings $(REFERENCE_DIR)/in/findings.txt \
	    -o $(REFERENCE_DIR)/in/reference.v $(addprefix $(REFERENCE_DIR)/source/,$(RTL_FILES))
	cp $< $(REFERENCE_DIR)/in/netlist.v
	cp -r $(B)/1_synth_stages $(REFERENCE_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" \
	    "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: ['$(LIBERTY_SLOW)'$(foreach lib,$(MACRO_LIBERTIES),, '$(lib)')]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock_gates: as_enables" \
	    "clock: [clk_core, pclk]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "budget_wall_s: $(EQUIV_BUDGET)" \
	    "max_reported_differences: $(REFERENCE_REPORTED)" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" > $(REFERENCE_DIR)/job.yaml
	cd $(REFERENCE_DIR) && $(EQUIV) --config job.yaml

# The same proof for a change that alters the register set, such as a register copied beside its loads or a flag
# kept beside the state that it follows: the checker's own reset brings both designs to their reset state, and the
# registers that no reset sets may hold any value after it in either design, as in the chip.
REFERENCE_RESET_CYCLES := 3

.PHONY: reference-equivalence-sequential

reference-equivalence-sequential: $(B)/1_synth.v
	rm -rf $(REFERENCE_DIR)
	mkdir -p $(REFERENCE_DIR)/in $(REFERENCE_DIR)/source
	git archive $(REFERENCE) rtl | tar -x -C $(REFERENCE_DIR)/source
	$(SYNTH) ref --top $(TOP) --lib $(LIBERTY_SLOW) $(foreach lib,$(MACRO_LIBERTIES),--lib $(lib)) \
	    --ignore-assertions $(foreach define,$(DEFINES),-D$(define)) --findings $(REFERENCE_DIR)/in/findings.txt \
	    -o $(REFERENCE_DIR)/in/reference.v $(addprefix $(REFERENCE_DIR)/source/,$(RTL_FILES))
	cp $< $(REFERENCE_DIR)/in/netlist.v
	cp -r $(B)/1_synth_stages $(REFERENCE_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" \
	    "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: ['$(LIBERTY_SLOW)'$(foreach lib,$(MACRO_LIBERTIES),, '$(lib)')]" \
	    "mode: replace" \
	    "reset: {rst_core_n: 0, presetn: 0}" \
	    "reset_cycles: $(REFERENCE_RESET_CYCLES)" \
	    "unset_registers: chosen_after_reset" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock_gates: as_enables" \
	    "clock: [clk_core, pclk]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: $(EQUIV_BUDGET)" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" > $(REFERENCE_DIR)/job.yaml
	cd $(REFERENCE_DIR) && $(EQUIV) --config job.yaml
