# ============================================================================
# config.mk              ORFS settings of hawkweed_csu
# ============================================================================

PROJECT_DIR         := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PDK_ROOT            ?= /opt/pdk
export CSU_FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME     = hawkweed_csu
export DESIGN_NICKNAME = hawkweed_csu
export PLATFORM        = sky130hd

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

DESIGN_JSON := $(PROJECT_DIR)/design.json
ifeq ($(wildcard $(DESIGN_JSON)),)
  export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
else
  export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
    'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
endif

export SDC_FILE     = $(PROJECT_DIR)/constraints/func.sdc
export CSU_SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The flow reads run-time copies of the SRAM views (see the Makefile): the
# Liberty without the 0.04 ns pin slew limit, the LEF with antenna gate areas.
SRAM_DIR    = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES  = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS ?= $(WORK_HOME)/views
SRAM_LIBS   = $(foreach name,$(SRAM_NAMES),$(SRAM_VIEWS)/$(name)_TT_1p8V_25C.lib)

export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_VIEWS)/$(name).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_GDS  = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

STD_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(STD_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(STD_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN  = 0.05

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The multipliers are Booth encoders with carry-save trees and Kogge-Stone
# final adders in the RTL, so the platform's full-adder map is kept: it maps
# the trees onto fa cells. An empty map doubled the cell count (runs/r01).
# The generic ABC pass of synth is left out and the speed script maps.
export SYNTH_HDL_FRONTEND     = slang
export ABC_AREA               = 0
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12500

# Enable flops are built as a mux and a plain flop. Scan replacement turns
# edfxtp and edfxbp into sedfxtp and sedfxbp, whose setup time at ss (1.37 ns
# for sedfxtp_1) is about 0.5 ns longer than that of a mux ahead of sdfxtp.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# Only the lanes keep their hierarchy (synth_keep.tcl). No other module is
# large enough to be kept by its size.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 100000000
export SYNTH_CANONICALIZE_TCL  = $(CSU_FLOW_DIR)/synth_keep.tcl

# Each lane holds its quarter-wave table (256 x 30 bits) as a ROM in logic.
export SYNTH_MEMORY_MAX_BITS = 8192

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline, macro row and halos (doc/floorplan.rst). DIE_AREA and CORE_AREA
# take the place of the derived outline once it is frozen.
export CSU_UTILIZATION = 46
export CSU_ASPECT      = 5
export CSU_DIE_MARGIN  = 10
export CSU_HALO        = 10
export CSU_MIN_CHANNEL = 40
export CSU_SOUTH_BAND  = 150

export PRE_FLOORPLAN_TCL   = $(CSU_FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL  = $(CSU_FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(CSU_FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(CSU_FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(CSU_FLOW_DIR)/pdn.tcl

export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3

# ----------------------------------------------------------------------------
# Placement, clock tree and routing
# ----------------------------------------------------------------------------

# The settings of each later stage stand in a file of their own, so that a
# change there restarts the flow at that stage and not at synthesis.
include $(CSU_FLOW_DIR)/place.mk
include $(CSU_FLOW_DIR)/cts.mk
include $(CSU_FLOW_DIR)/route.mk

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The stock reports time paths from the inputs that select the clock muxes,
# which does not end once the tree is built.
export SKIP_REPORT_METRICS ?= 1
