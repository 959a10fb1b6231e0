TOP = lsu
RTL_FILES = rtl/lsu_pkg.sv $(filter-out rtl/lsu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC = constraints/lsu_func.sdc
SHIFT_SDC = constraints/lsu_shift.sdc
SIGNOFF_CONFIG = signoff/lsu.toml

# The ECO's patched copy of the design and its build
ECO_PATCH = eco/id_revision.patch
ECO_DIR = build/eco
ECO_SOURCE = $(ECO_DIR)/source
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SIGNOFF_CONFIG = signoff/lsu_eco.toml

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

# The routed layouts of the four releases (1.0, its 1.1 ECO, the 1.2 speed grade and the 1.3 compact
# derivative), their hand-off views, sign-off of each and the project's own checks on each. The sign-off
# runs go side by side, three at a time,
# each with SIGNOFF_JOBS jobs and a log of its own, while the own checks run. Every step runs, and the
# target fails at the end if any of them failed.
FINAL_DIR = build/flow/results/asap7/$(TOP)/base
FINAL_DEF = $(FINAL_DIR)/6_final.def
FINAL_NETLIST = $(FINAL_DIR)/6_final.v
FINAL_SPEF = $(FINAL_DIR)/6_final_slow.spef
ECO_FINAL_DIR = build/flow/results/asap7/$(TOP)/eco

# SIGNOFF_FLAGS passes --record or --release to the sign-off runs.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 4
# Each sign-off run holds 6 to 8 GB itself, beside its jobs, and with four side by side the machine's
# 47 GB ran out (signoff-7, where the grade's run was killed). The grade's run starts when the first of
# the other three has ended, with SIGNOFF_LATE_JOBS jobs.
SIGNOFF_LATE_JOBS ?= 6

# own checks on a routed layout: results folder, RTL, checks folder, synthesized netlist
# The four-state check takes the synthesized netlist here, because in the routed one scan_out shows the last
# flop of a chain, which has no reset, and reads unknown until traffic reaches it. The grade's checks
# (make grade-checks) also run it on the routed netlist, with scan_out reported and not judged.
define own_checks
$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(1)/6_final.def || status=1; \
$(MAKE) --no-print-directory scan-shift PLACED_NETLIST=$(1)/6_final.v CHECKS_DIR=$(3) || status=1; \
$(MAKE) --no-print-directory xprop xprop-netlist XPROP_RTL='$(2)' XPROP_NETLIST=$(4) CHECKS_DIR=$(3) || status=1; \
$(MAKE) --no-print-directory insertion-delay CLOCK_TREE_DEF=$(1)/6_final.def CLOCK_TREE_SPEF=$(1)/6_final_slow.spef \
  CHECKS_DIR=$(3) || status=1; \
$(MAKE) --no-print-directory vt-mix VT_MIX_INPUT=$(1)/6_final.def || status=1;
endef

# sign-off in the background: configuration, folder, jobs
define signoff_background
mkdir -p build/signoff; \
signoff run $(1) $(SIGNOFF_FLAGS) -j $(3) --out build/signoff/$(2) > build/signoff/$(2).log 2>&1 &
endef

SIGNOFF_NAMES = lsu lsu_eco lsu_975 lsu_compact

signoff: final views eco-final eco-views grade-views compact-views
	@status=0; \
	$(call signoff_background,$(SIGNOFF_CONFIG),full,$(SIGNOFF_JOBS)) full=$$!; \
	$(call signoff_background,$(ECO_SIGNOFF_CONFIG),eco,$(SIGNOFF_JOBS)) eco=$$!; \
	$(call signoff_background,$(COMPACT_SIGNOFF_CONFIG),compact,$(SIGNOFF_JOBS)) compact=$$!; \
	{ while kill -0 $$full 2>/dev/null && kill -0 $$eco 2>/dev/null && kill -0 $$compact 2>/dev/null; do sleep 20; done; \
	  signoff run $(GRADE_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_LATE_JOBS) --out build/signoff/g975 \
	    > build/signoff/g975.log 2>&1; } & grade=$$!; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(call own_checks,$(FINAL_DIR),$(RTL_FILES),build/checks,$(SYNTH_DIR)/$(TOP).v) \
	$(call own_checks,$(ECO_FINAL_DIR),$(ECO_RTL_FILES),build/checks/eco,$(ECO_SYNTH_DIR)/$(TOP).v) \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	$(MAKE) --no-print-directory compact-checks || status=1; \
	wait $$full || status=1; wait $$eco || status=1; wait $$grade || status=1; wait $$compact || status=1; \
	for run in full eco g975 compact; do echo "== sign-off $$run"; cat build/signoff/$$run.log; done; \
	if test "$(SIGNOFF_FLAGS)" = "--record"; then for name in $(SIGNOFF_NAMES); do \
	  grep -q "^$$name,setup_slack_ns," runs/signoff.csv || { echo "signoff: no record of $$name in runs/signoff.csv"; status=1; }; \
	done; fi; \
	exit $$status

# The checks of every landing: the bench with mutants and coverage, and beside it synthesis, the flow
# through placement with its floorplan check, the own simulations, equivalence of the placed netlist and
# early sign-off; then the benches of the ECO's patched copy and of the grade's and the derivative's
# derived copies side by side (CI_BENCH_JOBS jobs each), with the derivation checks (which must also
# fail on changed copies). The goals check waits for the whole run, since the die area goal needs the routed layout; here
# the workload and latency runs fail by themselves under 1.8 loads per cycle or over 8 cycles. The grade's
# layout, mutants and coverage are left to make signoff, for time (README, "Continuous integration").
CI_BENCH_JOBS ?= 3
CI_LAYOUT_THREADS ?= 4

test:
	@mkdir -p build/signoff; status=0; \
	$(MAKE) --no-print-directory ci-layout > build/signoff/ci-layout.log 2>&1 & layout=$$!; \
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/ci-bench \
	  || status=1; \
	wait $$layout || status=1; echo "== synthesis and layout of 1.0 through placement"; cat build/signoff/ci-layout.log; \
	exit $$status
	$(MAKE) eco-source grade-source check-grade-bench-faults compact-source check-compact-bench-faults
	@mkdir -p build/signoff; status=0; \
	for run in eco:$(ECO_SIGNOFF_CONFIG) grade:$(GRADE_SIGNOFF_CONFIG) compact:$(COMPACT_SIGNOFF_CONFIG); do \
	  name=$${run%%:*}; signoff run $${run#*:} --only lock,design,bench -j $(CI_BENCH_JOBS) \
	    --out build/signoff/ci-$$name-bench > build/signoff/ci-$$name-bench.log 2>&1 & \
	  eval pid_$$name=$$!; \
	done; \
	for name in eco grade compact; do eval wait \$$pid_$$name || status=1; \
	  echo "== bench of the $$name copy"; cat build/signoff/ci-$$name-bench.log; done; exit $$status

# The layout part of the checks, beside the bench of 1.0, on CI_LAYOUT_THREADS threads.
.PHONY: ci-layout

ci-layout:
	$(MAKE) synth
	$(MAKE) place FLOW_THREADS=$(CI_LAYOUT_THREADS)
	$(MAKE) check-floorplan FLOW_THREADS=$(CI_LAYOUT_THREADS)
	$(MAKE) scan-shift xprop xprop-netlist vt-mix
	$(MAKE) equiv-placed
	$(MAKE) early THREADS=$(CI_LAYOUT_THREADS)

ci:
	.ci/run
