# the released top as a patch on the base rtl, bench and design description

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/revision.patch
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_STAMP := $(ECO_SRC)/inputs.sha1

.PHONY: eco-src eco-bench eco-bench-bad eco-synth eco-ties eco-equiv-synth eco-equiv-netlist

# patched copy
# The copy is made anew only when the content of an input changes, and dependents go by the
# stamp's date, which is then the only one that moves.
eco_src_digest = { for file in $$(find rtl tb macros -type f | sort) design.json $(ECO_PATCH); do \
	echo "$$file"; cat "$$file"; done; } | sha1sum | cut -d' ' -f1

eco-always:

$(ECO_STAMP): eco-always
	@test -f $(ECO_PATCH) || { echo "eco: no patch $(ECO_PATCH)"; exit 1; }
	@digest=$$($(eco_src_digest)); \
	if [ "$$(cat $@ 2>/dev/null)" != "$$digest" ]; then \
		echo "eco: inputs changed, the patched copy is made anew"; \
		rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb macros design.json $(ECO_SRC)/ || exit 1; \
		patch -d $(ECO_SRC) -p1 -F0 --no-backup-if-mismatch --dry-run < $(ECO_PATCH) > $(ECO_SRC)/patch.log 2>&1 \
			|| { cat $(ECO_SRC)/patch.log; echo "eco: $(ECO_PATCH) does not apply cleanly"; exit 1; }; \
		patch -d $(ECO_SRC) -p1 -F0 --no-backup-if-mismatch < $(ECO_PATCH) > $(ECO_SRC)/patch.log 2>&1 \
			|| { cat $(ECO_SRC)/patch.log; echo "eco: $(ECO_PATCH) failed"; exit 1; }; \
		echo "$$digest" > $@; \
	fi

# file lists of the copy, as paths from the project's root
$(ECO_DESIGN): $(ECO_STAMP)
	@python3 -c 'import json, sys; \
		source = sys.argv[2]; design = json.load(open(sys.argv[1])); \
		moved = lambda names: [source + "/" + name for name in names]; \
		design["files"] = moved(design["files"]); \
		design["bench"]["files"] = moved(design["bench"]["files"]); \
		design["bench"]["inc"] = moved(design["bench"]["inc"]); \
		open(sys.argv[3], "w").write(json.dumps(design, indent=2) + "\n")' $(ECO_SRC)/design.json $(ECO_SRC) $@

eco-src: $(ECO_STAMP) $(ECO_DESIGN)

# testbench of the copy
ECO_TB := $(ECO_DIR)/tb
ECO_TB_BINARY := $(ECO_TB)/obj/tb
ECO_TB_RTL = $(call design_files,$(ECO_DESIGN)) $(sort $(wildcard $(ECO_SRC)/macros/*.v))
ECO_TB_SOURCES = $(addprefix $(ECO_SRC)/,$(TB_SOURCES))
ECO_TB_RUNS = $(TB_RUNS) test=revision

eco_tb_build = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--output-groups $(TB_THREADS) -j $(TB_THREADS) --threads 1 -I$(ECO_SRC)/tb --top-module tb_aare_aclr \
	-Mdir $(1)/obj -o tb $(2) $(ECO_TB_SOURCES) > $(1)/build.log 2>&1 || { tail -40 $(1)/build.log; exit 1; }

$(ECO_TB_BINARY): $(ECO_STAMP) $(ECO_DESIGN)
	@mkdir -p $(ECO_TB)
	$(call eco_tb_build,$(ECO_TB),$(ECO_TB_RTL))

eco-bench: $(ECO_TB_BINARY)
	@mkdir -p $(ECO_TB)/logs
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(ECO_TB_RUNS); do \
		args=$$(echo "+$$run" | sed 's/,/ +/g'); \
		log=$(ECO_TB)/logs/$$(echo $$run | tr '=+' '--').log; \
		start=$$(date +%s.%N); \
		$(ECO_TB_BINARY) $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v -E '^(- |FIGURE )' $$log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error|%Fatal" $$log; then \
			printf "pass  %6.2f s  %s\n" $$seconds "$$args"; \
		else \
			printf "FAIL  %6.2f s  %s  (%s)\n" $$seconds "$$args" $$log; failed=1; \
		fi; \
		grep "^FIGURE" $$log | sed 's/^/      /'; \
	done; \
	echo "all runs: $$(echo "$$(date +%s.%N) - $$total_start" | bc) s"; \
	exit $$failed

# the revision run must fail on the base rtl, which reads 0 at 0x0023, and on a copy whose
# REVISION holds another value; these short runs are in the simulator of sim.mk's bad checks,
# because a Verilator build of the bench takes some 15 minutes
ECO_BAD := $(ECO_TB)/bad
define eco_bad_run
	@mkdir -p $(ECO_BAD)/$(1)
	@cd $(ECO_BAD)/$(1) && $(SIM_RUN) --timescale 1ns/1ps -I$(CURDIR)/$(ECO_SRC)/tb --top-module tb_aare_aclr \
		$(addprefix $(CURDIR)/,$(2) $(ECO_TB_SOURCES)) +cases=$(CURDIR)/tests/cases +test=revision \
		+period_ns=$(TB_PERIOD_NS) > run.log 2>&1; true
	@log=$(ECO_BAD)/$(1)/run.log; grep -m 4 "^error" $$log; grep "^BENCH" $$log; \
	if [ "$$(grep -v -E '^(- |FIGURE )' $$log | tail -n 1)" = "BENCH PASS" ] || ! grep -q "REVISION reads" $$log; then \
		echo "$(1): the revision run missed a wrong REVISION ($$log)"; exit 1; \
	else \
		echo "$(1): the wrong REVISION was caught"; \
	fi
endef

eco-bench-bad: $(ECO_STAMP) $(ECO_DESIGN)
	@rm -rf $(ECO_BAD)
	$(call eco_bad_run,base,$(TB_RTL))
	@mkdir -p $(ECO_BAD)/value
	@sed "s/REVISION_VALUE = 32'h00000102;/REVISION_VALUE = 32'h00000103;/" $(ECO_SRC)/rtl/aare_hub.sv > $(ECO_BAD)/value/aare_hub.sv
	@if cmp -s $(ECO_SRC)/rtl/aare_hub.sv $(ECO_BAD)/value/aare_hub.sv; then \
		echo "the value of REVISION was not found in $(ECO_SRC)/rtl/aare_hub.sv"; exit 1; fi
	$(call eco_bad_run,value,$(patsubst $(ECO_SRC)/rtl/aare_hub.sv,$(ECO_BAD)/value/aare_hub.sv,$(ECO_TB_RTL)))

# synthesis of the patched top, redone when the content of its inputs changes
ECO_SYNTH := $(ECO_DIR)/synth
ECO_FILES = $(call design_files,$(ECO_DESIGN))
ECO_SYNTH_NETLIST := $(ECO_SYNTH)/aare_aclr/aare_aclr.v
eco_synth_digest = { cat $(ECO_FILES) $(wildcard constraints/aare_aclr/*.sdc) $(SYNTH_SCRIPT); \
	echo '$(ECO_FILES) $(TOP_LIBS)'; } | sha1sum | cut -d' ' -f1

# the environment of the synthesis script is set in the recipe, because target variables would
# pass to the copy's rules, which run before build/eco/design.json exists
eco-synth: SYNTH_OUT := $(ECO_SYNTH)/aare_aclr
eco-synth: eco-src
	@export SYNTH_OUT=$(SYNTH_OUT) SYNTH_TOP=aare_aclr SYNTH_SDC=constraints/aare_aclr/func.sdc \
		SYNTH_FILES="$(ECO_FILES)" SYNTH_LIBS="$(TOP_LIBS)" SYNTH_BLACKBOXES=aclr_path SYNTH_THREADS=$(TOOL_THREADS); \
	digest=$$($(eco_synth_digest)); \
	if [ -f $(ECO_SYNTH_NETLIST) ] && [ "$$(cat $(SYNTH_OUT)/inputs.sha1 2>/dev/null)" = "$$digest" ]; then \
		echo "eco: synthesis inputs unchanged"; \
	else \
		rm -rf $(SYNTH_OUT) && mkdir -p $(SYNTH_OUT) && { $(synth_run); } && echo "$$digest" > $(SYNTH_OUT)/inputs.sha1; \
	fi
	@cat $(SYNTH_OUT)/counts.txt

# every bit of REVISION from its own tie cell of the right kind, whose output logic reads
ECO_TIES_NETLIST ?= $(ECO_SYNTH_NETLIST)
eco-ties: eco-synth
	@python3 -c 'import re, sys; \
		value = int(re.search(r"REVISION_VALUE = 32.h([0-9A-Fa-f_]+);", open(sys.argv[2]).read()).group(1).replace("_", ""), 16); \
		text = open(sys.argv[1]).read(); \
		found = {int(m.group(3)): (m.group(1), m.group(2), m.group(4)) for m in re.finditer( \
			r"(TIE(?:HI|LO)x1_ASAP7_75t_[RL]+) (\\u_hub\.g_revision\[(\d+)\]\.u_revision_tie\S*) +\(\s*\.[HL]\((\S+) \)", text)}; \
		rows = [(bit,) + found.get(bit, ("none", "-", "-")) for bit in range(16)]; \
		loads = lambda net: text.count(net + " )") - 1 if net != "-" else 0; \
		good = lambda bit, cell, net: cell.startswith("TIEHI" if value >> bit & 1 else "TIELO") and loads(net) > 0; \
		print("\n".join("%-3d %-20s %s  %s  loads %d%s" % (bit, cell, name, net, loads(net), \
			"" if good(bit, cell, net) else "  WRONG") for bit, cell, name, net in rows)); \
		wrong = sum(not good(bit, cell, net) for bit, cell, name, net in rows); \
		print("%d of 16 bits have the tie cell that REVISION 0x%04x needs, with its output read" % (16 - wrong, value)); \
		sys.exit(1 if wrong else 0)' $(ECO_TIES_NETLIST) $(ECO_SRC)/rtl/aare_hub.sv

# equivalence of the patched netlist with the patched rtl
ECO_EQUIV := $(ECO_DIR)/equiv
eco_timed = start=$$(date +%s); $(1); status=$$?; \
	echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

eco-equiv-synth: eco-synth
	@rm -rf $(ECO_EQUIV)/aare_aclr && mkdir -p $(ECO_EQUIV)/aare_aclr
	@cp $(ECO_SYNTH_NETLIST) $(ECO_EQUIV)/aare_aclr/ && cp -r $(ECO_SYNTH)/aare_aclr/stages $(ECO_EQUIV)/aare_aclr/stages
	@$(call equiv_reference,aare_aclr,$(ECO_EQUIV),$(ECO_FILES),$(TOP_LIBS),aclr_path)
	@$(call equiv_job,aare_aclr,$(ECO_EQUIV),,$(TOP_LIBS),aclr_path,clk ctrl_clk,3600)
	@$(call eco_timed,( $(call equiv_run,aare_aclr,$(ECO_EQUIV)) ),equivalence of the patched netlist)

# a routed netlist with scan against the patched rtl
# The scan outputs, which the stitched chains drive and the rtl ties low, leave the netlist as
# ports and stay as wires, and the reference drops them too. scan_en is held at 0, so every
# scan flop takes its functional input.
ECO_NETLIST ?=
ECO_EQUIV_DIR ?= $(ECO_DIR)/equiv-netlist

eco_strip_scan_out = python3 -c 'import re, sys; \
	text = open(sys.argv[1]).read(); \
	start = re.search(r"^module aare_aclr\b", text, re.M).start(); \
	end = text.index("endmodule", start); \
	body = text[start:end]; \
	head = body.index(";") + 1; \
	ports, listed = re.subn(r"\s*,\s*scan_out\b(?=\s*[,)])|(?<=\()\s*scan_out\s*,", "", body[:head], count=1); \
	body, outputs = re.subn(r"^(\s*)output(\s+\[[^]]*\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", ports + body[head:], count=1, flags=re.M); \
	listed == outputs == 1 or sys.exit("no output scan_out in module aare_aclr of " + sys.argv[1]); \
	open(sys.argv[2], "w").write(text[:start] + body + text[end:])'

eco-equiv-netlist: eco-synth
	@test -n "$(ECO_NETLIST)" && test -f "$(ECO_NETLIST)" || { echo "eco: ECO_NETLIST names no netlist"; exit 1; }
	@rm -rf $(ECO_EQUIV_DIR)/aare_aclr && mkdir -p $(ECO_EQUIV_DIR)/aare_aclr
	@$(eco_strip_scan_out) $(ECO_NETLIST) $(ECO_EQUIV_DIR)/aare_aclr/aare_aclr.v
	@cp -r $(ECO_SYNTH)/aare_aclr/stages $(ECO_EQUIV_DIR)/aare_aclr/stages
	@$(call equiv_reference,aare_aclr,$(ECO_EQUIV_DIR),$(ECO_FILES),$(TOP_LIBS),aclr_path,,,scan_out)
	@$(call equiv_job,aare_aclr,$(ECO_EQUIV_DIR),,$(TOP_LIBS),aclr_path,clk ctrl_clk,3600,,scan_en: 0)
	@$(call eco_timed,( $(call equiv_run,aare_aclr,$(ECO_EQUIV_DIR)) ),equivalence of $(ECO_NETLIST))
