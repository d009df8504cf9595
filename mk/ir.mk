# static IR drop of both rails: each partition instance from its pins, the top from the bumps

IR_DIR ?= $(BUILD)/ir
IR_PATH_RESULTS ?= $(BUILD)/pnr/aclr_path/results/asap7/aclr_path/base
IR_TOP_RESULTS ?= $(BUILD)/pnr/aare_aclr/results/asap7/aare_aclr/base
IR_PATH_ODB ?= $(IR_PATH_RESULTS)/6_final.odb
IR_PATH_SDC ?= $(IR_PATH_RESULTS)/6_final.sdc
IR_PATH_SPEF ?= $(IR_PATH_RESULTS)/6_final.spef
IR_PATH_LIB ?= $(IR_PATH_RESULTS)/aclr_path_slow.lib
IR_TOP_ODB ?= $(IR_TOP_RESULTS)/6_final.odb
IR_TOP_SDC ?= $(IR_TOP_RESULTS)/6_final.sdc
IR_TOP_SPEF ?= $(IR_TOP_RESULTS)/6_final.spef
IR_BUMPS ?= signoff/aare_aclr.bumps.toml
IR_INSTANCES ?= u_path0 u_path1 u_path2 u_path3

# SS corner, 0.63 V
IR_SUPPLY ?= 0.63
IR_LIMIT ?= 2.4
IR_TOP_SHARE ?= 1.8
IR_PATH_SHARE ?= 0.6
IR_LOAD_SCALE ?= 1.25
IR_MACRO_POWER ?= fakeram_256x128 3e-3 fakeram_256x64 2e-3 fakeregfile_128x64 1.5e-3 fakeregfile_64x64 1.5e-3

# Sheet resistance of each routing layer (ohm a square) and resistance of each cut (ohm), set
# whatever the layout's database holds. M1 to M7 and V1 to V8 are the platform's RC values
# (setRC.tcl, kohm/um at each layer's minimum width, kohm a cut). That file stops at M7 and
# V8, so M8, M9 and Pad take M7's value and V9 takes V8's, as sign-off does.
IR_SHEET_RESISTANCE ?= M1 1.267515 M2 0.8321598 M3 0.6538518 M4 0.4873992 M5 0.463212 \
  M6 0.3795808 M7 0.4009952 M8 0.4009952 M9 0.4009952 Pad 0.4009952 \
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
# each feed point covers the width of the M9 strap under its pad
IR_BUMP_SIZE ?= 2.0
IR_BUMP_LAYERS ?= M9 M8

# Loads: spec takes each macro at the specification's draw, signoff at its Liberty power at the
# same activity plus that draw, as sign-off counts it. Each partition instance enters the top
# with its own run's power at the same load.
IR_LOADS ?= spec signoff
# tie of each block's pin shapes into one node: widest spread left, and the most rounds
IR_TIE_TOLERANCE ?= 0.005
IR_TIE_ROUNDS ?= 40

# Activity: the workload's SAIF, or with IR_SAIF= a vectorless full load, with random data on
# every data input and memory output, the listed inputs held and every clock gate open. In the
# partitions' scope, % stands for the instance.
IR_SAIF ?= $(POWER_BUILD)/activity/workload.saif
IR_PATH_SAIF ?= $(IR_SAIF)
IR_PATH_SAIF_SCOPE ?= $(POWER_SCOPE)/%
IR_TOP_SAIF ?= $(IR_SAIF)
IR_TOP_SAIF_SCOPE ?= $(POWER_SCOPE)
IR_MIN_ANNOTATED ?= 90
IR_INPUT_ACTIVITY ?= 0.5
IR_STATIC_INPUTS ?= rst_n=1 ctrl_rst_n=1 scan_en=0 test_mode=0 scan_in*=0 reg_*=0 bus_*=0 seq_run=1
IR_CLOCK_GATES ?= ICG*
IR_GATE_ENABLE ?= ENA

ir_env = IR_LIBS='$(1)' IR_ODB=$(2) IR_SDC=$(3) IR_SPEF=$(4) IR_OUT=$(5) \
  IR_SAIF='$(6)' IR_SAIF_SCOPE="$(7)" IR_BLOCK_POWER='$(8)' IR_VSRC_DIR='$(9)' \
  IR_SUPPLY=$(IR_SUPPLY) IR_SHEET_RESISTANCE='$(IR_SHEET_RESISTANCE)' IR_MACRO_POWER='$(IR_MACRO_POWER)' \
  IR_INPUT_ACTIVITY=$(IR_INPUT_ACTIVITY) IR_STATIC_INPUTS='$(IR_STATIC_INPUTS)' \
  IR_CLOCK_GATES='$(IR_CLOCK_GATES)' IR_GATE_ENABLE=$(IR_GATE_ENABLE) IR_BUMP_LAYERS='$(IR_BUMP_LAYERS)' \
  IR_LOADS='$(IR_LOADS)' IR_TIE_TOLERANCE=$(IR_TIE_TOLERANCE) IR_TIE_ROUNDS=$(IR_TIE_ROUNDS)

IR_COMMIT = $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- scripts/ir_drop.tcl scripts/ir_report.py mk/ir.mk || echo ', with local changes')
IR_PYTHON = OPENBLAS_NUM_THREADS=$(TOOL_THREADS) OMP_NUM_THREADS=$(TOOL_THREADS) python3

ir_summary = $(IR_PYTHON) scripts/ir_report.py summary --top $(IR_DIR)/aare_aclr \
  $(foreach instance,$(IR_INSTANCES),--path $(instance)=$(IR_DIR)/aclr_path/$(instance)) \
  --loads $(IR_LOADS) --supply $(IR_SUPPLY) --load-scale $(IR_LOAD_SCALE) --scale 1.25

ir_check_inputs = for file in $(1); do test -f $$file || { echo "ir-drop: missing input $$file"; exit 1; }; done

.PHONY: ir-drop ir-drop-path ir-drop-top ir-drop-bad ir-drop-images
ir-drop: ir-drop-top
	$(ir_summary) --limit $(IR_LIMIT) --top-share $(IR_TOP_SHARE) --path-share $(IR_PATH_SHARE) \
	  --out $(IR_DIR)/summary.txt --maps $(IR_DIR)/maps --commit "$(IR_COMMIT)" \
	  --inputs $(IR_PATH_ODB) $(IR_PATH_SPEF) $(IR_TOP_ODB) $(IR_TOP_SPEF) $(IR_PATH_SAIF) $(IR_TOP_SAIF)

# each instance on its own activity, from its pins
ir-drop-path:
	@$(call ir_check_inputs,$(IR_PATH_ODB) $(IR_PATH_SDC) $(IR_PATH_SPEF) $(IR_PATH_SAIF))
	@for instance in $(IR_INSTANCES); do \
	  out=$(IR_DIR)/aclr_path/$$instance; rm -rf $$out; mkdir -p $$out; echo "grid analysis of aclr_path for $$instance"; \
	  $(call ir_env,$(PATH_LIBS),$(IR_PATH_ODB),$(IR_PATH_SDC),$(IR_PATH_SPEF),$$out,$(IR_PATH_SAIF),$(subst %,$$instance,$(IR_PATH_SAIF_SCOPE)),,) \
	    $(PNR_SCRIPT) scripts/ir_drop.tcl > $$out/ir.log 2>&1 || { tail -n 20 $$out/ir.log; exit 1; }; \
	  $(IR_PYTHON) scripts/ir_report.py level --run $$out --level aclr_path --loads $(IR_LOADS) \
	    --supply $(IR_SUPPLY) --budget $(IR_PATH_SHARE) --scale 2.5 --min-annotated $(IR_MIN_ANNOTATED) || exit 1; \
	done

# partitions as current sinks on their pins, fed from the bump points
ir-drop-top: ir-drop-path
	@$(call ir_check_inputs,$(IR_TOP_ODB) $(IR_TOP_SDC) $(IR_TOP_SPEF) $(IR_PATH_LIB) $(IR_BUMPS) $(IR_TOP_SAIF))
	rm -rf $(IR_DIR)/aare_aclr; mkdir -p $(IR_DIR)/aare_aclr
	$(IR_PYTHON) scripts/ir_sources.py $(IR_BUMPS) $(IR_DIR)/aare_aclr --supply $(IR_SUPPLY) --size $(IR_BUMP_SIZE)
	$(IR_PYTHON) scripts/ir_report.py block-power --out $(IR_DIR)/aare_aclr/partitions.txt \
	  $(foreach instance,$(IR_INSTANCES),$(instance)=$(IR_DIR)/aclr_path/$(instance)) --loads $(IR_LOADS)
	@$(call ir_env,$(TOP_LIBS) $(IR_PATH_LIB),$(IR_TOP_ODB),$(IR_TOP_SDC),$(IR_TOP_SPEF),$(IR_DIR)/aare_aclr,$(IR_TOP_SAIF),$(IR_TOP_SAIF_SCOPE),$(IR_DIR)/aare_aclr/partitions.txt,$(IR_DIR)/aare_aclr) \
	  $(PNR_SCRIPT) scripts/ir_drop.tcl > $(IR_DIR)/aare_aclr/ir.log 2>&1 || { tail -n 20 $(IR_DIR)/aare_aclr/ir.log; exit 1; }
	$(IR_PYTHON) scripts/ir_report.py level --run $(IR_DIR)/aare_aclr --level aare_aclr --loads $(IR_LOADS) \
	  --supply $(IR_SUPPLY) --budget $(IR_TOP_SHARE) --scale 1.25 --min-annotated $(IR_MIN_ANNOTATED)

# A top result without its VSS voltage file at sign-off's load, feed points 1 um off their
# straps' centre lines and a limit below every drop at the specification's draws must each fail
# the check, and limits of 100% must let the same results pass.
ir-drop-bad:
	rm -rf $(IR_DIR)/bad; mkdir -p $(IR_DIR)/bad/shifted; cp -r $(IR_DIR)/aare_aclr $(IR_DIR)/bad/aare_aclr
	for net in VDD VSS; do \
	  awk -F', ' '{ printf "%.3f, %s, %s, %s\n", $$1 + 1.0, $$2, $$3, $$4 }' $(IR_DIR)/aare_aclr/$$net.vsrc \
	    > $(IR_DIR)/bad/shifted/$$net.vsrc; \
	done
	! $(call ir_env,$(TOP_LIBS) $(IR_PATH_LIB),$(IR_TOP_ODB),$(IR_TOP_SDC),$(IR_TOP_SPEF),$(IR_DIR)/bad/shifted,$(IR_TOP_SAIF),$(IR_TOP_SAIF_SCOPE),$(IR_DIR)/aare_aclr/partitions.txt,$(IR_DIR)/bad/shifted) \
	  $(PNR_SCRIPT) scripts/ir_drop.tcl > $(IR_DIR)/bad/shifted/ir.log 2>&1
	grep "^Error: .* feed points" $(IR_DIR)/bad/shifted/ir.log
	rm $(IR_DIR)/bad/aare_aclr/signoff/VSS.csv
	! $(IR_PYTHON) scripts/ir_report.py level --run $(IR_DIR)/bad/aare_aclr --level aare_aclr --loads $(IR_LOADS) \
	  --supply $(IR_SUPPLY) --budget $(IR_TOP_SHARE)
	! $(ir_summary) --loads spec --limit 0.01 --top-share $(IR_TOP_SHARE) --path-share $(IR_PATH_SHARE) \
	  --out $(IR_DIR)/bad/low_limit.txt > /dev/null
	tail -n 4 $(IR_DIR)/bad/low_limit.txt
	$(ir_summary) --limit 100 --top-share 100 --path-share 100 --out $(IR_DIR)/bad/high_limit.txt > /dev/null
	tail -n 1 $(IR_DIR)/bad/high_limit.txt

# maps of the latest run for the documents, one set for each load
ir-drop-images:
	@test -f $(IR_DIR)/summary.txt || { echo "no IR drop run in $(IR_DIR)"; exit 1; }
	mkdir -p doc/images/ir
	for load in $(IR_LOADS); do \
	  for map in $(IR_DIR)/maps/$$load/*.png; do cp $$map doc/images/ir/$${load}_$$(basename $$map); done; \
	done

# Sign-off's own drops of both levels added per instance: the top's row for each instance plus
# the partition's worst, at sign-off's load and at IR_LOAD_SCALE times it
IR_SIGNOFF_DIR ?= $(SIGNOFF_DIR)
IR_SIGNOFF_OUT ?= $(BUILD)/ir-signoff
IR_SIGNOFF_BAD = $(IR_SIGNOFF_OUT)/bad
IR_SIGNOFF_LEVELS = aare_aclr aclr_path
# the design name in the top's sign-off report (the ECO'd top's is aare_aclr_eco)
IR_TOP_NAME ?= aare_aclr

ir_signoff = OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 python3 scripts/ir_signoff_maps.py \
  --top $(1)/aare_aclr --top-name $(IR_TOP_NAME) --partition $(1)/aclr_path --instances $(IR_INSTANCES) --supply $(IR_SUPPLY) \
  --load-scale $(IR_LOAD_SCALE) --top-share $(IR_TOP_SHARE) --path-share $(IR_PATH_SHARE) \
  --commit $(shell git rev-parse --short HEAD) --out $(2)

.PHONY: ir-signoff ir-signoff-bad ir-signoff-images
ir-signoff:
	rm -rf $(IR_SIGNOFF_OUT)/maps $(IR_SIGNOFF_OUT)/summary.txt
	$(call ir_signoff,$(IR_SIGNOFF_DIR),$(IR_SIGNOFF_OUT)) --limit $(IR_LIMIT)

# On copies of sign-off's files, a partition VSS file with one line cut short, a top without its
# VSS file, a top report whose worst drops disagree with its voltage files and a limit below the
# totals must each fail, and a limit of 100% must pass.
ir-signoff-bad:
	rm -rf $(IR_SIGNOFF_BAD)
	for level in $(IR_SIGNOFF_LEVELS); do \
	  mkdir -p $(IR_SIGNOFF_BAD)/inputs/$$level/ir; \
	  cp $(IR_SIGNOFF_DIR)/$$level/report.json $(IR_SIGNOFF_BAD)/inputs/$$level/; \
	  cp $(IR_SIGNOFF_DIR)/$$level/ir/VDD.voltage.csv $(IR_SIGNOFF_DIR)/$$level/ir/VSS.voltage.csv \
	    $(IR_SIGNOFF_BAD)/inputs/$$level/ir/; \
	done
	cp -r $(IR_SIGNOFF_BAD)/inputs $(IR_SIGNOFF_BAD)/garbled
	awk 'NR == 5000 { sub(/,[^,]*$$/, "") } { print }' $(IR_SIGNOFF_BAD)/inputs/aclr_path/ir/VSS.voltage.csv \
	  > $(IR_SIGNOFF_BAD)/garbled/aclr_path/ir/VSS.voltage.csv
	! $(call ir_signoff,$(IR_SIGNOFF_BAD)/garbled,$(IR_SIGNOFF_BAD)/garbled.out) --limit $(IR_LIMIT) \
	  > /dev/null 2> $(IR_SIGNOFF_BAD)/garbled.log
	grep ":5000: unparsed line" $(IR_SIGNOFF_BAD)/garbled.log
	cp -r $(IR_SIGNOFF_BAD)/inputs $(IR_SIGNOFF_BAD)/missing
	rm $(IR_SIGNOFF_BAD)/missing/aare_aclr/ir/VSS.voltage.csv
	! $(call ir_signoff,$(IR_SIGNOFF_BAD)/missing,$(IR_SIGNOFF_BAD)/missing.out) --limit $(IR_LIMIT) \
	  > /dev/null 2> $(IR_SIGNOFF_BAD)/missing.log
	grep "aare_aclr/ir/VSS.voltage.csv: missing" $(IR_SIGNOFF_BAD)/missing.log
	cp -r $(IR_SIGNOFF_BAD)/inputs $(IR_SIGNOFF_BAD)/report
	sed -E 's/"[0-9.]+ % \(at most/"0.1 % (at most/' $(IR_SIGNOFF_BAD)/inputs/aare_aclr/report.json \
	  > $(IR_SIGNOFF_BAD)/report/aare_aclr/report.json
	! $(call ir_signoff,$(IR_SIGNOFF_BAD)/report,$(IR_SIGNOFF_BAD)/report.out) --limit $(IR_LIMIT) \
	  > /dev/null 2> $(IR_SIGNOFF_BAD)/report.log
	grep "report.json reports" $(IR_SIGNOFF_BAD)/report.log
	! $(call ir_signoff,$(IR_SIGNOFF_BAD)/inputs,$(IR_SIGNOFF_BAD)/low_limit) --limit 0.5 > /dev/null
	grep "total .* over the limit" $(IR_SIGNOFF_BAD)/low_limit/summary.txt
	$(call ir_signoff,$(IR_SIGNOFF_BAD)/inputs,$(IR_SIGNOFF_BAD)/high_limit) --limit 100 > /dev/null
	tail -n 1 $(IR_SIGNOFF_BAD)/high_limit/summary.txt

ir-signoff-images:
	@test -f $(IR_SIGNOFF_OUT)/summary.txt || { echo "no sign-off IR summary in $(IR_SIGNOFF_OUT)"; exit 1; }
	rm -rf doc/images/ir-signoff; mkdir -p doc/images/ir-signoff
	cp $(IR_SIGNOFF_OUT)/maps/*.png doc/images/ir-signoff/
