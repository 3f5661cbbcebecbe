SHELL := /bin/bash
BUILD ?= build
CONFIG := signoff/walvis_dpd.toml
PYTHON ?= python3

.PHONY: all help vectors check-vectors check-model unit lint ci-function ci-eco1 ci-layout ci signoff \
  signoff-release-1.0 release-1.0-checks clean

all: place

help:
	@echo "vectors        regenerate the model's test vectors"
	@echo "check-model    the model's own checks"
	@echo "unit           unit testbenches"
	@echo "lint           lint the RTL"
	@echo "ci             what CI runs on every landing"
	@echo "signoff        full rebuild to GDS and the whole sign-off of releases 1.0, 1.1 and 2.0"
	@echo "repair         the repair of the step after a rejected RESTART on the routed database"
	@echo "repair-verify  the finished netlist against the synthesis of the repaired RTL"
	@echo "eco1           the ECO of release 1.1 on the routed release database"
	@echo "eco1-signoff   own checks, views and the sign-off of the ECO layout"
	@echo "fast           the 1.1 GHz grade (release 2.0) to GDS; fast-place stops after placement"
	@echo "fast-signoff   own checks, views and the sign-off of the 1.1 GHz grade"
	@echo "fast-footprint the footprint record of release 1.1, written again and compared"
	@echo "handoff        abstract, timing views and copies for chip integration"
	@echo "margins        worst setup and hold by path group on the final layout"
	@echo "picture        placement picture of the final layout"
	@echo "check-slots    slice registers on their slots in the final layout"
	@echo "unit-cells     synthesis counted by unit (LANES_TRIAL=3 for the trial)"
	@echo "formal         equivalence proofs of the mutant survivors"

# MODEL AND VECTORS

vectors:
	$(PYTHON) -m model.gen_vectors

check-vectors:
	$(PYTHON) -m model.gen_vectors --out $(BUILD)/vectors
	diff -r tests/cases/top $(BUILD)/vectors

check-model:
	$(PYTHON) tests/model/check_model.py

# RTL

RTL_FILES := $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  -Wno-PINCONNECTEMPTY --top-module walvis_dpd tb/models/*.sv tb/cells/*.sv $(RTL_FILES)

unit:
	@set -e; for script in tests/unit/*/run.sh; do echo "== $$script"; bash $$script; done

# CONSTRAINTS
# The 1.1 GHz grade names its own folder, whose shift mode sources the release's file, so both count.
SDC_DIR ?= constraints
SHIFT_SDCS = $(sort $(SDC_DIR)/shift.sdc constraints/shift.sdc)

include tools/tools.mk
include tools/checks.mk
-include Makefile.flow
-include Makefile.backend
-include Makefile.handoff
-include Makefile.formal
-include Makefile.eco
-include Makefile.fast

# CI

ci-function:
	signoff run $(CONFIG) -j 4 --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

ci-layout: synth place equivalence early check-floorplan

# The ECO's bench on its patched tree, beside the release's function checks.
ci-eco1: eco1-model
	signoff run $(ECO1_CONFIG) -j 4 --only lock,design,bench --out $(BUILD)/signoff/eco1_function

ci: check-model check-vectors unit fourstate-rtl ci-function ci-eco1 ci-layout ci-fast

# SIGNOFF
# The whole run rebuilds release 1.0, the ECO of release 1.1 (Makefile.eco) and the 1.1 GHz grade
# (Makefile.fast) to GDS, with their views and own checks, and then runs the command on each,
# two at a time with four threads each. The target fails unless every run ends in SIGNOFF PASS,
# since only that is signed off: a run that is OPEN (all that failed is pending) exits 0 but
# fails the target too. Three at once ran out of memory (run r19). The grade comes first, so that
# its verdict is known after the first pair. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_CONFIGS := $(FAST_CONFIG) $(CONFIG) $(ECO1_CONFIG)
SIGNOFF_SIDE_BY_SIDE ?= 2

# One whole run of a configuration into its folder, its output kept beside it; like the target
# above, it fails unless the run ends in SIGNOFF PASS.
define signoff_one
	@mkdir -p $(BUILD)/signoff
	signoff run $(1) -j 4 $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(2) 2>&1 | tee $(BUILD)/signoff/$(2).log
	@tail -n 1 $(BUILD)/signoff/$(2).log | grep -q '^SIGNOFF PASS ' || { echo "$(2) is not signed off"; exit 1; }
endef

signoff: release-1.0-checks eco1-checks eco1-model eco1-handoff eco1-margins eco1-picture \
  fast-footprint fast-checks fast-bench-ratio fast-bench-start fast-handoff fast-margins fast-picture
	@mkdir -p $(BUILD)/signoff
	@failed=0; set -- $(SIGNOFF_CONFIGS); \
	while [ $$# -gt 0 ]; do \
	  pids=""; \
	  for slot in $$(seq $(SIGNOFF_SIDE_BY_SIDE)); do \
	    [ $$# -gt 0 ] || break; \
	    name=$$(basename $$1 .toml); \
	    signoff run $$1 -j 4 $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$$name > $(BUILD)/signoff/$$name.log 2>&1 & \
	    pids="$$pids $$!"; shift; sleep 5; \
	  done; \
	  for pid in $$pids; do wait $$pid || failed=1; done; \
	done; \
	for config in $(SIGNOFF_CONFIGS); do \
	  verdict=$$(tail -n 1 $(BUILD)/signoff/$$(basename $$config .toml).log); echo "$$verdict"; \
	  case "$$verdict" in "SIGNOFF PASS "*) ;; *) failed=1 ;; esac; \
	done; \
	[ $$failed -eq 0 ] || echo "not every configuration is signed off"; \
	exit $$failed

release-1.0-checks: finish repair-verify clock-report check-slots checks check-floorplan handoff margins picture

signoff-release-1.0: release-1.0-checks
	$(call signoff_one,$(CONFIG),walvis_dpd)

clean:
	rm -rf $(BUILD)/flow $(BUILD)/bench $(BUILD)/vectors $(BUILD)/eco1
