# Physical flow of mctf from the clock tree to the hand-off views, included after flow/flow.mk
# (make -f flow/flow.mk -f flow/backend.mk TARGET)

VIEW_DIR ?= build/views
VIEW_CHECK_DIR ?= $(FLOW_OUT)/views_check
STA ?= sta -no_init -exit
SIGNOFF_OUT ?= build/signoff/mctf
# SIGNOFF_ARGS=--record renews runs/signoff.csv, after a change that moves the main figures
SIGNOFF_ARGS ?=
export VIEW_DIR

BACKEND_SETTINGS := $(FLOW_SETTINGS) flow/backend_settings.tcl flow/backend_load.tcl flow/backend_report.tcl
FUNC_SDC := constraints/mctf_func.sdc
SHIFT_SDC := constraints/mctf_shift.sdc
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CORNER_VIEWS := slow typical fast
VIEW_MODES := func shift
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(foreach view,$(CORNER_VIEWS),$(VIEW_DIR)/mctf_$(mode)_$(view).sdc))
VIEW_SDC_CHECKS := $(foreach mode,$(VIEW_MODES),$(foreach view,$(CORNER_VIEWS),$(VIEW_CHECK_DIR)/view_$(mode)_$(view).passed))

.PHONY: flow-cts flow-global-route flow-route flow-final flow-image flow-unit-image flow-gds flow-reports flow-eco \
    views view-files flow-signoff flow-backend-clean check-view-sdc check-view-sdc-faults check-view-models

flow-cts: $(FLOW_OUT)/4_cts.odb
flow-global-route: $(FLOW_OUT)/5_1_global_route.odb
flow-route: $(FLOW_OUT)/5_route.odb
flow-final: $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.gds $(FLOW_OUT)/6_final.png
flow-image: $(FLOW_OUT)/6_final.png
flow-unit-image: $(FLOW_OUT)/reports/unit_floorplan.png
flow-gds: $(FLOW_OUT)/6_final.gds

# A stage report in the shift mode, beside the functional one that the stage writes itself
define mode_report
	$(call run,$(1)_$(2)_report,env REPORT_STAGE=$(1) REPORT_MODE=$(2) $(OPENROAD) flow/stage_report.tcl)
endef

# Clock tree, with timing repair at both corners
$(eval $(call stamp,cts,$(FLOW_OUT)/3_place.odb flow/cts.tcl flow/clock_repair.tcl $(BACKEND_SETTINGS) $(FUNC_SDC)))
$(FLOW_OUT)/4_cts.odb: $(FLOW_OUT)/stamps/cts
	$(call run,4_cts,$(OPENROAD) flow/cts.tcl)
	$(call mode_report,4_cts,shift)
	@cat $(FLOW_OUT)/reports/4_cts.txt $(FLOW_OUT)/reports/4_cts_shift.txt

# Shift-mode hold repair
$(eval $(call stamp,shift_hold,$(FLOW_OUT)/4_cts.odb flow/shift_hold.tcl $(BACKEND_SETTINGS) $(SHIFT_SDC)))
$(FLOW_OUT)/4_2_shift_hold.odb: $(FLOW_OUT)/stamps/shift_hold
	$(call run,4_2_shift_hold,$(OPENROAD) flow/shift_hold.tcl)
	@cat $(FLOW_OUT)/reports/4_2_shift_hold.txt

# Global route and repair
$(eval $(call stamp,global_route,$(FLOW_OUT)/4_2_shift_hold.odb flow/global_route.tcl flow/clock_repair.tcl $(BACKEND_SETTINGS) $(FUNC_SDC)))
$(FLOW_OUT)/5_1_global_route.odb: $(FLOW_OUT)/stamps/global_route
	$(call run,5_1_global_route,$(OPENROAD) flow/global_route.tcl)
	@grep -E 'Total|overflow' $(FLOW_OUT)/logs/5_1_global_route.log | tail -4
	@cat $(FLOW_OUT)/reports/5_1_global_route.txt

# Congestion map of the global route
$(FLOW_OUT)/reports/5_1_congestion.png $(FLOW_OUT)/reports/5_1_congestion_map.txt &: $(FLOW_OUT)/5_1_global_route.odb \
    flow/congestion_map.py
	$(call run,5_1_congestion_map,$(OPENROAD_PYTHON) flow/congestion_map.py $< $(FLOW_OUT)/reports/5_1_congestion.png \
	    $(FLOW_OUT)/reports/5_1_congestion_map.txt)
	@cat $(FLOW_OUT)/reports/5_1_congestion_map.txt

# Detailed route
$(eval $(call stamp,route,$(FLOW_OUT)/5_1_global_route.odb flow/detail_route.tcl $(BACKEND_SETTINGS)))
$(FLOW_OUT)/5_route.odb: $(FLOW_OUT)/stamps/route
	$(call run,5_route,$(OPENROAD_ROUTE) flow/detail_route.tcl)
	@grep 'Detailed-route violations' $(FLOW_OUT)/logs/5_route.log

# Routed-database ECO for the last timing misses: each mode is repaired in a session of its own, and one
# detailed route follows. A mode with nothing to mend passes the database on unchanged.
$(FLOW_OUT)/objects/5_route.spef: $(FLOW_OUT)/5_route.odb flow/extract.tcl
	@mkdir -p $(@D)
	$(call run,5_route_extract,env EXTRACT_INPUT=5_route.odb EXTRACT_OUTPUT=$@ $(OPENROAD) flow/extract.tcl)

$(eval $(call stamp,eco_func,$(FLOW_OUT)/5_route.odb $(FLOW_OUT)/objects/5_route.spef flow/eco.tcl flow/port_skew.tcl $(BACKEND_SETTINGS) $(FUNC_SDC)))
$(FLOW_OUT)/5_2_eco_func.odb: $(FLOW_OUT)/stamps/eco_func
	$(call run,5_2_eco_func,env ECO_MODE=func ECO_INPUT=5_route.odb ECO_SPEF=$(FLOW_OUT)/objects/5_route.spef \
	    ECO_OUTPUT=5_2_eco_func.odb $(OPENROAD) flow/eco.tcl)
	@grep -E '^ECO' $(FLOW_OUT)/logs/5_2_eco_func.log

$(FLOW_OUT)/objects/5_2_eco_func.spef: $(FLOW_OUT)/5_2_eco_func.odb flow/extract.tcl
	@mkdir -p $(@D)
	$(call run,5_2_eco_func_extract,env EXTRACT_INPUT=5_2_eco_func.odb EXTRACT_OUTPUT=$@ $(OPENROAD) flow/extract.tcl)

$(eval $(call stamp,eco_shift,$(FLOW_OUT)/5_2_eco_func.odb $(FLOW_OUT)/objects/5_2_eco_func.spef flow/eco.tcl $(BACKEND_SETTINGS) $(SHIFT_SDC)))
$(FLOW_OUT)/5_3_eco_shift.odb: $(FLOW_OUT)/stamps/eco_shift
	$(call run,5_3_eco_shift,env ECO_MODE=shift ECO_INPUT=5_2_eco_func.odb ECO_SPEF=$(FLOW_OUT)/objects/5_2_eco_func.spef \
	    ECO_OUTPUT=5_3_eco_shift.odb $(OPENROAD) flow/eco.tcl)
	@grep -E '^ECO' $(FLOW_OUT)/logs/5_3_eco_shift.log

# The route: every signal net again from the guides (see flow/eco_route.tcl)
$(eval $(call stamp,eco_route,$(FLOW_OUT)/5_3_eco_shift.odb flow/eco_route.tcl $(BACKEND_SETTINGS)))
$(FLOW_OUT)/5_eco.odb: $(FLOW_OUT)/stamps/eco_route
	$(call run,5_4_eco_route,env ECO_INPUT=5_3_eco_shift.odb ECO_OUTPUT=5_eco.odb $(OPENROAD_ROUTE) flow/eco_route.tcl)
	@grep -E '^ECO' $(FLOW_OUT)/logs/5_4_eco_route.log

# Slew and capacitance at both corners on the routed ECO's result, with its own extracted parasitics: a net that
# is over a limit gets buffers, and only the nets of new and resized cells are routed again (see
# flow/eco_slew.tcl). A database without violations passes on unchanged.
$(FLOW_OUT)/objects/5_eco.spef: $(FLOW_OUT)/5_eco.odb flow/extract.tcl
	@mkdir -p $(@D)
	$(call run,5_4_eco_extract,env EXTRACT_INPUT=5_eco.odb EXTRACT_OUTPUT=$@ $(OPENROAD) flow/extract.tcl)

$(eval $(call stamp,eco_slew,$(FLOW_OUT)/5_eco.odb $(FLOW_OUT)/objects/5_eco.spef flow/eco_slew.tcl $(BACKEND_SETTINGS) $(FUNC_SDC)))
$(FLOW_OUT)/5_eco_slew.odb: $(FLOW_OUT)/stamps/eco_slew
	$(call run,5_5_eco_slew,env ECO_INPUT=5_eco.odb ECO_SPEF=$(FLOW_OUT)/objects/5_eco.spef ECO_OUTPUT=5_eco_slew.odb \
	    $(OPENROAD_ROUTE) flow/eco_slew.tcl)
	@grep -E '^ECO' $(FLOW_OUT)/logs/5_5_eco_slew.log

# Setup by Vt swaps alone on that database, with its own extracted parasitics: no wire changes (see
# flow/eco_vt.tcl). The routed ECO's setup repair times its new nets by wire-load model.
$(FLOW_OUT)/objects/5_eco_slew.spef: $(FLOW_OUT)/5_eco_slew.odb flow/extract.tcl
	@mkdir -p $(@D)
	$(call run,5_5_eco_slew_extract,env EXTRACT_INPUT=5_eco_slew.odb EXTRACT_OUTPUT=$@ $(OPENROAD) flow/extract.tcl)

$(eval $(call stamp,eco_vt,$(FLOW_OUT)/5_eco_slew.odb $(FLOW_OUT)/objects/5_eco_slew.spef flow/eco_vt.tcl $(BACKEND_SETTINGS) $(FUNC_SDC)))
$(FLOW_OUT)/5_5_eco_vt.odb: $(FLOW_OUT)/stamps/eco_vt
	$(call run,5_5_eco_vt,env ECO_INPUT=5_eco_slew.odb ECO_SPEF=$(FLOW_OUT)/objects/5_eco_slew.spef ECO_OUTPUT=5_5_eco_vt.odb \
	    $(OPENROAD) flow/eco_vt.tcl)
	@grep -E '^ECO' $(FLOW_OUT)/logs/5_5_eco_vt.log

flow-eco: $(FLOW_OUT)/5_5_eco_vt.odb

# Fill, final database, DEF and netlist, from the Vt ECO's output
FINAL_INPUT ?= 5_5_eco_vt
$(eval $(call stamp,final,$(FLOW_OUT)/$(FINAL_INPUT).odb flow/finish.tcl $(BACKEND_SETTINGS)))
$(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.def $(FLOW_OUT)/6_final.v &: $(FLOW_OUT)/stamps/final
	$(call run,6_final,env FINISH_INPUT=$(FINAL_INPUT).odb $(OPENROAD) flow/finish.tcl)

# GDS by KLayout, with the LEF paths of the technology file counted from the DEF's folder. The SRAM fakes have
# no layout and stay empty cells.
$(FLOW_OUT)/objects/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt flow/backend.mk
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	        $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	        $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	        $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
	    --reference-dir $(FLOW_OUT)

$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/6_final.def $(FLOW_OUT)/objects/klayout.lyt
	$(call run,6_gds,env GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=mctf -rd in_def=$< \
	    -rd in_files='$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds' -rd seal_file= -rd out_file=$@ \
	    -rd tech_file=$(FLOW_OUT)/objects/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	@grep -E 'ERROR|WARNING' $(FLOW_OUT)/logs/6_gds.log | sort | uniq -c

$(FLOW_OUT)/6_final.png: $(FLOW_OUT)/6_final.def flow/image.py
	$(call run,6_image,$(KLAYOUT) -zz -r flow/image.py -rd def=$< -rd image=$@)

# Floorplan picture of the final database with the cells coloured by unit (runs/floorplan_units_run6.png)
$(FLOW_OUT)/reports/unit_floorplan.png: $(FLOW_OUT)/6_final.odb flow/unit_image.py
	$(call run,6_unit_image,$(OPENROAD_PYTHON) flow/unit_image.py $< $@)
	@sed -n '/placed cells/,/^Wrote/p' $(FLOW_OUT)/logs/6_unit_image.log

# Reports of the routed and final databases with extracted parasitics, in both modes, and the congestion map
flow-reports: $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/reports/5_1_congestion.png
	$(call mode_report,6_final,func)
	$(call mode_report,6_final,shift)
	@cat $(FLOW_OUT)/reports/6_final_func.txt $(FLOW_OUT)/reports/6_final_shift.txt

# Hand-off views, each corner's Liberty in a session of its own. The SDC of each mode is written for each corner,
# since its port budgets carry the block's clock latency at that corner, and each must pass check-view-sdc.
view-files: $(VIEW_DIR)/mctf.gds $(VIEW_DIR)/mctf.lef $(VIEW_DIR)/mctf.v \
    $(foreach view,$(CORNER_VIEWS),$(VIEW_DIR)/mctf_$(view).lib $(VIEW_DIR)/mctf_$(view)_min.lib)

views: view-files $(VIEW_SDCS) $(VIEW_SDC_CHECKS) $(VIEW_DIR)/port_timing.txt
	@# Copies of the project's SDCs that earlier views held: they need the sign-off helper, so they go
	@rm -f $(VIEW_DIR)/mctf_func.sdc $(VIEW_DIR)/mctf_shift.sdc

$(VIEW_DIR)/mctf.gds: $(FLOW_OUT)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/mctf.v: $(FLOW_OUT)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

# write_timing_model would count the driving cell into every arc from an input
$(VIEW_DIR)/mctf_views.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(VIEW_DIR)/mctf.lef: $(FLOW_OUT)/6_final.odb flow/views.tcl flow/open_tracks.py flow/check_abstract.py
	@mkdir -p $(@D)
	$(call run,views_abstract,env VIEW=abstract $(OPENROAD) flow/views.tcl)
	$(PYTHON) flow/open_tracks.py $@
	$(PYTHON) flow/check_abstract.py $@

# Each corner's session writes the SPEF and write_timing_model's nominal model; the block's figures at each port
# with the view SDC, with and without the derates (flow/model_ports.tcl), move that model to the block's own
# figures and give each output an early arc (flow/timing_model.py).
$(FLOW_OUT)/views/mctf_%.nominal.lib $(VIEW_DIR)/mctf_%.spef: $(FLOW_OUT)/6_final.odb $(VIEW_DIR)/mctf_views.sdc flow/views.tcl
	$(call run,views_$*,env VIEW=$* VIEW_NOMINAL=$(FLOW_OUT)/views/mctf_$*.nominal.lib $(OPENROAD) flow/views.tcl)

$(FLOW_OUT)/views/mctf_%.ports: $(VIEW_DIR)/mctf.v $(VIEW_DIR)/mctf_%.spef $(VIEW_DIR)/mctf_func_%.sdc flow/model_ports.tcl \
    flow/model_sdc.tcl $(FLOW_SETTINGS) flow/backend_settings.tcl
	$(call run,model_ports_$*,env MODEL_CORNER=$* MODEL_PORTS=$@ $(STA) flow/model_ports.tcl)

# Two models of each corner: mctf_CORNER.lib with the latest clock-to-output paths and mctf_CORNER_min.lib with the
# earliest, for a top-level session's minimum analysis
define model_rules
$(VIEW_DIR)/mctf_$(1).lib $(VIEW_DIR)/mctf_$(1)_min.lib &: $(FLOW_OUT)/views/mctf_$(1).nominal.lib \
    $(FLOW_OUT)/views/mctf_$(1).ports $(VIEW_DIR)/mctf_func_$(1).sdc flow/timing_model.py
	$$(PYTHON) flow/timing_model.py $(FLOW_OUT)/views/mctf_$(1).nominal.lib $(FLOW_OUT)/views/mctf_$(1).ports \
	    $(VIEW_DIR)/mctf_func_$(1).sdc $(VIEW_DIR)/mctf_$(1).lib.new $(VIEW_DIR)/mctf_$(1)_min.lib.new \
	    > $(FLOW_OUT)/logs/timing_model_$(1).log
	@cat $(FLOW_OUT)/logs/timing_model_$(1).log
	mv $(VIEW_DIR)/mctf_$(1)_min.lib.new $(VIEW_DIR)/mctf_$(1)_min.lib
	mv $(VIEW_DIR)/mctf_$(1).lib.new $(VIEW_DIR)/mctf_$(1).lib
endef
$(foreach view,$(CORNER_VIEWS),$(eval $(call model_rules,$(view))))

# The worst port timing of the Liberty models by port group, for the integration notes
$(VIEW_DIR)/port_timing.txt: $(foreach view,$(CORNER_VIEWS),$(VIEW_DIR)/mctf_$(view).lib) scripts/liberty_ports.py
	$(PYTHON) scripts/liberty_ports.py $(VIEW_DIR) > $@.new && mv $@.new $@

# For each mode and corner: the stand-alone SDC (flow/view_sdc.tcl); the project's SDC as sign-off reads it, the
# check's reference (flow/check_view_sdc.tcl in openroad); and the check of the view against it in a fresh sta
# session with the views alone (flow/check_view_sdc.py, which says what it compares).
define view_sdc_rules
$(VIEW_DIR)/mctf_$(1)_$(2).sdc: constraints/mctf_$(1).sdc $(FLOW_OUT)/6_final.odb $(VIEW_DIR)/mctf_$(2).spef \
    flow/view_sdc.tcl $(FLOW_SETTINGS) flow/backend_settings.tcl
	$$(call run,views_sdc_$(1)_$(2),env VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SOURCE_SDC=$$< VIEW_OUTPUT=$$@ \
	    $$(OPENROAD) flow/view_sdc.tcl)
	@tail -1 $(FLOW_OUT)/logs/views_sdc_$(1)_$(2).log

$(VIEW_CHECK_DIR)/source_$(1)_$(2).done: constraints/mctf_$(1).sdc $(FLOW_OUT)/6_final.odb $(VIEW_DIR)/mctf_$(2).spef \
    flow/check_view_sdc.tcl $(FLOW_SETTINGS) flow/backend_settings.tcl
	@mkdir -p $$(@D)
	$$(call run,check_view_sdc_source_$(1)_$(2),env CHECK_ROLE=source CHECK_CORNER=$(2) CHECK_SDC=$$< \
	    CHECK_OUT=$(VIEW_CHECK_DIR)/source_$(1)_$(2) $$(OPENROAD) flow/check_view_sdc.tcl)
	@touch $$@

$(VIEW_CHECK_DIR)/view_$(1)_$(2).passed: $(VIEW_DIR)/mctf_$(1)_$(2).sdc $(VIEW_CHECK_DIR)/source_$(1)_$(2).done \
    $(VIEW_DIR)/mctf.v $(VIEW_DIR)/mctf_$(2).spef flow/check_view_sdc.tcl flow/check_view_sdc.py
	@rm -f $$@
	STA="$$(STA)" $$(PYTHON) flow/check_view_sdc.py check --mode $(1) --corner $(2) --view $$< \
	    --reference $(VIEW_CHECK_DIR)/source_$(1)_$(2) --out $(VIEW_CHECK_DIR)/view_$(1)_$(2)
	@touch $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach view,$(CORNER_VIEWS),$(eval $(call view_sdc_rules,$(mode),$(view)))))

check-view-sdc: $(VIEW_SDC_CHECKS)

# The check must fail on each view with planted faults in tests/cases/views
check-view-sdc-faults: $(foreach mode,$(VIEW_MODES),$(foreach view,$(CORNER_VIEWS),$(VIEW_CHECK_DIR)/source_$(mode)_$(view).done))
	STA="$(STA)" $(PYTHON) flow/check_view_sdc.py faults --cases tests/cases/views --reference-dir $(VIEW_CHECK_DIR) \
	    --out $(VIEW_CHECK_DIR)/faults

# The Liberty models against the block's own timing (flow/check_view_models.py says how), each corner in sta
# sessions of its own: the ports with the least setup and least hold slack, MODEL_PICK per kind and clock
# The tolerance is about a third of the clock uncertainty for setup (28 ps); a model further off than that from
# the block would move a top-level verdict.
MODEL_PICK ?= 2
MODEL_TOLERANCE_PS ?= 10
$(VIEW_CHECK_DIR)/mctf_top.v: $(VIEW_DIR)/mctf.v flow/check_view_models.py
	@mkdir -p $(@D)
	$(PYTHON) flow/check_view_models.py wrapper $< $@

define view_model_rules
$(VIEW_CHECK_DIR)/models_$(1)_block.ports: $(VIEW_DIR)/mctf.v $(VIEW_DIR)/mctf_$(1).spef $(VIEW_DIR)/mctf_func_$(1).sdc \
    flow/check_view_models.tcl flow/model_sdc.tcl $(FLOW_SETTINGS) flow/backend_settings.tcl
	@mkdir -p $$(@D)
	$$(call run,check_view_models_$(1)_block,env MODEL_ROLE=block MODEL_CORNER=$(1) MODEL_PICK=$$(MODEL_PICK) \
	    MODEL_OUT=$(VIEW_CHECK_DIR)/models_$(1) $$(STA) flow/check_view_models.tcl)

$(VIEW_CHECK_DIR)/models_$(1)_model.ports: $(VIEW_CHECK_DIR)/models_$(1)_block.ports $(VIEW_DIR)/mctf_$(1).lib \
    $(VIEW_DIR)/mctf_$(1)_min.lib $(VIEW_CHECK_DIR)/mctf_top.v $(VIEW_DIR)/mctf_func_$(1).sdc flow/check_view_models.tcl \
    flow/model_sdc.tcl
	$$(call run,check_view_models_$(1)_model,env MODEL_ROLE=model MODEL_CORNER=$(1) \
	    MODEL_WRAPPER=$(VIEW_CHECK_DIR)/mctf_top.v MODEL_OUT=$(VIEW_CHECK_DIR)/models_$(1) $$(STA) flow/check_view_models.tcl)
endef
$(foreach view,$(CORNER_VIEWS),$(eval $(call view_model_rules,$(view))))

$(VIEW_CHECK_DIR)/models.passed: $(foreach view,$(CORNER_VIEWS),$(VIEW_CHECK_DIR)/models_$(view)_model.ports) \
    flow/check_view_models.py
	@rm -f $@
	$(PYTHON) flow/check_view_models.py compare --dir $(VIEW_CHECK_DIR) --views $(VIEW_DIR) \
	    --tolerance $(MODEL_TOLERANCE_PS) --out $(FLOW_OUT)/reports/view_models.txt
	@touch $@

check-view-models: $(VIEW_CHECK_DIR)/models.passed

# Everything from synthesis to the views, then the whole sign-off run. It takes hours, so start it in the
# background (nohup make -f flow/flow.mk -f flow/backend.mk flow-signoff &) and read its log.
# The sign-off run reads the layout alone, so it waits on the view files but not on the view SDCs' check
flow-signoff: view-files flow-reports flow-unit-image
	@mkdir -p $(FLOW_OUT)/logs
	@echo "$(SIGNOFF) run signoff/mctf.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)  > $(FLOW_OUT)/logs/signoff.log"
	@$(SIGNOFF) run signoff/mctf.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) > $(FLOW_OUT)/logs/signoff.log 2>&1 \
	    || { tail -60 $(FLOW_OUT)/logs/signoff.log; exit 1; }
	@tail -60 $(FLOW_OUT)/logs/signoff.log

flow-backend-clean:
	rm -rf $(FLOW_OUT)/4_* $(FLOW_OUT)/5_* $(FLOW_OUT)/6_* $(FLOW_OUT)/objects $(VIEW_DIR) $(VIEW_CHECK_DIR) \
	    $(FLOW_OUT)/stamps/cts $(FLOW_OUT)/stamps/shift_hold $(FLOW_OUT)/stamps/global_route $(FLOW_OUT)/stamps/route $(FLOW_OUT)/stamps/eco_func $(FLOW_OUT)/stamps/eco_shift \
	    $(FLOW_OUT)/stamps/eco_route $(FLOW_OUT)/stamps/eco_slew $(FLOW_OUT)/stamps/eco_vt \
	    $(FLOW_OUT)/stamps/final
