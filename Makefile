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

# Testbench, coverage and mutants on the RTL. One core: with several, the mutant runs
# sometimes fail to start with 'Text file busy' while another thread forks.
function:
	$(SIGNOFF) run signoff/mctf.toml --only lock,design,bench,coverage,mutants -j 1 --out build/signoff/function

# Landing check
check: test-model function flow-ci
