.PHONY: views check-handoff-sdc

# HAND-OFF VIEWS
# Every view comes from the routed layout, one session for each corner and mode, and the target fails
# when any step fails. Logs and the tables of the SDC check stay beside the views, in views_work.
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_DIR ?= $(FLOW_BUILD)/views
VIEWS_WORK ?= $(FLOW_BUILD)/views_work
VIEW_CORNERS = slow fast
VIEW_MODES = func shift
VIEW_LEFS = $(call flow_variable,TECH_LEF) $(call flow_variable,SC_LEF) $(call flow_variable,ADDITIONAL_LEFS)
mode_sdc = $(abspath $(if $(filter shift,$(1)),$(SHIFT_SDC),$(FUNC_SDC)))

# The run that made the layout, and the ECO that changed it, for the manifest: make views LAYOUT_RUN=full-10
LAYOUT_RUN ?= full-10
LAYOUT_ECO ?=
LAYOUT_GRADE ?=

# SDC CHECK
# One session reads the mode's constraints, which count from the tree, and one the hand-off copy, on the
# same layout and corner. The comparison then holds the copy to the mode's clocks, ports and exceptions.
# make check-handoff-sdc CHECK_SDC=file CHECK_MODE=func CHECK_CORNER=slow
CHECK_MODE ?= func
CHECK_CORNER ?= slow
CHECK_DIR ?= $(VIEWS_WORK)/check

define sdc_table
CORNER=$(2) LIB_FILES="$$libs" ODB_FILE=$(VIEWS_RESULTS)/6_final.odb SPEF_FILE=$(VIEWS_RESULTS)/6_final_$(2).spef \
SDC_FILE=$(1) TABLE_FILE=$(3).tsv DUMP_FILE=$(3).sdc \
  $(ROUTER) -exit -no_splash -threads $(FLOW_THREADS) $(abspath scripts/$(or $(4),sdc_port_table).tcl) > $(3).log 2>&1 \
  || { tail -3 $(3).log; exit 1; }
endef

define sdc_compare
python3 scripts/check_handoff_sdc.py --handoff $(1) --source-dump $(2).sdc --source-table $(2).tsv \
  --handoff-dump $(3).sdc --handoff-table $(3).tsv
endef

check-handoff-sdc:
	@test -f "$(CHECK_SDC)" || { echo "check-handoff-sdc: no file CHECK_SDC=$(CHECK_SDC)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@libs="$(call corner_libs,$(CHECK_CORNER))"; test -n "$$libs" || { echo "check-handoff-sdc: no Liberty"; exit 1; }; \
	$(call sdc_table,$(call mode_sdc,$(CHECK_MODE)),$(CHECK_CORNER),$(CHECK_DIR)/source); \
	$(call sdc_table,$(abspath $(CHECK_SDC)),$(CHECK_CORNER),$(CHECK_DIR)/handoff); \
	$(call sdc_compare,$(CHECK_SDC),$(CHECK_DIR)/source,$(CHECK_DIR)/handoff)

# VIEWS
views: $(VIEWS_RESULTS)/6_final.gds
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	@for corner in $(VIEW_CORNERS); do \
	  libs='$(call corner_libs,slow)'; test $$corner = fast && libs='$(call corner_libs,fast)'; \
	  test -n "$$libs" || { echo "views: no Liberty files for $$corner"; exit 1; }; \
	  for mode in $(VIEW_MODES); do \
	    work=$(VIEWS_WORK)/$${mode}_$$corner; \
	    handoff=$(VIEWS_DIR)/lsu_$${mode}_$$corner.sdc; \
	    echo "views: $$mode constraints at the $$corner corner"; \
	    source_sdc=$(call mode_sdc,func); test $$mode = shift && source_sdc=$(call mode_sdc,shift); \
	    MODE=$$mode LAYOUT="run $(LAYOUT_RUN)" HANDOFF_SDC=$$handoff \
	      $(call sdc_table,$$source_sdc,$$corner,$${work}_source,handoff_sdc); \
	    $(call sdc_table,$$handoff,$$corner,$${work}_handoff,sdc_port_table); \
	    $(call sdc_compare,$$handoff,$${work}_source,$${work}_handoff) > $${work}_check.txt; status=$$?; \
	    cat $${work}_check.txt; test $$status -eq 0 || exit 1; \
	  done; \
	  echo "views: timing view at the $$corner corner"; \
	  grep -v '^set_driving_cell' $(VIEWS_DIR)/lsu_func_$$corner.sdc > $(VIEWS_WORK)/lsu_model_$$corner.sdc; \
	  VIEW_CORNER=$$corner VIEW_LEFS="$(VIEW_LEFS)" VIEW_LIBS="$$libs" VIEW_ODB=$(VIEWS_RESULTS)/6_final.odb \
	  VIEW_SDC=$(VIEWS_WORK)/lsu_model_$$corner.sdc VIEW_SPEF=$(VIEWS_RESULTS)/6_final_$$corner.spef \
	  VIEW_LIB=$(VIEWS_DIR)/lsu_$$corner.lib VIEW_LEF=$$(test $$corner = slow && echo $(VIEWS_WORK)/lsu_abstract.lef) \
	    $(ROUTER) -exit -no_splash -threads $(FLOW_THREADS) $(abspath flow/views.tcl) \
	    > $(VIEWS_WORK)/views_$$corner.log 2>&1 || { tail -5 $(VIEWS_WORK)/views_$$corner.log; exit 1; }; \
	  test -s $(VIEWS_DIR)/lsu_$$corner.lib || { echo "views: no timing view for $$corner"; exit 1; }; \
	  cp $(VIEWS_RESULTS)/6_final_$$corner.spef $(VIEWS_DIR)/lsu_$$corner.spef; \
	done
	test -s $(VIEWS_WORK)/lsu_abstract.lef
	python3 -B scripts/order_lef.py $(VIEWS_WORK)/lsu_abstract.lef $(PIN_ORDER) $(VIEWS_DIR)/lsu.lef
	python3 -B scripts/check_lef_pins.py $(VIEWS_DIR)/lsu.lef $(PIN_ORDER)
	$(MAKE) --no-print-directory insertion-delay CLOCK_TREE_DEF=$(VIEWS_RESULTS)/6_final.def \
	  CLOCK_TREE_SPEF=$(VIEWS_RESULTS)/6_final_slow.spef INSERTION_CORNERS="$(VIEW_CORNERS)" \
	  INSERTION_DIR=$(VIEWS_WORK)/insertion
	for corner in $(VIEW_CORNERS); do \
	  cp $(VIEWS_WORK)/insertion/insertion_delay_$$corner.rpt $(VIEWS_DIR)/lsu_insertion_$$corner.rpt || exit 1; \
	done
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/lsu.gds
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS_DIR)/lsu.v
	LAYOUT_RUN=$(LAYOUT_RUN) LAYOUT_ECO="$(LAYOUT_ECO)" LAYOUT_GRADE="$(LAYOUT_GRADE)" LAYOUT_DIR=$(VIEWS_RESULTS) COMMIT="$$(git describe --always)" \
	COMMIT_ID="$$(git rev-parse HEAD)" python3 scripts/views_manifest.py $(VIEWS_DIR)
	ls -l $(VIEWS_DIR)
