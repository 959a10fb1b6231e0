TOP = lsu
RTL_FILES = rtl/lsu_pkg.sv $(filter-out rtl/lsu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC = constraints/lsu_func.sdc
SHIFT_SDC = constraints/lsu_shift.sdc
SIGNOFF_CONFIG = signoff/lsu.toml

.PHONY: all synth synth-units equiv equiv-placed design bench early signoff ci

all: synth

include $(sort $(wildcard tools/*.mk)) $(sort $(wildcard mk/*.mk))

# LAYOUT HAND-OVER
# The placement part of the flow names its own results; these are the defaults.
PLACED_DEF ?= build/flow/results/asap7/$(TOP)/base/3_place.def
PLACED_NETLIST ?= build/flow/results/asap7/$(TOP)/base/3_place.v

build:
	mkdir -p $@

# SYNTHESIS AND EQUIVALENCE
synth: $(SYNTH_DIR)/$(TOP).v

synth-units: $(SYNTH_DIR)/units/cells.txt

equiv: $(EQUIV_DIR)/synth/pass

equiv-placed: $(EQUIV_DIR)/placed/pass

# SIGN-OFF
design:
	signoff run $(SIGNOFF_CONFIG) --only lock,design --out build/signoff/design

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage,goals -j $(THREADS) --out build/signoff/bench

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out build/signoff/early

signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/full

ci:
	.ci/run
