# VECTORS FROM THE REFERENCE MODEL

CASES_DIR := tests/cases
CASES_SOURCES := tests/gen_cases.py tests/gen_reset_cases.py model/mandolin_model.py

.PHONY: cases model-check

cases: $(CASES_SOURCES)
	python3 tests/gen_cases.py --out $(CASES_DIR)
	python3 tests/gen_reset_cases.py
	python3 tests/test_model.py

model-check:
	python3 tests/test_model.py

# The committed vectors must be exactly what the generators write today.
.PHONY: cases-check
cases-check:
	rm -rf build/cases_check
	mkdir -p build/cases_check/tree/tests/cases
	cp -r model build/cases_check/tree/
	cp tests/gen_cases.py tests/gen_reset_cases.py build/cases_check/tree/tests/
	cd build/cases_check/tree && python3 tests/gen_cases.py --out tests/cases >/dev/null
	cd build/cases_check/tree && python3 tests/gen_reset_cases.py >/dev/null
	diff -r -q build/cases_check/tree/tests/cases $(CASES_DIR)
