# FAULTS OF THE DERIVATIVE'S FLOORPLAN CHECKS
# Each check of the compact derivative's layout gets a bad input and must stop on it. Each target prints
# what failed and exits non-zero when the check passed the bad input. Scratch files stay in
# build/compact/faults, away from the variant's own build.

.PHONY: check-compact-floorplan-faults check-compact-outline-faults

# PIN ORDER
# make check-compact-floorplan-faults COMPACT_VARIANT=compact_stacks COMPACT_ARRANGEMENT=stacks
# A copy of the variant's placed design with the shapes of two pairs of pins exchanged: the neighbours
# xlt_ld1_rpn[0] and xlt_ld1_rpn[1] on the north edge, and l2_rfl_valid (east) with scan_en (south).
# The floorplan check, with the derivative's settings and the arrangement's pin order, must fail its pin
# order on exactly these four pins. Its work folder and log stay in the scratch folder.
COMPACT_FAULT_DEF ?= $(COMPACT_RESULTS)/3_place.def
COMPACT_FLOORPLAN_FAULTS = $(COMPACT_FAULTS)/floorplan

check-compact-floorplan-faults:
	@rm -rf $(COMPACT_FLOORPLAN_FAULTS)
	@mkdir -p $(COMPACT_FLOORPLAN_FAULTS)/flow/work_$(COMPACT_VARIANT)
	@test -f $(COMPACT_FAULT_DEF) || { echo "check-compact-floorplan-faults: no placed design $(COMPACT_FAULT_DEF)"; exit 1; }
	@echo "$(COMPACT_FAULT_DEF), arrangement $(COMPACT_ARRANGEMENT), with xlt_ld1_rpn[0] and xlt_ld1_rpn[1], and l2_rfl_valid and scan_en, exchanged"
	@awk -v 'first=xlt_ld1_rpn[0]' -v 'second=xlt_ld1_rpn[1]' "$$swap_pin_shapes" $(COMPACT_FAULT_DEF) $(COMPACT_FAULT_DEF) \
	  > $(COMPACT_FLOORPLAN_FAULTS)/neighbours.def
	@awk -v first=l2_rfl_valid -v second=scan_en "$$swap_pin_shapes" $(COMPACT_FLOORPLAN_FAULTS)/neighbours.def \
	  $(COMPACT_FLOORPLAN_FAULTS)/neighbours.def > $(COMPACT_FLOORPLAN_FAULTS)/swapped.def
	@$(COMPACT_FLOW) check-floorplan CHECK_DEF=$(abspath $(COMPACT_FLOORPLAN_FAULTS)/swapped.def) \
	  FLOW_BUILD=$(abspath $(COMPACT_FLOORPLAN_FAULTS)/flow) > $(COMPACT_FLOORPLAN_FAULTS)/swapped.out 2>&1; status=$$?; \
	  grep -E '^(FAIL|Error)' $(COMPACT_FLOORPLAN_FAULTS)/swapped.out; \
	  if test $$status -ne 0 && grep '^FAIL pin_order: 4 faults: ' $(COMPACT_FLOORPLAN_FAULTS)/swapped.out \
	    | grep -F 'xlt_ld1_rpn[0] at ' | grep -F 'xlt_ld1_rpn[1] at ' | grep -F 'l2_rfl_valid on the south edge' \
	    | grep -qF 'scan_en on the east edge'; then \
	    echo "check-compact-floorplan-faults: the floorplan check failed on exactly the exchanged pins, as it must"; \
	  else echo "check-compact-floorplan-faults: the floorplan check did not fail on exactly the exchanged pins"; exit 1; fi

# OUTLINE
# The derivative's floorplan step (flow/compact/floorplan.tcl) run one row taller than the configured
# core, in a variant of its own: the die then exceeds DIE_AREA_LIMIT and the step must stop. The row
# count in the message shows that the taller core reached the flow. The variant's folders are cleared
# first, since the flow does not restart a finished floorplan for a changed CORE_ROWS.
COMPACT_CONFIG_ROWS = $(shell sed -n 's/^export  *CORE_ROWS *?*= *\([0-9][0-9]*\).*/\1/p' $(COMPACT_FLOW_CONFIG))
COMPACT_FAULT_ROWS = $(if $(COMPACT_CONFIG_ROWS),$(shell echo $$(($(COMPACT_CONFIG_ROWS) + 1))))
COMPACT_OUTLINE_FAULTS = $(COMPACT_FAULTS)/outline
COMPACT_OUTLINE_DIRS = $(foreach kind,results logs objects reports,$(FLOW_BUILD)/$(kind)/asap7/$(TOP)/compact_outline_fault)
COMPACT_OUTLINE_LOG = $(FLOW_BUILD)/logs/asap7/$(TOP)/compact_outline_fault/2_1_floorplan.log

check-compact-outline-faults: override COMPACT_VARIANT = compact_outline_fault
check-compact-outline-faults:
	@test -n "$(COMPACT_FAULT_ROWS)" || { echo "check-compact-outline-faults: no CORE_ROWS in $(COMPACT_FLOW_CONFIG)"; exit 1; }
	@rm -rf $(COMPACT_OUTLINE_FAULTS) && mkdir -p $(COMPACT_OUTLINE_FAULTS)
	@rm -rf $(COMPACT_OUTLINE_DIRS)
	@echo "floorplan of the derivative with CORE_ROWS=$(COMPACT_FAULT_ROWS), one row over $(COMPACT_CONFIG_ROWS)"
	@$(COMPACT_FLOW) floorplan COMPACT_VARIANT=$(COMPACT_VARIANT) CORE_ROWS=$(COMPACT_FAULT_ROWS) \
	  > $(COMPACT_OUTLINE_FAULTS)/floorplan.out 2>&1; status=$$?; \
	  test -f $(COMPACT_OUTLINE_LOG) && grep 'exceeds the die area limit' $(COMPACT_OUTLINE_LOG); \
	  if test $$status -ne 0 && grep 'exceeds the die area limit' $(COMPACT_OUTLINE_LOG) 2>/dev/null \
	    | grep -q 'by $(COMPACT_FAULT_ROWS) rows'; then \
	    echo "check-compact-outline-faults: the floorplan step stopped on the taller core, as it must"; \
	  else echo "check-compact-outline-faults: the floorplan step did not stop on the die area limit" \
	    "(exit $$status, output in $(COMPACT_OUTLINE_FAULTS)/floorplan.out)"; exit 1; fi
