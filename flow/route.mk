# Routing, final database, GDS and hand-off views

.PHONY: route final gds views

$(STAMPS)/global_route.sha: flow/scripts/global_route.tcl flow/scripts/corners.tcl $(STAMPS)/cts.sha FORCE
	$(call write_stamp)
$(STAMPS)/detail_route.sha: flow/scripts/detail_route.tcl $(STAMPS)/global_route.sha FORCE
	$(call write_stamp)
$(STAMPS)/clock_eco_1.sha: flow/scripts/clock_eco.tcl flow/scripts/eco_route.tcl $(STAMPS)/detail_route.sha FORCE
	$(call write_stamp)
$(STAMPS)/clock_eco_2.sha: $(STAMPS)/clock_eco_1.sha FORCE
	$(call write_stamp)
$(STAMPS)/eco_hold.sha: flow/scripts/eco_hold.tcl flow/scripts/shift_hold_endpoints.tcl flow/scripts/eco_route.tcl \
		flow/scripts/corners.tcl $(STAMPS)/clock_eco_2.sha FORCE
	$(call write_stamp)
$(STAMPS)/final.sha: flow/scripts/final.tcl $(STAMPS)/eco_hold.sha FORCE
	$(call write_stamp)

$(FLOW_BUILD)/5_1_grt.odb: $(STAMPS)/global_route.sha | $(FLOW_BUILD)/4_cts.odb
	$(call run_stage,global_route)
$(FLOW_BUILD)/5_2_route.odb: $(STAMPS)/detail_route.sha | $(FLOW_BUILD)/5_1_grt.odb
	$(call run_stage,detail_route)
# The clock latency ECO runs twice: the second pass mends what the routing of
# the first one moved, and passes the database on if nothing is off.
$(FLOW_BUILD)/5_2_clock_1.odb: $(STAMPS)/clock_eco_1.sha | $(FLOW_BUILD)/5_2_route.odb
	$(call run_clock_eco,5_2_route,5_2_clock_1)
$(FLOW_BUILD)/5_2_clock.odb: $(STAMPS)/clock_eco_2.sha | $(FLOW_BUILD)/5_2_clock_1.odb
	$(call run_clock_eco,5_2_clock_1,5_2_clock)
$(FLOW_BUILD)/5_3_eco.odb: $(STAMPS)/eco_hold.sha | $(FLOW_BUILD)/5_2_clock.odb
	$(call run_stage,eco_hold)
$(FLOW_BUILD)/6_final.odb: $(STAMPS)/final.sha | $(FLOW_BUILD)/5_3_eco.odb
	$(call run_stage,final)
$(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v: $(FLOW_BUILD)/6_final.odb ;

define run_clock_eco
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	start=$$(date +%s); \
	ECO_INPUT=$(1) ECO_OUTPUT=$(2) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
		-log $(FLOW_BUILD)/logs/$(2).log flow/scripts/clock_eco.tcl > $(FLOW_BUILD)/logs/$(2).out 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/logs/$(2).out; exit 1; }; \
	echo "clock_eco $(2) $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_BUILD)/logs/times.txt
endef

route: $(FLOW_BUILD)/5_2_route.odb

# The M7 supply straps with the routed clock trunk
.PHONY: supply-image
supply-image: $(FLOW_BUILD)/reports/6_final_supply.png

$(FLOW_BUILD)/reports/6_final_supply.png: $(FLOW_BUILD)/6_final.odb flow/scripts/image.tcl
	IMAGE_STAGE=6_final IMAGE_MODE=supply $(OPENROAD) -no_init -no_splash -exit \
		-log $(FLOW_BUILD)/logs/image.log -gui flow/scripts/image.tcl > /dev/null

final: $(FLOW_BUILD)/6_final.odb

# GDS
# The platform's KLayout technology finds its LEF files relative to the DEF,
# so a copy with paths from the build folder is made at run time. The SRAM
# macros have no layout in the kit and stay empty cells.
KLAYOUT     ?= klayout
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
STREAM_TECH  = $(FLOW_BUILD)/objects/klayout/asap7.lyt
STREAM_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach name,fakeregfile_64x64 fakeram7_64x256 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(name).lef)
STREAM_GDS   = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.def
	mkdir -p $(dir $(STREAM_TECH))
	cp $(PLATFORM_DIR)/KLayout/asap7.lyp $(dir $(STREAM_TECH))
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(STREAM_TECH) --lef-files $(STREAM_LEFS) --reference-dir $(FLOW_BUILD)
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=pif -rd in_def=$< \
		-rd in_files="$(STREAM_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(STREAM_TECH) \
		-rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/gds.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/logs/gds.log; exit 1; }

# Views
# The common session writes the abstract and the netlist, and each mode its
# constraints. Each corner's timing model and parasitics are written in a
# session of its own, from the func constraints.
VIEWS = $(FLOW_BUILD)/views

define run_view
	mkdir -p $(FLOW_BUILD)/logs $(VIEWS)
	VIEW_SESSION=$(1) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
		-log $(FLOW_BUILD)/logs/views_$(1).log flow/scripts/views.tcl > /dev/null \
		|| { tail -20 $(FLOW_BUILD)/logs/views_$(1).log; exit 1; }
endef

views: $(VIEWS)/pif.lef $(VIEWS)/pif_shift.sdc $(VIEWS)/pif_slow.lib $(VIEWS)/pif_fast.lib

$(VIEWS)/pif.lef: $(FLOW_BUILD)/6_final.odb flow/scripts/views.tcl
	$(call run_view,common)
$(VIEWS)/pif.v: $(VIEWS)/pif.lef ;
$(VIEWS)/pif_func.sdc $(VIEWS)/pif_shift.sdc: $(VIEWS)/pif_%.sdc: $(FLOW_BUILD)/6_final.odb flow/scripts/views.tcl $(SDC_FILE)
	$(call run_view,$*)
$(VIEWS)/pif_model.sdc: $(VIEWS)/pif_func.sdc ;
$(VIEWS)/pif_slow.lib $(VIEWS)/pif_fast.lib: $(VIEWS)/pif_%.lib: $(VIEWS)/pif_model.sdc
	$(call run_view,$*)
