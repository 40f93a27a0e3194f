MODEL_PYTHON ?= python3
MODEL_CASES := build/model/cases

.PHONY: model-test cases

# numpy stays on one thread so the test runs the same everywhere. The folder of
# cases also holds bad inputs of other checks, so only what the generator
# writes is compared.
model-test:
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 $(MODEL_PYTHON) model/test_model.py
	rm -rf $(MODEL_CASES)
	$(MODEL_PYTHON) model/gen_cases.py --out $(MODEL_CASES)
	cd $(MODEL_CASES) && for item in *; do diff -r $$item $(CURDIR)/tests/cases/$$item || exit 1; done
	for folder in tests/cases/*/; do \
		test -d $(MODEL_CASES)/$$(basename $$folder) || { echo "$$folder is not written by the generator"; exit 1; }; \
	done

cases:
	$(MODEL_PYTHON) model/gen_cases.py --out tests/cases
