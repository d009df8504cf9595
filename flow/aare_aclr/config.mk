export DESIGN_NAME     = aare_aclr
export DESIGN_NICKNAME = aare_aclr
export PLATFORM        = asap7

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/aare_aclr/aare_aclr.v
export VERILOG_FILES       ?= $(SYNTH_NETLIST_FILES)
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/aare_aclr/func.sdc
export FLOW_SDC_FILE       := $(SDC_FILE)

# libraries, with the partition's abstract from its own run
PATH_VIEWS ?= $(PROJECT_DIR)/build/pnr/aclr_path/results/asap7/aclr_path/base
export ASAP7_USE_VT ?= RVT LVT SLVT
export CORNER        = WC
export CORNERS       = slow fast
MACRO_MASTERS        = fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef) $(PATH_VIEWS)/aclr_path.lef
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PATH_VIEWS)/aclr_path_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PATH_VIEWS)/aclr_path_fast.lib
export GDS_ALLOW_EMPTY = fake.*
# the partition's own layout goes into the top's GDS, so that the die is drawn whole
export ADDITIONAL_GDS  = $(PATH_VIEWS)/6_final.gds

# floorplan
include $(FLOW_DIR)/sizes.mk
export TOP_CHANNEL TOP_SPINE
export DIE_AREA  := 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA := $(TOP_MARGIN) $(TOP_MARGIN) \
  $(shell echo "$(TOP_WIDTH) - $(TOP_MARGIN)" | bc) $(shell echo "$(TOP_HEIGHT) - $(TOP_MARGIN)" | bc)
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/aare_aclr/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/aare_aclr/macros.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export TAPCELL_TCL          = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL              = $(FLOW_DIR)/aare_aclr/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/scripts/via_pads.tcl
export BUMP_PITCH           = 50.0
export TOP_STRAP_WIDTH     ?= 2.0
export TOP_STRAP_PAIRS     ?= 8
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

# scan: the top's own chains follow the partitions' on the scan ports
include $(FLOW_DIR)/scan.mk
export SCAN_CHAINS     := $(TOP_SCAN_CHAINS)
export SCAN_CHAIN_BASE := $(TOP_SCAN_BASE)
export SCAN_CHAIN_MAX   = 500
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/drop_blockages.tcl

# placement: pin registers, those at the partitions' pins too, stand beside their pins while
# the rest is placed
export PIN_REGISTER_BLOCKS = aclr_path
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_place_post.tcl
export PLACE_DENSITY      ?= 0.55
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS   = 0

# routing
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export FASTROUTE_TCL         = $(FLOW_DIR)/aare_aclr/fastroute.tcl

export SKIP_REPORT_METRICS ?= 1

# clock tree: memory clock pins join the register tree, and repair follows the tree's budgets
export PRE_CTS_TCL  = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/aare_aclr/cts_post.tcl
# registers of these output ports launch one tree level early, those of these inputs one late
export CLOCK_EARLY_PORTS = irq_*
export CLOCK_EARLY_BUFFER ?= BUFx12_ASAP7_75t_R
export CLOCK_LATE_PORTS = ddc*
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R
# The tree builder reads the partitions' insertion delay from their views and reaches their
# clock pins that much earlier; without a limit it spends skew on timing.
export CTS_ARGS = -buf_list $(CTS_BUF_LIST) -max_skew 60
export HOLD_SLACK_MARGIN = 10

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/aare_aclr/layer_rc.tcl

# repair on the extracted routed design
# It reads setup about 11 ps better than the final report's extraction of the same layout, so
# it aims 26 ps above the period. Hold aims at 12 ps.
# Ahead of it the constraints are read again, so that the ports are timed from the routed tree
# and the DDC inputs' hold in full.
export ROUTED_PRE_TCL = $(FLOW_DIR)/aare_aclr/route_post.tcl
export ROUTED_SETUP_MARGIN ?= 26
export ROUTED_HOLD_MARGIN ?= 12
