TEST_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_HOME)/designs/ihp-sg13g2/gcd/config.mk

# The project's grade and port names on the small design, at both corners
export SDC_FILE = $(TEST_DIR)/gcd.sdc
export CONSTRAINTS_DIR = $(abspath $(TEST_DIR)/../../../constraints)
export CORNERS = slow fast
export LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export POST_CTS_TCL = $(TEST_DIR)/trunk_rule.tcl
export NUM_CORES = 4
export FASTROUTE_TCL = $(TEST_DIR)/fastroute.tcl
