# POWER ATTRIBUTION
# POWER_RUN is a signoff run folder (its power and activity parts), POWER_DB the database that run read.
POWER_RUN ?= build/signoff/full
POWER_DB ?= $(POWER_RUN)/layout/final.odb
POWER_SPEF ?= $(POWER_RUN)/parasitics/typ_1p20V_25C.spef
POWER_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_OUT = build/power
SRAM_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

.PHONY: power-attribute power-activity

power-attribute:
	mkdir -p $(POWER_OUT)
	POWER_DB=$(POWER_DB) POWER_NETLIST=$(POWER_OUT)/netlist.tsv \
		openroad -no_init -no_splash -threads 4 -exit scripts/power/netlist.tcl > $(POWER_OUT)/netlist.log 2>&1 \
		|| { tail -20 $(POWER_OUT)/netlist.log; exit 1; }
	POWER_RUN=$(abspath $(POWER_RUN)) POWER_DB=$(abspath $(POWER_DB)) POWER_SPEF=$(abspath $(POWER_SPEF)) \
		POWER_LIBERTY=$(POWER_LIBERTY) POWER_CLOCK_PIN=$(abspath $(POWER_OUT))/clock_pin.tsv \
		openroad -no_init -no_splash -threads 4 -exit scripts/power/clock_pin.tcl > $(POWER_OUT)/clock_pin.log 2>&1 \
		&& grep -q '^FLOPS ' $(POWER_OUT)/clock_pin.log || { tail -20 $(POWER_OUT)/clock_pin.log; exit 1; }
	$(PYTHON) scripts/power/attribute.py --run $(POWER_RUN) --netlist $(POWER_OUT)/netlist.tsv \
		--clock-pin $(POWER_OUT)/clock_pin.tsv --out $(POWER_OUT)

# The locked bench runs with the monitor bound into it, on the plusargs of the sign-off's workload run.
# Verilator cannot read the kit's clock gate model, so a behavioural one stands in.
POWER_BENCH = $(POWER_OUT)/activity
power-activity:
	mkdir -p $(POWER_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique --top-module aer_tb \
		-Mdir $(POWER_BENCH)/obj -o bench \
		$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
		$(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		tests/models/sg13g2_slgcp_1.sv tb/aer_tb.sv scripts/power/aer_power_count.sv \
		scripts/power/aer_power_node.sv scripts/power/aer_power_monitor.sv > $(POWER_BENCH)/build.log 2>&1 \
		|| { tail -20 $(POWER_BENCH)/build.log; exit 1; }
	$(POWER_BENCH)/obj/bench +test=workload +period_ns=8.695 +verilator+seed+1 > $(POWER_BENCH)/run.log 2>&1 \
		|| { tail -20 $(POWER_BENCH)/run.log; exit 1; }
	$(PYTHON) scripts/power/activity.py --log $(POWER_BENCH)/run.log --run $(POWER_RUN) --out $(POWER_OUT)

# TRIAL POWER
# A placed or tree-stage database with the workload's activity, before any routing. The database's own
# netlist runs under the locked bench with cells modelled from the typical Liberty, and OpenSTA reads the
# activity. Without POWER_TRIAL_SPEF the wires are estimated from placement.
# Gate and DFG optimization are off because Verilator 5.046 otherwise stops in V3Localize on this bench once
# nets are traced. The model is compiled in 64 parts at low C++ optimization to keep each compile near 4 GB.
POWER_TRIAL_DB ?= $(FLOW_RESULTS)/4_cts.odb
POWER_TRIAL_SPEF ?=
POWER_TRIAL_MIN_ANNOTATED ?= 95
POWER_TRIAL_SAIF_SCOPE ?= aer_tb/dut
POWER_TRIAL ?= $(POWER_OUT)/trial
POWER_TRIAL_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
POWER_TRIAL_SRAM_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: power-trial power-trial-report

power-trial:
	rm -rf $(POWER_TRIAL)
	mkdir -p $(POWER_TRIAL)
	POWER_TRIAL_DB=$(POWER_TRIAL_DB) POWER_TRIAL_NETLIST=$(POWER_TRIAL)/netlist.v \
		openroad -no_init -no_splash -threads 4 -exit scripts/power/trial_netlist.tcl > $(POWER_TRIAL)/netlist.log 2>&1 \
		|| { tail -20 $(POWER_TRIAL)/netlist.log; exit 1; }
	yosys -q -l $(POWER_TRIAL)/cells.log -p "read_liberty -ignore_miss_func $(POWER_LIBERTY); write_verilog -noattr $(POWER_TRIAL)/cells.v"
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique --top-module aer_tb \
		--trace-saif --trace-underscore -fno-gate -fno-dfg --output-groups 64 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
		-Mdir $(POWER_TRIAL)/obj -o bench scripts/power/trial_trace.vlt \
		$(POWER_TRIAL)/cells.v tests/models/sg13g2_slgcp_1.sv \
		$(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		$(POWER_TRIAL)/netlist.v tb/aer_tb.sv scripts/power/trial_dump.sv > $(POWER_TRIAL)/build.log 2>&1 \
		|| { tail -20 $(POWER_TRIAL)/build.log; exit 1; }
	$(POWER_TRIAL)/obj/bench +test=workload +period_ns=8.695 +verilator+seed+1 +saif=$(POWER_TRIAL)/nets.saif \
		> $(POWER_TRIAL)/run.log 2>&1 || { tail -20 $(POWER_TRIAL)/run.log; exit 1; }
	grep -q '^BENCH PASS' $(POWER_TRIAL)/run.log || { tail -20 $(POWER_TRIAL)/run.log; exit 1; }
	$(PYTHON) scripts/power/trial_saif.py --netlist $(POWER_TRIAL)/netlist.v --saif $(POWER_TRIAL)/nets.saif \
		--scope $(POWER_TRIAL_SAIF_SCOPE) --out $(POWER_TRIAL)/pins.saif
	$(MAKE) --no-print-directory power-trial-report

# The power step alone, on the activity of the last run
power-trial-report:
	env -u CORNERS FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(POWER_TRIAL_PLATFORM) TECH_LEF=$(POWER_TRIAL_PLATFORM)/lef/sg13g2_tech.lef \
		POWER_TRIAL_DB=$(POWER_TRIAL_DB) POWER_TRIAL_SPEF=$(POWER_TRIAL_SPEF) POWER_LIBERTY=$(POWER_LIBERTY) \
		POWER_TRIAL_SRAM_LIBERTY=$(POWER_TRIAL_SRAM_LIBERTY) POWER_TRIAL_SDC=constraints/aer_top_func.sdc \
		POWER_TRIAL_SAIF=$(POWER_TRIAL)/pins.saif POWER_TRIAL_SCOPE=$(POWER_TRIAL_SAIF_SCOPE) \
		POWER_TRIAL_MIN_ANNOTATED=$(POWER_TRIAL_MIN_ANNOTATED) POWER_TRIAL_OUT=$(POWER_TRIAL) \
		openroad -no_init -no_splash -threads 4 -exit scripts/power/trial_power.tcl > $(POWER_TRIAL)/power.log 2>&1 \
		|| { tail -20 $(POWER_TRIAL)/power.log; exit 1; }
	grep '^ANNOTATED' $(POWER_TRIAL)/power.log
	cat $(POWER_TRIAL)/groups.txt
