# SPEED GRADE 975 MHZ (RELEASE 1.2)
# The grade is release 1.0 at 975 MHz, a layout of its own in the same slot. Its RTL is a patched copy of
# rtl/, its bench and design file are derived from the released ones, and its layout is a variant of the
# flow with its own constraints, settings, build folders and views. Release 1.0 is untouched by all of it.

GRADE_PATCH = grade/id_975.patch
GRADE_DIR = build/g975
GRADE_SOURCE = $(GRADE_DIR)/source
GRADE_DESIGN = $(GRADE_DIR)/design.json
GRADE_RTL_FILES = $(addprefix $(GRADE_SOURCE)/,$(RTL_FILES))
GRADE_FUNC_SDC = constraints/lsu_975_func.sdc
GRADE_SYNTH_DIR = $(GRADE_DIR)/synth
GRADE_TRIAL_SYNTH_DIR = $(GRADE_DIR)/trial_synth
GRADE_SIGNOFF_CONFIG = signoff/lsu_975.toml
BENCH_FILES = $(sort $(wildcard tb/*.sv tb/*.svh tb/models/*.sv tb/models/*.svh))

.PHONY: grade-source check-grade-bench check-grade-bench-faults grade-synth grade-trial-synth

grade-source: $(GRADE_DESIGN)

# The patch may touch rtl/ only; the bench and design file are derived, never patched.
$(GRADE_DESIGN): design.json $(GRADE_PATCH) $(RTL_FILES) $(BENCH_FILES) scripts/grade_bench.py
	@if grep '^+++ ' $(GRADE_PATCH) | grep -v '^+++ b/rtl/'; then \
	  echo "grade-source: $(GRADE_PATCH) touches files outside rtl/"; exit 1; fi
	rm -rf $(GRADE_SOURCE) && mkdir -p $(GRADE_SOURCE)
	cp -r rtl $(GRADE_SOURCE)/
	patch -d $(GRADE_SOURCE) -p1 --no-backup-if-mismatch --quiet < $(GRADE_PATCH)
	python3 scripts/grade_bench.py derive --tb tb --design design.json --source $(GRADE_SOURCE) --out $@.new
	python3 scripts/grade_bench.py check --tb tb --design design.json --source $(GRADE_SOURCE) --out $@.new
	mv $@.new $@

$(GRADE_RTL_FILES): $(GRADE_DESIGN)

check-grade-bench: $(GRADE_DESIGN)
	python3 scripts/grade_bench.py check --tb tb --design design.json --source $(GRADE_SOURCE) --out $(GRADE_DESIGN)

# The check on copies that differ by one more line: a loosened cycle limit in the bench, and a run dropped
# from the design file. Each must fail.
GRADE_FAULTS = $(GRADE_DIR)/faults

check-grade-bench-faults: $(GRADE_DESIGN)
	@rm -rf $(GRADE_FAULTS) && mkdir -p $(GRADE_FAULTS)
	@cp -r $(GRADE_SOURCE) $(GRADE_FAULTS)/bench && cp $(GRADE_DESIGN) $(GRADE_FAULTS)/bench.json
	@sed -i '0,/cycle_limit = 6000;/s//cycle_limit = 60000;/' $(GRADE_FAULTS)/bench/tb/lsu_tb_tests.svh
	@cp -r $(GRADE_SOURCE) $(GRADE_FAULTS)/design && cp $(GRADE_DESIGN) $(GRADE_FAULTS)/design.json
	@sed -i '/"+test=parity",/d' $(GRADE_FAULTS)/design.json
	@status=0; for fault in bench design; do \
	  if python3 scripts/grade_bench.py check --tb tb --design design.json --source $(GRADE_FAULTS)/$$fault \
	       --out $(GRADE_FAULTS)/$$fault.json > $(GRADE_FAULTS)/$$fault.txt 2>&1; then \
	    echo "check-grade-bench-faults: $$fault: the check passed a changed copy"; status=1; \
	  else echo "check-grade-bench-faults: $$fault: the check failed, as it must:"; sed -n '2,4p' $(GRADE_FAULTS)/$$fault.txt; fi; \
	done; exit $$status

# SYNTHESIS OF THE GRADE
# The trial takes release 1.0's synthesis (its 900 MHz constraints) of the patched copy: the frozen
# netlist with the new ID. The grade itself is synthesized against its own constraints.
grade-trial-synth: $(GRADE_TRIAL_SYNTH_DIR)/$(TOP).v
grade-synth: $(GRADE_SYNTH_DIR)/$(TOP).v

ifeq ($(filter $(SYNTH_DIR),$(GRADE_TRIAL_SYNTH_DIR) $(GRADE_SYNTH_DIR)),)
$(GRADE_TRIAL_SYNTH_DIR)/$(TOP).v: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(GRADE_TRIAL_SYNTH_DIR) SYNTH_RTL_FILES='$(GRADE_RTL_FILES)'

$(GRADE_SYNTH_DIR)/$(TOP).v: $(GRADE_DESIGN) $(GRADE_FUNC_SDC)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(GRADE_SYNTH_DIR) SYNTH_RTL_FILES='$(GRADE_RTL_FILES)' \
	  FUNC_SDC=$(GRADE_FUNC_SDC)
endif

# LAYOUT OF THE TRIAL
# The trial netlist through placement with release 1.0's floorplan and settings, against the grade's
# constraints.
GRADE_TRIAL_FLOW = $(MAKE) --no-print-directory FLOW_VARIANT=trial975 FLOW_SDC=$(GRADE_FUNC_SDC) \
	SYNTH_NETLIST=$(GRADE_TRIAL_SYNTH_DIR)/$(TOP).v

.PHONY: grade-trial-place

grade-trial-place: $(GRADE_TRIAL_SYNTH_DIR)/$(TOP).v
	$(GRADE_TRIAL_FLOW) place
	$(GRADE_TRIAL_FLOW) place-report
