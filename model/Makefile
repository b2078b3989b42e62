# REFERENCE MODEL AND TEST VECTORS
PYTHON ?= python3
RUN = OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1 $(PYTHON)
CASES = ../tests/cases
SCRATCH ?= ../build/model

.PHONY: all selftest cases accuracy compare

all: selftest cases accuracy

selftest:
	$(RUN) selftest.py

cases:
	$(RUN) make_cases.py --out $(CASES)

accuracy:
	$(RUN) accuracy.py

# Fails when the committed vectors differ from what the model writes now.
compare:
	rm -rf $(SCRATCH)/cases
	$(RUN) make_cases.py --out $(SCRATCH)/cases
	diff -r -q $(CASES) $(SCRATCH)/cases
