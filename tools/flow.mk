# LAYOUT FLOW
# OpenROAD-flow-scripts with laypnr in place of openroad, from the synthesized netlist.

LAYPNR        ?= /usr/local/bin/laypnr
OPENROAD      ?= openroad
ROUTER        ?= $(LAYPNR)
FLOW_THREADS  ?= 8
SYNTH_NETLIST ?= build/synth/lsu.v
FLOW_SDC      ?= constraints/lsu_func.sdc
FLOW_BUILD    ?= $(abspath build/flow)
# A layout variant (base for release 1.0) has its own results, reports, logs, settings and work folder.
FLOW_VARIANT  ?= base
FLOW_RESULTS   = $(FLOW_BUILD)/results/asap7/lsu/$(FLOW_VARIANT)
FLOW_REPORTS   = $(FLOW_BUILD)/reports/asap7/lsu/$(FLOW_VARIANT)
FLOW_WORK      = $(FLOW_BUILD)$(if $(filter-out base,$(FLOW_VARIANT)),/work_$(FLOW_VARIANT))
FLOW_CONFIG   ?= $(abspath flow/config.mk)
LAYOUT_DONT_USE_CELLS := $(shell sed -n '/^export LAYOUT_DONT_USE_CELLS/,/[^\\]$$/p' $(FLOW_CONFIG) | \
	sed 's/^export LAYOUT_DONT_USE_CELLS *= *//; s/\\$$//' | tr -s ' \n' ' ')

# Hand-over of the placed design: scan swapped and stitched, for sign-off and equivalence.
PLACED_DEF     = $(FLOW_RESULTS)/3_place.def
PLACED_NETLIST = $(FLOW_RESULTS)/3_place.v

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(FLOW_VARIANT) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE_CELLS)' \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOW_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
	3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

.PHONY: flow-netlist floorplan place place-defs place-report place-congestion place-picture check-floorplan flow-clean
.PHONY: cts grt route final flow-settings route-picture

# STAGE SETTINGS
# flow/config.mk is ordered by stage. Each stage restarts when its own part of it, or one of its own
# scripts, changes, and every later stage follows.
FLOW_SETTINGS = $(FLOW_BUILD)/settings$(if $(filter-out base,$(FLOW_VARIANT)),_$(FLOW_VARIANT))
PLACE_SCRIPTS = $(addprefix flow/,floorplan.tcl macros.tcl pins.tcl pdn.tcl scan_swap.tcl scan_stitch.tcl regions.tcl post_place.tcl)
# A variant with scripts or tables of its own names them in FLOW_EXTRA_SCRIPTS, so that they restart it.
PLACE_SCRIPTS += $(FLOW_EXTRA_SCRIPTS)
CTS_SCRIPTS   = $(addprefix flow/,clock_tree_pre.tcl clock_tree_post.tcl timing_excerpt.tcl)
# Scripts of a variant's own clock tree stage restart it from the clock tree only.
CTS_SCRIPTS  += $(FLOW_EXTRA_CTS_SCRIPTS)
GRT_SCRIPTS   = $(addprefix flow/,global_route_pre.tcl global_route_post.tcl timing_excerpt.tcl)
ROUTE_SCRIPTS = $(addprefix flow/,detail_route_post.tcl)
FINAL_SCRIPTS = $(addprefix flow/,final_pre.tcl final_post.tcl timing_excerpt.tcl)

settings_place = sed '/^\# CLOCK TREE$$/,$$d'
settings_cts   = sed -n '/^\# CLOCK TREE$$/,/^\# GLOBAL ROUTE$$/p'
settings_grt   = sed -n '/^\# GLOBAL ROUTE$$/,/^\# DETAILED ROUTE$$/p'
settings_route = sed -n '/^\# DETAILED ROUTE$$/,/^\# FINISH$$/p'
settings_final = sed -n '/^\# FINISH$$/,$$p'

flow-settings:

$(FLOW_SETTINGS)/%.mk: flow-settings
	@mkdir -p $(@D)
	@$(settings_$*) $(FLOW_CONFIG) > $@.new
	@test -s $@.new || { echo "flow settings: no part for $* in $(FLOW_CONFIG)"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The stock flow is told that its own synthesis results are current (-o), so a new netlist, new
# constraints or new placement settings start the flow afresh here. Only this variant is cleared,
# so results kept beside it in other variant folders stay.
flow-netlist: $(FLOW_RESULTS)/1_2_yosys.v

$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) $(FLOW_SDC) $(FLOW_SETTINGS)/place.mk $(PLACE_SCRIPTS)
	rm -rf $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_BUILD)/logs/asap7/lsu/$(FLOW_VARIANT) $(FLOW_BUILD)/objects/asap7/lsu/$(FLOW_VARIANT)
	mkdir -p $(FLOW_RESULTS) $(FLOW_WORK)
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	cp $(SYNTH_NETLIST) $@

floorplan: flow-netlist
	$(ORFS) floorplan

place: flow-netlist
	$(ORFS) place
	$(MAKE) --no-print-directory place-defs
	ODB_FILE=$(FLOW_RESULTS)/3_place.odb DEF_FILE=$(PLACED_DEF) NETLIST_FILE=$(PLACED_NETLIST) \
	  $(LAYPNR) -exit -no_splash $(abspath flow/write_def.tcl) > $(FLOW_WORK)/3_place.def.log 2>&1

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/1_2_yosys.v
	$(MAKE) --no-print-directory place

# CLOCK TREE, ROUTING AND FINISH
# Each stage writes its database and a DEF of it, and a timing excerpt in the flow's reports.
write_stage_def = ODB_FILE=$(FLOW_RESULTS)/$(1).odb DEF_FILE=$(FLOW_RESULTS)/$(1).def \
	$(LAYPNR) -exit -no_splash $(abspath flow/write_def.tcl) > $(FLOW_WORK)/$(1).def.log 2>&1

cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_SETTINGS)/cts.mk $(CTS_SCRIPTS)
	$(ORFS) do-cts
	$(call write_stage_def,4_cts)

grt: $(FLOW_RESULTS)/5_1_grt.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_SETTINGS)/grt.mk $(GRT_SCRIPTS)
	$(ORFS) do-5_1_grt
	$(call write_stage_def,5_1_grt)

route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_SETTINGS)/route.mk $(ROUTE_SCRIPTS)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_stage_def,5_route)

final: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(FLOW_SETTINGS)/final.mk $(FINAL_SCRIPTS)
	$(ORFS) do-finish
	$(ORFS) do-gds

route-picture: $(FLOW_RESULTS)/6_final.gds
	DEF_FILE=$(FLOW_RESULTS)/6_final.def PICTURE_FILE=$(FLOW_WORK)/lsu_route.png HIDDEN_LAYERS="M1 V1 M8 V8" \
	CELL_LEFS="$(call flow_variable,SC_LEF) $(call flow_variable,ADDITIONAL_LEFS)" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS) $(abspath flow/picture.tcl) \
	  > $(FLOW_WORK)/route_picture.log 2>&1
	convert $(FLOW_WORK)/lsu_route.png -resize 480x -colors 64 $(FLOW_WORK)/lsu_route_small.png

# The flow's databases are laypnr's own: a DEF of each stage serves OpenROAD and sign-off.
place-defs:
	for stage in $(FLOW_STAGES); do \
	  test -f $(FLOW_RESULTS)/$$stage.odb || continue; \
	  ODB_FILE=$(FLOW_RESULTS)/$$stage.odb DEF_FILE=$(FLOW_RESULTS)/$$stage.def \
	    $(LAYPNR) -exit -no_splash $(abspath flow/write_def.tcl) > $(FLOW_WORK)/$$stage.def.log 2>&1 || exit 1; \
	done

flow_variable = $(shell $(ORFS) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')

place-report:
	ODB_FILE=$(FLOW_RESULTS)/3_place.odb SDC_FILE=$(FLOW_RESULTS)/3_place.sdc \
	SLOW_LIB_FILES="$(call flow_variable,SLOW_LIB_FILES)" \
	REPORT_FILE=$(FLOW_WORK)/place_timing.rpt ENDPOINT_FILE=$(FLOW_WORK)/place_endpoints.txt \
	  $(LAYPNR) -exit -no_splash -threads $(FLOW_THREADS) $(abspath flow/report_place.tcl) > $(FLOW_WORK)/place_report.log 2>&1

place-congestion:
	ODB_FILE=$(FLOW_RESULTS)/3_place.odb CONGESTION_FILE=$(FLOW_WORK)/place_congestion.rpt \
	MIN_ROUTING_LAYER=$(call flow_variable,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_variable,MAX_ROUTING_LAYER) \
	MIN_CLK_ROUTING_LAYER=$(call flow_variable,MIN_CLK_ROUTING_LAYER) \
	  $(LAYPNR) -exit -no_splash -threads $(FLOW_THREADS) $(abspath flow/report_congestion.tcl) > $(FLOW_WORK)/place_congestion.log 2>&1

place-picture:
	DEF_FILE=$(PLACED_DEF) PICTURE_FILE=$(FLOW_WORK)/lsu_place.png \
	CELL_LEFS="$(call flow_variable,SC_LEF) $(call flow_variable,ADDITIONAL_LEFS)" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS) $(abspath flow/picture.tcl) \
	  > $(FLOW_WORK)/picture.log 2>&1
	convert $(FLOW_WORK)/lsu_place.png -resize 480x -colors 32 $(FLOW_WORK)/lsu_place_small.png

check-floorplan:
	@mkdir -p $(FLOW_WORK)
	CONFIG=$(FLOW_CONFIG) DEF_FILE=$(or $(CHECK_DEF),$(PLACED_DEF)) SDC_FILE=$(abspath $(FLOW_SDC)) \
	TECH_LEF="$(call flow_variable,TECH_LEF)" CELL_LEFS="$(call flow_variable,SC_LEF) $(call flow_variable,ADDITIONAL_LEFS)" \
	LIB_FILES="$(call flow_variable,SLOW_LIB_FILES)" PIN_ORDER_FILE="$(call flow_variable,PIN_ORDER_FILE)" \
	  $(ROUTER) -exit -no_splash -threads $(FLOW_THREADS) $(abspath scripts/check_floorplan.tcl) \
	  > $(FLOW_WORK)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|check_floorplan|Error)' $(FLOW_WORK)/check_floorplan.log; exit $$status

flow-clean:
	rm -rf $(FLOW_BUILD)

# FINISH OF AN ECO VARIANT
# Final report, extraction and GDS from the 6_1_fill database and constraints that an ECO script wrote in
# this variant's results.
.PHONY: flow-finish-eco

flow-finish-eco:
	test -f $(FLOW_RESULTS)/6_1_fill.odb && test -f $(FLOW_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/6_final.sdc
	$(ORFS) do-6_report
	$(ORFS) do-gds

# One of the flow's variables for this variant and configuration: make flow-variable VARIABLE=FILL_CELLS
.PHONY: flow-variable

flow-variable:
	@echo '$(call flow_variable,$(VARIABLE))'
