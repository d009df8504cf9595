# the whole sign-off of both levels from a clean checkout, outside CI: the partition first,
# since the top is built and judged on its views

SIGNOFF_DIR ?= $(BUILD)/signoff
SIGNOFF_THREADS ?= 4
SIGNOFF_FLOW_VARS := PNR_PATH_SDC=constraints/aclr_path/flow.sdc PNR_TOP_SDC=constraints/aare_aclr/flow.sdc \
	PATH_ABSTRACT_STAGE=6_final

.PHONY: signoff signoff-layout signoff-path signoff-top
signoff-layout: synth
	$(MAKE) --no-print-directory final-path abstract-path $(SIGNOFF_FLOW_VARS)
	$(MAKE) --no-print-directory final-top $(SIGNOFF_FLOW_VARS)

signoff-path: signoff-layout
	signoff run signoff/aclr_path.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_DIR)/aclr_path

signoff-top: signoff-path
	signoff run signoff/aare_aclr.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_DIR)/aare_aclr

signoff: signoff-top
