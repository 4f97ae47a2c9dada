DESIGN := tongs_cse
BUILD := build/$(DESIGN)
CONFIG := signoff/$(DESIGN).toml
MACROS := fakeram7_64x256 fakeram_256x128 fakeram7_256x32
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
empty :=
space := $(empty) $(empty)

# Stages are redone when the content of their inputs changes. A stamp holds the tool versions and the sums of
# the inputs, and is rewritten only when these differ, so a file that is made again unchanged stops there.
define content_stamp
@mkdir -p $(@D)
@next=$@.$$$$; { $(2); sha256sum $(1); } > $$next; if cmp -s $$next $@; then rm $$next; else mv $$next $@; fi
endef

.PHONY: FORCE
FORCE:

PLACE_DEF := $(BUILD)/place/placed.def
FINAL_DEF := $(BUILD)/final/final.def
FINAL_GDS := $(BUILD)/final/final.gds

include tools/synth.mk tools/layout.mk tools/checks.mk

# STAGES
# The layout include gives floorplan, pdn, scan and place.
.PHONY: all synth equivalence early bench signoff ci model

all: signoff

synth: $(SYNTH_NETLIST)

equivalence: $(EQUIVALENCE_PASS)

# SIGN-OFF
early: $(PLACE_DEF)
	signoff run $(CONFIG) -j 4 --early $(PLACE_DEF)

BENCH_CHECKS := lock,design,bench,mutants,coverage

bench:
	signoff run $(CONFIG) -j 4 --only $(BENCH_CHECKS)

signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	signoff run $(CONFIG) -j 6
	$(MAKE) --no-print-directory layout_check layout_check_final
	openroad -exit -no_splash scripts/vt_share.tcl
	$(MAKE) --no-print-directory shift_sim SHIFT_DEF=$(FINAL_DEF)
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory shift_timing
	$(MAKE) --no-print-directory clock_report_final

# The constraint audit of sign-off searches the paths from each input port on its own. This times such
# searches on the layout and SS parasitics of the last sign-off run (SIGNOFF_DIR).
.PHONY: port_search_time
port_search_time:
	openroad -exit -no_splash -threads 1 scripts/port_search_time.tcl

# SHIFT TIMING
# Shift-mode timing of the scan chains on the routed layout, with the clock ports aligned and with each
# port 300 ps behind the other. SHIFT_TIMING_DEF may name another routed DEF, and SHIFT_SKEW_PS another offset.
SHIFT_TIMING_DEF ?= $(FINAL_DEF)
SHIFT_TIMING_DIR := build/shift_timing

.PHONY: shift_timing
shift_timing: $(SHIFT_TIMING_DEF)
	mkdir -p $(SHIFT_TIMING_DIR)
	SHIFT_TIMING_DEF=$< SHIFT_TIMING_DIR=$(SHIFT_TIMING_DIR) /usr/bin/time -f "wall %e s, peak %M kB" -o $(SHIFT_TIMING_DIR)/time.txt \
	  openroad -exit -no_splash -threads 4 scripts/shift_skew_timing.tcl > $(SHIFT_TIMING_DIR)/shift_timing.log 2>&1 \
	  || { grep "^shift timing:\|^Error" $(SHIFT_TIMING_DIR)/shift_timing.log || tail -20 $(SHIFT_TIMING_DIR)/shift_timing.log; \
	     cat $(SHIFT_TIMING_DIR)/time.txt; exit 1; }
	grep "^shift timing:" $(SHIFT_TIMING_DIR)/shift_timing.log
	cat $(SHIFT_TIMING_DIR)/time.txt

# CI
# Every step runs even after another fails, so one run lists all that fails. The bench runs beside the
# layout, and equivalence and the early sign-off share the placed DEF.
CI_DIR := build/ci
CI_STEPS := ci-bench xcheck place equivalence early layout_check

ci:
	rm -rf $(CI_DIR)
	$(MAKE) --no-print-directory -j 3 $(addprefix $(CI_DIR)/,$(addsuffix .result,$(CI_STEPS)))
	@cat $(addprefix $(CI_DIR)/,$(addsuffix .result,$(CI_STEPS)))
	@passed=$$(cat $(CI_DIR)/*.result | grep -c "^PASS" || true); failed=$$(cat $(CI_DIR)/*.result | grep -c "^FAIL" || true); \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" -eq 0

$(CI_DIR)/equivalence.result $(CI_DIR)/early.result $(CI_DIR)/layout_check.result: $(CI_DIR)/place.result

# Steps behind a failed placement are failed at once, so that they do not start the layout again side by side.
$(CI_DIR)/%.result: FORCE
	@mkdir -p $(@D)
	@if [ "$*" != place ] && [ "$*" != ci-bench ] && grep -qs FAIL $(CI_DIR)/place.result; then \
	  echo "FAIL $* (no placed design)" > $@; \
	elif $(MAKE) --no-print-directory $* > $(CI_DIR)/$*.log 2>&1; then \
	  echo "PASS $*" > $@; \
	else \
	  echo "FAIL $*" > $@; echo "=== $* failed, the end of $(CI_DIR)/$*.log:"; tail -30 $(CI_DIR)/$*.log; \
	fi

.PHONY: ci-bench
ci-bench:
	signoff run $(CONFIG) -j 4 --only $(BENCH_CHECKS)

# MUTANT PROOFS
# Proofs that the surviving mutants of the sign-off check change no output, with their assumptions.
# PROOF_RTL may name a changed copy of rtl/.
PROOF_RTL ?= rtl
PROOF_DIR := build/mutant_proofs

.PHONY: mutant_proofs
mutant_proofs:
	tclsh tests/formal/mutant_proofs.tcl $(PROOF_RTL) $(PROOF_DIR)

# PROTOCOL MODELS
model:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	bash model/run_models.sh