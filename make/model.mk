# Reference model and test cases

PYTHON ?= python3
BUILD ?= build
MODEL_BUILD := $(BUILD)/model

.PHONY: cases model-test

# Regenerate every case and the per-block listings
cases:
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) -B model/gen_cases.py --out tests/cases --dump $(MODEL_BUILD)

# Check the model and the committed cases against it
model-test:
	$(PYTHON) -B model/test_model.py --cases tests/cases
