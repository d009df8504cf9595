# testbench of aare_aclr in Verilator, and one run in the four-state simulator

BUILD ?= build
TB_BUILD ?= $(BUILD)/tb
TB_THREADS ?= 4

TB_RTL ?= rtl/aclr_pkg.sv \
	rtl/cell_clock_gate.sv rtl/cell_sync.sv rtl/cell_reset_sync.sv \
	rtl/mem_sp_256x128.sv rtl/mem_sp_256x64.sv rtl/mem_rf_128x64.sv rtl/mem_rf_64x64.sv \
	$(sort $(wildcard rtl/path_*.sv)) rtl/aclr_path.sv \
	$(filter-out rtl/aare_aclr.sv,$(sort $(wildcard rtl/aare_*.sv))) rtl/aare_aclr.sv \
	$(sort $(wildcard macros/*.v))
# the invariants are bound into RTL modules, so they stay out of the sign-off's bench, which
# must not reach inside the design
TB_SOURCES ?= tb/aclr_reg_port.sv tb/tb_aare_aclr.sv tb/tb_aare_aclr_invariants.sv
TB_INCLUDES := tb/tb_aare_aclr_tests.svh
TB_INCLUDE_DIR ?= tb

# one word a run, plusargs joined by commas
TB_RUNS ?= test=workload test=idle test=channels test=alarm \
	test=reset_transfer test=reset_traffic \
	test=reset_both,seed=3,verilator+rand+reset+2,verilator+seed+3 \
	test=reset_both,seed=8,verilator+rand+reset+2,verilator+seed+8 \
	test=gaps test=abort test=readout test=bist,watchdog_us=1500
TB_PERIOD_NS ?= 0.678
FOUR_STATE_RUN ?= test=reset_both,seed=3

TB_BINARY := $(TB_BUILD)/obj/tb

.PHONY: bench bench-build bench-four-state bench-four-state-bad bench-bad bench-invariants-bad

$(TB_BINARY): $(TB_RTL) $(TB_SOURCES) $(TB_INCLUDES)
	@mkdir -p $(TB_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --output-groups $(TB_THREADS) \
		-j $(TB_THREADS) --threads 1 -I$(TB_INCLUDE_DIR) --top-module tb_aare_aclr \
		-Mdir $(TB_BUILD)/obj -o tb $(TB_RTL) $(TB_SOURCES) > $(TB_BUILD)/build.log 2>&1 \
		|| { tail -40 $(TB_BUILD)/build.log; exit 1; }

bench-build: $(TB_BINARY)

# every run, each judged by its last line
bench: $(TB_BINARY)
	@mkdir -p $(TB_BUILD)/logs
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(TB_RUNS); do \
		args=$$(echo "+$$run" | sed 's/,/ +/g'); \
		log=$(TB_BUILD)/logs/$$(echo $$run | tr '=+' '--').log; \
		start=$$(date +%s.%N); \
		$(TB_BINARY) $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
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

# a corrupted expected value must fail the run
bench-bad: $(TB_BINARY)
	@rm -rf $(TB_BUILD)/bad && mkdir -p $(TB_BUILD)/bad && cp -r tests/cases/short $(TB_BUILD)/bad/
	@python3 -c "import sys; lines = open(sys.argv[1]).read().split('\\n'); line = lines[3]; \
		lines[3] = line[:4] + '%08x' % (int(line[4:12], 16) ^ 1) + line[12:]; open(sys.argv[2], 'w').write('\\n'.join(lines))" \
		tests/cases/short/expect.hex $(TB_BUILD)/bad/short/expect.hex
	@$(TB_BINARY) +test=gaps +cases=$(TB_BUILD)/bad +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/bad/gaps.log 2>&1; \
	grep -E "expected|BENCH" $(TB_BUILD)/bad/gaps.log | head -8; \
	if [ "$$(grep -v -E '^(- |FIGURE )' $(TB_BUILD)/bad/gaps.log | tail -n 1)" = "BENCH PASS" ]; then \
		echo "the bench passed a corrupted expected value"; exit 1; \
	else \
		echo "the corrupted expected value was caught"; \
	fi

# one run in the four-state simulator, whose command line SIM_RUN comes from the tools include;
# the bench fails it when a control output is unknown once the resets have been released
bench-four-state:
	@mkdir -p $(TB_BUILD)/four_state
	cd $(TB_BUILD)/four_state && $(SIM_RUN) --timescale 1ns/1ps -I$(abspath $(TB_INCLUDE_DIR)) --top-module tb_aare_aclr \
		$(addprefix $(CURDIR)/,$(TB_RTL) $(TB_SOURCES)) +cases=$(CURDIR)/tests/cases \
		$$(echo "+$(FOUR_STATE_RUN)" | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS) > run.log 2>&1; \
	status=$$?; cd $(CURDIR); \
	grep -E "error|ERROR|BENCH" $(TB_BUILD)/four_state/run.log | sort | uniq -c | sort -rn | head -n 20; \
	echo "exit $$status"; \
	[ $$status = 0 ] && [ "$$(grep -v -E '^(- |FIGURE )' $(TB_BUILD)/four_state/run.log | tail -n 1)" = "BENCH PASS" ]

# STATUS.ALARM without its reset leaves irq_alarm unknown after the resets, which the
# four-state run must report
FOUR_STATE_BAD := $(TB_BUILD)/four_state_bad
bench-four-state-bad:
	@rm -rf $(FOUR_STATE_BAD) && mkdir -p $(FOUR_STATE_BAD)
	@awk '/if \(!rst_n\) begin/ { reset = 1 } reset && /status_alarm <= .0;/ { reset = 0; next } /end else begin/ { reset = 0 } { print }' \
		rtl/aare_hub.sv > $(FOUR_STATE_BAD)/aare_hub.sv
	@if cmp -s rtl/aare_hub.sv $(FOUR_STATE_BAD)/aare_hub.sv; then echo "the reset of STATUS.ALARM was not found in rtl/aare_hub.sv"; exit 1; fi
	@cd $(FOUR_STATE_BAD) && $(SIM_RUN) --timescale 1ns/1ps -I$(CURDIR)/tb --top-module tb_aare_aclr \
		$(addprefix $(CURDIR)/,$(filter-out rtl/aare_hub.sv,$(TB_RTL)) $(TB_SOURCES)) $(CURDIR)/$(FOUR_STATE_BAD)/aare_hub.sv \
		+cases=$(CURDIR)/tests/cases $$(echo "+$(FOUR_STATE_RUN)" | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS) > run.log 2>&1; \
	cd $(CURDIR); grep -E "unknown|BENCH" $(FOUR_STATE_BAD)/run.log | head -n 4; \
	if grep -q "irq_alarm .* unknown after reset" $(FOUR_STATE_BAD)/run.log && \
	   [ "$$(grep -v -E '^(- |FIGURE )' $(FOUR_STATE_BAD)/run.log | tail -n 1)" != "BENCH PASS" ]; then \
		echo "the unknown irq_alarm was caught"; \
	else \
		echo "the four-state run missed an unknown irq_alarm"; exit 1; \
	fi

# each invariant fails on an RTL copy that breaks it, in one short run of the simulator:
# no row below 2i of a product, a transform without its clear, accumulators' done ahead of
# the statistics' one, a stream from position 1, a hole in res_valid
INVARIANT_BAD := $(TB_BUILD)/invariants_bad
INVARIANT_RUN ?= test=alarm
invariant_product_file := rtl/path_chacc_product.sv
invariant_product_edit := s/row\[i\] = '0;/row[i] = 48'(i);/
invariant_product_says := row 1 of the weight product
invariant_transform_file := rtl/aclr_path.sv
invariant_transform_edit := /path_fft u_fft/,/);/ s/(clear)/(1'b0)/
invariant_transform_says := a run reached the transform with no clear
invariant_done_file := rtl/path_chacc.sv
invariant_done_edit := s/else if (last\[10\])/else if (last[0])/
invariant_done_says := the channel accumulators' done rose before
invariant_stream_file := rtl/path_binstat.sv
invariant_stream_edit := /if (check & !stream_active)/,/end else/ s/stream_position <= '0;/stream_position <= 11'd1;/
invariant_stream_says := a result stream started at position 1
invariant_mask_file := rtl/path_binstat.sv
invariant_mask_edit := s/res_valid <= stream_active;/res_valid <= stream_active \& (stream_position != 11'd600);/
invariant_mask_says := bin [0-9]* took a leaving word that came without res_valid

define invariant_bad_run
	@mkdir -p $(INVARIANT_BAD)/$(1)
	@sed -e "$(invariant_$(1)_edit)" $(invariant_$(1)_file) > $(INVARIANT_BAD)/$(1)/$(notdir $(invariant_$(1)_file))
	@if cmp -s $(invariant_$(1)_file) $(INVARIANT_BAD)/$(1)/$(notdir $(invariant_$(1)_file)); then \
		echo "$(1): the edit did not apply to $(invariant_$(1)_file)"; exit 1; fi
	@cd $(INVARIANT_BAD)/$(1) && $(SIM_RUN) --timescale 1ns/1ps -I$(CURDIR)/tb --top-module tb_aare_aclr \
		$(addprefix $(CURDIR)/,$(filter-out $(invariant_$(1)_file),$(TB_RTL)) $(TB_SOURCES)) \
		$(CURDIR)/$(INVARIANT_BAD)/$(1)/$(notdir $(invariant_$(1)_file)) +cases=$(CURDIR)/tests/cases \
		$$(echo "+$(INVARIANT_RUN)" | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS) > run.log 2>&1; true
	@log=$(INVARIANT_BAD)/$(1)/run.log; grep -m 1 "invariant: $(invariant_$(1)_says)" $$log; \
	if grep -q "invariant: $(invariant_$(1)_says)" $$log && \
	   [ "$$(grep -v -E '^(- |FIGURE )' $$log | tail -n 1)" != "BENCH PASS" ]; then \
		echo "$(1): the broken invariant was caught"; \
	else \
		echo "$(1): the run missed the broken invariant ($$log)"; exit 1; \
	fi
endef

bench-invariants-bad:
	@rm -rf $(INVARIANT_BAD)
	$(call invariant_bad_run,product)
	$(call invariant_bad_run,transform)
	$(call invariant_bad_run,done)
	$(call invariant_bad_run,stream)
	$(call invariant_bad_run,mask)
