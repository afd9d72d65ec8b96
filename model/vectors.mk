MODEL_PYTHON ?= python3
MODEL_ENV := PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1
VECTOR_DIR := tests/cases/vectors

.PHONY: vectors model-test

# VECTORS
vectors:
	$(MODEL_ENV) $(MODEL_PYTHON) model/make_vectors.py --out $(VECTOR_DIR) --taps $(TAPS)

# MODEL TESTS
model-test:
	$(MODEL_ENV) $(MODEL_PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py
