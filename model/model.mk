MODEL_PYTHON ?= python3
MODEL_CASES := build/model/cases

.PHONY: model-test cases

# numpy stays on one thread so the test runs the same everywhere
model-test:
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 $(MODEL_PYTHON) model/test_model.py
	rm -rf $(MODEL_CASES)
	$(MODEL_PYTHON) model/gen_cases.py --out $(MODEL_CASES)
	diff -r -x README.rst -x "*.tcl" $(MODEL_CASES) tests/cases

cases:
	$(MODEL_PYTHON) model/gen_cases.py --out tests/cases
