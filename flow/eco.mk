# ROUTED ECO
# The ECO reads the routed base variant and writes its own variant, from which the final views and the GDS
# are made. It is redone when the finished stage's input digest or its own files change.
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/aer_top/eco
ECO_INPUTS = flow/eco.tcl flow/eco_extract.tcl flow/eco.mk
ORFS_ECO = $(ORFS_ROUTE) FLOW_VARIANT=eco

# The tree's hold repair keeps 0.1 ns for the step from placement estimates to routed parasitics. Here the
# parasitics are extracted from the routed wires, so a smaller margin serves, and a base that meets it
# keeps its wires.
ECO_HOLD_MARGIN = 0.03

# The incremental route keeps every wire that the repair did not touch and falls back to the full route,
# which redraws every signal net, if it ends with violations
ECO_ROUTE = incremental

.PHONY: flow-eco flow-eco-run

flow-eco: flow-finish
	@stamp=$$(cat $(FLOW_RESULTS)/finish.inputs.sha1 $(ECO_INPUTS) | sha1sum | cut -d' ' -f1); \
	if [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(ECO_RESULTS)/eco.inputs.sha1 2>/dev/null)" = "$$stamp" ]; then \
		echo "flow: eco inputs unchanged"; \
	else \
		rm -rf $(ECO_RESULTS) && $(MAKE) --no-print-directory flow-eco-run && echo $$stamp > $(ECO_RESULTS)/eco.inputs.sha1; \
	fi

flow-eco-run:
	mkdir -p $(ECO_RESULTS)
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ROUTE=$(ECO_ROUTE) \
		ECO_SOURCE_DB=$(CURDIR)/$(FLOW_RESULTS)/6_final.odb ECO_SOURCE_SDC=$(CURDIR)/$(FLOW_RESULTS)/6_final.sdc
	test -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report do-gds

