# the whole sign-off of both levels and of the ECO'd top from a clean checkout, outside CI: the
# layout of both levels and the ECO on the top, the sign-off of the partition and then of both
# tops, which are built and judged on the partition's views and report, the project's own
# checks on the final layouts with their failing inputs, the metal-only change on the ECO'd top
# and the hand-off views of the base and the ECO'd top

SIGNOFF_DIR ?= $(BUILD)/signoff
SIGNOFF_THREADS ?= 4
SIGNOFF_FLOW_VARS := PNR_PATH_SDC=constraints/aclr_path/flow.sdc PNR_TOP_SDC=constraints/aare_aclr/flow.sdc \
	PATH_ABSTRACT_STAGE=6_final
SIGNOFF_OWN_CHECKS ?= check-layout hier-checks scan-sim power-ratio ir-drop bench-four-state

.PHONY: signoff signoff-layout signoff-path signoff-top signoff-own
signoff-layout: synth
	$(MAKE) --no-print-directory final-path abstract-path $(SIGNOFF_FLOW_VARS)
	$(MAKE) --no-print-directory final-top $(SIGNOFF_FLOW_VARS)
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-layout eco-report $(SIGNOFF_FLOW_VARS)

signoff-path: signoff-layout
	signoff run signoff/aclr_path.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_DIR)/aclr_path

signoff-top: signoff-layout
	signoff run signoff/aare_aclr.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_DIR)/aare_aclr

# each own check runs to its end whatever the others give
signoff-own: signoff-layout
	@failed=""; for check in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	[ -z "$$failed" ] || { echo "own checks that fail:$$failed"; exit 1; }

# parts of make signoff
# After the layout the parts run side by side at pinned thread counts, 15 in all. Both tops'
# sign-offs read the partition's report, so they follow that run whatever it gives, and run one
# after the other at 12 threads: side by side at 5 threads each, with the ECO's power check
# beside them, the second top was stopped by the kernel for memory on the machine's 47 GB, and
# one top alone at 14 threads took 65 min and at most 22 GB (memory sampled each minute).
# The IR drop reads the power check's workload activity, so the power checks of the base and then of
# the ECO form one lane and the other own checks another; the hand-off comes last. Each part's
# make runs serially, so no file is built by two jobs at once, such as the RTL bench that both
# power windows need. The power, IR drop and four-state parts then give their checks the
# failing inputs, and the other lane ends with the metal-only change of the ECO'd top and its
# frozen check.
SIGNOFF_PART_DIR ?= $(BUILD)/signoff-parts
SIGNOFF_LAYOUT_THREADS ?= 14
SIGNOFF_PATH_THREADS ?= 10
SIGNOFF_TOP_THREADS ?= 12
SIGNOFF_POWER_THREADS ?= 3
SIGNOFF_OWN_THREADS ?= 2
SIGNOFF_POWER_CHECKS := $(filter power-ratio ir-drop,$(SIGNOFF_OWN_CHECKS)) \
	$(addprefix eco-,$(filter power-ratio ir-drop,$(SIGNOFF_OWN_CHECKS)))
SIGNOFF_OTHER_CHECKS := $(filter-out power-ratio ir-drop,$(SIGNOFF_OWN_CHECKS)) \
	$(addprefix eco-,$(filter-out power-ratio ir-drop,$(SIGNOFF_OWN_CHECKS))) eco-equiv eco-metal
# each own check's failing inputs run in its part, after the check, on the results it left
SIGNOFF_BAD_power-ratio := power-bad
SIGNOFF_BAD_ir-drop := ir-drop-bad
SIGNOFF_BAD_bench-four-state := bench-four-state-bad bench-bad bench-invariants-bad
SIGNOFF_PARTS := layout aclr_path aare_aclr aare_aclr_eco ir-signoff eco-ir-signoff $(SIGNOFF_POWER_CHECKS) \
	$(SIGNOFF_OTHER_CHECKS) handoff

# The final run's sign-off applies the release bars, so that one run of each level gives both
# the whole sign-off and the release verdict. A release run compares its figures with
# runs/signoff.csv and can't rewrite it.
SIGNOFF_RUN_FLAGS ?= --release
signoff_part_make = $(MAKE) --no-print-directory -j1 $(1) TOOL_THREADS=$(2)
signoff_part_run = signoff run signoff/$(1).toml -j $(2) $(SIGNOFF_RUN_FLAGS) --out $(SIGNOFF_DIR)/$(1)

# Only a failed layout stops the parts that follow it. Any other part ends with exit 0, so that
# the next in its lane still runs, and the summary judges it from its record.
.PHONY: $(addprefix signoff-part-,$(SIGNOFF_PARTS))
signoff-part-layout:
	@$(call run_part,layout,$(call signoff_part_make,signoff-layout,$(SIGNOFF_LAYOUT_THREADS)),$(SIGNOFF_PART_DIR)); \
	exit $$status

signoff-part-aclr_path: signoff-part-layout
	@$(call run_part,aclr_path,$(call signoff_part_run,aclr_path,$(SIGNOFF_PATH_THREADS)),$(SIGNOFF_PART_DIR))

signoff-part-aare_aclr: signoff-part-aclr_path
	@$(call run_part,aare_aclr,$(call signoff_part_run,aare_aclr,$(SIGNOFF_TOP_THREADS)),$(SIGNOFF_PART_DIR))

# the ECO'd top after the base top, on the same partition report
signoff-part-aare_aclr_eco: signoff-part-aare_aclr
	@$(call run_part,aare_aclr_eco,$(call signoff_part_run,aare_aclr_eco,$(SIGNOFF_TOP_THREADS)),$(SIGNOFF_PART_DIR))

$(addprefix signoff-part-,$(SIGNOFF_POWER_CHECKS)): signoff-part-%: signoff-part-layout
	@$(call run_part,$*,$(call signoff_part_make,$* $(SIGNOFF_BAD_$*),$(SIGNOFF_POWER_THREADS)) POWER_THREADS=$(SIGNOFF_POWER_THREADS),$(SIGNOFF_PART_DIR))

$(addprefix signoff-part-,$(SIGNOFF_OTHER_CHECKS)): signoff-part-%: signoff-part-layout
	@$(call run_part,$*,$(call signoff_part_make,$* $(SIGNOFF_BAD_$*),$(SIGNOFF_OWN_THREADS)),$(SIGNOFF_PART_DIR))

# per-instance drops and maps from both sign-off runs' voltage files, and their failing inputs
signoff-part-ir-signoff: signoff-part-aare_aclr
	@$(call run_part,ir-signoff,$(call signoff_part_make,ir-signoff ir-signoff-bad,$(SIGNOFF_OWN_THREADS)),$(SIGNOFF_PART_DIR))

signoff-part-eco-ir-signoff: signoff-part-aare_aclr_eco
	@$(call run_part,eco-ir-signoff,$(call signoff_part_make,eco-ir-signoff,$(SIGNOFF_OWN_THREADS)),$(SIGNOFF_PART_DIR))

# the ECO's final netlist against the patched RTL
.PHONY: eco-equiv
eco-equiv:
	$(MAKE) --no-print-directory eco-equiv-netlist ECO_NETLIST=$(ECO_RESULTS)/6_final.v

# the grid description in the hand-off quotes the drop that sign-off and the ir-drop check
# measured, so the hand-off follows both
signoff-part-handoff: signoff-part-aare_aclr signoff-part-aare_aclr_eco $(addprefix signoff-part-,$(SIGNOFF_POWER_CHECKS))
	@$(call run_part,handoff,$(call signoff_part_make,handoff eco-handoff,$(SIGNOFF_OWN_THREADS)),$(SIGNOFF_PART_DIR))

# each lane in its listed order
signoff_lane = $(if $(word 2,$(1)),$(eval signoff-part-$(word 2,$(1)): signoff-part-$(firstword $(1)))$(call \
	signoff_lane,$(wordlist 2,$(words $(1)),$(1))))
$(call signoff_lane,$(SIGNOFF_POWER_CHECKS))
$(call signoff_lane,$(SIGNOFF_OTHER_CHECKS))

# every part runs, and the run fails at the end if any part failed or did not run
signoff:
	@rm -rf $(SIGNOFF_PART_DIR) && mkdir -p $(SIGNOFF_PART_DIR)
	@$(MAKE) --no-print-directory -k -j $(words $(SIGNOFF_PARTS)) $(addprefix signoff-part-,$(SIGNOFF_PARTS)); \
	$(call part_summary,$(SIGNOFF_PART_DIR),$(SIGNOFF_PARTS),sign-off)
