# Ivanhoe-MCTF: reference model, function checks and the physical flow
PYTHON ?= python3
SIGNOFF ?= signoff

include flow/flow.mk
include flow/backend.mk
include scripts/sim.mk
include scripts/static.mk
include scripts/faults.mk
include scripts/lanes8.mk

.PHONY: cases test-model function check signoff own-checks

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
check: test-model function flow-ci bench-lanes8

# Project's own checks of the targets that signoff does not measure
own-checks: own-sim-checks own-static-checks
own-sim-checks own-static-checks: $(FLOW_OUT)/6_final.odb

# Planted faults start from the own checks' activity files and SPEF
own-check-faults: own-checks

# Whole rebuild to GDS and views, the sign-off run, the own checks and the view SDC check's planted faults
signoff: flow-signoff views own-checks own-check-faults check-view-sdc-faults
