# SPEED GRADE 975 MHZ (RELEASE 1.2)
# The grade is release 1.0 at 975 MHz, a layout of its own in the same slot. Its RTL is a patched copy of
# rtl/, its bench and design file are derived from the released ones, and its layout is a variant of the
# flow with its own constraints, settings, build folders and views. Release 1.0 is untouched by all of it.

GRADE_PATCH = grade/id_975.patch
GRADE_DIR = build/g975
GRADE_SOURCE = $(GRADE_DIR)/source
GRADE_DESIGN = $(GRADE_DIR)/design.json
GRADE_RTL_FILES = $(addprefix $(GRADE_SOURCE)/,$(RTL_FILES))
GRADE_FUNC_SDC = constraints/lsu_975_func.sdc
GRADE_SYNTH_DIR = $(GRADE_DIR)/synth
GRADE_TRIAL_SYNTH_DIR = $(GRADE_DIR)/trial_synth
GRADE_SIGNOFF_CONFIG = signoff/lsu_975.toml
BENCH_FILES = $(sort $(wildcard tb/*.sv tb/*.svh tb/models/*.sv tb/models/*.svh))

.PHONY: grade-source check-grade-bench check-grade-bench-faults grade-synth grade-trial-synth

grade-source: $(GRADE_DESIGN)

# The patch may touch rtl/ only; the bench and design file are derived, never patched.
$(GRADE_DESIGN): design.json $(GRADE_PATCH) $(RTL_FILES) $(BENCH_FILES) scripts/grade_bench.py
	@if grep '^+++ ' $(GRADE_PATCH) | grep -v '^+++ b/rtl/'; then \
	  echo "grade-source: $(GRADE_PATCH) touches files outside rtl/"; exit 1; fi
	rm -rf $(GRADE_SOURCE) && mkdir -p $(GRADE_SOURCE)
	cp -r rtl $(GRADE_SOURCE)/
	patch -d $(GRADE_SOURCE) -p1 --no-backup-if-mismatch --quiet < $(GRADE_PATCH)
	python3 scripts/grade_bench.py derive --tb tb --design design.json --source $(GRADE_SOURCE) --out $@.new
	python3 scripts/grade_bench.py check --tb tb --design design.json --source $(GRADE_SOURCE) --out $@.new
	mv $@.new $@

$(GRADE_RTL_FILES): $(GRADE_DESIGN)

check-grade-bench: $(GRADE_DESIGN)
	python3 scripts/grade_bench.py check --tb tb --design design.json --source $(GRADE_SOURCE) --out $(GRADE_DESIGN)

# The check on copies that differ by one more line: a loosened cycle limit in the bench, and a run dropped
# from the design file. Each must fail.
GRADE_FAULTS = $(GRADE_DIR)/faults

check-grade-bench-faults: $(GRADE_DESIGN)
	@rm -rf $(GRADE_FAULTS) && mkdir -p $(GRADE_FAULTS)
	@cp -r $(GRADE_SOURCE) $(GRADE_FAULTS)/bench && sed 's#"$(GRADE_SOURCE)/#"$(GRADE_FAULTS)/bench/#' $(GRADE_DESIGN) > $(GRADE_FAULTS)/bench.json
	@sed -i '0,/cycle_limit = 6000;/s//cycle_limit = 60000;/' $(GRADE_FAULTS)/bench/tb/lsu_tb_tests.svh
	@cp -r $(GRADE_SOURCE) $(GRADE_FAULTS)/design && sed 's#"$(GRADE_SOURCE)/#"$(GRADE_FAULTS)/design/#' $(GRADE_DESIGN) > $(GRADE_FAULTS)/design.json
	@sed -i '/"+test=parity",/d' $(GRADE_FAULTS)/design.json
	@status=0; for fault in bench design; do \
	  if python3 scripts/grade_bench.py check --tb tb --design design.json --source $(GRADE_FAULTS)/$$fault \
	       --out $(GRADE_FAULTS)/$$fault.json > $(GRADE_FAULTS)/$$fault.txt 2>&1; then \
	    echo "check-grade-bench-faults: $$fault: the check passed a changed copy"; status=1; \
	  else echo "check-grade-bench-faults: $$fault: the check failed, as it must:"; sed -n '2,4p' $(GRADE_FAULTS)/$$fault.txt; fi; \
	done; exit $$status

# SYNTHESIS OF THE GRADE
# The trial takes release 1.0's synthesis (its 900 MHz constraints) of the patched copy: the frozen
# netlist with the new ID. The grade itself is synthesized against its own constraints.
grade-trial-synth: $(GRADE_TRIAL_SYNTH_DIR)/$(TOP).v
grade-synth: $(GRADE_SYNTH_DIR)/$(TOP).v

ifeq ($(filter $(SYNTH_DIR),$(GRADE_TRIAL_SYNTH_DIR) $(GRADE_SYNTH_DIR)),)
$(GRADE_TRIAL_SYNTH_DIR)/$(TOP).v: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(GRADE_TRIAL_SYNTH_DIR) SYNTH_RTL_FILES='$(GRADE_RTL_FILES)'

$(GRADE_SYNTH_DIR)/$(TOP).v: $(GRADE_DESIGN) $(GRADE_FUNC_SDC) tools/synth.tcl $(GRADE_DIR)/synth_settings.txt
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(GRADE_SYNTH_DIR) SYNTH_RTL_FILES='$(GRADE_RTL_FILES)' \
	  FUNC_SDC=$(GRADE_FUNC_SDC) SYNTH_GATE_TREE_LATENCY=$(GRADE_GATE_TREE_LATENCY) \
	  SYNTH_SETTINGS_FILE=$(GRADE_DIR)/synth_settings.txt
endif

# The grade's synthesis counts the clock tree behind each clock gate, 70 ps for up to 35 registers and more
# for more. On the RTL revision without it (g975-6), the store queue's address gates, 85 registers each, were
# clocked 110 to 150 ps ahead of their registers at SS, and their enables from cmp_flush_sqid missed by up
# to 16.6 ps after the timing ECO; synthesis had taken those enables to have that time more. The setting
# restarts the grade's synthesis when it changes.
GRADE_GATE_TREE_LATENCY = 70

$(GRADE_DIR)/synth_settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "SYNTH_GATE_TREE_LATENCY=$(GRADE_GATE_TREE_LATENCY)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# LAYOUT OF THE TRIAL
# The trial netlist through placement with release 1.0's floorplan and settings, against the grade's
# constraints.
GRADE_TRIAL_FLOW = $(MAKE) --no-print-directory FLOW_VARIANT=trial975 FLOW_SDC=$(GRADE_FUNC_SDC) \
	SYNTH_NETLIST=$(GRADE_TRIAL_SYNTH_DIR)/$(TOP).v

.PHONY: grade-trial-place

grade-trial-place: $(GRADE_TRIAL_SYNTH_DIR)/$(TOP).v
	$(GRADE_TRIAL_FLOW) place
	$(GRADE_TRIAL_FLOW) place-report

# SLACK BY GROUP AND UNIT
# make slack-groups GROUPS_VARIANT=trial975 GROUPS_STAGE=3_place [GROUPS_SDC=...]
# One session a corner: failing setup endpoints at the slow corner, failing hold endpoints at the fast one.
GROUPS_VARIANT ?= g975
GROUPS_STAGE ?= 3_place
GROUPS_SDC ?= $(GRADE_FUNC_SDC)
GROUPS_RESULTS = $(FLOW_BUILD)/results/asap7/$(TOP)/$(GROUPS_VARIANT)
GROUPS_DIR = $(FLOW_BUILD)/groups_$(GROUPS_VARIANT)

.PHONY: slack-groups

slack-groups:
	@mkdir -p $(GROUPS_DIR)
	@status=0; for corner in slow fast; do \
	  spef=; case $(GROUPS_STAGE) in 6_final) spef=$(GROUPS_RESULTS)/6_final_$$corner.spef;; esac; \
	  libs='$(call corner_libs,slow)'; test $$corner = fast && libs='$(call corner_libs,fast)'; \
	  ODB_FILE=$(GROUPS_RESULTS)/$(GROUPS_STAGE).odb SDC_FILE=$(abspath $(GROUPS_SDC)) CORNER=$$corner SPEF_FILE=$$spef \
	  LIB_FILES="$$libs" REPORT_FILE=$(GROUPS_DIR)/$(GROUPS_STAGE)_$$corner.rpt \
	    $(ROUTER) -exit -no_splash -threads $(FLOW_THREADS) $(abspath scripts/slack_groups.tcl) \
	    > $(GROUPS_DIR)/$(GROUPS_STAGE)_$$corner.log 2>&1 || { tail -5 $(GROUPS_DIR)/$(GROUPS_STAGE)_$$corner.log; status=1; }; \
	done; exit $$status

# LAYOUT OF THE GRADE
GRADE_FLOW_CONFIG = $(abspath flow/config_975.mk)
GRADE_VARIANT ?= g975
GRADE_FLOW = $(MAKE) --no-print-directory FLOW_VARIANT=$(GRADE_VARIANT) FLOW_CONFIG=$(GRADE_FLOW_CONFIG) FLOW_SDC=$(GRADE_FUNC_SDC) \
	SYNTH_NETLIST=$(GRADE_SYNTH_DIR)/$(TOP).v

.PHONY: grade-place grade-cts grade-grt grade-route grade-final

grade-place: $(GRADE_SYNTH_DIR)/$(TOP).v
	$(GRADE_FLOW) place
	$(GRADE_FLOW) place-report
grade-cts grade-grt grade-route grade-final: $(GRADE_SYNTH_DIR)/$(TOP).v
	$(GRADE_FLOW) $(subst grade-,,$@)

# HAND-OFF VIEWS OF THE GRADE
# The views of release 1.0, from the grade's layout and constraints, in a folder of their own. The
# abstract must have 1.0's pins: the same names, order, layers and places.
GRADE_RESULTS = $(FLOW_BUILD)/results/asap7/$(TOP)/$(GRADE_VARIANT)
GRADE_VIEWS = $(FLOW_BUILD)/views_975
GRADE_LAYOUT_RUN ?= g975-8
GRADE_ID = $(call id_value,$(GRADE_SOURCE)/rtl/lsu_config.sv)

.PHONY: grade-views check-grade-abstract check-grade-abstract-faults grade-checks

grade-views: grade-eco-final
	$(GRADE_FLOW) views VIEWS_RESULTS=$(GRADE_ECO_RESULTS) VIEWS_DIR=$(GRADE_VIEWS) \
	  VIEWS_WORK=$(FLOW_BUILD)/views_975_work LAYOUT_RUN=$(GRADE_LAYOUT_RUN) FUNC_SDC=$(GRADE_FUNC_SDC) \
	  LAYOUT_GRADE="975 MHz speed grade (clk 1.0256 ns, cfg_clk 2.0512 ns), ID register 0x$(GRADE_ID)" \
	  LAYOUT_ECO="flow/timing_eco.tcl on the routed database of run $(GRADE_LAYOUT_RUN)"
	$(MAKE) --no-print-directory check-grade-abstract

check-grade-abstract:
	python3 -B scripts/compare_lef_pins.py $(FLOW_BUILD)/views/lsu.lef $(GRADE_VIEWS)/lsu.lef

# The comparison on a copy of the grade's abstract with one pin moved by one track: it must fail.
check-grade-abstract-faults:
	@mkdir -p $(GRADE_DIR)/faults
	@awk 'moved == 0 && /^ *RECT / { $$3 = sprintf("%.3f", $$3 + 0.048); $$5 = sprintf("%.3f", $$5 + 0.048); moved = 1 } \
	  { print }' $(GRADE_VIEWS)/lsu.lef > $(GRADE_DIR)/faults/moved_pin.lef
	@if python3 -B scripts/compare_lef_pins.py $(FLOW_BUILD)/views/lsu.lef $(GRADE_DIR)/faults/moved_pin.lef; then \
	  echo "check-grade-abstract-faults: a moved pin passed"; exit 1; \
	else echo "check-grade-abstract-faults: the comparison failed on a moved pin, as it must"; fi

# OWN CHECKS ON THE GRADE'S LAYOUT
# As for release 1.0, with the grade's constraints and settings, and the four-state check also on the
# routed netlist, where scan_out is reported but not judged (the last flop of each chain).
grade-checks:
	@status=0; \
	$(GRADE_FLOW) check-floorplan CHECK_DEF=$(GRADE_RESULTS)/3_place.def || status=1; \
	$(GRADE_FLOW) check-floorplan CHECK_DEF=$(GRADE_ECO_RESULTS)/6_final.def || status=1; \
	$(GRADE_FLOW) scan-shift PLACED_NETLIST=$(GRADE_ECO_RESULTS)/6_final.v CHECKS_DIR=build/checks/g975 || status=1; \
	$(GRADE_FLOW) xprop xprop-netlist XPROP_RTL='$(GRADE_RTL_FILES)' XPROP_NETLIST=$(GRADE_SYNTH_DIR)/$(TOP).v \
	  CHECKS_DIR=build/checks/g975 || status=1; \
	$(GRADE_FLOW) xprop-netlist XPROP_NETLIST=$(GRADE_ECO_RESULTS)/6_final.v XPROP_ARGS=+scan_out_is_data \
	  XPROP_LOG=xprop_routed.log CHECKS_DIR=build/checks/g975 || status=1; \
	$(GRADE_FLOW) insertion-delay CLOCK_TREE_DEF=$(GRADE_ECO_RESULTS)/6_final.def \
	  CLOCK_TREE_SPEF=$(GRADE_ECO_RESULTS)/6_final_slow.spef FUNC_SDC=$(GRADE_FUNC_SDC) CHECKS_DIR=build/checks/g975 || status=1; \
	$(GRADE_FLOW) vt-mix VT_MIX_INPUT=$(GRADE_ECO_RESULTS)/6_final.def || status=1; \
	exit $$status

# TIMING ECO ON THE ROUTED GRADE
# The last setup and hold misses of the routed grade are repaired on its database (flow/timing_eco.tcl),
# which becomes the start of the finishing stage of a variant of its own, as for the 1.1 ECO.
GRADE_ECO_VARIANT = $(GRADE_VARIANT)e
GRADE_ECO_RESULTS = $(FLOW_BUILD)/results/asap7/$(TOP)/$(GRADE_ECO_VARIANT)
GRADE_ECO_REPORTS = $(FLOW_BUILD)/reports/asap7/$(TOP)/$(GRADE_ECO_VARIANT)
GRADE_ECO_SETUP_MARGIN ?= 5
GRADE_ECO_HOLD_MARGIN ?= 8
# The hit flags of the store queue missed by up to 7.7 ps from the completion port after routing, while
# every path from them kept over 540 ps (g975-4): they take a delay buffer on their clock.
GRADE_ECO_SKEW_BUFFER ?= BUFx2_ASAP7_75t_L
GRADE_ECO_SKEW_KEEP ?= 100
grade_variable = $(shell $(GRADE_FLOW) flow-variable VARIABLE=$(1))

.PHONY: grade-eco grade-eco-final

grade-eco: grade-final
	$(MAKE) --no-print-directory $(GRADE_ECO_RESULTS)/6_1_fill.odb

# The ECO starts again when the routed grade or the script changes.
ifneq ($(FLOW_VARIANT),$(GRADE_ECO_VARIANT))
$(GRADE_ECO_RESULTS)/6_1_fill.odb: $(GRADE_RESULTS)/6_final.gds flow/timing_eco.tcl
	rm -rf $(GRADE_ECO_RESULTS) $(GRADE_ECO_REPORTS) $(FLOW_BUILD)/logs/asap7/$(TOP)/$(GRADE_ECO_VARIANT) \
	  $(FLOW_BUILD)/objects/asap7/$(TOP)/$(GRADE_ECO_VARIANT)
	mkdir -p $(GRADE_ECO_RESULTS) $(GRADE_ECO_REPORTS)
	START_DB=$(GRADE_RESULTS)/6_final.odb ECO_DB=$(GRADE_ECO_RESULTS)/eco.odb SDC_FILE=$(abspath $(GRADE_FUNC_SDC)) \
	SLOW_LIB_FILES="$(call grade_variable,SLOW_LIB_FILES)" FAST_LIB_FILES="$(call grade_variable,FAST_LIB_FILES)" \
	SLOW_SPEF=$(GRADE_RESULTS)/6_final_slow.spef FAST_SPEF=$(GRADE_RESULTS)/6_final_fast.spef \
	SETUP_MARGIN=$(GRADE_ECO_SETUP_MARGIN) HOLD_MARGIN=$(GRADE_ECO_HOLD_MARGIN) \
	USEFUL_SKEW_BUFFER=$(GRADE_ECO_SKEW_BUFFER) USEFUL_SKEW_KEEP=$(GRADE_ECO_SKEW_KEEP) \
	LAYOUT_SCRIPTS=$(abspath flow) REPORTS_DIR=$(GRADE_ECO_REPORTS) FILL_CELLS="$(call grade_variable,FILL_CELLS)" \
	MIN_ROUTING_LAYER=$(call grade_variable,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call grade_variable,MAX_ROUTING_LAYER) \
	MIN_CLK_ROUTING_LAYER=$(call grade_variable,MIN_CLK_ROUTING_LAYER) \
	UPPER_LAYER_ADJUSTMENT=$(call grade_variable,UPPER_LAYER_ADJUSTMENT) \
	ESCAPE_LAYER_ADJUSTMENT=$(call grade_variable,ESCAPE_LAYER_ADJUSTMENT) \
	  $(ROUTER) -exit -no_splash -threads $(FLOW_THREADS) $(abspath flow/timing_eco.tcl) > $(FLOW_BUILD)/$(GRADE_ECO_VARIANT).log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(GRADE_ECO_VARIANT).log; exit 1; }
	grep '^timing_eco:' $(FLOW_BUILD)/$(GRADE_ECO_VARIANT).log
	cp $(GRADE_RESULTS)/6_final.sdc $(GRADE_ECO_RESULTS)/6_1_fill.sdc
	mv $(GRADE_ECO_RESULTS)/eco.odb $(GRADE_ECO_RESULTS)/6_1_fill.odb

grade-eco-final: grade-eco
	$(MAKE) --no-print-directory $(GRADE_ECO_RESULTS)/6_final.gds

$(GRADE_ECO_RESULTS)/6_final.gds: $(GRADE_ECO_RESULTS)/6_1_fill.odb
	$(subst FLOW_VARIANT=$(GRADE_VARIANT),FLOW_VARIANT=$(GRADE_ECO_VARIANT),$(GRADE_FLOW)) flow-finish-eco
endif

# PICTURE OF THE GRADE'S LAYOUT
.PHONY: grade-picture

grade-picture: grade-eco-final
	DEF_FILE=$(GRADE_ECO_RESULTS)/6_final.def PICTURE_FILE=$(FLOW_BUILD)/lsu_975_route.png HIDDEN_LAYERS="M1 V1 M8 V8" \
	CELL_LEFS="$(call grade_variable,SC_LEF) $(call grade_variable,ADDITIONAL_LEFS)" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS) $(abspath flow/picture.tcl) \
	  > $(FLOW_BUILD)/grade_picture.log 2>&1
	convert $(FLOW_BUILD)/lsu_975_route.png -resize 480x -colors 64 $(FLOW_BUILD)/lsu_975_route_small.png
