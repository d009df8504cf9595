# hand-off views of both levels from their final layouts: GDS, netlist, SPEF, constraints of
# every mode written whole, and the grid description; the partition adds its LEF and Liberty

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_MODES = func mbist shift

# the grid description quotes the drop budget of mk/ir.mk and what sign-off and the ir-drop
# analysis measured, where they have run
GRID_SETTINGS = GRID_SUPPLY=$(IR_SUPPLY) GRID_LIMIT=$(IR_LIMIT) GRID_LOAD_SCALE=$(IR_LOAD_SCALE) \
  GRID_TOP_SHARE=$(IR_TOP_SHARE) GRID_PARTITION_SHARE=$(IR_PATH_SHARE) \
  GRID_SIGNOFF_TOP=$(SIGNOFF_DIR)/aare_aclr/report.json GRID_SIGNOFF_PARTITION=$(SIGNOFF_DIR)/aclr_path/report.json \
  GRID_IR_SUMMARY=$(IR_DIR)/summary.txt

# $(1) level, $(2) libraries, $(3) more grid settings, $(4) results folder and $(5) hand-off
# folder where they differ from the level's own
handoff_level = set -e; results=$(or $(4),$(call pnr_results,$(1))); out=$(or $(5),$(HANDOFF_DIR)/$(1)); \
  rm -rf $$out; mkdir -p $$out/sdc; \
  cp $$results/6_final.gds $$out/$(1).gds; \
  cp $$results/6_final.v $$out/$(1).v; \
  cp $$results/6_final.spef $$out/$(1).spef; \
  for mode in $(HANDOFF_MODES); do \
    HANDOFF_LIBS='$(2)' HANDOFF_ODB=$$results/6_final.odb \
    HANDOFF_SDC=$(abspath constraints/$(1)/$$mode.sdc) HANDOFF_OUT=$$out/sdc/$$mode.sdc \
      $(PNR_SCRIPT) scripts/handoff_sdc.tcl > $$out/sdc/$$mode.log 2>&1 \
      || { tail -n 20 $$out/sdc/$$mode.log; exit 1; }; \
    test -s $$out/sdc/$$mode.sdc; \
  done; \
  GRID_ODB=$$results/6_final.odb GRID_OUT=$$out/grid.txt $(GRID_SETTINGS) $(3) \
    $(PNR_SCRIPT) scripts/grid_description.tcl > $$out/grid.log 2>&1 \
    || { tail -n 20 $$out/grid.log; exit 1; }

.PHONY: handoff handoff-path handoff-top
handoff-path: $(PATH_ABSTRACT)
	@$(call handoff_level,aclr_path,$(PATH_LIBS))
	cp $(call pnr_results,aclr_path)/aclr_path.lef $(HANDOFF_DIR)/aclr_path/
	cp $(foreach corner,slow typical fast,$(call pnr_results,aclr_path)/aclr_path_$(corner).lib) $(HANDOFF_DIR)/aclr_path/
	@ls -l $(HANDOFF_DIR)/aclr_path

handoff-top:
	@$(call handoff_level,aare_aclr,$(TOP_LIBS) $(call pnr_results,aclr_path)/aclr_path_slow.lib,GRID_BUMPS=signoff/aare_aclr.bumps.toml GRID_PARTITIONS=aclr_path)
	cp signoff/aare_aclr.bumps.toml $(HANDOFF_DIR)/aare_aclr/bumps.toml
	@ls -l $(HANDOFF_DIR)/aare_aclr

handoff: handoff-path handoff-top
