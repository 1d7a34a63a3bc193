SIGNOFF_CONFIG := signoff/aer_top.toml
SIGNOFF_JOBS ?= 8
PYTHON ?= python3

.PHONY: all bench mutants coverage function ci-function ci-flow four-state scan-flush model signoff checks handoff clean

all: bench

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_JOBS) --out build/signoff/coverage

# Icarus cannot elaborate some unpacked struct arrays of the RTL, so the check runs on the synthesized netlist.
# A netlist or database named on the command line is checked as it is, without building the stage.
FOUR_STATE_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
four-state: $(if $(filter command line,$(origin FOUR_STATE_NETLIST)),,flow-synth)
	$(PYTHON) scripts/four_state/four_state.py $(FOUR_STATE_NETLIST)

SCAN_FLUSH_DB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
scan-flush: $(if $(filter command line,$(origin SCAN_FLUSH_DB)),,flow-place)
	mkdir -p build/checks
	SCAN_FLUSH_DB=$(SCAN_FLUSH_DB) openroad -no_init -no_splash -threads 4 -exit scripts/scan_flush/write_netlist.tcl
	$(PYTHON) scripts/scan_flush/scan_flush.py build/checks/scan_flush.v

# LANDING CHECKS
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci

ci-flow: flow-place flow-check flow-early four-state scan-flush

# SIGN-OFF
# The command judges the routed design; the project's own checks cover what it does not measure
checks: flow-check four-state scan-flush clock-check trunk-check trunk-spacing

# Both halves run side by side and to the end, and the target fails if either did. The checks' make is
# named through a variable, so that make -n prints the recipe instead of running it, and the sign-off
# command runs without this make's flags, so that its faults' make commands get none of them.
CHECKS_MAKE = $(MAKE) -k checks $(SIGNOFF_CLOCK_DATABASES)
signoff: flow-eco
	mkdir -p build/checks
	status=0; \
	$(CHECKS_MAKE) > build/checks/checks.log 2>&1 & checks=$$!; \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/full || status=1; \
	wait $$checks || status=1; \
	cat build/checks/checks.log; \
	exit $$status

clean:
	rm -rf build/*

include flow/flow.mk
include flow/eco.mk
include eco/frame_number/eco.mk
include flow/handoff.mk
-include scripts/clock/clock.mk
-include model/murphi/murphi.mk
