export DESIGN_NAME     = aclr_path
export DESIGN_NICKNAME = aclr_path
export PLATFORM        = asap7

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/aclr_path/aclr_path.v
export VERILOG_FILES       ?= $(SYNTH_NETLIST_FILES)
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/aclr_path/func.sdc
export FLOW_SDC_FILE       := $(SDC_FILE)

# libraries
export ASAP7_USE_VT ?= RVT LVT SLVT
export CORNER        = WC
export CORNERS       = slow fast
MACRO_MASTERS        = fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
include $(FLOW_DIR)/sizes.mk
export DIE_AREA  := 0 0 $(PATH_WIDTH) $(PATH_HEIGHT)
export CORE_AREA := $(PATH_MARGIN) $(PATH_MARGIN) \
  $(shell echo "$(PATH_WIDTH) - $(PATH_MARGIN)" | bc) $(shell echo "$(PATH_HEIGHT) - $(PATH_MARGIN)" | bc)
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/aclr_path/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/aclr_path/macros.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export TAPCELL_TCL          = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL              = $(FLOW_DIR)/aclr_path/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/aclr_path/pdn_post.tcl
export PATH_PIN_SEGMENTS    ?= 16
# supply pins: M6 straps in VDD and VSS pairs
export PATH_PIN_WIDTH      ?= 0.288
export PATH_PIN_PITCH      ?= 2.7
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

# scan
include $(FLOW_DIR)/scan.mk
export SCAN_CHAINS     := $(PATH_SCAN_CHAINS)
export SCAN_CHAIN_BASE  = 0
export SCAN_CHAIN_MAX   = 500
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/drop_blockages.tcl

# placement: pin registers stand beside their pins while the rest is placed
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_place_post.tcl
export PLACE_DENSITY      ?= 0.68
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS   = 0

# routing
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

export SKIP_REPORT_METRICS ?= 1

# clock tree: memory clock pins join the register tree, and repair follows the tree's budgets
export PRE_CTS_TCL  = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Low-threshold buffers take the insertion delay from about 490 to 420 ps. Port paths pay the
# derates on all of it, since the mean register's clock leaves the pin registers' at the root,
# and the pin registers' hold padding at the fast corner grows with it.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
# The global route's estimates read the filter's sums some 10 ps better than the extraction.
export SETUP_SLACK_MARGIN = 10

# repair on the extracted routed design
# It reads setup about 11 ps better than the final report's extraction of the same layout, so
# it aims 26 ps above the period. Hold aims at 12 ps.
export ROUTED_SETUP_MARGIN ?= 26
export ROUTED_HOLD_MARGIN ?= 12
