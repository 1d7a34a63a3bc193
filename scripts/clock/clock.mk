# CLOCK TREE CHECKS
CLOCK_DB ?= $(FLOW_RESULTS)/4_cts.odb
CLOCK_SPEF ?=
TRUNK_DB ?= $(FLOW_RESULTS)/5_route.odb

# Sign-off runs both checks on the final database of the ECO stage and its SPEF, which the sign-off
# command reads too
SIGNOFF_CLOCK_DATABASES = CLOCK_DB=$(ECO_RESULTS)/6_final.odb CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef \
	TRUNK_DB=$(ECO_RESULTS)/6_final.odb

.PHONY: clock-check trunk-check

# The stage is built first only when no database is named on the command line
clock-check: $(if $(filter command line,$(origin CLOCK_DB)),,flow-cts)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock/clock_check.tcl RUN_LOG_NAME_STEM=clock_check \
		CLOCK_DB=$(abspath $(CLOCK_DB)) CLOCK_SPEF=$(if $(CLOCK_SPEF),$(abspath $(CLOCK_SPEF)))

trunk-check: $(if $(filter command line,$(origin TRUNK_DB)),,flow-route)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock/trunk_check.tcl RUN_LOG_NAME_STEM=trunk_check \
		TRUNK_DB=$(abspath $(TRUNK_DB))

