# OWN CHECKS
CHECKS_DIR ?= build/checks

.PHONY: checks scan-shift xprop xprop-netlist insertion-delay vt-mix

checks: scan-shift xprop xprop-netlist insertion-delay vt-mix

# CELL MODELS FOR NETLIST SIMULATION
# The kit's models are RVT only, so the LVT and SLVT names are made from them at run time. Flop and latch
# outputs get 0.1 ns of delay. The models have none, so a clock that passes gates and tree buffers would
# otherwise arrive in the same time step as the data launched by its own edge, and the capture would
# depend on the simulator's event order.
KIT_CELL_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
CELL_MODELS = $(CHECKS_DIR)/cells/cells.v

$(CELL_MODELS): $(KIT_CELL_MODELS)
	@test -n "$(KIT_CELL_MODELS)" || { echo "cell models: none in the kit"; exit 1; }
	@mkdir -p $(@D)
	@cat $(KIT_CELL_MODELS) | sed -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #0.1 (\2, int_fwire_\3);/' > $@.rvt
	@grep -q 'buf #0.1 (QN, int_fwire_IQN)' $@.rvt || { echo "cell models: no flop output found"; exit 1; }
	@{ cat $@.rvt; for vt in L SL; do sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $@.rvt; done; } > $@
	@rm -f $@.rvt

# SCAN SHIFT
SCAN_SHIFT_DIR = $(CHECKS_DIR)/scan_shift

scan-shift: $(CELL_MODELS)

# Every flop counts, so a flop left without scan shows as one that no chain shifts.
flop_count = $(shell grep -cE '^\s*(SDF|DFF)\w+_ASAP7_75t_\w+\s' $(PLACED_NETLIST) 2>/dev/null)

# FOUR-STATE RESET CHECK
# The RTL, and the synthesized netlist, where a register that only feeds a condition spreads its unknown
# value instead of taking one branch.
XPROP_DIR = $(CHECKS_DIR)/xprop
XPROP_RTL ?= $(RTL_FILES)
XPROP_NETLIST ?= $(SYNTH_DIR)/$(TOP).v

xprop-netlist: $(CELL_MODELS) $(XPROP_NETLIST)

# INSERTION DELAY AT THE PORT REGISTERS
# The database after the clock tree, as DEF: make insertion-delay CLOCK_TREE_DEF=path.def
CLOCK_TREE_DEF ?= build/flow/results/asap7/$(TOP)/base/4_cts.def
CLOCK_TREE_SPEF ?=
INSERTION_DIR = $(CHECKS_DIR)/insertion_delay

insertion-delay:
	@mkdir -p $(INSERTION_DIR)
	@test -f $(CLOCK_TREE_DEF) || { echo "insertion-delay: no clock tree database $(CLOCK_TREE_DEF)"; exit 1; }
	@echo "insertion delay of $(CLOCK_TREE_DEF) in $(INSERTION_DIR)"
	@DEF_FILE=$(abspath $(CLOCK_TREE_DEF)) SPEF_FILE=$(if $(CLOCK_TREE_SPEF),$(abspath $(CLOCK_TREE_SPEF))) \
	SDC_FILE=$(abspath $(FUNC_SDC)) WIRE_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	CLOCK_WIRE_LAYER=$(call flow_variable,MIN_CLK_ROUTING_LAYER) \
	TECH_LEF="$(call flow_variable,TECH_LEF)" CELL_LEFS="$(call flow_variable,SC_LEF) $(call flow_variable,ADDITIONAL_LEFS)" \
	LIB_FILES="$(call flow_variable,SLOW_LIB_FILES)" \
	  $(OPENROAD) -exit -no_splash -threads 2 $(abspath scripts/insertion_delay.tcl) \
	  > $(INSERTION_DIR)/insertion_delay.log 2>&1; status=$$?; \
	  sed -n '/^INSERTION/,$$p' $(INSERTION_DIR)/insertion_delay.log; \
	  test $$status -eq 0 && grep -q '^insertion_delay: all limits met' $(INSERTION_DIR)/insertion_delay.log \
	  || { grep -q '^INSERTION' $(INSERTION_DIR)/insertion_delay.log || tail -3 $(INSERTION_DIR)/insertion_delay.log; exit 1; }

# VT MIX
VT_MIX_INPUT ?= $(PLACED_DEF)

vt-mix:
	python3 scripts/vt_mix.py $(VT_MIX_INPUT)
