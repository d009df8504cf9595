# place and route: the partition first, then the top on its abstract

PNR_BUILD    ?= $(BUILD)/pnr
PNR_PATH_NETLIST ?= $(BUILD)/synth/aclr_path/aclr_path.v
PNR_TOP_NETLIST  ?= $(BUILD)/synth/aare_aclr/aare_aclr.v
PNR_PATH_SDC     ?= constraints/aclr_path/func.sdc
PNR_TOP_SDC      ?= constraints/aare_aclr/func.sdc

# The platform sets DONT_USE_CELLS itself, so the whole list goes on the command line.
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

pnr_results = $(PNR_BUILD)/$(1)/results/asap7/$(1)/base
PATH_ABSTRACT = $(call pnr_results,aclr_path)/aclr_path.lef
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

# A new netlist restarts the level's run from the floorplan. The constraints are sourced
# where they stand, since they source their neighbours.
$(call pnr_results,aclr_path)/1_2_yosys.v: $(PNR_PATH_NETLIST) $(PNR_PATH_SDC)
	rm -rf $(PNR_BUILD)/aclr_path
	mkdir -p $(@D)
	cp $(PNR_PATH_NETLIST) $@
	echo "source $(abspath $(PNR_PATH_SDC))" > $(@D)/1_2_yosys.sdc

$(call pnr_results,aare_aclr)/1_2_yosys.v: $(PNR_TOP_NETLIST) $(PNR_TOP_SDC) $(PATH_ABSTRACT)
	rm -rf $(PNR_BUILD)/aare_aclr
	mkdir -p $(@D)
	cp $(PNR_TOP_NETLIST) $@
	echo "source $(abspath $(PNR_TOP_SDC))" > $(@D)/1_2_yosys.sdc

.PHONY: floorplan-path place-path cts-path route-path abstract-path
floorplan-path: $(call pnr_results,aclr_path)/1_2_yosys.v
	$(call pnr_flow,aclr_path,$(PNR_PATH_NETLIST),$(PNR_PATH_SDC)) floorplan
place-path: $(call pnr_results,aclr_path)/1_2_yosys.v
	$(call pnr_flow,aclr_path,$(PNR_PATH_NETLIST),$(PNR_PATH_SDC)) place
cts-path: $(call pnr_results,aclr_path)/1_2_yosys.v
	$(call pnr_flow,aclr_path,$(PNR_PATH_NETLIST),$(PNR_PATH_SDC)) cts
route-path: $(call pnr_results,aclr_path)/1_2_yosys.v
	$(call pnr_flow,aclr_path,$(PNR_PATH_NETLIST),$(PNR_PATH_SDC)) route

# the partition's LEF and timing views for the top, from its placed design, one corner a run
PNR_SLOW_LIBS  = $(PATH_LIBS)
PNR_FAST_LIBS  = $(subst _SS_,_FF_,$(PATH_LIBS))
$(PATH_ABSTRACT): $(call pnr_results,aclr_path)/3_place.odb $(PNR_PATH_SDC)
	for corner in slow fast; do \
	  libs='$(PNR_SLOW_LIBS)'; [ $$corner = fast ] && libs='$(PNR_FAST_LIBS)'; \
	  ABSTRACT_LIBS="$$libs" ABSTRACT_CORNER=$$corner ABSTRACT_ODB=$< \
	  ABSTRACT_SDC=$(abspath $(PNR_PATH_SDC)) ABSTRACT_DIR=$(@D) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(LAYPNR) -exit -threads $(TOOL_THREADS) flow/scripts/abstract.tcl \
	    > $(PNR_BUILD)/aclr_path/abstract_$$corner.log 2>&1 || exit 1; \
	done
abstract-path: $(PATH_ABSTRACT)

.PHONY: floorplan-top place-top cts-top route-top
floorplan-top: $(call pnr_results,aare_aclr)/1_2_yosys.v
	$(call pnr_flow,aare_aclr,$(PNR_TOP_NETLIST),$(PNR_TOP_SDC)) floorplan
place-top: $(call pnr_results,aare_aclr)/1_2_yosys.v
	$(call pnr_flow,aare_aclr,$(PNR_TOP_NETLIST),$(PNR_TOP_SDC)) place
cts-top: $(call pnr_results,aare_aclr)/1_2_yosys.v
	$(call pnr_flow,aare_aclr,$(PNR_TOP_NETLIST),$(PNR_TOP_SDC)) cts
route-top: $(call pnr_results,aare_aclr)/1_2_yosys.v
	$(call pnr_flow,aare_aclr,$(PNR_TOP_NETLIST),$(PNR_TOP_SDC)) route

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
	    $(LAYPNR) -exit flow/scripts/write_def.tcl > $(PNR_BUILD)/$$level/picture.log 2>&1 || exit 1; \
	  PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(PNR_BUILD)/$$level/$(PICTURE_STAGE).def \
	    PICTURE_PNG=$(PNR_BUILD)/$$level/$(PICTURE_STAGE).png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit -threads $(TOOL_THREADS) flow/scripts/picture.tcl >> $(PNR_BUILD)/$$level/picture.log 2>&1 || exit 1; \
	  echo "$(PNR_BUILD)/$$level/$(PICTURE_STAGE).png"; \
	done
