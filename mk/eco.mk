# the REVISION register as an ECO on the base top's routed database
# The ECO adds its cells in free sites, reroutes the nets that it touches, and the flow's final
# report then extracts it and writes its netlist, DEF and SPEF, and the GDS with the partition's.

ECO_BUILD ?= $(BUILD)/eco
ECO_PNR = $(ECO_BUILD)/pnr/aare_aclr
ECO_RESULTS = $(ECO_PNR)/results/asap7/aare_aclr/base
ECO_START_STAGE ?= 6_final
ECO_START = $(call pnr_results,aare_aclr)/$(ECO_START_STAGE)
ECO_LAYOUT_FILES = flow/scripts/eco_revision.tcl flow/aare_aclr/fastroute.tcl tools/eco_checks.tcl mk/eco.mk

# value and names as the patched RTL gives them
ECO_REVISION ?= 0x0102
ECO_TIE_NAME ?= u_hub.g_revision\[%d\].u_revision_tie.g_cell.u_tie
ECO_VT ?= L
# the select sits on the read data's late paths
ECO_SELECT_VT ?= SL
# fillers within this reach of a new cell give way, in um across and up
ECO_ROOM_X ?= 1.2
ECO_ROOM_Y ?= 0.3
# nets with metal on these layers within this reach (um) of a new cell's pin may move
ECO_ACCESS_LAYERS ?= M1 V1 M2
ECO_ACCESS_REACH ?= 0.0
ECO_FILL_CELLS := $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

# the flow's final steps on the ECO's database, with the partition's views
eco_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/aare_aclr/config.mk \
  WORK_HOME=$(abspath $(ECO_PNR)) \
  $(PNR_FLOW_VARS) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_RESULTS)/1_2_yosys.v) \
  SDC_FILE=$(abspath $(PNR_TOP_SDC)) \
  PATH_VIEWS=$(abspath $(call pnr_results,aclr_path)) \
  DONT_USE_CELLS='$(PNR_DONT_USE)'

# The ECO runs again when the start database, the partition's GDS or the ECO's own files change
# in content.
eco_digest = cat $(ECO_START).odb $(call pnr_results,aclr_path)/6_final.gds $(ECO_LAYOUT_FILES) | sha1sum | cut -d' ' -f1
eco_env = ECO_START_ODB=$(ECO_START).odb ECO_OUT_ODB=$(ECO_RESULTS)/6_1_fill.odb ECO_PLAN=$(ECO_RESULTS)/eco_plan.txt \
  ECO_ROUTE_SETTINGS=$(CURDIR)/flow/aare_aclr/fastroute.tcl MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
  MIN_CLK_ROUTING_LAYER=M4 ECO_DRC_REPORT=$(ECO_RESULTS)/eco_drc.rpt ECO_CHECK_HOOK=$(CURDIR)/tools/eco_checks.tcl \
  ECO_VT=$(ECO_VT) ECO_SELECT_VT=$(ECO_SELECT_VT) ECO_REVISION=$(ECO_REVISION) ECO_TIE_NAME='$(ECO_TIE_NAME)' \
  ECO_ROOM_X=$(ECO_ROOM_X) ECO_ROOM_Y=$(ECO_ROOM_Y) \
  ECO_ACCESS_LAYERS='$(ECO_ACCESS_LAYERS)' ECO_ACCESS_REACH=$(ECO_ACCESS_REACH) ECO_FILL_PATTERN='^(FILLER|DECAP)' ECO_FILL_CELLS='$(ECO_FILL_CELLS)'

.PHONY: eco-layout
eco-layout:
	@test -f $(ECO_START).odb || { echo "no start database $(ECO_START).odb"; exit 1; }
	@digest=$$($(eco_digest)); \
	if [ "$$(cat $(ECO_RESULTS)/inputs.sha1 2>/dev/null)" = "$$digest" ] && [ -f $(ECO_RESULTS)/6_final.gds ]; then \
	  echo "ECO layout is up to date"; exit 0; fi; \
	rm -rf $(ECO_PNR) && mkdir -p $(ECO_RESULTS) $(ECO_PNR)/logs/asap7/aare_aclr/base && \
	cp $(call pnr_results,aare_aclr)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v && \
	cp $(ECO_START).sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	echo "ECO on $(ECO_START).odb" && \
	$(eco_env) $(PNR_SCRIPT) flow/scripts/eco_revision.tcl > $(ECO_PNR)/eco.log 2>&1 \
	  || { tail -n 30 $(ECO_PNR)/eco.log; exit 1; }; \
	grep -E "^(cells_added|cells_removed|nets_touched|nets_rerouted)" $(ECO_RESULTS)/eco_plan.txt; \
	$(eco_flow) do-6_report do-gds > $(ECO_PNR)/final.log 2>&1 || { tail -n 30 $(ECO_PNR)/final.log; exit 1; }; \
	test -f $(ECO_RESULTS)/6_final.gds -a -f $(ECO_RESULTS)/6_final.def -a -f $(ECO_RESULTS)/6_final.spef \
	  || { echo "the ECO's final step left no GDS, DEF or SPEF"; exit 1; }; \
	echo "$$digest" > $(ECO_RESULTS)/inputs.sha1

# The no-move check, seen to fail on a bad input: one start cell moved by one site ahead of it
# stops the ECO script.
ECO_BAD_MOVE_CELL ?= u_hub.rdata_q[0]$$_DFFE_PP_
.PHONY: eco-bad-move eco-bad-move-run
eco-bad-move:
	@$(MAKE) --no-print-directory eco-bad-move-run ECO_BUILD=$(ECO_BUILD)/bad-move

eco-bad-move-run:
	@test -f $(ECO_START).odb || { echo "no start database $(ECO_START).odb"; exit 1; }
	@rm -rf $(ECO_PNR) && mkdir -p $(ECO_RESULTS)
	@! $(eco_env) ECO_MOVE_START_CELL='$(ECO_BAD_MOVE_CELL)' $(PNR_SCRIPT) flow/scripts/eco_revision.tcl \
	  > $(ECO_PNR)/eco.log 2>&1 || { echo "the ECO's no-move check passed a moved start cell"; exit 1; }
	@grep -h "bad input" $(ECO_PNR)/eco.log
	@grep -h "start cells moved" $(ECO_PNR)/eco.log || { tail -n 20 $(ECO_PNR)/eco.log; \
	  echo "the ECO script stopped, but not at its no-move check"; exit 1; }

# slack of every mode at both corners; the ECO's own endpoints keep a margin
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 5
ECO_ENDPOINTS ?= u_hub.rdata_q[*]$$_DFFE_PP_/D
ECO_REPORT_DIR = $(ECO_PNR)/report
.PHONY: eco-report
eco-report:
	@mkdir -p $(ECO_REPORT_DIR)
	@for mode in $(call pnr_modes,aare_aclr); do \
	  for corner in slow fast; do \
	    libs='$(TOP_LIBS) $(call pnr_results,aclr_path)/aclr_path_slow.lib'; \
	    [ $$corner = fast ] && libs='$(subst _SS_,_FF_,$(TOP_LIBS)) $(call pnr_results,aclr_path)/aclr_path_fast.lib'; \
	    REPORT_LIBS="$$libs" REPORT_ODB=$(ECO_RESULTS)/6_final.odb REPORT_SDC=$(abspath constraints/aare_aclr/$$mode.sdc) \
	    REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_DIR=$(ECO_REPORT_DIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ENDPOINTS='$(ECO_ENDPOINTS)' \
	      $(PNR_SCRIPT) flow/scripts/eco_timing.tcl > $(ECO_REPORT_DIR)/$${mode}_$$corner.log 2>&1 \
	      || { tail -n 5 $(ECO_REPORT_DIR)/$${mode}_$$corner.log; exit 1; }; \
	    grep -h "^$$mode $$corner: " $(ECO_REPORT_DIR)/$${mode}_$$corner.log; \
	  done; \
	done

# the released views of the ECO'd top; the partition's files are the base hand-off's, and their checksums must
# equal those of the files that the ECO's sign-off read
ECO_HANDOFF_DIR = $(HANDOFF_DIR)/release-1.2
ECO_IR_SUMMARY ?= $(ECO_BUILD)/checks/ir-drop/summary.txt
ECO_GRID_SETTINGS = GRID_SUPPLY=$(IR_SUPPLY) GRID_LIMIT=$(IR_LIMIT) GRID_LOAD_SCALE=$(IR_LOAD_SCALE) \
  GRID_TOP_SHARE=$(IR_TOP_SHARE) GRID_PARTITION_SHARE=$(IR_PATH_SHARE) \
  GRID_SIGNOFF_TOP=$(SIGNOFF_DIR)/aare_aclr_eco/report.json GRID_SIGNOFF_PARTITION=$(SIGNOFF_DIR)/aclr_path/report.json \
  GRID_IR_SUMMARY=$(ECO_IR_SUMMARY)
ECO_PARTITION_FILES = aclr_path.gds:6_final.gds aclr_path.v:6_final.v aclr_path.spef:6_final.spef \
  aclr_path.lef:aclr_path.lef $(foreach corner,slow typical fast,aclr_path_$(corner).lib:aclr_path_$(corner).lib)

.PHONY: eco-handoff
eco-handoff:
	@$(call handoff_level,aare_aclr,$(TOP_LIBS) $(call pnr_results,aclr_path)/aclr_path_slow.lib,\
	  GRID_BUMPS=signoff/aare_aclr.bumps.toml GRID_PARTITIONS=aclr_path $(ECO_GRID_SETTINGS),$(ECO_RESULTS),$(ECO_HANDOFF_DIR)/aare_aclr)
	cp signoff/aare_aclr.bumps.toml $(ECO_HANDOFF_DIR)/aare_aclr/bumps.toml
	@rm -f $(ECO_HANDOFF_DIR)/partition.sha256; \
	for pair in $(ECO_PARTITION_FILES); do \
	  handed=$(HANDOFF_DIR)/aclr_path/$${pair%%:*}; built=$(call pnr_results,aclr_path)/$${pair##*:}; \
	  test -f $$handed || { echo "no $$handed in the base hand-off"; exit 1; }; \
	  a=$$(sha256sum < $$handed | cut -d' ' -f1); b=$$(sha256sum < $$built | cut -d' ' -f1); \
	  echo "$$a  aclr_path/$${pair%%:*}" >> $(ECO_HANDOFF_DIR)/partition.sha256; \
	  [ "$$a" = "$$b" ] || { echo "$$handed differs from $$built, which the ECO's sign-off read"; exit 1; }; \
	done; \
	echo "the partition's hand-off files are the base hand-off's: $$(wc -l < $(ECO_HANDOFF_DIR)/partition.sha256) files equal by checksum"
	@ls -l $(ECO_HANDOFF_DIR)/aare_aclr

# continuous integration: the ECO on the top that CI routes, its timing and its proof, the
# timing check seen to fail on a margin that no layout meets, and the no-move check seen to fail
# on a moved start cell
.PHONY: ci-eco
ci-eco: $(CI_DIR)/aare_aclr/layout.done
	@$(MAKE) --no-print-directory eco-synth
	@$(MAKE) --no-print-directory eco-layout eco-report ECO_START_STAGE=5_route ECO_BUILD=$(CI_DIR)/eco $(CI_FLOW_VARS)
	@! $(MAKE) --no-print-directory eco-report ECO_BUILD=$(CI_DIR)/eco ECO_SETUP_MARGIN=1000 \
	  > $(CI_DIR)/eco/report-bad.log 2>&1 || { echo "the ECO's timing check passed a margin of 1000 ps"; exit 1; }
	@grep -h "touched endpoints miss the margin" $(CI_DIR)/eco/report-bad.log
	@$(MAKE) --no-print-directory eco-bad-move ECO_START_STAGE=5_route ECO_BUILD=$(CI_DIR)/eco $(CI_FLOW_VARS)
	@$(MAKE) --no-print-directory eco-equiv-netlist ECO_NETLIST=$(CI_DIR)/eco/pnr/aare_aclr/results/asap7/aare_aclr/base/6_final.v \
	  ECO_EQUIV_DIR=$(CI_DIR)/eco/equiv

# a later metal-only change, shown once on a scratch copy: one REVISION bit moves to its spare
# tie, and sign-off's frozen check holds the base layers to the ECO'd top
ECO_METAL_BIT ?= 1
ECO_METAL_DIR = $(ECO_BUILD)/metal
.PHONY: eco-metal
eco-metal:
	@rm -rf $(ECO_METAL_DIR) && mkdir -p $(ECO_METAL_DIR)
	METAL_START_ODB=$(ECO_RESULTS)/6_final.odb METAL_BIT=$(ECO_METAL_BIT) METAL_OUT_ODB=$(ECO_METAL_DIR)/metal.odb \
	METAL_OUT_DEF=$(ECO_METAL_DIR)/metal.def METAL_DRC_REPORT=$(ECO_METAL_DIR)/drc.rpt \
	ECO_ROUTE_SETTINGS=$(CURDIR)/flow/aare_aclr/fastroute.tcl MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	MIN_CLK_ROUTING_LAYER=M4 ECO_CHECK_HOOK=$(CURDIR)/tools/eco_checks.tcl \
	  $(PNR_SCRIPT) flow/scripts/eco_metal_bit.tcl > $(ECO_METAL_DIR)/metal.log 2>&1 \
	  || { tail -n 20 $(ECO_METAL_DIR)/metal.log; exit 1; }
	@grep "^metal change" $(ECO_METAL_DIR)/metal.log
	signoff run signoff/aare_aclr_metal.toml -j $(TOOL_THREADS) --only frozen --out $(ECO_METAL_DIR)/signoff

# picture of the ECO's cells and nets, for the README
.PHONY: eco-image
eco-image:
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE_PNG=$(IMAGE_DIR)/aare_aclr_eco.png \
	  PICTURE_WIDTH=960 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -threads $(TOOL_THREADS) flow/scripts/eco_picture.tcl > $(ECO_PNR)/image.log 2>&1 \
	  || { tail -n 20 $(ECO_PNR)/image.log; exit 1; }
	@grep "ECO picture area" $(ECO_PNR)/image.log
