# scan chains as the package declares them; the top's own chains follow the partitions'
SCAN_PACKAGE := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../rtl/aclr_pkg.sv)
scan_parameter = $(shell sed -n 's/.*localparam int $(1) = \([0-9]*\);.*/\1/p' $(SCAN_PACKAGE))
PATH_SCAN_CHAINS := $(call scan_parameter,PATH_SCAN_CHAINS)
TOP_SCAN_CHAINS := $(call scan_parameter,TOP_SCAN_CHAINS)
TOP_SCAN_BASE := $(shell echo "$(call scan_parameter,PATHS) * $(PATH_SCAN_CHAINS)" | bc)
