# own checks on the ECO'd top with the partition

ECO_CHECKS_DIR ?= $(ECO_BUILD)/checks
ECO_OWN_CHECKS := eco-check-layout eco-hier-checks eco-scan-sim eco-power-ratio eco-ir-drop eco-ir-signoff \
	eco-bench-four-state

.PHONY: eco-own-checks eco-layout-present eco-src-present $(ECO_OWN_CHECKS)

# The checks read the ECO's layout and patched copy as they stand and never remake them, since
# the build folder is shared. A missing input fails the check.
eco_need = for file in $(1); do test -f $$file || { echo "missing $$file ($(2))"; exit 1; }; done

eco-layout-present:
	@$(call eco_need,$(addprefix $(ECO_RESULTS)/,6_final.odb 6_final.v 6_final.spef 6_1_fill.sdc),make eco-layout)

eco-src-present:
	@$(call eco_need,$(ECO_STAMP) $(ECO_DESIGN),make eco-src)

# floorplan and placement
# The ECO starts from the routed database and keeps no floorplan or placed one, so both stages
# read its final database.
eco-check-layout: eco-layout-present
	@mkdir -p $(ECO_CHECKS_DIR)/check-layout
	@$(MAKE) --no-print-directory check-layout-top CHECK_TOP_DIR=$(ECO_CHECKS_DIR)/check-layout \
		CHECK_TOP_FLOORPLAN_ODB=$(ECO_RESULTS)/6_final.odb CHECK_TOP_PLACE_ODB=$(ECO_RESULTS)/6_final.odb

# flat timing, skew and SLVT share
eco_hier_vars = HIER_DIR=$(ECO_CHECKS_DIR)/hier-checks HIER_TOP_NETLIST=$(ECO_RESULTS)/6_final.v \
	HIER_TOP_SPEF=$(ECO_RESULTS)/6_final.spef HIER_TOP_ODB=$(ECO_RESULTS)/6_final.odb

eco-hier-checks: eco-layout-present
	@$(MAKE) --no-print-directory hier-checks $(eco_hier_vars)

# scan shift
eco_scan_vars = SCAN_BUILD=$(ECO_CHECKS_DIR)/scan-sim SCAN_TOP_NETLIST=$(ECO_RESULTS)/6_final.v

eco-scan-sim: eco-layout-present
	@$(MAKE) --no-print-directory scan-sim $(eco_scan_vars)

# the patched RTL bench
eco_bench_vars = TB_RTL='$(ECO_TB_RTL)' TB_SOURCES='$(ECO_TB_SOURCES)' \
	TB_INCLUDES='$(addprefix $(ECO_SRC)/,$(TB_INCLUDES))' TB_INCLUDE_DIR=$(ECO_SRC)/tb

# idle-to-full power ratio
# The windows come from the patched RTL bench, and the gate-level bench is built from the
# patched testbench too, so that both print the same windows. The gate-level bench keeps the base
# memory models, because its cell models already hold the tie cells that the copy adds.
eco_power_vars = POWER_BUILD=$(ECO_CHECKS_DIR)/power-ratio POWER_TOP_RESULTS=$(ECO_RESULTS) \
	POWER_RTL_FILES='$(wildcard $(ECO_SRC)/rtl/*.sv)' \
	POWER_BENCH_FILES='$(wildcard $(ECO_SRC)/tb/*.sv $(ECO_SRC)/tb/*.svh)' $(eco_bench_vars)

eco-power-ratio: eco-layout-present eco-src-present
	@$(MAKE) --no-print-directory power-ratio $(eco_power_vars)

# own IR drop on the workload activity of eco-power-ratio
# The ECO's final step writes no SDC. Its 6_1_fill.sdc is the base top's final one, copied.
ECO_IR_SAIF ?= $(ECO_CHECKS_DIR)/power-ratio/activity/workload.saif
eco_ir_vars = IR_DIR=$(ECO_CHECKS_DIR)/ir-drop IR_TOP_RESULTS=$(ECO_RESULTS) IR_TOP_SDC=$(ECO_RESULTS)/6_1_fill.sdc \
	IR_SAIF=$(ECO_IR_SAIF)

eco-ir-drop: eco-layout-present
	@$(MAKE) --no-print-directory ir-drop $(eco_ir_vars)

# per-instance totals from sign-off's voltage files of the ECO'd top and the partition
ECO_SIGNOFF_TOP ?= $(SIGNOFF_DIR)/aare_aclr_eco
ECO_SIGNOFF_PATH ?= $(SIGNOFF_DIR)/aclr_path
ECO_IR_SIGNOFF = $(ECO_CHECKS_DIR)/ir-signoff
eco_signoff_files = $(foreach run,$(ECO_SIGNOFF_TOP) $(ECO_SIGNOFF_PATH),$(addprefix $(run)/,report.json ir/VDD.voltage.csv ir/VSS.voltage.csv))

eco-ir-signoff:
	@$(call eco_need,$(eco_signoff_files),sign-off run)
	@rm -rf $(ECO_IR_SIGNOFF)/runs && mkdir -p $(ECO_IR_SIGNOFF)/runs
	@ln -sr $(ECO_SIGNOFF_TOP) $(ECO_IR_SIGNOFF)/runs/aare_aclr
	@ln -sr $(ECO_SIGNOFF_PATH) $(ECO_IR_SIGNOFF)/runs/aclr_path
	@$(MAKE) --no-print-directory ir-signoff IR_SIGNOFF_DIR=$(ECO_IR_SIGNOFF)/runs IR_SIGNOFF_OUT=$(ECO_IR_SIGNOFF) \
	  IR_TOP_NAME=aare_aclr_eco

# four-state run
eco-bench-four-state: eco-src-present
	@$(MAKE) --no-print-directory bench-four-state TB_BUILD=$(ECO_CHECKS_DIR)/bench-four-state $(eco_bench_vars)

# all checks in turn
# Each check runs to its end whatever the others give. The IR drop comes after the power ratio,
# because it reads that run's activity.
eco-own-checks:
	@failed=""; for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	[ -z "$$failed" ] || { echo "ECO checks that fail:$$failed"; exit 1; }
