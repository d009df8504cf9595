# unit benches of the top's own logic (register port, hub, coefficient and mask units) with the
# partitions stubbed: both benches, then each broken input, which must fail
.PHONY: unit-top
test: unit-top

unit-top:
	@mkdir -p $(BUILD)
	tests/unit/aare_run.sh all > $(BUILD)/unit-top.log 2>&1 || { tail -40 $(BUILD)/unit-top.log; exit 1; }
	@grep -E "^(PASS|pass|FAIL)|acknowledged at edge" $(BUILD)/unit-top.log
