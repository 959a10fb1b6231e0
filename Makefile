TOP = lsu
RTL_FILES = rtl/lsu_pkg.sv $(filter-out rtl/lsu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC = constraints/lsu_func.sdc
SHIFT_SDC = constraints/lsu_shift.sdc
SIGNOFF_CONFIG = signoff/lsu.toml

.PHONY: all synth synth-units equiv equiv-placed design bench early signoff test ci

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/bench

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out build/signoff/early

# The routed design, its hand-off views, sign-off and the project's own checks. Every step runs, and
# the target fails at the end if any of them failed.
FINAL_DIR = build/flow/results/asap7/$(TOP)/base
FINAL_DEF = $(FINAL_DIR)/6_final.def
FINAL_NETLIST = $(FINAL_DIR)/6_final.v
FINAL_SPEF = $(FINAL_DIR)/6_final_slow.spef

# SIGNOFF_FLAGS passes --record or --release to the sign-off run.
SIGNOFF_FLAGS ?=

signoff: final views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory scan-shift PLACED_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory xprop xprop-netlist || status=1; \
	$(MAKE) --no-print-directory insertion-delay CLOCK_TREE_DEF=$(FINAL_DEF) CLOCK_TREE_SPEF=$(FINAL_SPEF) || status=1; \
	$(MAKE) --no-print-directory vt-mix VT_MIX_INPUT=$(FINAL_DEF) || status=1; \
	exit $$status

# The checks of every landing: the bench with mutants and coverage, the flow through placement with its
# floorplan check, the own simulations, equivalence of the placed netlist and early sign-off. The goals
# check waits for the whole run, since the die area goal needs the routed layout; here the workload and
# latency runs fail by themselves under 1.8 loads per cycle or over 8 cycles.
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/ci-bench
	$(MAKE) synth
	$(MAKE) place FLOW_THREADS=$(THREADS)
	$(MAKE) check-floorplan FLOW_THREADS=$(THREADS)
	$(MAKE) scan-shift xprop xprop-netlist vt-mix
	$(MAKE) equiv-placed
	$(MAKE) early

ci:
	.ci/run
