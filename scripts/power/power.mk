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
