# SYNTHESIS, EQUIVALENCE AND SIMULATION COMMANDS
# Every command line that names the synthesis tool, the simulator or the equivalence checker is here.

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
THREADS ?= 4

# LIBRARIES
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR = $(ASAP7_DIR)/lib/NLDM
slow_libs = $(foreach vt,$(1),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_VT ?= LVT RVT SLVT
SYNTH_LIBS = $(call slow_libs,$(SYNTH_VT))
SYNTH_MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram7_64x256.lib
SYNTH_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeram7_64x256.lef
SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_L

# Barred cells: flops without a scan twin (DFFHQx4, DFFASRHQN), falling-edge flops, flops and clock gates of the other
# flavours, latches, scan flops, every other clock gate, and the platform's own list.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

SYNTH_EFFORT ?= high
SYNTH_DIR ?= build/synth
SYNTH_RTL_FILES ?= $(RTL_FILES)
SQ_DEPTH ?=
# The clock tree delay (ps) that synthesis counts behind each clock gate (tools/synth.tcl); empty for none.
SYNTH_GATE_TREE_LATENCY ?=
# A file that holds the caller's synthesis settings, so that synthesis runs again when they change.
SYNTH_SETTINGS_FILE ?=

synth_environment = \
  SYNTH_TOP='$(TOP)' SYNTH_RTL='$(SYNTH_RTL_FILES)' SYNTH_SDC='$(FUNC_SDC)' SYNTH_SDC_DIR=/opt/signoff \
  SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_MACRO_LIBS='$(SYNTH_MACRO_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' \
  SYNTH_WIRE_RC='$(ASAP7_DIR)/setRC.tcl' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE)' SYNTH_THREADS='$(THREADS)' SYNTH_EFFORT='$(SYNTH_EFFORT)' \
  SYNTH_PARAMETERS='$(if $(SQ_DEPTH),SQ_DEPTH=$(SQ_DEPTH))' SYNTH_GATE_TREE_LATENCY='$(SYNTH_GATE_TREE_LATENCY)'

# SYNTHESIS
$(SYNTH_DIR)/$(TOP).v: $(SYNTH_RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(SYNTH_SETTINGS_FILE)
	@mkdir -p $(@D)
	@echo "synthesis of $(TOP) into $@"
	@$(synth_environment) SYNTH_OUT='$(@D)' SYNTH_KEEP_UNITS=0 \
	  $(GATESYN) --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040\|PROOF-001' $(@D)/synth.log

# The same build with every module kept, for cell counts by unit.
$(SYNTH_DIR)/units/cells.txt: $(SYNTH_RTL_FILES) $(FUNC_SDC) tools/synth.tcl
	@mkdir -p $(@D)
	@echo "synthesis of $(TOP) with its modules kept, into $(@D)"
	@$(synth_environment) SYNTH_OUT='$(@D)' SYNTH_KEEP_UNITS=1 \
	  $(GATESYN) --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log

# EQUIVALENCE
# The checker refuses paths through links and inputs in its working folder, so it runs in the real build
# folder, with copies of its inputs one folder down. Only its exit code 0 is a pass.
EQCHECK_LIBS = $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)
comma = ,
empty =
space = $(empty) $(empty)
eqcheck_libs = $(subst $(space),$(comma)$(space),$(foreach lib,$(EQCHECK_LIBS),'$(lib)'))

# reference: folder, extra options
define eqcheck_reference
	@rm -rf $(1)/in && mkdir -p $(1)/in
	@echo "equivalence reference from the RTL in $(1)/in"
	@$(GATESYN) ref --top $(TOP) $(foreach lib,$(EQCHECK_LIBS),--lib $(lib)) $(2) \
	  --findings $(1)/in/findings.txt -o $(1)/in/reference.v $(RTL_FILES) > $(1)/reference.log 2>&1 \
	  || { tail -30 $(1)/reference.log; exit 1; }
endef

# job and run: folder, job template
define eqcheck_job
	@sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBS@|$(eqcheck_libs)|" -e "s|@THREADS@|$(THREADS)|" \
	  tools/eqcheck/$(2) > $(1)/job.yaml
	@echo "equivalence check in $(1)"
	@cd $(1) && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status; }
endef

EQUIV_DIR ?= build/equiv
EQ_ROOT = $(or $(realpath $(dir $(EQUIV_DIR))),$(error the folder above $(EQUIV_DIR) does not exist))/$(notdir $(EQUIV_DIR))
EQ_SYNTH_DIR = $(EQ_ROOT)/synth
$(EQUIV_DIR)/synth/pass: $(SYNTH_DIR)/$(TOP).v tools/eqcheck/synth.yaml | build
	@rm -f $@ && mkdir -p $(@D)
	$(call eqcheck_reference,$(EQ_SYNTH_DIR))
	cp $(SYNTH_DIR)/$(TOP).v $(EQ_SYNTH_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/hints $(EQ_SYNTH_DIR)/in/hints
	$(call eqcheck_job,$(EQ_SYNTH_DIR),synth.yaml)
	touch $@

# The placed netlist is proved against the synthesized one, which the job above proves against the RTL: the
# placed netlist alone takes the checker too long. It has scan flops, the scan ports and the chains, so it is
# compared in functional mode, with scan_en held low and scan_out taken off both netlists.
EQ_PLACED_DIR = $(EQ_ROOT)/placed
$(EQUIV_DIR)/placed/pass: $(EQUIV_DIR)/synth/pass $(PLACED_NETLIST) tools/eqcheck/placed.yaml tools/eqcheck/drop_port.tcl | build
	@rm -f $@ && rm -rf $(EQ_PLACED_DIR)/in && mkdir -p $(EQ_PLACED_DIR)/in
	tclsh tools/eqcheck/drop_port.tcl scan_out $(SYNTH_DIR)/$(TOP).v $(EQ_PLACED_DIR)/in/golden.v
	tclsh tools/eqcheck/drop_port.tcl scan_out $(PLACED_NETLIST) $(EQ_PLACED_DIR)/in/netlist.v
	$(call eqcheck_job,$(EQ_PLACED_DIR),placed.yaml)
	touch $@

# NETLIST COMPARISON FOR THE ECO
# The released netlist against the patched one, register by register, in one sweep that lists every point
# that differs. The checker ends such a sweep with exit 2; the list is taken only when no point is open.
EQ_ECO_DIR = $(EQ_ROOT)/eco

$(ECO_DIR)/changes.txt: $(SYNTH_DIR)/$(TOP).v $(ECO_SYNTH_DIR)/$(TOP).v tools/eqcheck/eco_diff.yaml tools/eqcheck/changed_registers.py | build
	@rm -rf $(EQ_ECO_DIR) && mkdir -p $(EQ_ECO_DIR)/in
	cp $(SYNTH_DIR)/$(TOP).v $(EQ_ECO_DIR)/in/released.v
	cp $(ECO_SYNTH_DIR)/$(TOP).v $(EQ_ECO_DIR)/in/patched.v
	@sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBS@|$(eqcheck_libs)|" -e "s|@THREADS@|$(THREADS)|" \
	  tools/eqcheck/eco_diff.yaml > $(EQ_ECO_DIR)/job.yaml
	@echo "netlist comparison in $(EQ_ECO_DIR)"
	@cd $(EQ_ECO_DIR) && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -2 eqcheck.log; test $$status -eq 2; }
	python3 tools/eqcheck/changed_registers.py $(EQ_ECO_DIR)/report.json > $@.new
	mv $@.new $@
	cat $@
