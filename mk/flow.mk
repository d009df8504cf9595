# place and route: the partition first, then the top on its abstract

PNR_BUILD    ?= $(BUILD)/pnr
PNR_PATH_NETLIST ?= $(BUILD)/synth/aclr_path/aclr_path.v
PNR_TOP_NETLIST  ?= $(BUILD)/synth/aare_aclr/aare_aclr.v
# the layout's own constraints leave scan_en free, so that repair sees the shift paths too
PNR_PATH_SDC     ?= $(firstword $(wildcard constraints/aclr_path/flow.sdc) constraints/aclr_path/func.sdc)
PNR_TOP_SDC      ?= $(firstword $(wildcard constraints/aare_aclr/flow.sdc) constraints/aare_aclr/func.sdc)
include flow/scan.mk

# The platform sets DONT_USE_CELLS itself, so the whole list goes on the command line. Repair
# may size the rising-edge scan flops up to x3, the largest size that the scan swap maps, since
# a scan flop that drives a multiplier's partial products held the partition's setup at
# +5 ps with x1 alone.
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFHx4* ICG* DFFHQx4* DFFLQx4*

pnr_results = $(PNR_BUILD)/$(1)/results/asap7/$(1)/base
PATH_ABSTRACT = $(call pnr_results,aclr_path)/aclr_path.lef
PATH_VIEW_FILES = $(PATH_ABSTRACT) $(foreach corner,slow typical fast,$(call pnr_results,aclr_path)/aclr_path_$(corner).lib)
pnr_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(abspath $(PNR_BUILD)/$(1)) \
  $(PNR_FLOW_VARS) \
  SYNTH_NETLIST_FILES=$(abspath $(2)) \
  SDC_FILE=$(abspath $(3)) \
  PATH_VIEWS=$(abspath $(call pnr_results,aclr_path)) \
  DONT_USE_CELLS='$(PNR_DONT_USE)' \
  -o $(abspath $(call pnr_results,$(1)))/1_2_yosys.v \
  -o $(abspath $(call pnr_results,$(1)))/1_2_yosys.sdc

# A change in the content of the netlist, the level's constraints, the layout's scripts and
# settings, or a view of a block in it restarts the level's run from the floorplan, so that a
# build folder brought back from elsewhere is trusted only where its inputs are unchanged.
# The netlist is no prerequisite, so layout never starts synthesis. The constraints are
# sourced where they stand, since they source their neighbours.
pnr_digest = { cat $(2) $(sort $(wildcard constraints/$(1)/*.sdc flow/$(1)/* flow/scripts/* flow/*.mk tools/*.tcl)) $(4); \
  echo '$(PNR_DONT_USE)'; } \
  | sha1sum | cut -d' ' -f1
pnr_input = results=$(call pnr_results,$(1)); \
  test -f $(2) || { echo "no netlist $(2)"; exit 1; }; \
  digest=$$($(call pnr_digest,$(1),$(2),$(3),$(4))); \
  if [ "$$(cat $$results/inputs.sha1 2>/dev/null)" != "$$digest" ]; then \
    echo "$(1): inputs changed, layout starts from the floorplan"; \
    rm -rf $(PNR_BUILD)/$(1); mkdir -p $$results; cp $(2) $$results/1_2_yosys.v; \
    echo "source $(abspath $(3))" > $$results/1_2_yosys.sdc; \
    echo "$$digest" > $$results/inputs.sha1; \
  fi

.PHONY: floorplan-path place-path cts-path route-path final-path abstract-path
floorplan-path:
	@$(call pnr_input,aclr_path,$(PNR_PATH_NETLIST),$(PNR_PATH_SDC))
	$(call pnr_flow,aclr_path,$(PNR_PATH_NETLIST),$(PNR_PATH_SDC)) floorplan
place-path:
	@$(call pnr_input,aclr_path,$(PNR_PATH_NETLIST),$(PNR_PATH_SDC))
	$(call pnr_flow,aclr_path,$(PNR_PATH_NETLIST),$(PNR_PATH_SDC)) place
cts-path:
	@$(call pnr_input,aclr_path,$(PNR_PATH_NETLIST),$(PNR_PATH_SDC))
	$(call pnr_flow,aclr_path,$(PNR_PATH_NETLIST),$(PNR_PATH_SDC)) cts
route-path:
	@$(call pnr_input,aclr_path,$(PNR_PATH_NETLIST),$(PNR_PATH_SDC))
	$(call pnr_flow,aclr_path,$(PNR_PATH_NETLIST),$(PNR_PATH_SDC)) route
final-path:
	@$(call pnr_input,aclr_path,$(PNR_PATH_NETLIST),$(PNR_PATH_SDC))
	$(call pnr_flow,aclr_path,$(PNR_PATH_NETLIST),$(PNR_PATH_SDC)) finish

# The partition's LEF and timing views for the top and for sign-off, one corner a session,
# from the final layout and its extraction. Views from after the partition's clock tree carry
# its insertion delay in the clock arcs, which the top's tree balances; earlier ones put the
# load of every register on the clock pin.
PATH_ABSTRACT_STAGE ?= 6_final
PNR_SLOW_LIBS = $(PATH_LIBS)
PNR_TYPICAL_LIBS = $(subst _SS_,_TT_,$(PATH_LIBS))
PNR_FAST_LIBS = $(subst _SS_,_FF_,$(PATH_LIBS))
$(PATH_ABSTRACT): $(call pnr_results,aclr_path)/$(PATH_ABSTRACT_STAGE).odb $(PNR_PATH_SDC)
	for corner in slow typical fast; do \
	  case $$corner in \
	    slow) libs='$(PNR_SLOW_LIBS)' ;; typical) libs='$(PNR_TYPICAL_LIBS)' ;; fast) libs='$(PNR_FAST_LIBS)' ;; \
	  esac; \
	  ABSTRACT_LIBS="$$libs" ABSTRACT_CORNER=$$corner ABSTRACT_ODB=$< \
	  ABSTRACT_SDC=$(abspath $(PNR_PATH_SDC)) ABSTRACT_DIR=$(@D) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(PNR_SCRIPT) flow/scripts/abstract.tcl \
	    > $(PNR_BUILD)/aclr_path/abstract_$$corner.log 2>&1 || exit 1; \
	done
abstract-path: $(PATH_ABSTRACT)

.PHONY: floorplan-top place-top cts-top route-top final-top
floorplan-top:
	@$(call pnr_input,aare_aclr,$(PNR_TOP_NETLIST),$(PNR_TOP_SDC),$(PATH_VIEW_FILES))
	$(call pnr_flow,aare_aclr,$(PNR_TOP_NETLIST),$(PNR_TOP_SDC)) floorplan
place-top:
	@$(call pnr_input,aare_aclr,$(PNR_TOP_NETLIST),$(PNR_TOP_SDC),$(PATH_VIEW_FILES))
	$(call pnr_flow,aare_aclr,$(PNR_TOP_NETLIST),$(PNR_TOP_SDC)) place
cts-top:
	@$(call pnr_input,aare_aclr,$(PNR_TOP_NETLIST),$(PNR_TOP_SDC),$(PATH_VIEW_FILES))
	$(call pnr_flow,aare_aclr,$(PNR_TOP_NETLIST),$(PNR_TOP_SDC)) cts
route-top:
	@$(call pnr_input,aare_aclr,$(PNR_TOP_NETLIST),$(PNR_TOP_SDC),$(PATH_VIEW_FILES))
	$(call pnr_flow,aare_aclr,$(PNR_TOP_NETLIST),$(PNR_TOP_SDC)) route
final-top:
	@$(call pnr_input,aare_aclr,$(PNR_TOP_NETLIST),$(PNR_TOP_SDC),$(PATH_VIEW_FILES))
	$(call pnr_flow,aare_aclr,$(PNR_TOP_NETLIST),$(PNR_TOP_SDC)) finish

# slack at the slow corner in each mode and a trial route of the placed design
pnr_report = mkdir -p $(PNR_BUILD)/$(1)/report; \
  for mode in $(3); do \
    REPORT_LIBS='$(2)' REPORT_ODB=$(call pnr_results,$(1))/3_place.odb \
    REPORT_SDC=$(abspath constraints/$(1)/$$mode.sdc) REPORT_MODE=$$mode REPORT_TOP_LAYER=$(4) \
    REPORT_DIR=$(PNR_BUILD)/$(1)/report PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
      $(PNR_SCRIPT) flow/scripts/report_place.tcl \
      > $(PNR_BUILD)/$(1)/report/$$mode.log 2>&1 || exit 1; \
    grep -h "^$$mode: " $(PNR_BUILD)/$(1)/report/$$mode.log; \
  done

.PHONY: report-path report-top
report-path:
	@$(call pnr_report,aclr_path,$(PATH_LIBS),$(basename $(notdir $(wildcard $(addprefix constraints/aclr_path/,func.sdc mbist.sdc shift.sdc)))),M6)
report-top:
	@$(call pnr_report,aare_aclr,$(TOP_LIBS) $(call pnr_results,aclr_path)/aclr_path_slow.lib,$(basename $(notdir $(wildcard $(addprefix constraints/aare_aclr/,func.sdc mbist.sdc shift.sdc)))),M7)

# setup and hold of the final layout, one mode and corner a session as sign-off times them
REPORT_STAGE ?= 6_final
pnr_corner_report = mkdir -p $(PNR_BUILD)/$(1)/report; \
  for mode in $(4); do \
    for corner in slow fast; do \
      libs='$(2)'; [ $$corner = fast ] && libs='$(3)'; \
      REPORT_LIBS="$$libs" REPORT_ODB=$(call pnr_results,$(1))/$(REPORT_STAGE).odb \
      REPORT_SDC=$(abspath constraints/$(1)/$$mode.sdc) REPORT_MODE=$$mode REPORT_CORNER=$$corner \
      REPORT_DIR=$(PNR_BUILD)/$(1)/report PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
        $(PNR_SCRIPT) flow/scripts/report_corner.tcl \
        > $(PNR_BUILD)/$(1)/report/$${mode}_$$corner.log 2>&1 || exit 1; \
      grep -h "^$$mode $$corner: " $(PNR_BUILD)/$(1)/report/$${mode}_$$corner.log; \
    done; \
  done
pnr_modes = $(basename $(notdir $(wildcard $(addprefix constraints/$(1)/,func.sdc mbist.sdc shift.sdc))))

.PHONY: report-final-path report-final-top
report-final-path:
	@$(call pnr_corner_report,aclr_path,$(PNR_SLOW_LIBS),$(PNR_FAST_LIBS),$(call pnr_modes,aclr_path))
report-final-top:
	@$(call pnr_corner_report,aare_aclr,$(TOP_LIBS) $(call pnr_results,aclr_path)/aclr_path_slow.lib,\
	  $(subst _SS_,_FF_,$(TOP_LIBS)) $(call pnr_results,aclr_path)/aclr_path_fast.lib,$(call pnr_modes,aare_aclr))

# pictures of each level's latest placed or floorplanned design
PICTURE_STAGE ?= 3_place
PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach m,fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(m).lef) \
  $(wildcard $(call pnr_results,aclr_path)/aclr_path.lef)

.PHONY: picture
picture:
	for level in aclr_path aare_aclr; do \
	  results=$(PNR_BUILD)/$$level/results/asap7/$$level/base; \
	  [ -f $$results/$(PICTURE_STAGE).odb ] || continue; \
	  PICTURE_ODB=$$results/$(PICTURE_STAGE).odb PICTURE_DEF=$(PNR_BUILD)/$$level/$(PICTURE_STAGE).def \
	    $(PNR_SCRIPT) flow/scripts/write_def.tcl > $(PNR_BUILD)/$$level/picture.log 2>&1 || exit 1; \
	  PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(PNR_BUILD)/$$level/$(PICTURE_STAGE).def \
	    PICTURE_PNG=$(PNR_BUILD)/$$level/$(PICTURE_STAGE).png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit -threads $(TOOL_THREADS) flow/scripts/picture.tcl >> $(PNR_BUILD)/$$level/picture.log 2>&1 || exit 1; \
	  echo "$(PNR_BUILD)/$$level/$(PICTURE_STAGE).png"; \
	done

# the README's pictures, small, of each level's final layout
IMAGE_DIR = doc/images
.PHONY: images
images:
	mkdir -p $(IMAGE_DIR)
	for level in aclr_path aare_aclr; do \
	  PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(PNR_BUILD)/$$level/results/asap7/$$level/base/6_final.def \
	    PICTURE_PNG=$(IMAGE_DIR)/$$level.png PICTURE_WIDTH=640 PICTURE_GRID=0 PICTURE_SIGNALS=0 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit -threads $(TOOL_THREADS) flow/scripts/picture.tcl \
	    > $(PNR_BUILD)/$$level/images.log 2>&1 || exit 1; \
	  echo "$(IMAGE_DIR)/$$level.png"; \
	done

# the floorplan and scan targets held on each level's floorplan and placed design
# $(4) floorplan database, $(5) placed database, $(6) folder of the logs
pnr_check = failed=0; for stage in floorplan place; do \
    odb=$(4); [ $$stage = place ] && odb=$(5); \
    CHECK_LEVEL=$(1) CHECK_STAGE=$$stage CHECK_ODB=$$odb CHECK_LIMITS=signoff/$(1).limits.toml \
    SCAN_CHAINS=$(2) SCAN_CHAIN_BASE=$(3) \
      $(PNR_SCRIPT) scripts/check_layout.tcl > $(6)/check_$$stage.log 2>&1 || failed=1; \
    grep -h "^pass\|^FAIL\|passed, " $(6)/check_$$stage.log; \
  done; exit $$failed
CHECK_TOP_FLOORPLAN_ODB ?= $(call pnr_results,aare_aclr)/2_floorplan.odb
CHECK_TOP_PLACE_ODB ?= $(call pnr_results,aare_aclr)/3_place.odb
CHECK_TOP_DIR ?= $(PNR_BUILD)/aare_aclr

.PHONY: check-layout check-layout-path check-layout-top
check-layout: check-layout-path check-layout-top
check-layout-path:
	@$(call pnr_check,aclr_path,$(PATH_SCAN_CHAINS),0,$(call pnr_results,aclr_path)/2_floorplan.odb,$(call pnr_results,aclr_path)/3_place.odb,$(PNR_BUILD)/aclr_path)
check-layout-top:
	@$(call pnr_check,aare_aclr,$(TOP_SCAN_CHAINS),$(TOP_SCAN_BASE),$(CHECK_TOP_FLOORPLAN_ODB),$(CHECK_TOP_PLACE_ODB),$(CHECK_TOP_DIR))

# the bumps as signoff's power sources, from the top's grid
.PHONY: bumps
bumps:
	PICTURE_ODB=$(call pnr_results,aare_aclr)/2_floorplan.odb PICTURE_DEF=$(PNR_BUILD)/aare_aclr/2_floorplan.def \
	  $(PNR_SCRIPT) flow/scripts/write_def.tcl > $(PNR_BUILD)/aare_aclr/bumps.log 2>&1
	python3 scripts/bumps.py --pitch 50 --block-lef $(PATH_ABSTRACT) $(PNR_BUILD)/aare_aclr/2_floorplan.def signoff/aare_aclr.bumps.toml
