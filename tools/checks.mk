# SIMULATOR COMMANDS OF THE OWN CHECKS

CHECKS_THREADS ?= 2

# SCAN SHIFT ON THE STITCHED NETLIST
scan-shift:
	@mkdir -p $(SCAN_SHIFT_DIR)
	@test -f $(PLACED_NETLIST) || { echo "scan-shift: no netlist $(PLACED_NETLIST)"; exit 1; }
	@test -n "$(flop_count)" && test "$(flop_count)" -gt 0 || { echo "scan-shift: no flops in $(PLACED_NETLIST)"; exit 1; }
	@echo "scan shift of $(PLACED_NETLIST) ($(flop_count) flops) in $(SCAN_SHIFT_DIR)"
	@$(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(CHECKS_THREADS) --top scan_shift_tb --seed 1 \
	  $(CELL_MODELS) $(wildcard tb/models/fakeram*.sv) $(PLACED_NETLIST) scripts/scan_shift/scan_shift_tb.sv \
	  +flops=$(flop_count) > $(SCAN_SHIFT_DIR)/scan_shift.log 2>&1; status=$$?; \
	  grep -E 'scan_shift:|SCAN SHIFT|rror' $(SCAN_SHIFT_DIR)/scan_shift.log | head -40; \
	  test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(SCAN_SHIFT_DIR)/scan_shift.log

# FOUR-STATE RESET CHECK
xprop:
	@mkdir -p $(XPROP_DIR)
	@echo "four-state reset check of the RTL in $(XPROP_DIR)"
	@$(POPPY) sim --threads $(CHECKS_THREADS) --top xprop_tb --seed 1 \
	  $(XPROP_RTL) $(wildcard tb/models/*.sv) scripts/xprop/xprop_tb.sv > $(XPROP_DIR)/xprop.log 2>&1; status=$$?; \
	  grep -E 'xprop:|XPROP|rror' $(XPROP_DIR)/xprop.log | head -40; \
	  test $$status -eq 0 && grep -q '^XPROP PASS' $(XPROP_DIR)/xprop.log

xprop-netlist:
	@mkdir -p $(XPROP_DIR)
	@test -f $(XPROP_NETLIST) || { echo "xprop-netlist: no netlist $(XPROP_NETLIST)"; exit 1; }
	@echo "four-state reset check of $(XPROP_NETLIST) in $(XPROP_DIR)"
	@$(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(CHECKS_THREADS) --top xprop_tb --seed 1 \
	  $(CELL_MODELS) $(wildcard tb/models/fakeram*.sv) $(XPROP_NETLIST) scripts/xprop/xprop_tb.sv $(XPROP_ARGS) \
	  > $(XPROP_DIR)/$(XPROP_LOG) 2>&1; status=$$?; \
	  grep -E 'xprop:|XPROP|rror' $(XPROP_DIR)/$(XPROP_LOG) | head -40; \
	  test $$status -eq 0 && grep -q '^XPROP PASS' $(XPROP_DIR)/$(XPROP_LOG)
