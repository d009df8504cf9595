# idle-to-full power ratio of the final netlists at the slow corner

POWER_BUILD ?= $(BUILD)/power
POWER_THREADS ?= 4
POWER_LAYOUT ?= $(BUILD)/pnr
POWER_PATH_RESULTS ?= $(POWER_LAYOUT)/aclr_path/results/asap7/aclr_path/base
POWER_TOP_RESULTS ?= $(POWER_LAYOUT)/aare_aclr/results/asap7/aare_aclr/base
POWER_PATH_NETLIST ?= $(POWER_PATH_RESULTS)/6_final.v
POWER_PATH_SPEF ?= $(POWER_PATH_RESULTS)/6_final.spef
POWER_TOP_NETLIST ?= $(POWER_TOP_RESULTS)/6_final.v
POWER_TOP_SPEF ?= $(POWER_TOP_RESULTS)/6_final.spef
POWER_PATH_INSTANCES ?= u_path0 u_path1 u_path2 u_path3
POWER_SDC ?= constraints/aare_aclr/func.sdc
POWER_LIBS ?= $(PATH_LIBS)
POWER_CELL_LIBS ?= $(CELL_LIBS)
POWER_MACRO_MODELS ?= $(sort $(wildcard macros/*.v))
POWER_CASES ?= tests/cases
POWER_PERIOD_NS ?= $(TB_PERIOD_NS)
POWER_SCOPE ?= TOP/tb_aare_aclr/dut
POWER_LIMIT_PERCENT ?= 15
POWER_MIN_ANNOTATED_PERCENT ?= 90
POWER_WINDOWS := workload idle

# This file is read ahead of sim.mk and synth.mk, so prerequisites name files, not their lists.
POWER_BENCH_FILES := $(wildcard tb/*.sv tb/*.svh)
POWER_RTL_FILES := $(wildcard rtl/*.sv)

.PHONY: power-ratio power-windows power-sim-build power-sim power-analysis power-bad

# copy of the final views, which the simulation and the analysis both read
# The layouts are rebuilt while a run goes on, so a run must never mix two of them. The copy
# keeps the dates, and is refused if a view changed while it was made.
POWER_VIEWS := $(addprefix $(POWER_BUILD)/layout/,aclr_path.v aclr_path.spef aare_aclr.v aare_aclr.spef)
POWER_COPY := $(POWER_BUILD)/layout/copied
$(POWER_COPY): $(POWER_PATH_NETLIST) $(POWER_PATH_SPEF) $(POWER_TOP_NETLIST) $(POWER_TOP_SPEF)
	@mkdir -p $(@D)
	@rm -f $@; before=$$(stat -c %Y $^); \
	cp -p $(POWER_PATH_NETLIST) $(@D)/aclr_path.v; cp -p $(POWER_PATH_SPEF) $(@D)/aclr_path.spef; \
	cp -p $(POWER_TOP_NETLIST) $(@D)/aare_aclr.v; cp -p $(POWER_TOP_SPEF) $(@D)/aare_aclr.spef; \
	if [ "$$before" != "$$(stat -c %Y $^)" ]; then echo "a final view changed while it was copied"; exit 1; fi
	@touch $@

# cell models from the Liberty functions, ports and state alone
# The kit's own models took over 22 minutes and 12.5 GB before Verilator's front end had
# finished, where these take minutes. The clock gate comes from macros/ with the memories.
POWER_CELLS := $(POWER_BUILD)/cells/cells.v
$(POWER_CELLS): scripts/power_cells.py
	@mkdir -p $(@D)
	@python3 scripts/power_cells.py --skip ICGx1_ASAP7_75t_R --out $@.tmp $(POWER_CELL_LIBS)
	@mv $@.tmp $@

# measurement windows from the RTL bench
# The gate runs must print the same windows, which power-sim checks.
$(POWER_BUILD)/windows/%.txt: $(POWER_RTL_FILES) $(POWER_MACRO_MODELS) $(POWER_BENCH_FILES)
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory bench-build TB_BUILD=$(POWER_BUILD)/rtl TB_THREADS=$(POWER_THREADS)
	@$(POWER_BUILD)/rtl/obj/tb +test=$* +cases=$(POWER_CASES) +period_ns=$(POWER_PERIOD_NS) > $(@D)/$*.log 2>&1; \
	if [ "$$(grep -v -E '^(- |FIGURE )' $(@D)/$*.log | tail -n 1)" != "BENCH PASS" ]; then \
		echo "RTL run $* did not pass ($(@D)/$*.log)"; exit 1; fi; \
	from=$$(awk '/^FIGURE (power|idle)_from_ns/ { print $$3 }' $(@D)/$*.log); \
	to=$$(awk '/^FIGURE (power|idle)_to_ns/ { print $$3 }' $(@D)/$*.log); \
	if [ -z "$$from" ] || [ -z "$$to" ]; then echo "RTL run $* printed no window"; exit 1; fi; \
	echo "$$from $$to" > $@

power-windows: $(foreach window,$(POWER_WINDOWS),$(POWER_BUILD)/windows/$(window).txt)

# gate-level bench on both final netlists
POWER_SIM_BINARY := $(POWER_BUILD)/gate/obj/Vtb_aare_aclr
$(POWER_SIM_BINARY): $(POWER_CELLS) $(POWER_MACRO_MODELS) $(POWER_COPY) \
		$(POWER_BENCH_FILES) tb/gate/power_scan_hold.sv tb/gate/power_main.cpp
	@mkdir -p $(POWER_BUILD)/gate
	@echo "building the gate-level bench, $$(date +%T)"
	@/usr/bin/time -v -o $(POWER_BUILD)/gate/build.time \
		verilator --cc --exe --build --timing --timescale 1ns/1ps --trace-saif --trace-underscore \
		--x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
		--output-groups $(POWER_THREADS) -j $(POWER_THREADS) --threads 1 -I$(TB_INCLUDE_DIR) --top-module tb_aare_aclr -Mdir $(POWER_BUILD)/gate/obj \
		$(POWER_CELLS) $(POWER_MACRO_MODELS) $(POWER_BUILD)/layout/aclr_path.v $(POWER_BUILD)/layout/aare_aclr.v \
		$(TB_SOURCES) tb/gate/power_scan_hold.sv $(CURDIR)/tb/gate/power_main.cpp \
		> $(POWER_BUILD)/gate/build.log 2>&1 || { tail -40 $(POWER_BUILD)/gate/build.log; exit 1; }
	@grep -E "Elapsed|Maximum resident" $(POWER_BUILD)/gate/build.time

power-sim-build: $(POWER_SIM_BINARY)

# bench runs on the netlists, with the activity from time 0 to the window's start and to its end
# The trace counts a toggle for every net that is high when it opens, so the window's activity is
# the difference of the two runs, which are alike up to the start. The bench exits 0 after a
# failure too, so its last line decides.
define power_gate_run
	@read from to < $(POWER_BUILD)/windows/$(1).txt; \
	log=$(POWER_BUILD)/gate/$(1).$(2).log; \
	echo "gate-level run $(1), activity from 0 to the window $(2) ($$from to $$to ns), $$(date +%T)"; \
	/usr/bin/time -v -o $(POWER_BUILD)/gate/$(1).$(2).time $(POWER_SIM_BINARY) +test=$(1) +cases=$(POWER_CASES) \
		+period_ns=$(POWER_PERIOD_NS) +verilator+rand+reset+2 \
		+saif_file=$(3).tmp +saif_from_ns=0 +saif_to_ns=$$$(4) > $$log 2>&1; \
	status=$$?; \
	grep -E "Elapsed|Maximum resident" $(POWER_BUILD)/gate/$(1).$(2).time; \
	last=$$(grep -v -E '^(- |FIGURE )' $$log | tail -n 1); \
	if [ $$status != 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q -E "BENCH FAIL|%Error|%Fatal" $$log; then \
		echo "gate-level run $(1) failed (exit $$status, $$log)"; tail -n 20 $$log; exit 1; fi; \
	gate_from=$$(awk '/^FIGURE (power|idle)_from_ns/ { print $$3 }' $$log); \
	gate_to=$$(awk '/^FIGURE (power|idle)_to_ns/ { print $$3 }' $$log); \
	if [ "$$gate_from $$gate_to" != "$$from $$to" ]; then \
		echo "gate-level run $(1) measured $$gate_from to $$gate_to ns, the RTL run $$from to $$to ns"; exit 1; fi
	@mv $(3).tmp $(3)
endef

$(POWER_BUILD)/gate/%.start.saif: $(POWER_SIM_BINARY) $(POWER_BUILD)/windows/%.txt
	$(call power_gate_run,$*,start,$@,from)

$(POWER_BUILD)/gate/%.end.saif: $(POWER_SIM_BINARY) $(POWER_BUILD)/windows/%.txt
	$(call power_gate_run,$*,end,$@,to)

# pin activity from the net activity, through the netlists' connections
$(POWER_BUILD)/activity/%.saif: $(POWER_BUILD)/gate/%.start.saif $(POWER_BUILD)/gate/%.end.saif scripts/power_saif.py \
		$(POWER_COPY)
	@mkdir -p $(@D)
	@python3 scripts/power_saif.py --top aare_aclr --scope $(POWER_SCOPE) --netlist $(POWER_BUILD)/layout/aclr_path.v \
		--netlist $(POWER_BUILD)/layout/aare_aclr.v --start $(POWER_BUILD)/gate/$*.start.saif \
		--end $(POWER_BUILD)/gate/$*.end.saif --out $@.tmp | tee $(@D)/$*.log
	@mv $@.tmp $@

power-sim: $(foreach window,$(POWER_WINDOWS),$(POWER_BUILD)/activity/$(window).saif)

# power of one window in the layout tool
POWER_ANALYSIS_THREADS ?= 2
power_analysis_env = POWER_OUT=$(1) POWER_SAIF=$(2) POWER_LIBS="$(POWER_LIBS)" \
	POWER_PATH_NETLIST=$(POWER_BUILD)/layout/aclr_path.v POWER_TOP_NETLIST=$(POWER_BUILD)/layout/aare_aclr.v \
	POWER_PATH_SPEF=$(POWER_BUILD)/layout/aclr_path.spef POWER_TOP_SPEF=$(POWER_BUILD)/layout/aare_aclr.spef \
	POWER_PATH_INSTANCES="$(POWER_PATH_INSTANCES)" POWER_SDC=$(POWER_SDC) POWER_SCOPE=$(POWER_SCOPE)

$(POWER_BUILD)/analysis/%/figures.txt: TOOL_THREADS = $(POWER_ANALYSIS_THREADS)
$(POWER_BUILD)/analysis/%/figures.txt: $(POWER_BUILD)/activity/%.saif scripts/power_window.tcl $(POWER_COPY)
	@mkdir -p $(@D)
	@echo "power of $*, $$(date +%T)"
	@$(call power_analysis_env,$(@D),$<) /usr/bin/time -v -o $(@D)/analysis.time \
		$(PNR_SCRIPT) scripts/power_window.tcl > $(@D)/analysis.log 2>&1 \
		|| { tail -n 20 $(@D)/analysis.log; exit 1; }
	@grep -E "Elapsed|Maximum resident" $(@D)/analysis.time
	@test -s $@ || { echo "no figures from the power analysis of $*"; exit 1; }

power-analysis: $(foreach window,$(POWER_WINDOWS),$(POWER_BUILD)/analysis/$(window)/figures.txt)

# the ratio, with what it was measured on
power_judge = tclsh scripts/power_ratio.tcl $(POWER_BUILD)/analysis/workload $(POWER_BUILD)/analysis/idle

power-ratio: power-analysis
	@{ echo "commit $$(git rev-parse --short HEAD)"; \
	  changed=$$(git diff --name-only HEAD -- rtl tb mk scripts constraints macros | tr '\n' ' '); \
	  if [ -n "$$changed" ]; then echo "uncommitted changes in $$changed"; fi; \
	  echo "final views copied from $(POWER_PATH_RESULTS) and $(POWER_TOP_RESULTS), dated"; \
	  for file in $(POWER_SIM_BINARY) $(POWER_VIEWS); do \
	    echo "$$file $$(date -u -r $$file '+%Y-%m-%d %H:%M UTC')"; done; \
	  for window in $(POWER_WINDOWS); do \
	    echo "$$window window $$(cat $(POWER_BUILD)/windows/$$window.txt) ns"; done; \
	} > $(POWER_BUILD)/sources.txt
	@$(power_judge) $(POWER_LIMIT_PERCENT) $(POWER_MIN_ANNOTATED_PERCENT) $(POWER_BUILD)/sources.txt \
		$(POWER_BUILD)/ratio.txt

# each bad input must make the check fail
power-bad: power-analysis
	@rm -rf $(POWER_BUILD)/bad && mkdir -p $(POWER_BUILD)/bad/idle
	@echo "limit below the measured ratio:"; \
	if $(power_judge) 0.01 $(POWER_MIN_ANNOTATED_PERCENT) none $(POWER_BUILD)/bad/limit.txt \
		> $(POWER_BUILD)/bad/limit.log 2>&1; then echo "passed a limit of 0.01%"; exit 1; fi; \
	grep "^failed" $(POWER_BUILD)/bad/limit.log
	@echo "limit between the standard cells' idle share and the whole block's, which the macros' idle power must exceed:"; \
	whole=$$(awk '$$1 == "ratio_percent" { print $$2 }' $(POWER_BUILD)/bad/limit.log); \
	cells=$$(awk '$$1 == "cells_only_ratio_percent" { print $$2 }' $(POWER_BUILD)/bad/limit.log); \
	[ -n "$$whole" ] && [ -n "$$cells" ] || { echo "no ratios in $(POWER_BUILD)/bad/limit.log"; exit 1; }; \
	between=$$(echo "$$cells $$whole" | awk '{ printf "%.4f", ($$1 + $$2) / 2 }'); \
	echo "standard cells alone $$cells%, whole block $$whole%, limit $$between%"; \
	if $(power_judge) $$between $(POWER_MIN_ANNOTATED_PERCENT) none $(POWER_BUILD)/bad/macros.txt \
		> $(POWER_BUILD)/bad/macros.log 2>&1; then echo "passed a limit of $$between%"; exit 1; fi; \
	grep "^failed" $(POWER_BUILD)/bad/macros.log
	@echo "idle figures with a third of the pins annotated:"; \
	awk '$$1 == "pins_saif" { third = int($$2 / 3); print $$1, third; missing = $$2 - third; next } \
		$$1 == "pins_unannotated" { print $$1, $$2 + missing; next } { print }' \
		$(POWER_BUILD)/analysis/idle/figures.txt > $(POWER_BUILD)/bad/idle/figures.txt; \
	if tclsh scripts/power_ratio.tcl $(POWER_BUILD)/analysis/workload $(POWER_BUILD)/bad/idle \
		$(POWER_LIMIT_PERCENT) $(POWER_MIN_ANNOTATED_PERCENT) none $(POWER_BUILD)/bad/annotation.txt \
		> $(POWER_BUILD)/bad/annotation.log 2>&1; then echo "passed a low annotation"; exit 1; fi; \
	grep "^failed" $(POWER_BUILD)/bad/annotation.log
	@echo "missing activity file:"; \
	if $(call power_analysis_env,$(POWER_BUILD)/bad/missing,$(POWER_BUILD)/bad/none.saif) \
		$(PNR_SCRIPT) scripts/power_window.tcl > $(POWER_BUILD)/bad/missing.log 2>&1; then \
		echo "the analysis ran without an activity file"; exit 1; fi; \
	grep -i "error" $(POWER_BUILD)/bad/missing.log | head -n 2
	@echo "each bad input failed the check"

.SECONDARY: $(foreach window,$(POWER_WINDOWS),$(POWER_BUILD)/windows/$(window).txt \
	$(POWER_BUILD)/gate/$(window).start.saif $(POWER_BUILD)/gate/$(window).end.saif \
	$(POWER_BUILD)/activity/$(window).saif)
