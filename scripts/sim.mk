# The project's own simulation checks on the netlist of mctf, from the project's root

PYTHON ?= python3
FLOW_OUT ?= build/flow
OWN_OUT ?= build/own
OWN_ODB ?= $(FLOW_OUT)/6_final.odb
OWN_SYNTH ?= $(FLOW_OUT)/1_synth.v
OWN_CHAINS ?= $(FLOW_OUT)/scan_chains.txt
# extract (from the routed database), placement (an estimate before routing) or a SPEF file
OWN_PARASITICS ?= extract

.PHONY: check-scan check-reset-x own-activity check-power check-idle-toggles own-sim-checks views-power

check-scan:
	$(PYTHON) scripts/scan_shift.py --odb $(OWN_ODB) --chains $(OWN_CHAINS) --out $(OWN_OUT)/scan

check-reset-x:
	$(PYTHON) scripts/reset_x.py --netlist $(OWN_SYNTH) --out $(OWN_OUT)/reset_x

# One set of netlist runs serves both the power ratios and the idle toggles. It is skipped while its
# inputs are unchanged.
own-activity:
	$(PYTHON) scripts/sim/activity.py --odb $(OWN_ODB) --out $(OWN_OUT)/activity

check-power: own-activity
	$(PYTHON) scripts/power_ratio.py --odb $(OWN_ODB) --activity $(OWN_OUT)/activity \
	    --parasitics $(OWN_PARASITICS) --out $(OWN_OUT)/power

# Power view for the hand-off: the ratios' report, each run's groups and the activity that they used
views-power: check-power
	@mkdir -p $(VIEW_DIR)/power
	@{ echo "# mctf power at TT from make views-power (scripts/sim.mk), database $(OWN_ODB)" \
	    "md5 $$(md5sum < $(OWN_ODB) | cut -c1-32), commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)"; \
	  echo "# activity: the SAIF files beside this report, from the netlist runs of scripts/sim/activity.py"; \
	  cat $(OWN_OUT)/power/summary.txt; \
	  for run in workload one_in_eight idle; do echo; echo "$$run"; cat $(OWN_OUT)/power/$$run.power.txt; done; \
	} > $(VIEW_DIR)/power/mctf_power.txt
	@for run in workload one_in_eight idle; do cp $(OWN_OUT)/activity/$$run.saif $(VIEW_DIR)/power/mctf_$$run.saif; done
	@head -8 $(VIEW_DIR)/power/mctf_power.txt

check-idle-toggles: own-activity
	$(PYTHON) scripts/idle_toggles.py --activity $(OWN_OUT)/activity/idle_after_reset.saif \
	    --out $(OWN_OUT)/idle_toggles

# Every check runs, and the target fails if any of them does
own-sim-checks:
	@status=0; \
	for check in check-scan check-reset-x views-power check-idle-toggles; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status
