SIGNOFF_CONFIG := signoff/aer_top.toml
SIGNOFF_FRAME_NUMBER_CONFIG := signoff/aer_top_frame_number.toml
SIGNOFF_JOBS ?= 8
PYTHON ?= python3

.PHONY: all bench mutants coverage function ci-function ci-frame-number ci-flow four-state scan-flush model signoff checks checks-frame-number \
	handoff handoff-frame-number clean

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
# The three steps of .ci/run share about 15 cores. The function step is the longest, so it gets ten. Release
# 1.1's lock, design and bench get three, because they are mostly one Verilator build and end well before
# the others. The flow keeps its pinned four threads, of which synthesis, floorplan and global placement use
# one or two. The checks after global placement use about six, by which time the release 1.1 step has ended.
CI_FUNCTION_JOBS = 10
CI_FRAME_NUMBER_JOBS = 3
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(CI_FUNCTION_JOBS) --out build/signoff/ci

# Both parts run to the end. Sub-makes are named through CI_MAKE, so that make -n prints these recipes
# instead of running them.
CI_MAKE = $(MAKE) --no-print-directory
ci-frame-number: frame-number-sources
	status=0; \
	$(CI_MAKE) frame-number-wrap || status=1; \
	signoff run $(SIGNOFF_FRAME_NUMBER_CONFIG) --only lock,design,bench -j $(CI_FRAME_NUMBER_JOBS) \
		--out build/signoff/ci_frame_number || status=1; \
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

# Release 1.1 is checked on the final database of its own variant, and the four-state check reads its
# patched synthesized netlist
FRAME_NUMBER_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/aer_top/frame_number
FRAME_NUMBER_CHECK_FILES = CHECK_DB=$(FRAME_NUMBER_RESULTS)/6_final.odb CHECK_SDC=$(FRAME_NUMBER_RESULTS)/6_final.sdc \
	FOUR_STATE_NETLIST=$(FRAME_NUMBER)/flow/results/ihp-sg13g2/aer_top/base/1_2_yosys.v \
	SCAN_FLUSH_DB=$(FRAME_NUMBER_RESULTS)/6_final.odb \
	CLOCK_DB=$(FRAME_NUMBER_RESULTS)/6_final.odb CLOCK_SPEF=$(FRAME_NUMBER_RESULTS)/6_final.spef \
	TRUNK_DB=$(FRAME_NUMBER_RESULTS)/6_final.odb TRUNK_DEF=$(FRAME_NUMBER_RESULTS)/6_final.def \
	TRUNK_SPACING_REPORT=build/checks/trunk_spacing_frame_number.txt

# Release 1.0's sign-off and own checks start once its database is built, and run beside release 1.1's ECO,
# which takes about 90 minutes from an empty folder. Release 1.1's checks start when both its ECO and 1.0's
# checks have ended, because the two sets share the checks' scratch files; release 1.1's sign-off starts
# when 1.0's has ended, because two sign-off runs side by side, with the checks and the base's final report,
# ran out of memory in R13 (the kernel stopped 1.0's). Every part runs to the end, and the target fails if
# any did. The checks' make is named through a variable, so that make -n prints the recipe instead of
# running it, and the sign-off command runs without this make's flags, so that its faults' make commands get
# none of them. SIGNOFF_FLAGS passes flags to both sign-off runs, such as --release for a release. The
# command refuses --record beside --release, since a release compares its figures with the record: the
# record is written in a run of its own.
SIGNOFF_FLAGS ?=
CHECKS_MAKE = $(MAKE) -k checks $(SIGNOFF_CLOCK_DATABASES) $(SIGNOFF_SCAN_DATABASES)
FRAME_NUMBER_CHECKS_MAKE = $(MAKE) -k checks $(FRAME_NUMBER_CHECK_FILES)
FRAME_NUMBER_BUILD_MAKE = $(MAKE) flow-frame-number
SIGNOFF_RUN = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL signoff run
signoff: flow-eco
	mkdir -p build/checks
	status=0; \
	$(CHECKS_MAKE) > build/checks/checks.log 2>&1 & checks=$$!; \
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/full & full=$$!; \
	if $(FRAME_NUMBER_BUILD_MAKE); then \
		wait $$checks || status=1; \
		$(FRAME_NUMBER_CHECKS_MAKE) > build/checks/checks_frame_number.log 2>&1 & checks=$$!; \
		wait $$full || status=1; \
		$(SIGNOFF_RUN) $(SIGNOFF_FRAME_NUMBER_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
			--out build/signoff/frame_number || status=1; \
	else \
		status=1; \
		echo "release 1.1's ECO failed: its sign-off and checks were not run" > build/checks/checks_frame_number.log; \
		wait $$full || status=1; \
	fi; \
	wait $$checks || status=1; \
	cat build/checks/checks.log build/checks/checks_frame_number.log; \
	exit $$status

# Release 1.1's own checks alone, on the databases that its ECO wrote
checks-frame-number: flow-frame-number
	$(FRAME_NUMBER_CHECKS_MAKE)

# The views of release 1.1 from the frame_number variant, with the same LEF and model checks
handoff-frame-number: flow-frame-number
	$(MAKE) --no-print-directory handoff-views HANDOFF=build/handoff_frame_number HANDOFF_RESULTS=$(FRAME_NUMBER_RESULTS)

clean:
	rm -rf build/*

include flow/flow.mk
include flow/eco.mk
include flow/handoff.mk
-include scripts/clock/clock.mk
-include model/murphi/murphi.mk

# RELEASE 1.1
include eco/frame_number/sources.mk
include eco/frame_number/wrap.mk
include eco/frame_number/eco.mk
include eco/frame_number/changes.mk
