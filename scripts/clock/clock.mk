# CLOCK TREE CHECKS
CLOCK_DB ?= $(FLOW_RESULTS)/4_cts.odb
CLOCK_SPEF ?=
TRUNK_DB ?= $(FLOW_RESULTS)/5_route.odb
TRUNK_DEF ?= $(FLOW_RESULTS)/6_final.def
TRUNK_SPACING_REPORT ?= build/checks/trunk_spacing.txt
CLOCK_POWER_DB ?= $(FLOW_RESULTS)/4_cts.odb

# Sign-off runs both checks on the final database of the ECO stage and its SPEF, which the sign-off
# command reads too
SIGNOFF_CLOCK_DATABASES = CLOCK_DB=$(ECO_RESULTS)/6_final.odb CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef \
	TRUNK_DB=$(ECO_RESULTS)/6_final.odb TRUNK_DEF=$(ECO_RESULTS)/6_final.def

.PHONY: clock-check trunk-check trunk-spacing clock-power

# The stage is built first only when no database is named on the command line
clock-check: $(if $(filter command line,$(origin CLOCK_DB)),,flow-cts)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock/clock_check.tcl RUN_LOG_NAME_STEM=clock_check \
		CLOCK_DB=$(abspath $(CLOCK_DB)) CLOCK_SPEF=$(if $(CLOCK_SPEF),$(abspath $(CLOCK_SPEF)))

trunk-check: $(if $(filter command line,$(origin TRUNK_DB)),,flow-route)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock/trunk_check.tcl RUN_LOG_NAME_STEM=trunk_check \
		TRUNK_DB=$(abspath $(TRUNK_DB))

# Signal wires closer to a trunk wire than the rule's spacing, in the drawn layout
trunk-spacing: $(if $(filter command line,$(origin TRUNK_DEF)),,flow-finish)
	mkdir -p $(dir $(TRUNK_SPACING_REPORT))
	python3 flow/trunk_spacing.py $(TRUNK_DEF) $(TRUNK_SPACING_REPORT) --fail

# Power of the clock network at the typical corner with only the clocks toggling, on placement parasitics
clock-power: $(if $(filter command line,$(origin CLOCK_POWER_DB)),,flow-cts)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock/clock_power.tcl RUN_LOG_NAME_STEM=clock_power \
		CORNERS="slow typ" CLOCK_POWER_DB=$(abspath $(CLOCK_POWER_DB))
