# synthesis gatesyn, equivalence eqcheck, layout laypnr, simulation poppy

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
TOOL_THREADS ?= 4

# synthesis of one level
# tools/synth.tcl reads its inputs from the environment: SYNTH_TOP, SYNTH_OUT (the level's
# folder, which receives the netlist SYNTH_TOP.v and the reports), SYNTH_SDC,
# SYNTH_FILES, SYNTH_LIBS, SYNTH_BLACKBOXES, SYNTH_THREADS
SYNTH_SCRIPT := tools/synth.tcl
# the estimate of the layout (FLOW-040 to 042) goes beside the counts
synth_run = $(GATESYN) --run-record $(SYNTH_OUT)/synth.run.json $(SYNTH_SCRIPT) >$(SYNTH_OUT)/synth.log 2>&1 \
	|| { tail -n 30 $(SYNTH_OUT)/synth.log; exit 1; }; \
	grep -h 'FLOW-04[0-2]' $(SYNTH_OUT)/synth.log >>$(SYNTH_OUT)/counts.txt

# equivalence: reference of the rtl, job file, proof
# $(1) top, also the level's folder below $(2), the synthesis folder; $(3) rtl files,
# $(4) libraries, $(5) black boxes, $(6) clocks, $(7) wall-clock budget in seconds,
# $(8) outputs that the netlist lacks, $(9) inputs held, as name: value
# a list option takes every word up to the next flag, so each list ends on one
equiv_reference = $(GATESYN) ref --top $(1) $(addprefix --lib ,$(4)) $(addprefix --blackbox ,$(5)) \
	$(addprefix --remove-port ,$(8)) \
	--ignore-assertions --threads $(TOOL_THREADS) --findings $(2)/$(1)/ref.found -o $(2)/$(1)/ref.v $(3) \
	>$(2)/$(1)/ref.log 2>&1 || { tail -n 30 $(2)/$(1)/ref.log; exit 1; }

empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

define equiv_job
	{ echo "input_paths:"; \
	  echo "  - ['$(1)/ref.v', '$(1)/ref.v.boxes']"; \
	  echo "  - ['$(1)/$(1).v', '$(1)/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(call yaml_list,$(4))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call yaml_list,$(6))]"; \
	  $(if $(word 2,$(6)),echo "control_rule: off";) \
	  $(if $(9),echo "constants: {$(9)}";) \
	  echo "hints: ['$(1)/stages']"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: $(7)"; \
	  echo "report_json: $(1)/equiv.json"; \
	  echo "log_file: $(1)/equiv.log"; \
	} >$(2)/$(1)/equiv.yaml
endef

# eqcheck refuses a path through a link and inputs in its working folder, so it runs in
# the real synthesis folder, $(2), on the files of the level's folder, $(1)
equiv_run = cd "$$(realpath $(2))" && $(EQCHECK) --config $(1)/equiv.yaml >$(1)/equiv.out 2>&1; status=$$?; \
	tail -n 3 $(1)/equiv.out; echo "equivalence exit $$status" >$(1)/equiv.status; exit $$status

# layout: the flow runs on laypnr, fed the synthesized netlist; own scripts run as
# $(PNR_SCRIPT) SCRIPT.tcl
# after detailed routing, laypnr's own repair on the extracted design (tools/routed_repair.tcl)
PNR_FLOW_VARS = OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOOL_THREADS) \
  POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/routed_repair.tcl
PNR_SCRIPT = $(LAYPNR) -exit -threads $(TOOL_THREADS)

# simulation
SIM_RUN = $(POPPY) sim --threads $(TOOL_THREADS)
