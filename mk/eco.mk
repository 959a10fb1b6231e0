# ECO: LAYOUT REVISION IN THE ID REGISTER
# The released design stays as it is. The patch is applied to a copy of its RTL and testbench, the copy is
# synthesized on its own, and the ECO edits the routed database of the release into a layout variant of its own.

.PHONY: eco-source eco-synth

eco-source: $(ECO_DESIGN)

# The copy's design file names the patched files, so that sign-off's bench, mutants and coverage run on it.
$(ECO_DESIGN): design.json $(ECO_PATCH) $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv tb/models/*.svh)
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	sed -e 's|"rtl/|"$(ECO_SOURCE)/rtl/|' -e 's|"tb/|"$(ECO_SOURCE)/tb/|' -e 's|"tb"|"$(ECO_SOURCE)/tb"|' design.json > $@

$(ECO_RTL_FILES): $(ECO_DESIGN)

eco-synth: $(ECO_SYNTH_DIR)/$(TOP).v

ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_RTL_FILES='$(ECO_RTL_FILES)'
endif

eco-changes: $(ECO_DIR)/changes.txt

# ECO ON THE ROUTED DATABASE
# The script edits the released 6_final database and writes the start of the flow's finishing stage in a
# variant folder of its own, whose final report, extraction and GDS then run as in the release.
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/$(TOP)/eco
ECO_REPORTS = $(FLOW_BUILD)/reports/asap7/$(TOP)/eco
ECO_ORFS = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(ORFS))
id_value = $(shell sed -n "s/.*localparam logic \[31:0\] ID_VALUE = 32'h\([0-9A-Fa-f_]*\);.*/\1/p" $(1))

.PHONY: eco eco-final

eco: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.gds $(ECO_DIR)/changes.txt eco/id_revision.tcl flow/global_route_pre.tcl
	$(MAKE) --no-print-directory check-eco-start
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(FLOW_BUILD)/logs/asap7/$(TOP)/eco $(FLOW_BUILD)/objects/asap7/$(TOP)/eco
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	START_DB=$(FLOW_RESULTS)/6_final.odb ECO_DB=$(ECO_RESULTS)/eco.odb CHANGES=$(ECO_DIR)/changes.txt \
	ID_OLD=$(call id_value,rtl/lsu_config.sv) ID_NEW=$(call id_value,$(ECO_SOURCE)/rtl/lsu_config.sv) \
	LAYOUT_SCRIPTS=$(abspath flow) REPORTS_DIR=$(ECO_REPORTS) NETS_FILE=$(ECO_REPORTS)/eco_nets.txt \
	MIN_ROUTING_LAYER=$(call flow_variable,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_variable,MAX_ROUTING_LAYER) \
	MIN_CLK_ROUTING_LAYER=$(call flow_variable,MIN_CLK_ROUTING_LAYER) \
	UPPER_LAYER_ADJUSTMENT=$(call flow_variable,UPPER_LAYER_ADJUSTMENT) \
	ESCAPE_LAYER_ADJUSTMENT=$(call flow_variable,ESCAPE_LAYER_ADJUSTMENT) \
	  $(ROUTER) -exit -no_splash -threads $(FLOW_THREADS) $(abspath eco/id_revision.tcl) > $(FLOW_BUILD)/eco.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/eco.log; exit 1; }
	grep '^eco:' $(FLOW_BUILD)/eco.log
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	mv $(ECO_RESULTS)/eco.odb $@

eco-final: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb $(FLOW_SETTINGS)/final.mk $(FINAL_SCRIPTS)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds

# HAND-OFF VIEWS OF THE ECO LAYOUT
ECO_LAYOUT_RUN ?= eco-4

.PHONY: eco-views

eco-views: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_DIR=$(FLOW_BUILD)/views_eco \
	  VIEWS_WORK=$(FLOW_BUILD)/views_eco_work LAYOUT_RUN=$(ECO_LAYOUT_RUN) \
	  LAYOUT_ECO="eco/id_revision.tcl on the routed database of run $(LAYOUT_RUN), ID register 0x$(call id_value,$(ECO_SOURCE)/rtl/lsu_config.sv)"

# START OF THE ECO
# The ECO edits the released database, so the rebuilt 1.0 layout must be exactly the one that was
# signed off as release 1.0 (layout full-10): its final DEF is compared with the digest of that one.
ECO_START_DIGEST = eco/released_layout.sha256

.PHONY: check-eco-start

check-eco-start:
	@test -f $(FINAL_DEF) || { echo "check-eco-start: no layout $(FINAL_DEF)"; exit 1; }
	@built=$$(sha256sum $(FINAL_DEF) | cut -c1-64); released=$$(cut -c1-64 $(ECO_START_DIGEST)); \
	  if test "$$built" = "$$released"; then echo "check-eco-start: PASS, $(FINAL_DEF) is the released layout"; \
	  else echo "check-eco-start: FAIL, $(FINAL_DEF) ($$built) is not the released layout ($$released)"; exit 1; fi

# SLACK AT THE CHANGED REGISTERS
# Setup and hold slack at the data pins of the registers that the ECO changed, on the released and the ECO
# layout, at both corners, each in a session of its own.
ECO_SLACK_DIR = $(ECO_DIR)/slack

.PHONY: eco-slack

eco-slack: $(ECO_DIR)/changes.txt
	@mkdir -p $(ECO_SLACK_DIR)
	@status=0; for layout in base eco; do for corner in slow fast; do \
	  results=$(FLOW_BUILD)/results/asap7/$(TOP)/$$layout; \
	  libs="$(call corner_libs,slow)"; test $$corner = fast && libs="$(call corner_libs,fast)"; \
	  CORNER=$$corner DEF_FILE=$$results/6_final.def SPEF_FILE=$$results/6_final_$$corner.spef \
	  SDC_FILE=$(abspath $(FUNC_SDC)) TECH_LEF="$(call flow_variable,TECH_LEF)" \
	  CELL_LEFS="$(call flow_variable,SC_LEF) $(call flow_variable,ADDITIONAL_LEFS)" LIB_FILES="$$libs" \
	  REGISTERS="$$(cat $(ECO_DIR)/changes.txt)" \
	    $(ROUTER) -exit -no_splash -threads 2 $(abspath scripts/endpoint_slack.tcl) \
	    > $(ECO_SLACK_DIR)/$${layout}_$$corner.log 2>&1 || { tail -3 $(ECO_SLACK_DIR)/$${layout}_$$corner.log; status=1; }; \
	  grep '^ENDPOINT' $(ECO_SLACK_DIR)/$${layout}_$$corner.log | sed "s/^ENDPOINT/$$layout/" || status=1; \
	done; done; exit $$status

# PICTURE OF THE ECO LAYOUT
.PHONY: eco-picture

eco-picture: $(ECO_RESULTS)/6_final.gds
	DEF_FILE=$(ECO_RESULTS)/6_final.def PICTURE_FILE=$(FLOW_BUILD)/lsu_eco_route.png HIDDEN_LAYERS="M1 V1 M8 V8" \
	CELL_LEFS="$(call flow_variable,SC_LEF) $(call flow_variable,ADDITIONAL_LEFS)" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS) $(abspath flow/picture.tcl) \
	  > $(FLOW_BUILD)/eco_picture.log 2>&1
	convert $(FLOW_BUILD)/lsu_eco_route.png -resize 480x -colors 64 $(FLOW_BUILD)/lsu_eco_route_small.png
