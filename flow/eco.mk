# ROUTED ECO
# The ECO reads the routed base variant and writes its own variant, from which the final views and the GDS
# are made. It is redone when the finished stage's input digest or its own files change.
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/aer_top/eco
ECO_INPUTS = flow/eco.tcl flow/net_names.tcl flow/trunk_wires.tcl flow/trunk_spacing.py flow/eco_extract.tcl flow/eco_finish.tcl flow/eco_restore.py flow/corner_spef.tcl flow/eco.mk flow/fastroute.tcl flow/global_route.tcl
ORFS_ECO = $(ORFS_ROUTE) FLOW_VARIANT=eco

# The tree's hold repair keeps 0.1 ns for the step from placement estimates to routed parasitics. Here the
# parasitics are extracted from the routed wires, so a smaller margin serves, and a base that meets it
# keeps its wires.
ECO_HOLD_MARGIN = 0.03

# The incremental route keeps every wire that the repair did not touch; if it ends with violations the
# script falls back to the full route, which redraws every signal net.
ECO_ROUTE = incremental

# A second pass repairs, on the first pass's own extraction, what its route left. The resizer estimates
# the nets that it adds or changes from placement, and routing moves the slew of some nets, including
# those with extended points, which are all routed again: in R7 the first pass left setup at -0.030 ns and
# six pins at 0.80 to 0.81 ns of slew in its closing extraction.
ECO_PASSES = 2
ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/aer_top/eco
ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/aer_top/eco

.PHONY: flow-eco flow-eco-run flow-eco-pass flow-eco-final

flow-eco: flow-finish
	@stamp=$$(cat $(FLOW_RESULTS)/finish.inputs.sha1 $(ECO_INPUTS) | sha1sum | cut -d' ' -f1); \
	if [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(ECO_RESULTS)/eco.inputs.sha1 2>/dev/null)" = "$$stamp" ]; then \
		echo "flow: eco inputs unchanged"; \
	else \
		rm -rf $(ECO_RESULTS) && $(MAKE) --no-print-directory flow-eco-run && echo $$stamp > $(ECO_RESULTS)/eco.inputs.sha1; \
	fi

flow-eco-run:
	mkdir -p $(ECO_RESULTS)
	$(MAKE) --no-print-directory flow-eco-pass ECO_PASS=1 ECO_SOURCE=$(CURDIR)/$(FLOW_RESULTS)/6_final
	for pass in $$(seq 2 $(ECO_PASSES)); do \
		mv $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/eco_pass$$((pass - 1)).odb && \
		mv $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/eco_pass$$((pass - 1)).sdc && \
		$(MAKE) --no-print-directory flow-eco-pass ECO_PASS=$$pass \
			ECO_SOURCE=$(CURDIR)/$(ECO_RESULTS)/eco_pass$$((pass - 1)) || exit 1; \
	done
	$(MAKE) --no-print-directory flow-eco-final

# The final report and the GDS of the last pass's database
flow-eco-final:
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report do-gds

# One pass from ECO_SOURCE (.odb and .sdc) to 6_1_fill.odb, with its reports and logs kept under its number
flow-eco-pass:
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_$(ECO_PASS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		ECO_ROUTE=$(ECO_ROUTE) ECO_SOURCE_DB=$(ECO_SOURCE).odb ECO_SOURCE_SDC=$(ECO_SOURCE).sdc
	test -f $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_finish.tcl RUN_LOG_NAME_STEM=6_0_eco_finish_$(ECO_PASS) \
		ECO_SOURCE_DEF=$(CURDIR)/$(FLOW_RESULTS)/6_final.def
	mkdir -p $(ECO_REPORTS)/pass$(ECO_PASS)
	cp $(ECO_REPORTS)/eco_* $(ECO_LOGS)/6_0_eco_extract.log $(ECO_REPORTS)/pass$(ECO_PASS)/
