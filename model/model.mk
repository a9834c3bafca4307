# MODEL AND CASES
PYTHON ?= python3
MODEL_BUILD := build/model

.PHONY: cases model-test

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-test:
	mkdir -p $(MODEL_BUILD)
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py
