FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SYNTH_DIR := $(BUILD)/synth
SIGNOFF_CI_DIR := $(BUILD)/signoff-ci

.PHONY: lint synth synth-path synth-top equiv equiv-path equiv-top early early-path early-top \
	bench-signoff bench-signoff-path bench-signoff-top ci

# slow corner libraries: every threshold flavour, standard cells ahead of the macros
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,RVT LVT SLVT,\
	$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
PATH_MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
TOP_MACROS := fakeram_256x128 fakeram_256x64
PATH_LIBS := $(CELL_LIBS) $(foreach macro,$(PATH_MACROS),$(ASAP7_LIB)/$(macro).lib)
TOP_LIBS := $(CELL_LIBS) $(foreach macro,$(TOP_MACROS),$(ASAP7_LIB)/$(macro).lib)

# rtl files as the design files list them, patterns expanded in order
design_files = $(shell python3 -c 'import glob, json, sys; \
	names = json.load(open(sys.argv[1]))["files"]; \
	print(" ".join(dict.fromkeys(f for name in names for f in sorted(glob.glob(name)) or [name])))' $(1))
PATH_FILES = $(call design_files,designs/aclr_path.json)
TOP_FILES = $(if $(wildcard design.json),$(call design_files,design.json),$(error design.json is missing, so the top has no file list))

PATH_NETLIST := $(SYNTH_DIR)/aclr_path/aclr_path.v
TOP_NETLIST := $(SYNTH_DIR)/aare_aclr/aare_aclr.v

# lint of both levels in Verilator; warnings are printed, errors fail
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module aclr_path $(PATH_FILES) $(wildcard macros/*.v)
	verilator --lint-only -Wall -Wno-fatal --top-module aare_aclr $(TOP_FILES) $(wildcard macros/*.v)

# synthesis at the slow corner with the mission-mode constraints
synth: synth-path synth-top
synth-path: $(PATH_NETLIST)
synth-top: $(TOP_NETLIST)

$(PATH_NETLIST): $(wildcard rtl/*.sv) designs/aclr_path.json $(wildcard constraints/aclr_path/*.sdc) $(SYNTH_SCRIPT)
	mkdir -p $(SYNTH_OUT)
	@$(synth_run)
	cat $(SYNTH_OUT)/counts.txt
$(PATH_NETLIST): SYNTH_OUT := $(SYNTH_DIR)/aclr_path
$(PATH_NETLIST): export SYNTH_OUT := $(SYNTH_DIR)/aclr_path
$(PATH_NETLIST): export SYNTH_TOP := aclr_path
$(PATH_NETLIST): export SYNTH_SDC := constraints/aclr_path/func.sdc
$(PATH_NETLIST): export SYNTH_FILES = $(PATH_FILES)
$(PATH_NETLIST): export SYNTH_LIBS := $(PATH_LIBS)
$(PATH_NETLIST): export SYNTH_BLACKBOXES :=
$(PATH_NETLIST): export SYNTH_THREADS := $(TOOL_THREADS)

# the top sees each partition as a black box
$(TOP_NETLIST): $(wildcard rtl/*.sv) $(wildcard design.json) $(wildcard constraints/aare_aclr/*.sdc) $(SYNTH_SCRIPT)
	mkdir -p $(SYNTH_OUT)
	@$(synth_run)
	cat $(SYNTH_OUT)/counts.txt
$(TOP_NETLIST): SYNTH_OUT := $(SYNTH_DIR)/aare_aclr
$(TOP_NETLIST): export SYNTH_OUT := $(SYNTH_DIR)/aare_aclr
$(TOP_NETLIST): export SYNTH_TOP := aare_aclr
$(TOP_NETLIST): export SYNTH_SDC := constraints/aare_aclr/func.sdc
$(TOP_NETLIST): export SYNTH_FILES = $(TOP_FILES)
$(TOP_NETLIST): export SYNTH_LIBS := $(TOP_LIBS)
$(TOP_NETLIST): export SYNTH_BLACKBOXES := aclr_path
$(TOP_NETLIST): export SYNTH_THREADS := $(TOOL_THREADS)

# equivalence of each netlist with the rtl
equiv: equiv-path equiv-top

equiv-path: $(PATH_NETLIST)
	@$(call equiv_reference,aclr_path,$(SYNTH_DIR),$(PATH_FILES),$(PATH_LIBS))
	@$(call equiv_job,aclr_path,$(SYNTH_DIR),,$(PATH_LIBS),,clk,3600)
	$(call equiv_run,aclr_path,$(SYNTH_DIR))

equiv-top: $(TOP_NETLIST)
	@$(call equiv_reference,aare_aclr,$(SYNTH_DIR),$(TOP_FILES),$(TOP_LIBS),aclr_path)
	@$(call equiv_job,aare_aclr,$(SYNTH_DIR),,$(TOP_LIBS),aclr_path,clk ctrl_clk,3600)
	$(call equiv_run,aare_aclr,$(SYNTH_DIR))

# constraints held to the limits on the synthesized netlists
early: early-path early-top

early-path: $(PATH_NETLIST)
	signoff run signoff/aclr_path.toml -j $(TOOL_THREADS) --early $(PATH_NETLIST) --out $(SYNTH_DIR)/aclr_path/early

early-top: $(TOP_NETLIST)
	signoff run signoff/aare_aclr.toml -j $(TOOL_THREADS) --early $(TOP_NETLIST) --out $(SYNTH_DIR)/aare_aclr/early

# design, testbench, coverage and mutants at both levels
bench-signoff: bench-signoff-path bench-signoff-top

bench-signoff-path:
	signoff run signoff/aclr_path.toml -j $(TOOL_THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI_DIR)/aclr_path

bench-signoff-top:
	signoff run signoff/aare_aclr.toml -j $(TOOL_THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI_DIR)/aare_aclr

# continuous integration
# Each level is laid out to detailed routing, the partition first and the top on the
# partition's views, and is then held to the early sign-off on its placed design, to the
# layout's own checks, to the RTL by an equivalence proof of its routed netlist and to the
# flow checks of scripts/ci_flow_check.py.
CI_LEVELS := aclr_path aare_aclr
CI_MODES := func mbist shift
CI_CORNERS := slow fast
CI_FLOW_FILES := mk/flow.mk $(wildcard flow/*.mk flow/*/*.mk flow/*/*.tcl)

# The layout runs on constraints with scan_en and test_mode free, and the top on the views of
# the finished partition, as make signoff builds it, so that the routed top is the one that
# sign-off judges.
CI_FLOW_VARS := PNR_PATH_SDC=constraints/aclr_path/flow.sdc PNR_TOP_SDC=constraints/aare_aclr/flow.sdc \
	PATH_ABSTRACT_STAGE=6_final

aclr_path_FILES = $(PATH_FILES)
aclr_path_LIBS = $(PATH_LIBS)
aclr_path_BOXES :=
aclr_path_CLOCKS := clk
aare_aclr_FILES = $(TOP_FILES)
aare_aclr_LIBS = $(TOP_LIBS)
aare_aclr_BOXES := aclr_path
aare_aclr_CLOCKS := clk ctrl_clk

# a step's output goes to its log, which is shown when the step fails
ci_logged = start=$$(date +%s); { $(2); } >$(3) 2>&1; status=$$?; \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s ($(3))"; \
	[ $$status = 0 ] || { tail -n 30 $(3); exit $$status; }

$(CI_DIR)/aclr_path/layout.done: $(PATH_NETLIST) $(wildcard constraints/aclr_path/*.sdc) $(CI_FLOW_FILES)
	@mkdir -p $(@D)
	@$(call ci_logged,final-path,$(MAKE) --no-print-directory final-path $(CI_FLOW_VARS),$(@D)/route.log)
	@$(call ci_logged,abstract-path,$(MAKE) --no-print-directory abstract-path $(CI_FLOW_VARS),$(@D)/abstract.log)
	@touch $@

$(CI_DIR)/aare_aclr/layout.done: $(CI_DIR)/aclr_path/layout.done $(TOP_NETLIST) $(wildcard constraints/aare_aclr/*.sdc) \
		$(CI_FLOW_FILES)
	@mkdir -p $(@D)
	@$(call ci_logged,route-top,$(MAKE) --no-print-directory route-top $(CI_FLOW_VARS),$(@D)/route.log)
	@touch $@

.PHONY: ci-layout ci-check-layout $(foreach step,early equiv-routed flow-check,$(addprefix ci-$(step)-,$(CI_LEVELS))) \
	ci-flow-check-bad

ci-layout: $(CI_DIR)/aare_aclr/layout.done

# the layout's own floorplan, placement and scan checks
ci-check-layout: $(CI_DIR)/aare_aclr/layout.done
	@$(MAKE) --no-print-directory check-layout $(CI_FLOW_VARS)

# early sign-off on the placed design, written as DEF
$(addprefix ci-early-,$(CI_LEVELS)): ci-early-%: $(CI_DIR)/%/layout.done
	@$(call ci_logged,placed DEF of $*,PICTURE_ODB=$(call pnr_results,$*)/3_place.odb PICTURE_DEF=$(CI_DIR)/$*/3_place.def \
		$(PNR_SCRIPT) flow/scripts/write_def.tcl,$(CI_DIR)/$*/def.log)
	signoff run signoff/$*.toml -j $(TOOL_THREADS) --early $(CI_DIR)/$*/3_place.def --out $(SIGNOFF_CI_DIR)/$*.early

# the routed netlist against the rtl, scan shift held off and the scan outputs, which the rtl
# ties low, taken off both
CI_EQUIV_DIR := $(CI_DIR)/equiv
$(addprefix ci-equiv-routed-,$(CI_LEVELS)): ci-equiv-routed-%: $(CI_DIR)/%/layout.done
	@rm -rf $(CI_EQUIV_DIR)/$* && mkdir -p $(CI_EQUIV_DIR)/$*
	@$(call ci_logged,routed netlist of $*,CI_ODB=$(call pnr_results,$*)/5_route.odb CI_NETLIST=$(CI_EQUIV_DIR)/$*/$*.v \
		$(PNR_SCRIPT) scripts/ci_netlist.tcl,$(CI_EQUIV_DIR)/$*/netlist.log)
	@cp -r $(SYNTH_DIR)/$*/stages $(CI_EQUIV_DIR)/$*/stages
	@$(call equiv_reference,$*,$(CI_EQUIV_DIR),$($*_FILES),$($*_LIBS),$($*_BOXES),,,scan_out)
	@$(call equiv_job,$*,$(CI_EQUIV_DIR),,$($*_LIBS),$($*_BOXES),$($*_CLOCKS),3600,,scan_en: 0)
	$(call equiv_run,$*,$(CI_EQUIV_DIR))

# slack of every mode at both corners on the routed design, and its macros, supplies and wires
ci_corner_libs = $(if $(filter fast,$(2)),$(subst _SS_,_FF_,$($(1)_LIBS)),$($(1)_LIBS)) \
	$(if $(filter aare_aclr,$(1)),$(call pnr_results,aclr_path)/aclr_path_$(2).lib)
ci_timing = CI_LIBS='$(call ci_corner_libs,$(1),$(3))' CI_ODB=$(call pnr_results,$(1))/5_route.odb \
	CI_SPEF=$(CI_DIR)/$(1)/reports/route.spef CI_RC_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	CI_SDC=constraints/$(1)/$(2).sdc CI_MODE=$(2) CI_CORNER=$(3) CI_REPORT_DIR=$(CI_DIR)/$(1)/reports \
	$(PNR_SCRIPT) scripts/ci_timing.tcl

$(CI_DIR)/%/reports.done: $(CI_DIR)/%/layout.done scripts/ci_timing.tcl scripts/ci_layout.tcl
	@rm -rf $(@D)/reports && mkdir -p $(@D)/reports
	@$(foreach corner,$(CI_CORNERS),$(foreach mode,$(CI_MODES),\
		$(call ci_logged,timing of $* in $(mode) at $(corner),$(call ci_timing,$*,$(mode),$(corner)),$(@D)/reports/$(mode)_$(corner).log);))
	@$(call ci_logged,layout of $*,CI_ODB=$(call pnr_results,$*)/5_route.odb CI_REPORT=$(@D)/reports/layout.rpt \
		$(PNR_SCRIPT) scripts/ci_layout.tcl,$(@D)/reports/layout.log)
	@touch $@

# the top's constraints put the ports of the last chain on ctrl_clk
ci_flow_check = python3 scripts/ci_flow_check.py --level $(1) --flow $(PNR_BUILD)/$(1) --reports $(2) \
	--pending signoff/pending --modes $(CI_MODES) --corners $(CI_CORNERS) \
	$(if $(filter aare_aclr,$(1)),--last-chain-clock ctrl_clk)

$(addprefix ci-flow-check-,$(CI_LEVELS)): ci-flow-check-%: $(CI_DIR)/%/reports.done
	@$(call ci_flow_check,$*,$(CI_DIR)/$*/reports)

# the flow check must fail on an unrouted net and on a report that lacks a figure
ci-flow-check-bad: $(CI_DIR)/aclr_path/reports.done
	@rm -rf $(CI_DIR)/bad && cp -r $(CI_DIR)/aclr_path/reports $(CI_DIR)/bad
	@sed -i 's/^unrouted_nets .*/unrouted_nets 3/' $(CI_DIR)/bad/layout.rpt
	@$(call ci_flow_check,aclr_path,$(CI_DIR)/bad) >$(CI_DIR)/bad/unrouted.log; status=$$?; \
	grep "aclr_path_flow_unrouted" $(CI_DIR)/bad/unrouted.log; \
	[ $$status = 1 ] && grep -q "^FAIL .*aclr_path_flow_unrouted" $(CI_DIR)/bad/unrouted.log \
		|| { echo "the flow check passed an unrouted net"; exit 1; }
	@sed -i 's/^unrouted_nets .*/unrouted_nets 0/; /^hold_worst_ps/d' $(CI_DIR)/bad/layout.rpt $(CI_DIR)/bad/func_fast.summary
	@$(call ci_flow_check,aclr_path,$(CI_DIR)/bad) >$(CI_DIR)/bad/unread.log; status=$$?; \
	cat $(CI_DIR)/bad/unread.log; \
	[ $$status = 2 ] || { echo "the flow check passed a report without its hold figure"; exit 1; }
	@echo "the flow check caught both bad inputs"

# the project's own checks across the hierarchy and the scan flush, on the routed netlists and
# extractions of the flow above
$(CI_DIR)/%/route.v: $(CI_DIR)/%/layout.done
	@$(call ci_logged,routed netlist of $* with its scan outputs,NETLIST_ODB=$(call pnr_results,$*)/5_route.odb \
		NETLIST_OUT=$@ $(PNR_SCRIPT) scripts/write_netlist.tcl,$(CI_DIR)/$*/route_netlist.log)

ci_hier_vars = HIER_DIR=$(CI_DIR)/hier \
	HIER_TOP_NETLIST=$(CI_DIR)/aare_aclr/route.v HIER_TOP_SPEF=$(CI_DIR)/aare_aclr/reports/route.spef \
	HIER_TOP_ODB=$(call pnr_results,aare_aclr)/5_route.odb \
	HIER_PATH_NETLIST=$(CI_DIR)/aclr_path/route.v HIER_PATH_SPEF=$(CI_DIR)/aclr_path/reports/route.spef \
	HIER_PATH_ODB=$(call pnr_results,aclr_path)/5_route.odb
ci_scan_vars = SCAN_BUILD=$(CI_DIR)/scan_sim \
	SCAN_PATH_NETLIST=$(CI_DIR)/aclr_path/route.v SCAN_TOP_NETLIST=$(CI_DIR)/aare_aclr/route.v

.PHONY: ci-hier-checks ci-scan-sim
# a flat timing miss passes only where signoff/pending lists it; a table with a miss that no row
# lists must fail
ci-hier-checks: $(foreach level,$(CI_LEVELS),$(CI_DIR)/$(level)/route.v $(CI_DIR)/$(level)/reports.done)
	@$(MAKE) --no-print-directory flat-timing $(ci_hier_vars) \
		|| python3 scripts/ci_hier_pending.py $(CI_DIR)/hier/flat/timing.txt signoff/pending
	@awk 'NR == 2 { $$3 = "-1.0"; $$5 = "1"; $$12 = "fail" } { print }' $(CI_DIR)/hier/flat/timing.txt \
		> $(CI_DIR)/hier/bad_timing.txt
	@: > $(CI_DIR)/hier/no_pending
	@! python3 scripts/ci_hier_pending.py $(CI_DIR)/hier/bad_timing.txt $(CI_DIR)/hier/no_pending \
		> $(CI_DIR)/hier/bad_timing.log || { echo "the pending filter passed a miss that no row lists"; exit 1; }
	@echo "the pending filter fails on a miss that no row lists, as it must"
	@$(MAKE) --no-print-directory clock-skew $(ci_hier_vars)
	@$(MAKE) --no-print-directory vt-share $(ci_hier_vars)
	@$(MAKE) --no-print-directory hier-checks-bad $(ci_hier_vars)

ci-scan-sim: $(foreach level,$(CI_LEVELS),$(CI_DIR)/$(level)/route.v)
	@$(MAKE) --no-print-directory scan-sim $(ci_scan_vars)
	@$(MAKE) --no-print-directory scan-sim-bad $(ci_scan_vars)

# parts of a run
# A part's output goes to its log and, each line led by the part's name, to the run's log. Its
# start, end and exit status go to NAME.part in the folder, and the shell keeps the status in
# $status for the recipe to act on. $(1) name, $(2) command, $(3) folder.
run_part = mkdir -p $(3); start=$$(date +%s); echo "$(1): start $$(date -u -d @$$start +%T)"; \
	{ $(2); } 2>&1 | tee $(3)/$(1).log | sed -u 's/^/$(1)| /'; status=$${PIPESTATUS[0]}; end=$$(date +%s); \
	echo "$(1) $$start $$end $$status" > $(3)/$(1).part; \
	echo "$(1): exit $$status at $$(date -u -d @$$end +%T) after $$(( (end - start) / 60 )) min $$(( (end - start) % 60 )) s ($(3)/$(1).log)"

# table of the parts $(2) in folder $(1), also written to its summary.txt; a part that left no
# record did not run and fails; $(3) names the run
part_summary = failed=""; first=""; last=""; \
	{ printf "%-18s %-9s %-9s %-9s %s\n" part start end duration result; \
	  for part in $(2); do \
	    if read name start end status 2>/dev/null < $(1)/$$part.part; then \
	      seconds=$$((end - start)); result=pass; \
	      [ "$$status" = 0 ] || { result="fail, exit $$status"; failed="$$failed $$part"; }; \
	      [ -n "$$first" ] && [ $$first -le $$start ] || first=$$start; \
	      [ -n "$$last" ] && [ $$last -ge $$end ] || last=$$end; \
	      printf "%-18s %-9s %-9s %d:%02d:%02d   %s\n" $$part $$(date -u -d @$$start +%T) $$(date -u -d @$$end +%T) \
	        $$((seconds / 3600)) $$((seconds % 3600 / 60)) $$((seconds % 60)) "$$result"; \
	    else \
	      printf "%-18s %-9s %-9s %-9s %s\n" $$part - - - "fail, not run"; failed="$$failed $$part"; \
	    fi; \
	  done; \
	  if [ -n "$$first" ]; then seconds=$$((last - first)); \
	    printf "%-18s %-9s %-9s %d:%02d:%02d\n" all $$(date -u -d @$$first +%T) $$(date -u -d @$$last +%T) \
	      $$((seconds / 3600)) $$((seconds % 3600 / 60)) $$((seconds % 60)); fi; \
	} > $(1)/summary.txt; \
	cat $(1)/summary.txt; \
	[ -z "$$failed" ] || { echo "$(3) parts that fail:$$failed"; exit 1; }

# Four parts run side by side at thread counts that sum to 15: the design, testbench,
# coverage and mutant checks of each level, which take the longest, the flow from the model
# tests and lint through synthesis, its proof, the layout of both levels with its checks and
# the REVISION ECO on the routed top, and the RTL bench of the patched copy.
# Each part's make runs serially, so its threads stay as pinned.
CI_PART_DIR := $(CI_DIR)/parts
CI_BENCH_THREADS ?= 5
CI_FLOW_THREADS ?= 2
CI_ECO_BENCH_THREADS ?= 3
CI_PARTS := bench-aclr_path bench-aare_aclr flow bench-eco
CI_FLOW_TARGETS := test lint synth equiv ci-layout $(addprefix ci-early-,$(CI_LEVELS)) ci-check-layout \
	$(addprefix ci-equiv-routed-,$(CI_LEVELS)) $(addprefix ci-flow-check-,$(CI_LEVELS)) ci-flow-check-bad \
	ci-hier-checks ci-scan-sim ci-eco

.PHONY: $(addprefix ci-part-,$(CI_PARTS))
ci-part-bench-aclr_path:
	@$(call run_part,bench-aclr_path,$(MAKE) --no-print-directory -j1 bench-signoff-path \
		TOOL_THREADS=$(CI_BENCH_THREADS),$(CI_PART_DIR)); exit $$status

ci-part-bench-aare_aclr:
	@$(call run_part,bench-aare_aclr,$(MAKE) --no-print-directory -j1 bench-signoff-top \
		TOOL_THREADS=$(CI_BENCH_THREADS),$(CI_PART_DIR)); exit $$status

# the RTL bench of the patched copy, every run and the revision run, and then the failing
# inputs of the base bench in the four-state simulator: an unreset register and each
# broken invariant. The corrupted expected value (bench-bad) needs the base bench built in
# Verilator, about 14 minutes more, and runs in make signoff only.
ci-part-bench-eco:
	@$(call run_part,bench-eco,$(MAKE) --no-print-directory -j1 eco-bench bench-four-state-bad bench-invariants-bad \
		TB_THREADS=$(CI_ECO_BENCH_THREADS) TOOL_THREADS=$(CI_ECO_BENCH_THREADS),$(CI_PART_DIR)); exit $$status

ci-part-flow:
	@$(call run_part,flow,$(MAKE) --no-print-directory -j1 -k $(CI_FLOW_TARGETS) \
		TOOL_THREADS=$(CI_FLOW_THREADS),$(CI_PART_DIR)); exit $$status

# every part runs to its end, and the table at the end names any part that failed; the free
# space of the build folder's disk is sampled every CI_DISK_SAMPLE_S seconds and the least of
# it printed, since a full disk stops a part with only a write error
CI_DISK_SAMPLE_S ?= 30
ci:
	@rm -rf $(CI_PART_DIR) && mkdir -p $(CI_PART_DIR)
	@echo "CI: free disk at the start $$(df -k --output=avail $(BUILD)/ | tail -1 | awk '{printf "%.1f GB", $$1 / 1048576}') in $(BUILD)"
	@( while :; do df -k --output=avail $(BUILD)/ | tail -1 >> $(CI_PART_DIR)/free_disk_kb.txt; sleep $(CI_DISK_SAMPLE_S); done ) & \
	sampler=$$!; \
	$(MAKE) --no-print-directory -k -j $(words $(CI_PARTS)) $(addprefix ci-part-,$(CI_PARTS)); \
	kill $$sampler; \
	echo "CI: least free disk during the run $$(sort -n $(CI_PART_DIR)/free_disk_kb.txt | head -1 | awk '{printf "%.1f GB", $$1 / 1048576}'), build folder $$(du -sk $(BUILD)/ | awk '{printf "%.1f GB", $$1 / 1048576}') at the end"; \
	$(call part_summary,$(CI_PART_DIR),$(CI_PARTS),CI)
