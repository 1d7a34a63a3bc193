# PHYSICAL FLOW
FLOW_WORK = build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/aer_top/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) NUM_CORES=4

FLOW_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_SYNTH_INPUTS = design.json $(FLOW_RTL) flow/config.mk constraints/aer_top_func.sdc
FLOW_FLOORPLAN_INPUTS = flow/physical.mk flow/set_rc.tcl $(wildcard constraints/*) flow/floorplan_size.tcl flow/floorplan.tcl \
	flow/place_pins.tcl flow/scan_replace.tcl flow/make_tracks.tcl flow/fastroute.tcl
FLOW_MACRO_INPUTS = flow/place_macros.tcl flow/cut_rows.tcl flow/pdn.tcl flow/check_grid.tcl
FLOW_PLACE_INPUTS = flow/scan_stitch.tcl flow/buffer_fanout.tcl flow/place_repair.tcl
FLOW_CTS_INPUTS = flow/route.mk flow/clock_wire.tcl flow/clock_trunk.tcl flow/clock_leaves.tcl flow/clock_gates.tcl flow/clock_balance.tcl \
	flow/clock_ports.tcl flow/clock_ndr.tcl flow/cts_post.tcl
FLOW_ROUTE_INPUTS = flow/global_route.tcl flow/clock_spef.tcl flow/clock_route.tcl flow/clock_route_trunk.tcl \
	flow/route_trunk_block.tcl flow/route_trunk_unblock.tcl flow/trunk_spacing.py
FLOW_FINISH_INPUTS = flow/flow.mk

# Detailed routing is most of the run and gets more threads; the count is pinned so that runs repeat
ROUTE_CORES ?= 8
ORFS_ROUTE = $(ORFS) NUM_CORES=$(ROUTE_CORES)

.PHONY: flow-stale flow-synth flow-floorplan flow-place flow-check flow-legal flow-cts flow-grt flow-route flow-finish \
	flow-early flow-timing flow-image flow-clean

# A stage is redone when its inputs' content changes, not their dates
comma := ,
flow-stale:
	python3 flow/stage_stamps.py $(FLOW_RESULTS) \
		synth=$(subst $(eval) ,$(comma),$(strip $(FLOW_SYNTH_INPUTS))) \
		floorplan=$(subst $(eval) ,$(comma),$(strip $(FLOW_FLOORPLAN_INPUTS) $(FLOW_MACRO_INPUTS))) \
		place=$(subst $(eval) ,$(comma),$(strip $(FLOW_PLACE_INPUTS))) \
		cts=$(subst $(eval) ,$(comma),$(strip $(FLOW_CTS_INPUTS))) \
		route=$(subst $(eval) ,$(comma),$(strip $(FLOW_ROUTE_INPUTS))) \
		finish=$(subst $(eval) ,$(comma),$(strip $(FLOW_FINISH_INPUTS)))

flow-synth: flow-stale
	$(ORFS) synth

flow-floorplan: flow-stale
	$(ORFS) floorplan

flow-place: flow-stale
	$(ORFS) $(CURDIR)/$(FLOW_RESULTS)/3_3_place_gp.odb

# Global placement may leave a few cells over a macro edge, so the check reads the legalized database.
# A database named on the command line is checked as it is.
CHECK_DB ?= $(FLOW_RESULTS)/3_place.odb
flow-check: $(if $(filter command line,$(origin CHECK_DB)),,flow-legal)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_DB=$(abspath $(CHECK_DB))

flow-legal: flow-place
	$(ORFS) place

flow-cts: flow-legal
	$(ORFS) cts

flow-grt: flow-cts
	$(ORFS) $(CURDIR)/$(FLOW_RESULTS)/5_1_grt.odb

flow-route: flow-grt
	$(ORFS_ROUTE) route

flow-finish: flow-route
	$(ORFS_ROUTE) finish

FLOW_TIMING_STAGE ?= 3_5_place_dp
flow-timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/flow_timing.tcl RUN_LOG_NAME_STEM=timing_$(FLOW_TIMING_STAGE) \
		TIMING_DB=$(CURDIR)/$(FLOW_RESULTS)/$(FLOW_TIMING_STAGE).odb

flow-early: flow-place
	signoff run signoff/aer_top.toml -j 4 --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/flow/early

flow-image: flow-place
	openroad -python -exit scripts/flow_image.py $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_WORK)/placement.png

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/objects $(FLOW_WORK)/reports
