# CELL BREAKDOWN
# The routed layout's placed cells by kind. The table's total must equal a plain count of the DEF's
# placed standard cells, less taps, fill, decap and SRAM macros, as the Vt count takes them.
BREAKDOWN_DEF ?= $(FINAL_DEF)
BREAKDOWN_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
BREAKDOWN_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
BREAKDOWN_LEFS ?= $(foreach vt,L R SL,$(BREAKDOWN_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(BREAKDOWN_LEF_DIR)/fakeram_256x64.lef $(BREAKDOWN_LEF_DIR)/fakeram7_64x256.lef
BREAKDOWN_DIR ?= $(CHECKS_DIR)/cells
BREAKDOWN = $(BREAKDOWN_DIR)/breakdown.rst

.PHONY: cell-breakdown

define placed_standard_cells
/^COMPONENTS / { inside = 1; next }
/^END COMPONENTS/ { inside = 0 }
inside && $$1 == "-" && $$3 !~ /^(TAPCELL|FILLER|DECAP|fakeram)/ && / \+ (PLACED|FIXED) / { count++ }
END { print count + 0 }
endef
export placed_standard_cells

cell-breakdown:
	@for input in $(BREAKDOWN_DEF) $(BREAKDOWN_NETLIST) $(BREAKDOWN_LEFS); do \
	  test -f $$input || { echo "cell-breakdown: no input $$input"; exit 1; }; \
	done
	@mkdir -p $(BREAKDOWN_DIR)
	@rm -f $(BREAKDOWN)
	@python3 -B scripts/cell_breakdown.py $(BREAKDOWN_DEF) $(BREAKDOWN_NETLIST) $(BREAKDOWN_LEFS) > $(BREAKDOWN).new \
	  || { rm -f $(BREAKDOWN).new; exit 1; }
	@placed=$$(awk "$$placed_standard_cells" $(BREAKDOWN_DEF)); \
	  total=$$(sed -n 's/^\.\. placed standard cells: \([0-9][0-9]*\) .*/\1/p' $(BREAKDOWN).new); \
	  echo "cell-breakdown: $${total:-no total} in the table, $$placed placed standard cells in $(BREAKDOWN_DEF)"; \
	  test -n "$$total" && test "$$total" -eq "$$placed" \
	  || { echo "cell-breakdown: FAIL, the table does not account for every placed standard cell"; \
	       rm -f $(BREAKDOWN).new; exit 1; }
	@mv $(BREAKDOWN).new $(BREAKDOWN)
	@echo "cell-breakdown: wrote $(BREAKDOWN)"
