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

# design and testbench at both levels
bench-signoff: bench-signoff-path bench-signoff-top

bench-signoff-path:
	signoff run signoff/aclr_path.toml -j $(TOOL_THREADS) --only lock,design,bench --out $(SIGNOFF_CI_DIR)/aclr_path

bench-signoff-top:
	signoff run signoff/aare_aclr.toml -j $(TOOL_THREADS) --only lock,design,bench --out $(SIGNOFF_CI_DIR)/aare_aclr

# continuous integration: model tests, lint, testbench, synthesis, equivalence, early
# sign-off; the layout's stages add their targets to ci in their own include
ci: test lint bench-signoff synth equiv early
