SIGNOFF_CONFIG := signoff/aer_top.toml
SIGNOFF_JOBS ?= 8
PYTHON ?= python3

.PHONY: all bench mutants coverage function formatter-wrap ci-function ci-flow four-state scan-flush model signoff checks \
	handoff clean

all: bench

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_JOBS) --out build/signoff/coverage

# The formatter alone takes 65,537 frame ends in each mode, so that the frame number wraps, which the top
# bench cannot reach. A damaged copy of the RTL can be named on the command line.
FORMATTER_WRAP_RTL ?= rtl
FORMATTER_WRAP = build/formatter_wrap
formatter-wrap:
	rm -rf $(FORMATTER_WRAP)
	mkdir -p $(FORMATTER_WRAP)
	verilator --binary --timing -j 4 -Wno-fatal --top-module aer_formatter_wrap_tb -Mdir $(FORMATTER_WRAP)/obj \
		-o wrap $(FORMATTER_WRAP_RTL)/aer_pkg.sv $(FORMATTER_WRAP_RTL)/aer_clock_gate.sv \
		$(FORMATTER_WRAP_RTL)/aer_formatter.sv tests/models/sg13g2_slgcp_1.sv tests/formatter_wrap/aer_formatter_wrap_tb.sv > $(FORMATTER_WRAP)/build.log 2>&1 \
		|| { tail -20 $(FORMATTER_WRAP)/build.log; exit 1; }
	status=0; timeout 300 $(FORMATTER_WRAP)/obj/wrap > $(FORMATTER_WRAP)/wrap.log 2>&1 || status=$$?; \
	grep -v '^- ' $(FORMATTER_WRAP)/wrap.log; \
	test $$status -eq 0 && grep -q '^WRAP PASS' $(FORMATTER_WRAP)/wrap.log

# Icarus cannot elaborate some unpacked struct arrays of the RTL, so the check runs on the synthesized netlist.
# A netlist or database named on the command line is checked as it is, without building the stage.
FOUR_STATE_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
four-state: $(if $(filter command line,$(origin FOUR_STATE_NETLIST)),,flow-synth)
	$(PYTHON) scripts/four_state/four_state.py $(FOUR_STATE_NETLIST)

# Chain lengths are traced in the netlist and held to the stitch's own record, which an ECO may only extend.
# The netlist is named by the database's variant and stage, so that the placement and final flushes keep
# their own results.
SCAN_FLUSH_DB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
SCAN_FLUSH_RECORD ?= $(FLOW_WORK)/reports/ihp-sg13g2/aer_top/base/scan_chains.rpt
SCAN_FLUSH_NETLIST = build/checks/scan_flush/$(notdir $(patsubst %/,%,$(dir $(SCAN_FLUSH_DB))))_$(basename $(notdir $(SCAN_FLUSH_DB))).v
scan-flush: $(if $(filter command line,$(origin SCAN_FLUSH_DB)),,flow-place)
	mkdir -p build/checks/scan_flush
	SCAN_FLUSH_DB=$(SCAN_FLUSH_DB) SCAN_FLUSH_NETLIST=$(SCAN_FLUSH_NETLIST) \
		openroad -no_init -no_splash -threads 4 -exit scripts/scan_flush/write_netlist.tcl
	$(PYTHON) scripts/scan_flush/scan_flush.py $(SCAN_FLUSH_NETLIST) --stitch-record $(SCAN_FLUSH_RECORD)

# LANDING CHECKS
# The two steps of .ci/run share about 15 cores. The flow keeps its pinned four threads, of which synthesis,
# floorplan and global placement use one or two, and the checks after global placement about six, by which
# time the function step is in its mutants. The function step runs the formatter's wrap after signoff's
# groups, and both run to the end. Sub-makes are named through CI_MAKE, so that make -n prints these
# recipes instead of running them.
CI_FUNCTION_JOBS = 11
CI_MAKE = $(MAKE) --no-print-directory
ci-function:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(CI_FUNCTION_JOBS) \
		--out build/signoff/ci || status=1; \
	$(CI_MAKE) formatter-wrap || status=1; \
	exit $$status

# The four-state check needs only the synthesized netlist, so it runs beside floorplan and global placement.
# The early check, the scan flush and the floorplan check then read the global placement database side by
# side, without the resize and detailed placement stages, and the floorplan check legalizes its own copy in
# memory. The early check is called here as flow-early calls it, because that target would start the stage
# check again.
CI_PLACED_DB = $(FLOW_RESULTS)/3_3_place_gp.odb
ci-flow: flow-synth
	mkdir -p build/ci
	rm -f build/ci/flow_check.log build/ci/flow_early.log build/ci/four_state.log build/ci/scan_flush.log
	status=0; \
	$(CI_MAKE) four-state FOUR_STATE_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v > build/ci/four_state.log 2>&1 & four_state=$$!; \
	if $(CI_MAKE) flow-place; then \
		$(CI_MAKE) flow-check CHECK_DB=$(CI_PLACED_DB) CHECK_LEGALIZE=1 > build/ci/flow_check.log 2>&1 & check=$$!; \
		$(CI_MAKE) scan-flush SCAN_FLUSH_DB=$(CI_PLACED_DB) > build/ci/scan_flush.log 2>&1 & flush=$$!; \
		signoff run $(SIGNOFF_CONFIG) -j 4 --early $(CI_PLACED_DB) --out build/flow/early \
			> build/ci/flow_early.log 2>&1 || status=1; \
		wait $$check || status=1; \
		wait $$flush || status=1; \
	else \
		status=1; \
	fi; \
	wait $$four_state || status=1; \
	for part in flow_check flow_early four_state scan_flush; do \
		echo "== $$part"; cat build/ci/$$part.log 2>/dev/null || echo "not run, global placement failed"; \
	done; \
	exit $$status

# SIGN-OFF
# The command judges the routed design; the project's own checks cover what it does not measure
checks: flow-check four-state scan-flush clock-check trunk-check trunk-spacing

# Sign-off flushes the chains of the ECO stage's final database, and CI those of the placement database
SIGNOFF_SCAN_DATABASES = SCAN_FLUSH_DB=$(ECO_RESULTS)/6_final.odb

# The own checks run beside the sign-off, and both run to the end. The checks' make is named through a
# variable, so that make -n prints the recipe instead of running it, and the sign-off command runs without
# this make's flags, so that its faults' make commands get none of them. SIGNOFF_FLAGS passes flags to the
# sign-off, such as --release for a release. The command refuses --record beside --release, since a release
# compares its figures with the record, so the record is written in a run of its own.
SIGNOFF_FLAGS ?=
CHECKS_MAKE = $(MAKE) -k checks $(SIGNOFF_CLOCK_DATABASES) $(SIGNOFF_SCAN_DATABASES)
SIGNOFF_RUN = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL signoff run
signoff: flow-eco
	mkdir -p build/checks
	status=0; \
	$(CHECKS_MAKE) > build/checks/checks.log 2>&1 & checks=$$!; \
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	wait $$checks || status=1; \
	cat build/checks/checks.log; \
	exit $$status

clean:
	rm -rf build/*

include flow/flow.mk
include flow/eco.mk
include flow/handoff.mk
-include scripts/clock/clock.mk
include scripts/power/power.mk
-include model/murphi/murphi.mk
