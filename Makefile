# Ivanhoe-MCTF: reference model, function checks and the physical flow
PYTHON ?= python3
SIGNOFF ?= signoff

include flow/flow.mk

.PHONY: cases test-model function check

# Test cases from the reference model
cases:
	$(PYTHON) model/make_cases.py

test-model:
	$(PYTHON) -m unittest discover -s tests -p 'test_*.py'

# Testbench, coverage and mutants on the RTL
function:
	$(SIGNOFF) run signoff/mctf.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# Landing check
check: test-model function flow-ci
