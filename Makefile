# Deconvolution resampler build

SHELL := /bin/bash
PYTHON ?= python3
export TMPDIR := /tmp

.PHONY: all model-test cases check-cases lint elab-taps ci signoff clean

all: place-slice place-top

# Reference model
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# Regenerate the cases and compare them with the committed ones
check-cases:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r build/cases tests/cases
	@echo "check-cases: generated cases equal the committed ones"

clean:
	rm -rf build/*
