MODEL_BUILD := $(BUILD)/model
MODEL_PYTHON ?= python3
MODEL_ENV := PYTHONPYCACHEPREFIX=$(abspath $(MODEL_BUILD))/pycache OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1

.PHONY: model-test cases
test: model-test

model-test:
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_ENV) $(MODEL_PYTHON) -m pytest -q -p no:cacheprovider --basetemp=$(MODEL_BUILD)/pytest tests/model

cases:
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_ENV) $(MODEL_PYTHON) model/make_cases.py --out tests/cases
