# Physical flow of mctf from the clock tree to the hand-off views, included after flow/flow.mk
# (make -f flow/flow.mk -f flow/backend.mk TARGET)

VIEW_DIR ?= build/views
SIGNOFF_OUT ?= build/signoff/mctf
# SIGNOFF_ARGS=--record renews runs/signoff.csv, after a change that moves the main figures
SIGNOFF_ARGS ?=
export VIEW_DIR

BACKEND_SETTINGS := $(FLOW_SETTINGS) flow/backend_settings.tcl flow/backend_load.tcl flow/backend_report.tcl
FUNC_SDC := constraints/mctf_func.sdc
SHIFT_SDC := constraints/mctf_shift.sdc
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CORNER_VIEWS := slow typical fast

.PHONY: flow-cts flow-global-route flow-route flow-final flow-image flow-unit-image flow-gds flow-reports flow-eco \
    views flow-signoff flow-backend-clean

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
$(eval $(call stamp,cts,$(FLOW_OUT)/3_place.odb flow/cts.tcl $(BACKEND_SETTINGS) $(FUNC_SDC)))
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
$(eval $(call stamp,global_route,$(FLOW_OUT)/4_2_shift_hold.odb flow/global_route.tcl $(BACKEND_SETTINGS) $(FUNC_SDC)))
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

$(eval $(call stamp,eco_func,$(FLOW_OUT)/5_route.odb $(FLOW_OUT)/objects/5_route.spef flow/eco.tcl $(BACKEND_SETTINGS) $(FUNC_SDC)))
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

flow-eco: $(FLOW_OUT)/5_eco.odb

# Fill, final database, DEF and netlist, from the routed ECO's output
FINAL_INPUT ?= 5_eco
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

# Hand-off views, each corner's Liberty in a session of its own
views: $(VIEW_DIR)/mctf.gds $(VIEW_DIR)/mctf.lef $(VIEW_DIR)/mctf.v $(VIEW_DIR)/mctf_func.sdc \
    $(VIEW_DIR)/mctf_shift.sdc $(foreach view,$(CORNER_VIEWS),$(VIEW_DIR)/mctf_$(view).lib)

$(VIEW_DIR)/mctf.gds: $(FLOW_OUT)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/mctf.v: $(FLOW_OUT)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/mctf_%.sdc: constraints/mctf_%.sdc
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

$(VIEW_DIR)/mctf_%.lib: $(FLOW_OUT)/6_final.odb $(VIEW_DIR)/mctf_views.sdc flow/views.tcl
	$(call run,views_$*,env VIEW=$* $(OPENROAD) flow/views.tcl)

# Everything from synthesis to the views, then the whole sign-off run. It takes hours, so start it in the
# background (nohup make -f flow/flow.mk -f flow/backend.mk flow-signoff &) and read its log.
flow-signoff: views flow-reports flow-unit-image
	@mkdir -p $(FLOW_OUT)/logs
	@echo "$(SIGNOFF) run signoff/mctf.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)  > $(FLOW_OUT)/logs/signoff.log"
	@$(SIGNOFF) run signoff/mctf.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) > $(FLOW_OUT)/logs/signoff.log 2>&1 \
	    || { tail -60 $(FLOW_OUT)/logs/signoff.log; exit 1; }
	@tail -60 $(FLOW_OUT)/logs/signoff.log

flow-backend-clean:
	rm -rf $(FLOW_OUT)/4_* $(FLOW_OUT)/5_* $(FLOW_OUT)/6_* $(FLOW_OUT)/objects $(VIEW_DIR) \
	    $(FLOW_OUT)/stamps/cts $(FLOW_OUT)/stamps/shift_hold $(FLOW_OUT)/stamps/global_route $(FLOW_OUT)/stamps/route $(FLOW_OUT)/stamps/eco_func $(FLOW_OUT)/stamps/eco_shift \
	    $(FLOW_OUT)/stamps/eco_route \
	    $(FLOW_OUT)/stamps/final
