# Planted faults for the project's own checks, from the project's root

PYTHON ?= python3
FLOW_OUT ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
OWN_OUT ?= build/own
STATIC_POWER ?= signoff/mctf_power.toml
OWN_FAULTS_OUT ?= build/own_faults
# Names of some faults to run only those
OWN_FAULTS ?=

.PHONY: own-check-faults

# Each own check must fail on a fault planted in a copy of its input. The copies start from the final
# database and from the activity files and SPEF that own-checks left in OWN_OUT.
own-check-faults:
	FLOW_OUT=$(FLOW_OUT) FLOW_HOME=$(FLOW_HOME) OWN_OUT=$(OWN_OUT) STATIC_POWER=$(STATIC_POWER) \
	    FAULT_OUT=$(OWN_FAULTS_OUT) $(PYTHON) scripts/own_faults.py $(OWN_FAULTS)
