# VECTORS FROM THE REFERENCE MODEL

CASES_DIR := tests/cases
CASES_SOURCES := tests/gen_cases.py model/mandolin_model.py

.PHONY: cases model-check

cases: $(CASES_SOURCES)
	python3 tests/gen_cases.py --out $(CASES_DIR)
	python3 tests/test_model.py

model-check:
	python3 tests/test_model.py
