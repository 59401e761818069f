# The project's own static checks of mctf and the arithmetic proofs, from the project's root

FLOW_OUT ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
STATIC_OUT ?= build/own_static
STATIC_DESIGN ?= $(FLOW_OUT)/6_final.odb
STATIC_POWER ?= signoff/mctf_power.toml
STATIC_FUNC_SDC ?= constraints/mctf_func.sdc
STATIC_SHIFT_SDC ?= constraints/mctf_shift.sdc
# Sessions of the clock slew check that run at once, one thread each
STATIC_JOBS ?= 3
STATIC_OPENROAD ?= openroad -python -exit
SBY ?= sby
PROOFS := mctf_energy mctf_blend_lane mctf_reset_sync
export FLOW_HOME
export TMPDIR := /tmp

.PHONY: check-vt check-gating check-clock-slew ir-sources prove own-static-checks

# An OpenROAD check with its own log: the result line on success, the end of the log on failure
define static_check
	@mkdir -p $(STATIC_OUT)
	@$(STATIC_OPENROAD) scripts/$(1).py $(2) > $(STATIC_OUT)/$(1).log 2>&1 \
	    && grep -m 1 '^$(3): ' $(STATIC_OUT)/$(1).log \
	    || { tail -20 $(STATIC_OUT)/$(1).log; exit 1; }
endef

check-vt:
	$(call static_check,vt_share,$(STATIC_DESIGN) $(STATIC_OUT)/vt_share.txt,check-vt)

check-gating:
	$(call static_check,clock_gating,$(STATIC_DESIGN) $(STATIC_OUT)/clock_gating.txt,check-gating)

check-clock-slew:
	$(call static_check,clock_slew,$(STATIC_DESIGN) $(STATIC_FUNC_SDC) $(STATIC_SHIFT_SDC) \
	    $(STATIC_OUT)/clock_slew.txt $(STATIC_JOBS),check-clock-slew)

ir-sources:
	$(call static_check,ir_sources,$(STATIC_DESIGN) $(STATIC_POWER) $(STATIC_OUT)/ir_sources.txt,ir-sources)

# Each proof must end in PASS. FAIL, UNKNOWN, TIMEOUT and ERROR all stop the target.
prove: $(PROOFS:%=prove-%)

prove-%: FORCE
	@mkdir -p $(STATIC_OUT)/prove
	@start=$$(date +%s); \
	if $(SBY) -f -d $(STATIC_OUT)/prove/$* formal/$*.sby > $(STATIC_OUT)/prove/$*.log 2>&1; then \
	    echo "prove: PASS $* in $$(( $$(date +%s) - start )) s ($$(grep -m 1 -o 'engine_0: .*' $(STATIC_OUT)/prove/$*.log))"; \
	else \
	    grep -E 'Assert failed|summary|DONE' $(STATIC_OUT)/prove/$*.log | tail -8; \
	    echo "prove: FAIL $* (log in $(STATIC_OUT)/prove/$*.log)"; \
	    exit 1; \
	fi

# Every check runs, and the target fails if any of them does
own-static-checks:
	@status=0; \
	for check in check-vt check-gating check-clock-slew ir-sources prove; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

FORCE:
