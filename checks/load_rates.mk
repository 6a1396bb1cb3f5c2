# load rates of the register groups in the workload run. RATES_RTL may name the rtl folder of another tree, whose
# model, tb and sim folders beside it are compiled with it. BEAMS is read and never set here, because the Makefile's
# defines follow it.
PYTHON ?= python3
RATES_RTL ?= rtl
RATES_BEAMS = $(or $(BEAMS),16)
RATES_SOURCES ?= $(patsubst %/,%,$(dir $(patsubst %/,%,$(RATES_RTL))))
RATES_NAME ?= $(if $(filter rtl rtl/,$(RATES_RTL)),rtl,$(notdir $(abspath $(RATES_SOURCES))))
RATES_OUT ?= build/load_rates/$(RATES_NAME)/beams$(RATES_BEAMS)
RATES_BAD = $(RATES_OUT)/bad
RATES_TIME_LIMIT := 1200

# release 1.2's instance power of bta16, for the mW column; RATES_POWER= leaves the column out
RATES_POWER ?= $(if $(filter 16,$(RATES_BEAMS)),build/signoff/bta16/power/instances.tsv)

RATES_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RATES_MONITORS := checks/load_rates_monitor.sv checks/load_rates_beam_monitor.sv checks/load_rates_port_monitor.sv
RATES_BIND := checks/load_rates_bind.sv
RATES_TB_FILES = $(RATES_SOURCES)/sim/sg13g2_slgcp_1.v $(RATES_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(RATES_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(RATES_SOURCES)/model/bta_model_pkg.sv \
    $(RATES_SOURCES)/tb/bta_tb_if.sv $(RATES_SOURCES)/tb/bta_bench_pkg.sv $(RATES_SOURCES)/tb/bta_tb.sv
RATES_ARGS = --beams $(RATES_BEAMS) $(if $(RATES_POWER),--power $(RATES_POWER))

# the files and options of tb/run.sh with the monitors; $(call load_rates_sources,rtl folder,bind file)
RATES_VERILATOR = verilator --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module bta_tb \
    +define+BTA_BEAMS=$(RATES_BEAMS) +define+FUNCTIONAL
load_rates_sources = $(1)/bta_pkg.sv $$(ls $(1)/*.sv | grep -v '/bta_pkg\.sv$$') $(RATES_TB_FILES) \
    $(RATES_MONITORS) $(2)

# $(call load_rates_run,output folder,rtl folder,bind file)
define load_rates_run
	rm -rf $(1)
	mkdir -p $(1)
	$(RATES_VERILATOR) --binary -Mdir $(1)/obj -o bta_tb $(call load_rates_sources,$(2),$(3)) > $(1)/build.log 2>&1 \
	    || (tail -30 $(1)/build.log; exit 1)
	timeout $(RATES_TIME_LIMIT) $(1)/obj/bta_tb +test=workload +period_ns=8.333 > $(1)/workload.log 2>&1 \
	    || (tail -20 $(1)/workload.log; exit 1)
endef

.PHONY: load_rates load_rates_fails

load_rates: $(wildcard $(RATES_RTL)/*.sv) $(RATES_TB_FILES) $(RATES_MONITORS) $(RATES_BIND)
	$(call load_rates_run,$(RATES_OUT),$(RATES_RTL),$(RATES_BIND))
	$(PYTHON) checks/load_rates.py --log $(RATES_OUT)/workload.log $(RATES_ARGS) --out $(RATES_OUT)/load_rates.rst

# the tail groups left out of the bind file and the sample counters on a clock tied low must fail, so must a bound
# signal that the module lacks, and a workload run that fails because the ingress drops its sample register's load
load_rates_fails: $(wildcard $(RATES_RTL)/*.sv) $(RATES_TB_FILES) $(RATES_MONITORS) $(RATES_BIND)
	rm -rf $(RATES_BAD)
	mkdir -p $(RATES_BAD)
	perl -0p -e 's/bind bta_ingress load_rates_monitor #\(\n  \.GROUP\("tail"\).*?\);\n\n//s;' \
	    -e 's/(\.GROUP\("sample"\).*?\.clk\()clk\)/$${1}0)/s' $(RATES_BIND) > $(RATES_BAD)/load_rates_bind.sv
	$(call load_rates_run,$(RATES_BAD)/monitors,$(RATES_RTL),$(RATES_BAD)/load_rates_bind.sv)
	! $(PYTHON) checks/load_rates.py --log $(RATES_BAD)/monitors/workload.log $(RATES_ARGS) > $(RATES_BAD)/monitors.txt
	grep -c '^FAIL no count of tail in g_ingress' $(RATES_BAD)/monitors.txt
	grep -c '^FAIL the counter of sample in g_ingress.* saw no clock edge' $(RATES_BAD)/monitors.txt
	sed 's/\.load(read_taken)/.load(read_taken_renamed)/' $(RATES_BIND) > $(RATES_BAD)/renamed_bind.sv
	! $(RATES_VERILATOR) --lint-only $(call load_rates_sources,$(RATES_RTL),$(RATES_BAD)/renamed_bind.sv) \
	    > $(RATES_BAD)/renamed.log 2>&1
	grep -m1 "implicit disabled with .default_nettype: 'read_taken_renamed'" $(RATES_BAD)/renamed.log
	$(PYTHON) checks/bad_inputs.py drop-line --rtl $(RATES_RTL) --out $(RATES_BAD)/rtl --file bta_ingress.sv \
	    --line "sample_data <= beam_data;"
	$(call load_rates_run,$(RATES_BAD)/workload,$(RATES_BAD)/rtl,$(RATES_BIND))
	! $(PYTHON) checks/load_rates.py --log $(RATES_BAD)/workload/workload.log $(RATES_ARGS) > $(RATES_BAD)/workload.txt
	cat $(RATES_BAD)/workload.txt
	grep -q '^FAIL .*the workload test did not pass' $(RATES_BAD)/workload.txt
