# Physical flow of mctf through placement, from the project's root (make -f flow/flow.mk TARGET)

FLOW_OUT ?= build/flow
DESIGN_JSON ?= design.json
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad -exit -no_init -threads 8
OPENROAD_PYTHON ?= openroad -python -exit -threads 8
# Detailed routing and the routed ECOs scale with threads; the count is pinned, since runs repeat exactly only
# at a fixed count
OPENROAD_ROUTE ?= openroad -exit -no_init -threads 14
YOSYS ?= yosys
KLAYOUT ?= klayout
SIGNOFF ?= signoff
PYTHON ?= python3
export FLOW_OUT DESIGN_JSON FLOW_HOME
export TMPDIR := /tmp

FLOW_RTL := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(DESIGN_JSON) 2>/dev/null)
FLOW_SETTINGS := flow/settings.tcl
PLACE_SESSION := flow/load.tcl constraints/mctf_func.sdc

.PHONY: flow-synth flow-floorplan flow-place-global flow-place ci flow-ci flow-check flow-check-faults flow-early \
    flow-clean FORCE

flow-synth: $(FLOW_OUT)/1_synth.v
flow-floorplan: $(FLOW_OUT)/2_floorplan.odb
flow-place-global: $(FLOW_OUT)/3_place_global.odb
flow-place: $(FLOW_OUT)/3_place.odb $(FLOW_OUT)/3_place.png

# Stage inputs by content. A stamp holds the hashes of its inputs and is rewritten only when one changes, so
# a stage reruns on a changed input and not on a newer date.
define stamp
$(FLOW_OUT)/stamps/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# A tool run with its own log, whose end is shown when it fails
define run
	@mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	@echo "$(2)  > $(FLOW_OUT)/logs/$(1).log"
	@$(2) > $(FLOW_OUT)/logs/$(1).log 2>&1 || { tail -30 $(FLOW_OUT)/logs/$(1).log; exit 1; }
endef

# Synthesis
$(eval $(call stamp,synth,$(DESIGN_JSON) $(FLOW_RTL) flow/synth.tcl $(FLOW_SETTINGS)))
$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/stamps/synth
	$(call run,1_synth,$(YOSYS) -c flow/synth.tcl)
	@cat $(FLOW_OUT)/reports/1_synth_cells.txt

# Floorplan: core, macros and pins, taps and power grid
$(eval $(call stamp,floorplan,$(FLOW_OUT)/1_synth.v flow/floorplan.tcl flow/floorplan.py flow/pdn.tcl $(FLOW_SETTINGS)))
$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/stamps/floorplan
	$(call run,2_1_core,$(OPENROAD) flow/floorplan.tcl)
	$(call run,2_2_macros,$(OPENROAD_PYTHON) flow/floorplan.py)
	$(call run,2_3_pdn,$(OPENROAD) flow/pdn.tcl)
	@cat $(FLOW_OUT)/reports/2_floorplan_sizing.txt

# Scan flops
$(eval $(call stamp,scan,$(FLOW_OUT)/2_floorplan.odb $(FLOW_OUT)/1_synth.v flow/scan_swap.py $(FLOW_SETTINGS)))
$(FLOW_OUT)/2_scan.odb: $(FLOW_OUT)/stamps/scan
	$(call run,2_4_scan,$(OPENROAD_PYTHON) flow/scan_swap.py)

# Global placement and scan chains
$(eval $(call stamp,place_global,$(FLOW_OUT)/2_scan.odb flow/global_place.tcl flow/scan_stitch.py \
    $(PLACE_SESSION) $(FLOW_SETTINGS)))
$(FLOW_OUT)/3_place_global.odb: $(FLOW_OUT)/stamps/place_global
	$(call run,3_1_place_gp,$(OPENROAD) flow/global_place.tcl)
	$(call run,3_2_scan_stitch,$(OPENROAD_PYTHON) flow/scan_stitch.py)

# Repair and detailed placement
$(eval $(call stamp,place,$(FLOW_OUT)/3_place_global.odb flow/place.tcl $(PLACE_SESSION) $(FLOW_SETTINGS)))
$(FLOW_OUT)/3_place.odb: $(FLOW_OUT)/stamps/place
	$(call run,3_3_place,$(OPENROAD) flow/place.tcl)
	@cat $(FLOW_OUT)/reports/3_place_timing.txt

$(FLOW_OUT)/3_place.png: $(FLOW_OUT)/3_place.odb flow/image.py
	$(call run,3_4_image,$(KLAYOUT) -zz -r flow/image.py -rd def=$(FLOW_OUT)/3_place.def -rd image=$@)

# Landing checks on the legalized placement
flow-check: $(FLOW_OUT)/3_place.odb
	$(call run,check_func,env CHECK_MODE=func $(OPENROAD) flow/check.tcl)
	@cat $(FLOW_OUT)/reports/check_func.txt
	$(call run,check_shift,env CHECK_MODE=shift $(OPENROAD) flow/check.tcl)
	@cat $(FLOW_OUT)/reports/check_shift.txt
	$(call run,check_floorplan,$(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW_OUT)/3_place.odb)
	@cat $(FLOW_OUT)/reports/check_floorplan.txt

# Each landing check must catch a fault planted in a copy of its input
flow-check-faults: $(FLOW_OUT)/3_place_global.odb $(FLOW_OUT)/3_place.odb
	$(PYTHON) flow/check_faults.py

flow-early: $(FLOW_OUT)/3_place.odb
	$(SIGNOFF) run signoff/mctf.toml --early $(FLOW_OUT)/3_place.odb --out $(FLOW_OUT)/early

flow-ci: flow-check flow-early

ci: flow-ci

flow-clean:
	rm -rf $(FLOW_OUT)/stamps $(FLOW_OUT)/logs $(FLOW_OUT)/reports $(FLOW_OUT)/*.odb $(FLOW_OUT)/*.v \
	    $(FLOW_OUT)/*.def $(FLOW_OUT)/*.png $(FLOW_OUT)/1_synth.plain_flops $(FLOW_OUT)/abc.constr \
	    $(FLOW_OUT)/scan_chains.txt

FORCE:
