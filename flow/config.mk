export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# DESIGN
export DESIGN_NAME = aer_top
export DESIGN_NICKNAME = aer_top
export PLATFORM = ihp-sg13g2

RTL_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
ifeq ($(strip $(RTL_FILES)),)
  $(error no RTL files read from design.json)
endif
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang

export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints
export SDC_FILE = $(CONSTRAINTS_DIR)/aer_top_func.sdc
export SCAN_ENABLES_FREE = 1
export SDC_FUNC = $(SDC_FILE)

# MACROS
# The kit's own views, because the platform's Liberty copy states the A_DOUT capacitance limit in the wrong unit.
SRAM_NAME = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

# CORNERS
export CORNERS = slow fast
export LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# RUN
export NUM_CORES = 4
export OR_SEED = 11

# PARASITICS
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# SYNTHESIS
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export REMOVE_ABC_BUFFERS = 1

include $(FLOW_DIR)/physical.mk
include $(FLOW_DIR)/route.mk
