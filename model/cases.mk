# Reference model and testbench cases

PYTHON ?= python3
MODEL_PYTHON := PYTHONDONTWRITEBYTECODE=1 $(PYTHON)
MODEL_BUILD := build/model

.PHONY: cases cases-check model-test

# Regenerate the committed cases
cases:
	$(MODEL_PYTHON) model/gen_cases.py --out tests/cases
	$(MODEL_PYTHON) tests/gen_review_cases.py --out tests/cases/review

# Regenerate into the build folder and compare with the committed cases
cases-check:
	rm -rf $(MODEL_BUILD)/cases
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) model/gen_cases.py --out $(MODEL_BUILD)/cases
	$(MODEL_PYTHON) tests/gen_review_cases.py --out $(MODEL_BUILD)/cases/review
	diff -r tests/cases $(MODEL_BUILD)/cases
	@echo "cases-check: tests/cases matches model/gen_cases.py and tests/gen_review_cases.py"

# Install pytest from PyPI only when it is missing
model-test:
	@$(PYTHON) -c "import pytest" 2>/dev/null || { echo "model-test: pytest missing, installing it from PyPI"; $(PYTHON) -m pip install --quiet pytest; }
	$(MODEL_PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py
