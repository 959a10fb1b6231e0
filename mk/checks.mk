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
# On a routed netlist: XPROP_ARGS=+scan_out_is_data XPROP_LOG=xprop_routed.log
XPROP_ARGS ?=
XPROP_LOG ?= xprop_netlist.log

xprop-netlist: $(CELL_MODELS) $(XPROP_NETLIST)

# INSERTION DELAY AT THE PORT REGISTERS
# The database after the clock tree, as DEF: make insertion-delay CLOCK_TREE_DEF=path.def
# A routed database comes with a SPEF for each corner. CLOCK_TREE_SPEF names the slow corner's, whose
# name ends in _slow.spef, and the fast corner's has _fast in its place. Each corner runs in a session
# of its own and writes insertion_delay_CORNER.rpt.
CLOCK_TREE_DEF ?= build/flow/results/asap7/$(TOP)/base/4_cts.def
CLOCK_TREE_SPEF ?=
INSERTION_CORNERS ?= slow fast
INSERTION_DIR ?= $(CHECKS_DIR)/insertion_delay

corner_spef = $(if $(CLOCK_TREE_SPEF),$(abspath $(subst _slow.spef,_$(1).spef,$(CLOCK_TREE_SPEF))))
corner_libs = $(call flow_variable,$(if $(filter fast,$(1)),FAST,SLOW)_LIB_FILES)

define insertion_corner
echo "insertion delay of $(CLOCK_TREE_DEF) at the $(1) corner in $(INSERTION_DIR)"; \
libs="$(call corner_libs,$(1))"; \
if test -z "$$libs"; then echo "insertion-delay: no Liberty files for the $(1) corner"; status=1; \
elif test -n "$(CLOCK_TREE_SPEF)" && test ! -f "$(call corner_spef,$(1))"; then \
  echo "insertion-delay: no SPEF $(call corner_spef,$(1))"; status=1; \
else \
  CORNER=$(1) DEF_FILE=$(abspath $(CLOCK_TREE_DEF)) SPEF_FILE=$(call corner_spef,$(1)) \
  SDC_FILE=$(abspath $(FUNC_SDC)) WIRE_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
  CLOCK_WIRE_LAYER=$(call flow_variable,MIN_CLK_ROUTING_LAYER) \
  TECH_LEF="$(call flow_variable,TECH_LEF)" CELL_LEFS="$(call flow_variable,SC_LEF) $(call flow_variable,ADDITIONAL_LEFS)" \
  LIB_FILES="$$libs" \
    $(ROUTER) -exit -no_splash -threads 2 $(abspath scripts/insertion_delay.tcl) \
    > $(INSERTION_DIR)/insertion_delay_$(1).log 2>&1; run=$$?; \
  sed -n '/^INSERTION/,$$p' $(INSERTION_DIR)/insertion_delay_$(1).log > $(INSERTION_DIR)/insertion_delay_$(1).rpt; \
  cat $(INSERTION_DIR)/insertion_delay_$(1).rpt; \
  if test $$run -ne 0 || ! grep -q '^insertion_delay: all limits met' $(INSERTION_DIR)/insertion_delay_$(1).log; then \
    test -s $(INSERTION_DIR)/insertion_delay_$(1).rpt || tail -3 $(INSERTION_DIR)/insertion_delay_$(1).log; status=1; \
  fi; \
fi;
endef

insertion-delay:
	@mkdir -p $(INSERTION_DIR)
	@test -f $(CLOCK_TREE_DEF) || { echo "insertion-delay: no clock tree database $(CLOCK_TREE_DEF)"; exit 1; }
	@test -z "$(CLOCK_TREE_SPEF)" || test "$(CLOCK_TREE_SPEF)" != "$(subst _slow.spef,,$(CLOCK_TREE_SPEF))" \
	  || { echo "insertion-delay: CLOCK_TREE_SPEF must name the slow corner's SPEF (..._slow.spef)"; exit 1; }
	@status=0; $(foreach corner,$(INSERTION_CORNERS),$(call insertion_corner,$(corner))) exit $$status

# VT MIX
VT_MIX_INPUT ?= $(PLACED_DEF)

vt-mix:
	python3 scripts/vt_mix.py $(VT_MIX_INPUT)

# LEAKAGE BY VT FLAVOUR
# The standard cells' leakage from the typical (TT) Liberty of each flavour, by equal state probability:
# make vt-leakage VT_LEAKAGE_INPUT=path/6_final.def
VT_LEAKAGE_INPUT ?= $(FINAL_DEF)
TT_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach kind,SEQ INVBUF SIMPLE AO OA,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_TT_nldm_2*.lib*)))

.PHONY: vt-leakage

vt-leakage:
	@test -n "$(TT_LIBS)" || { echo "vt-leakage: no typical Liberty files in the kit"; exit 1; }
	python3 scripts/leakage_by_vt.py $(VT_LEAKAGE_INPUT) $(TT_LIBS)

# SRAM CLOCK ARRIVAL
# A report, not a check: the clock arrival at each SRAM's clock pin against the mean of the registers of
# clk, at the slow corner of a routed layout: make sram-clock SRAM_CLOCK_RESULTS=build/flow/results/...
SRAM_CLOCK_RESULTS ?= $(FINAL_DIR)

.PHONY: sram-clock

sram-clock:
	@mkdir -p $(CHECKS_DIR)
	DEF_FILE=$(SRAM_CLOCK_RESULTS)/6_final.def SPEF_FILE=$(SRAM_CLOCK_RESULTS)/6_final_slow.spef SDC_FILE=$(abspath $(FUNC_SDC)) \
	TECH_LEF="$(call flow_variable,TECH_LEF)" CELL_LEFS="$(call flow_variable,SC_LEF) $(call flow_variable,ADDITIONAL_LEFS)" \
	LIB_FILES="$(call corner_libs,slow)" \
	  $(ROUTER) -exit -no_splash -threads 2 $(abspath scripts/sram_clock.tcl) > $(CHECKS_DIR)/sram_clock.log 2>&1 \
	  || { tail -3 $(CHECKS_DIR)/sram_clock.log; exit 1; }
	@sed -n '/^SRAM CLOCK ARRIVAL/,$$p' $(CHECKS_DIR)/sram_clock.log

# POWER BY PART
# The power of each release's sign-off split into standard cells, the SRAMs' own Liberty power and the
# power assumed per SRAM, from the sign-off reports of a whole run: make power-split
POWER_SPLIT_TABLE ?= runs/power_split.rst
POWER_SPLIT_RUNS = 1.0:build/signoff/full/report.json:signoff/lsu.limits.toml \
	1.1:build/signoff/eco/report.json:signoff/lsu.limits.toml \
	1.2:build/signoff/g975/report.json:signoff/lsu_975.limits.toml \
	1.3:build/signoff/compact/report.json:signoff/lsu_compact.limits.toml

.PHONY: power-split

power-split:
	python3 -B scripts/power_split.py $(POWER_SPLIT_TABLE) $(POWER_SPLIT_RUNS)
