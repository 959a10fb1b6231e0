# PIN ORDER
PIN_ORDER = flow/pin_order.txt
PIN_TABLE_DOC = doc/pin_table.rst
PINS_DIR ?= build/pins

.PHONY: pin-table pin-table-check check-pin-order-faults

pin-table:
	python3 -B scripts/pin_table.py $(PIN_ORDER) $(PIN_TABLE_DOC)

pin-table-check:
	@mkdir -p $(PINS_DIR)
	@python3 -B scripts/pin_table.py $(PIN_ORDER) $(PINS_DIR)/pin_table.rst > /dev/null
	@diff -u $(PIN_TABLE_DOC) $(PINS_DIR)/pin_table.rst \
	  && echo "pin-table-check: $(PIN_TABLE_DOC) matches $(PIN_ORDER)" \
	  || { echo "pin-table-check: $(PIN_TABLE_DOC) is out of date, run make pin-table"; exit 1; }

# FAULTS OF THE PIN ORDER CHECKS
# Each check gets a copy of a good input with pins exchanged and must fail on exactly those pins: in
# the placed design the neighbours res0_valid and res0_replay, and clk (west) with cmp_commit_valid
# (north), in the abstract rst_n and clk in the order, and then the shapes of clk (west) and scan_en
# (south). Each copy also moves one pin from M4 to M6. The abstract must pass unaltered first. The floorplan check of the copy keeps its log under PINS_DIR, away from the real one.
PIN_FAULT_DEF ?= $(PLACED_DEF)
PIN_FAULT_LEF ?= $(FLOW_BUILD)/views/lsu.lef
PIN_FAULTS = $(PINS_DIR)/faults

# Exchange the shapes of pins "first" and "second" in a DEF or LEF, which is read twice.
define swap_pin_shapes
/^PINS / { pins = 1 }
/^END PINS/ { pins = 0; pin = "" }
$$1 == "PIN" || pins && $$1 == "-" { pin = $$2; shape = 0 }
$$1 == "END" && $$2 == pin { pin = "" }
(pin == first || pin == second) && /^ *(\+ *)?(LAYER|RECT|FIXED|PLACED) / {
  shape++
  if (FNR == NR) saved[pin, shape] = $$0
  else $$0 = saved[pin == first ? second : first, shape]
}
FNR != NR { print }
endef
export swap_pin_shapes

check-pin-order-faults:
	@rm -rf $(PIN_FAULTS)
	@mkdir -p $(PIN_FAULTS)/flow
	@test -f $(PIN_FAULT_DEF) || { echo "check-pin-order-faults: no placed design $(PIN_FAULT_DEF)"; exit 1; }
	@test -f $(PIN_FAULT_LEF) || { echo "check-pin-order-faults: no abstract $(PIN_FAULT_LEF)"; exit 1; }

	@echo "placed design with res0_valid and res0_replay, and clk and cmp_commit_valid, exchanged, res1_valid on M6"
	@awk -v first=res0_valid -v second=res0_replay "$$swap_pin_shapes" $(PIN_FAULT_DEF) $(PIN_FAULT_DEF) \
	  > $(PIN_FAULTS)/neighbours.def
	@awk -v first=clk -v second=cmp_commit_valid "$$swap_pin_shapes" $(PIN_FAULTS)/neighbours.def \
	  $(PIN_FAULTS)/neighbours.def | sed '/^ *- res1_valid /,/FIXED/ s/LAYER M4 /LAYER M6 /' > $(PIN_FAULTS)/swapped.def
	@$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(abspath $(PIN_FAULTS)/swapped.def) \
	  FLOW_BUILD=$(abspath $(PIN_FAULTS)/flow) > $(PIN_FAULTS)/swapped_def.out 2>&1; status=$$?; \
	  grep -E '^(FAIL pin_order|Error)' $(PIN_FAULTS)/swapped_def.out; \
	  test $$status -ne 0 && grep '^FAIL pin_order: 5 faults: ' $(PIN_FAULTS)/swapped_def.out \
	    | grep 'res0_valid at' | grep 'res0_replay at' | grep 'res1_valid on M6' \
	    | grep 'clk on the north edge' | grep -q 'cmp_commit_valid on the west edge' \
	  || { echo "check-pin-order-faults: the floorplan check did not fail on exactly the exchanged pins"; exit 1; }

	@echo "abstract as written, in pin order"
	@python3 -B scripts/order_lef.py $(PIN_FAULT_LEF) $(PIN_ORDER) $(PIN_FAULTS)/ordered.lef
	@python3 -B scripts/check_lef_pins.py $(PIN_FAULTS)/ordered.lef $(PIN_ORDER)

	@echo "abstract with rst_n and clk exchanged in the order"
	@sed -e '/^west  *reset /{h;d}' -e '/^west  *clock /G' $(PIN_ORDER) > $(PIN_FAULTS)/clock_first.txt
	@python3 -B scripts/order_lef.py $(PIN_FAULT_LEF) $(PIN_FAULTS)/clock_first.txt $(PIN_FAULTS)/order_swapped.lef > /dev/null
	@python3 -B scripts/check_lef_pins.py $(PIN_FAULTS)/order_swapped.lef $(PIN_ORDER) > $(PIN_FAULTS)/order_swapped.out; \
	  status=$$?; cat $(PIN_FAULTS)/order_swapped.out; \
	  test $$status -ne 0 && grep -q ': 2 faults in the pin order and 0 in' $(PIN_FAULTS)/order_swapped.out \
	    && grep -q 'is clk, the table has rst_n' $(PIN_FAULTS)/order_swapped.out \
	  || { echo "check-pin-order-faults: the abstract check did not fail on exactly the exchanged order"; exit 1; }

	@echo "abstract with the shapes of clk and scan_en exchanged, rst_n on M6"
	@awk -v first=clk -v second=scan_en "$$swap_pin_shapes" $(PIN_FAULTS)/ordered.lef $(PIN_FAULTS)/ordered.lef \
	  | sed '/^ *PIN rst_n$$/,/^ *END rst_n$$/ s/LAYER M4 /LAYER M6 /' > $(PIN_FAULTS)/shape_swapped.lef
	@python3 -B scripts/check_lef_pins.py $(PIN_FAULTS)/shape_swapped.lef $(PIN_ORDER) > $(PIN_FAULTS)/shape_swapped.out; \
	  status=$$?; cat $(PIN_FAULTS)/shape_swapped.out; \
	  test $$status -ne 0 && grep -q ': 0 faults in the pin order and 3 in' $(PIN_FAULTS)/shape_swapped.out \
	    && grep -q 'clk on the south side' $(PIN_FAULTS)/shape_swapped.out \
	    && grep -q 'rst_n on M6' $(PIN_FAULTS)/shape_swapped.out \
	    && grep -q 'scan_en on the west side' $(PIN_FAULTS)/shape_swapped.out \
	  || { echo "check-pin-order-faults: the abstract check did not fail on exactly the exchanged shapes"; exit 1; }
	@echo "check-pin-order-faults: every check failed on its faulty copy"
