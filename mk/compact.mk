# COMPACT DERIVATIVE (RELEASE 1.3)
# Release 1.0 at 900 MHz in a slot of the same 2:3 shape and at most 80% of its die. Its RTL is a patched
# copy of rtl/ (the ID register's layout revision only), its bench and design file are derived from the
# released ones by replacing the ID value only, and its layout is a variant of the flow with its own
# settings, floorplan, pin order, build folders and views. Releases 1.0, 1.1 and 1.2 are untouched by it.

COMPACT_PATCH = compact/id_compact.patch
COMPACT_DIR = build/compact
COMPACT_SOURCE = $(COMPACT_DIR)/source
COMPACT_DESIGN = $(COMPACT_DIR)/design.json
COMPACT_RTL_FILES = $(addprefix $(COMPACT_SOURCE)/,$(RTL_FILES))
COMPACT_SYNTH_DIR = $(COMPACT_DIR)/synth
COMPACT_SIGNOFF_CONFIG = signoff/lsu_compact.toml
COMPACT_NEW_ID = 4c53_5504
COMPACT_BENCH_FILES = $(sort $(wildcard tb/*.sv tb/*.svh tb/models/*.sv tb/models/*.svh))
COMPACT_BENCH = python3 -B scripts/grade_bench.py --id $(COMPACT_NEW_ID) --period none \
	--tb tb --design design.json

.PHONY: compact-source check-compact-bench check-compact-bench-faults compact-synth

compact-source: $(COMPACT_DESIGN)

# The patch may touch rtl/ only; the bench and design file are derived, never patched.
$(COMPACT_DESIGN): design.json $(COMPACT_PATCH) $(RTL_FILES) $(COMPACT_BENCH_FILES) scripts/grade_bench.py
	@if grep '^+++ ' $(COMPACT_PATCH) | grep -v '^+++ b/rtl/'; then \
	  echo "compact-source: $(COMPACT_PATCH) touches files outside rtl/"; exit 1; fi
	rm -rf $(COMPACT_SOURCE) && mkdir -p $(COMPACT_SOURCE)
	cp -r rtl $(COMPACT_SOURCE)/
	patch -d $(COMPACT_SOURCE) -p1 --no-backup-if-mismatch --quiet < $(COMPACT_PATCH)
	$(COMPACT_BENCH) derive --source $(COMPACT_SOURCE) --out $@.new
	$(COMPACT_BENCH) check --source $(COMPACT_SOURCE) --out $@.new
	mv $@.new $@

$(COMPACT_RTL_FILES): $(COMPACT_DESIGN)

check-compact-bench: $(COMPACT_DESIGN)
	$(COMPACT_BENCH) check --source $(COMPACT_SOURCE) --out $(COMPACT_DESIGN)

# The check on copies that differ by one more line: a loosened cycle limit in the bench, a run dropped
# from the design file, and a clock period changed in the design file (the derivative keeps 1.111 ns).
# Each copy names its own folder as the patched copy, so it differs by that line only. Each must fail.
COMPACT_FAULTS = $(COMPACT_DIR)/faults
COMPACT_BENCH_FAULTS = $(COMPACT_FAULTS)/derived

check-compact-bench-faults: $(COMPACT_DESIGN)
	@rm -rf $(COMPACT_BENCH_FAULTS) && mkdir -p $(COMPACT_BENCH_FAULTS)
	@cp -r $(COMPACT_SOURCE) $(COMPACT_BENCH_FAULTS)/bench && sed 's#"$(COMPACT_SOURCE)/#"$(COMPACT_BENCH_FAULTS)/bench/#' $(COMPACT_DESIGN) > $(COMPACT_BENCH_FAULTS)/bench.json
	@sed -i '0,/cycle_limit = 6000;/s//cycle_limit = 60000;/' $(COMPACT_BENCH_FAULTS)/bench/tb/lsu_tb_tests.svh
	@cp -r $(COMPACT_SOURCE) $(COMPACT_BENCH_FAULTS)/design && sed 's#"$(COMPACT_SOURCE)/#"$(COMPACT_BENCH_FAULTS)/design/#' $(COMPACT_DESIGN) > $(COMPACT_BENCH_FAULTS)/design.json
	@sed -i '/"+test=parity",/d' $(COMPACT_BENCH_FAULTS)/design.json
	@cp -r $(COMPACT_SOURCE) $(COMPACT_BENCH_FAULTS)/period && sed 's#"$(COMPACT_SOURCE)/#"$(COMPACT_BENCH_FAULTS)/period/#' $(COMPACT_DESIGN) > $(COMPACT_BENCH_FAULTS)/period.json
	@sed -i '0,/1\.111/s//1.0256/' $(COMPACT_BENCH_FAULTS)/period.json
	@status=0; for fault in bench design period; do \
	  if $(COMPACT_BENCH) check --source $(COMPACT_BENCH_FAULTS)/$$fault \
	       --out $(COMPACT_BENCH_FAULTS)/$$fault.json > $(COMPACT_BENCH_FAULTS)/$$fault.txt 2>&1; then \
	    echo "check-compact-bench-faults: $$fault: the check passed a changed copy"; status=1; \
	  else echo "check-compact-bench-faults: $$fault: the check failed, as it must:"; sed -n '2,4p' $(COMPACT_BENCH_FAULTS)/$$fault.txt; fi; \
	done; exit $$status

# SYNTHESIS OF THE DERIVATIVE
# Release 1.0's synthesis (its 900 MHz constraints) of the patched copy, counting the clock tree behind each
# clock gate as the grade's does: 70 ps for up to 35 registers and more for more. The store queue's address
# gates are clocked 110 to 160 ps ahead of their 85 registers at SS (compact-6), and without the setting,
# on the revised RTL of the core-domain error hold, their enables from cmp_flush_sqid missed by up to
# 25.2 ps after the timing ECO (compact-5), since synthesis had taken them to have that time more. The
# setting restarts the derivative's synthesis when it changes.
COMPACT_GATE_TREE_LATENCY = 70

compact-synth: $(COMPACT_SYNTH_DIR)/$(TOP).v

ifneq ($(SYNTH_DIR),$(COMPACT_SYNTH_DIR))
$(COMPACT_SYNTH_DIR)/$(TOP).v: $(COMPACT_DESIGN) tools/synth.tcl $(COMPACT_DIR)/synth_settings.txt
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(COMPACT_SYNTH_DIR) SYNTH_RTL_FILES='$(COMPACT_RTL_FILES)' \
	  SYNTH_GATE_TREE_LATENCY=$(COMPACT_GATE_TREE_LATENCY) \
	  SYNTH_SETTINGS_FILE=$(COMPACT_DIR)/synth_settings.txt
endif

$(COMPACT_DIR)/synth_settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "SYNTH_GATE_TREE_LATENCY=$(COMPACT_GATE_TREE_LATENCY)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# LAYOUT OF THE DERIVATIVE
# A variant of the flow with its own settings (flow/compact/config.mk), scripts and pin order. The macro
# arrangement is a setting; each candidate of the trial has a variant of its own (compact_<name>).
COMPACT_FLOW_CONFIG = $(abspath flow/compact/config.mk)
COMPACT_ARRANGEMENT ?= pipes
COMPACT_VARIANT ?= compact
# The derivative's clock tree script restarts it from the clock tree; the others from the start.
COMPACT_CTS_EXTRA = flow/compact/clock_tree_post.tcl
COMPACT_EXTRA = $(filter-out $(COMPACT_CTS_EXTRA),$(sort $(wildcard flow/compact/*.tcl flow/compact/*.txt)))
COMPACT_FLOW = $(MAKE) --no-print-directory FLOW_VARIANT=$(COMPACT_VARIANT) FLOW_CONFIG=$(COMPACT_FLOW_CONFIG) \
	SYNTH_NETLIST=$(COMPACT_SYNTH_DIR)/$(TOP).v MACRO_ARRANGEMENT=$(COMPACT_ARRANGEMENT) \
	FLOW_EXTRA_SCRIPTS='$(COMPACT_EXTRA)' FLOW_EXTRA_CTS_SCRIPTS='$(COMPACT_CTS_EXTRA)'
COMPACT_RESULTS = $(FLOW_BUILD)/results/asap7/$(TOP)/$(COMPACT_VARIANT)
COMPACT_MACRO_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeram7_64x256.lef)

.PHONY: compact-place compact-cts compact-grt compact-route compact-final compact-trial

compact-place: $(COMPACT_SYNTH_DIR)/$(TOP).v
	$(COMPACT_FLOW) place
	$(COMPACT_FLOW) place-report
compact-cts compact-grt compact-route compact-final: $(COMPACT_SYNTH_DIR)/$(TOP).v
	$(COMPACT_FLOW) $(subst compact-,,$@)

# TRIAL OF AN ARRANGEMENT
# make compact-trial COMPACT_ARRANGEMENT=stacks: the frozen netlist with the ID patch through placement,
# clock tree and global route in variant compact_stacks, at stock routing reserves, without the tag face
# blockage and with release 1.0's clock steps, then the slack by start and end group at both corners.
# COMPACT_TRIAL_SETTINGS= runs the derivative's own settings instead.
COMPACT_TRIAL_SETTINGS ?= UPPER_LAYER_ADJUSTMENT=0.25 ESCAPE_LAYER_ADJUSTMENT=0.25 TAG_FACE_DENSITY=100 \
	GATE_DELAY_ROUNDS=1 GATE_DELAY_LATE= PORT_REGISTER_EARLY=
COMPACT_TRIAL_VARIANT ?= compact_$(COMPACT_ARRANGEMENT)

compact-trial: $(COMPACT_SYNTH_DIR)/$(TOP).v
	$(MAKE) --no-print-directory compact-place compact-grt COMPACT_VARIANT=$(COMPACT_TRIAL_VARIANT) $(COMPACT_TRIAL_SETTINGS)
	$(MAKE) --no-print-directory slack-groups GROUPS_VARIANT=$(COMPACT_TRIAL_VARIANT) GROUPS_STAGE=5_1_grt \
	  GROUPS_SDC=$(FUNC_SDC)
	python3 -B scripts/arrangement_report.py $(FLOW_BUILD)/results/asap7/$(TOP)/$(COMPACT_TRIAL_VARIANT)/3_place.def \
	  $(COMPACT_MACRO_LEFS) > $(FLOW_BUILD)/work_$(COMPACT_TRIAL_VARIANT)/arrangement.txt
	cat $(FLOW_BUILD)/work_$(COMPACT_TRIAL_VARIANT)/arrangement.txt

# HAND-OFF VIEWS OF THE DERIVATIVE
# Release 1.0's views, from the derivative's routed layout after its ECO, in a folder of their own. The abstract is
# written in the derivative's pin order and checked against it.
COMPACT_PIN_ORDER = flow/compact/pin_order_$(COMPACT_ARRANGEMENT).txt
COMPACT_FINAL_VARIANT ?= $(COMPACT_VARIANT)e
COMPACT_FINAL_RESULTS = $(FLOW_BUILD)/results/asap7/$(TOP)/$(COMPACT_FINAL_VARIANT)
COMPACT_VIEWS = $(FLOW_BUILD)/views_compact
COMPACT_LAYOUT_RUN ?= compact-6
COMPACT_ID = $(call id_value,$(COMPACT_SOURCE)/rtl/lsu_config.sv)

.PHONY: compact-views compact-checks compact-picture compact-pin-table compact-pin-table-check

compact-views: compact-eco-final
	$(COMPACT_FLOW) views VIEWS_RESULTS=$(COMPACT_FINAL_RESULTS) VIEWS_DIR=$(COMPACT_VIEWS) \
	  VIEWS_WORK=$(FLOW_BUILD)/views_compact_work LAYOUT_RUN=$(COMPACT_LAYOUT_RUN) PIN_ORDER=$(COMPACT_PIN_ORDER) \
	  LAYOUT_DERIVATIVE="release 1.3, compact derivative (die 172.692 x 258.93 um, 900 MHz, arrangement $(COMPACT_ARRANGEMENT)), ID register 0x$(COMPACT_ID)" \
	  LAYOUT_ECO="flow/timing_eco.tcl (slew, capacitance and timing) on the routed database of run $(COMPACT_LAYOUT_RUN)"

# OWN CHECKS ON THE DERIVATIVE'S LAYOUT
# As for release 1.0, with the derivative's settings, pin order and utilization window, on the placed and
# the routed layout, and the four-state check also on the routed netlist, where scan_out is reported but
# not judged (the last flop of each chain).
compact-checks:
	@status=0; \
	$(COMPACT_FLOW) check-floorplan CHECK_DEF=$(COMPACT_RESULTS)/3_place.def || status=1; \
	$(COMPACT_FLOW) check-floorplan CHECK_DEF=$(COMPACT_FINAL_RESULTS)/6_final.def || status=1; \
	$(COMPACT_FLOW) scan-shift PLACED_NETLIST=$(COMPACT_FINAL_RESULTS)/6_final.v CHECKS_DIR=build/checks/compact || status=1; \
	$(COMPACT_FLOW) xprop xprop-netlist XPROP_RTL='$(COMPACT_RTL_FILES)' XPROP_NETLIST=$(COMPACT_SYNTH_DIR)/$(TOP).v \
	  CHECKS_DIR=build/checks/compact || status=1; \
	$(COMPACT_FLOW) xprop-netlist XPROP_NETLIST=$(COMPACT_FINAL_RESULTS)/6_final.v XPROP_ARGS=+scan_out_is_data \
	  XPROP_LOG=xprop_routed.log CHECKS_DIR=build/checks/compact || status=1; \
	$(COMPACT_FLOW) insertion-delay CLOCK_TREE_DEF=$(COMPACT_FINAL_RESULTS)/6_final.def \
	  CLOCK_TREE_SPEF=$(COMPACT_FINAL_RESULTS)/6_final_slow.spef CHECKS_DIR=build/checks/compact || status=1; \
	$(COMPACT_FLOW) vt-mix VT_MIX_INPUT=$(COMPACT_FINAL_RESULTS)/6_final.def || status=1; \
	exit $$status

# PICTURE OF THE DERIVATIVE'S LAYOUT
compact_variable = $(shell $(COMPACT_FLOW) flow-variable VARIABLE=$(1))

compact-picture: compact-eco-final
	DEF_FILE=$(COMPACT_FINAL_RESULTS)/6_final.def PICTURE_FILE=$(FLOW_BUILD)/lsu_compact_route.png HIDDEN_LAYERS="M1 V1 M8 V8" \
	CELL_LEFS="$(call compact_variable,SC_LEF) $(call compact_variable,ADDITIONAL_LEFS)" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS) $(abspath flow/picture.tcl) \
	  > $(FLOW_BUILD)/compact_picture.log 2>&1
	convert $(FLOW_BUILD)/lsu_compact_route.png -resize 480x -colors 64 $(FLOW_BUILD)/lsu_compact_route_small.png

# PIN TABLE OF THE DERIVATIVE
COMPACT_PIN_TABLE_DOC = doc/pin_table_compact.rst
COMPACT_PIN_TABLE_ARGS = compact-pin-table "Pin order of the compact derivative"

compact-pin-table:
	python3 -B scripts/pin_table.py $(COMPACT_PIN_ORDER) $(COMPACT_PIN_TABLE_DOC) $(COMPACT_PIN_TABLE_ARGS)

compact-pin-table-check:
	@mkdir -p $(PINS_DIR)
	@python3 -B scripts/pin_table.py $(COMPACT_PIN_ORDER) $(PINS_DIR)/pin_table_compact.rst $(COMPACT_PIN_TABLE_ARGS) > /dev/null
	@diff -u $(COMPACT_PIN_TABLE_DOC) $(PINS_DIR)/pin_table_compact.rst \
	  && echo "compact-pin-table-check: $(COMPACT_PIN_TABLE_DOC) matches $(COMPACT_PIN_ORDER)" \
	  || { echo "compact-pin-table-check: $(COMPACT_PIN_TABLE_DOC) is out of date, run make compact-pin-table"; exit 1; }

# ELECTRICAL AND TIMING ECO ON THE ROUTED DERIVATIVE
# Run compact-1 left five hold delay cells whose output slew in the extraction was 324 to 344 ps against
# the 320 ps limit. The scripted ECO of the grade (flow/timing_eco.tcl) repairs slew and capacitance
# within 10% of their limits first, then setup and hold, on the routed database, and its result is the
# start of the finishing stage of a variant of its own.
COMPACT_ECO_VARIANT = $(COMPACT_VARIANT)e
COMPACT_ECO_RESULTS = $(FLOW_BUILD)/results/asap7/$(TOP)/$(COMPACT_ECO_VARIANT)
COMPACT_ECO_REPORTS = $(FLOW_BUILD)/reports/asap7/$(TOP)/$(COMPACT_ECO_VARIANT)
COMPACT_ECO_SLEW_MARGIN ?= 10
COMPACT_ECO_SETUP_MARGIN ?= 5
COMPACT_ECO_HOLD_MARGIN ?= 8

.PHONY: compact-eco compact-eco-final

compact-eco: compact-final
	$(MAKE) --no-print-directory $(COMPACT_ECO_RESULTS)/6_1_fill.odb

ifneq ($(FLOW_VARIANT),$(COMPACT_ECO_VARIANT))
$(COMPACT_ECO_RESULTS)/6_1_fill.odb: $(COMPACT_RESULTS)/6_final.gds flow/timing_eco.tcl
	rm -rf $(COMPACT_ECO_RESULTS) $(COMPACT_ECO_REPORTS) $(FLOW_BUILD)/logs/asap7/$(TOP)/$(COMPACT_ECO_VARIANT) \
	  $(FLOW_BUILD)/objects/asap7/$(TOP)/$(COMPACT_ECO_VARIANT)
	mkdir -p $(COMPACT_ECO_RESULTS) $(COMPACT_ECO_REPORTS)
	START_DB=$(COMPACT_RESULTS)/6_final.odb ECO_DB=$(COMPACT_ECO_RESULTS)/eco.odb SDC_FILE=$(abspath $(FUNC_SDC)) \
	SLOW_LIB_FILES="$(call compact_variable,SLOW_LIB_FILES)" FAST_LIB_FILES="$(call compact_variable,FAST_LIB_FILES)" \
	SLOW_SPEF=$(COMPACT_RESULTS)/6_final_slow.spef FAST_SPEF=$(COMPACT_RESULTS)/6_final_fast.spef \
	SETUP_MARGIN=$(COMPACT_ECO_SETUP_MARGIN) HOLD_MARGIN=$(COMPACT_ECO_HOLD_MARGIN) SLEW_MARGIN=$(COMPACT_ECO_SLEW_MARGIN) \
	LAYOUT_SCRIPTS=$(abspath flow) REPORTS_DIR=$(COMPACT_ECO_REPORTS) FILL_CELLS="$(call compact_variable,FILL_CELLS)" \
	MIN_ROUTING_LAYER=$(call compact_variable,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call compact_variable,MAX_ROUTING_LAYER) \
	MIN_CLK_ROUTING_LAYER=$(call compact_variable,MIN_CLK_ROUTING_LAYER) \
	UPPER_LAYER_ADJUSTMENT=$(call compact_variable,UPPER_LAYER_ADJUSTMENT) \
	ESCAPE_LAYER_ADJUSTMENT=$(call compact_variable,ESCAPE_LAYER_ADJUSTMENT) \
	  $(ROUTER) -exit -no_splash -threads $(FLOW_THREADS) $(abspath flow/timing_eco.tcl) > $(FLOW_BUILD)/$(COMPACT_ECO_VARIANT).log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(COMPACT_ECO_VARIANT).log; exit 1; }
	grep '^timing_eco:' $(FLOW_BUILD)/$(COMPACT_ECO_VARIANT).log
	cp $(COMPACT_RESULTS)/6_final.sdc $(COMPACT_ECO_RESULTS)/6_1_fill.sdc
	mv $(COMPACT_ECO_RESULTS)/eco.odb $(COMPACT_ECO_RESULTS)/6_1_fill.odb

compact-eco-final: compact-eco
	$(MAKE) --no-print-directory $(COMPACT_ECO_RESULTS)/6_final.gds

$(COMPACT_ECO_RESULTS)/6_final.gds: $(COMPACT_ECO_RESULTS)/6_1_fill.odb
	$(subst FLOW_VARIANT=$(COMPACT_VARIANT),FLOW_VARIANT=$(COMPACT_ECO_VARIANT),$(COMPACT_FLOW)) flow-finish-eco
endif
