SHELL := /bin/bash
.DELETE_ON_ERROR:

# folders
SYNTH_DIR := build/synth
STAMPS := build/stamps
CHECKS := build/checks
SIGNOFF_CI := build/signoff_ci
INPUT_HASH := scripts/input_hash

# sources
RTL_COMMON := $(sort $(wildcard rtl/common/*.v))
RTL_PARTITION := $(sort $(wildcard rtl/partition/*.v))
RTL_TOP := $(sort $(wildcard rtl/top/*.v))
SDC_PARTITION := constraints/xtc_partition.sdc constraints/xtc_partition.func.sdc constraints/xtc_partition.shift.sdc
SDC_TOP := constraints/sorrento_xtc.sdc constraints/sorrento_xtc.func.sdc constraints/sorrento_xtc.shift.sdc

# netlists and constraints that the layout reads
PART_NETLIST := $(SYNTH_DIR)/xtc_partition/xtc_partition.v
PART_SDC := $(SYNTH_DIR)/xtc_partition/xtc_partition.sdc
TOP_NETLIST := $(SYNTH_DIR)/sorrento_xtc/sorrento_xtc.v
TOP_SDC := $(SYNTH_DIR)/sorrento_xtc/sorrento_xtc.sdc
PART_OUT := build/partition
TOP_OUT := build/top

# The top is synthesised and placed against the partition's placed views.
# Empty TOP_BLOCK_LEF and TOP_BLOCK_LIB keep the partition a black box with
# the ports of its RTL in synthesis. The early checks read each level after
# global placement, once its scan chains are stitched.
PART_PLACED_NETLIST ?= $(PART_OUT)/xtc_partition_place_global.v
PART_PLACED_DEF ?= $(PART_OUT)/2_place_global.def
TOP_BLOCK_LEF ?= $(PART_OUT)/xtc_partition.lef
TOP_BLOCK_LIB ?= $(PART_OUT)/xtc_partition.slow.lib
TOP_EARLY ?= $(TOP_OUT)/2_place_global.def

SIGNOFF_VERSION := $(shell signoff --version 2>&1 | head -1)
PYTHON_VERSION := $(shell python3 --version 2>&1)
SIGNOFF_CHECKS := lock,design,bench,mutants,coverage
SIGNOFF_FAST_CHECKS := lock,design,bench

.PHONY: all synth equivalence early ci signoff-ci model-tests case-check FORCE
all: synth

include tools/tools.mk
include flow/layout.mk
include flow/route.mk
include flow/headroom.mk
include flow/handoff.mk
include scripts/handoff_read.mk
include tools/xprop.mk
include tools/scan.mk
include scripts/spare_checks.mk
include scripts/clip_checks.mk
include scripts/top_seeds.mk
include scripts/stage_power.mk
include scripts/clip_mutants.mk
-include scripts/flat.mk

synth: $(SYNTH_DIR)/xtc_partition/done $(SYNTH_DIR)/sorrento_xtc/done

equivalence: $(EQUIV_DIR)/done

early: $(SIGNOFF_CI)/xtc_partition.early.done $(SIGNOFF_CI)/sorrento_xtc.early.done

signoff-ci: $(SIGNOFF_CI)/xtc_partition.done $(SIGNOFF_CI)/sorrento_xtc.done $(SIGNOFF_CI)/xtc_partition_150mhz.done \
  $(SIGNOFF_CI)/sorrento_xtc_150mhz.done

model-tests: $(CHECKS)/model-tests.done

case-check: $(CHECKS)/case-check.done

# the fast grade's design descriptions, written from the standard grade's
.PHONY: grade-designs
grade-designs:
	python3 scripts/grade_design.py --check

# The sign-off runs come last, so that a failing bench or mutant run stops
# CI only after the flow's own steps have run.
ci: model-tests case-check grade-designs xprop synth equivalence floorplan-check layout-check layout-timing scan-shift early signoff-ci

# feed points of the static IR drop, against the routed layouts
.PHONY: power-sources
power-sources: $(PART_OUT)/6_final.def $(TOP_OUT)/6_final.def
	python3 scripts/power_sources.py xtc_partition $(PART_OUT)/6_final.def signoff/xtc_partition.common.toml --check
	python3 scripts/power_sources.py sorrento_xtc $(TOP_OUT)/6_final.def signoff/sorrento_xtc.common.toml --check

# hand-off views of both levels, each read once as the chip would use it
# where the power goes, from each level's last sign-off run; POWER_RUN
# names that run in the tables
.PHONY: power-trace
POWER_RUN ?= $(shell git rev-parse --short HEAD)
power-trace:
	@for level in xtc_partition sorrento_xtc; do \
	  python3 scripts/power_trace.py $$level build/signoff/$$level --run "$(POWER_RUN)" --shots 8 \
	    --out runs/power_1.3_$$level.rst || exit 1; \
	done

.PHONY: handoff signoff flat-grades
handoff: $(HANDOFF_FILES) handoff-read lef-compare handoff-sums

# flat timing, bus plan and port skew at both grades of the core clock
# One make with -k runs every check, so that each session is timed once
# and a failed check stops none of the others.
FLAT_GRADE_CHECKS := $(foreach grade,standard fast,flat-timing-$(grade) bus-plan-$(grade) port-skew-$(grade))
flat-grades:
	@$(MAKE) --no-print-directory -k $(FLAT_GRADE_CHECKS) || { echo "flat-grades: a check failed, see above"; exit 1; }
	@echo "flat-grades: $(FLAT_GRADE_CHECKS) passed"

# release 1.0's layout
# The frozen check of each level compares the new layout's ports, pin
# shapes, pin order and outline with those of release 1.0, which is built
# here from its own commit in a folder of its own.
BASE_RELEASE := 77d5688
BASE_DIR := build/release_1.0
BASE_DEFS := $(BASE_DIR)/xtc_partition.def $(BASE_DIR)/sorrento_xtc.def

$(BASE_DEFS) &:
	rm -rf $(BASE_DIR) && mkdir -p $(BASE_DIR)/source
	git archive $(BASE_RELEASE) | tar -x -C $(BASE_DIR)/source
	$(MAKE) --no-print-directory -C $(BASE_DIR)/source partition-final top-final THREADS=$(THREADS) CPUS=$(CPUS) \
	  > $(BASE_DIR)/build.log 2>&1 || { tail -20 $(BASE_DIR)/build.log; exit 1; }
	cp $(BASE_DIR)/source/build/partition/6_final.def $(BASE_DIR)/xtc_partition.def
	cp $(BASE_DIR)/source/build/top/6_final.def $(BASE_DIR)/sorrento_xtc.def

.PHONY: release-1.0 frozen-pins
release-1.0: $(BASE_DEFS)

# The pins of both levels stand where release 1.0 placed them. This writes
# the floorplans' files of them from that release's layouts.
frozen-pins: $(BASE_DEFS)
	python3 scripts/frozen_pins.py $(BASE_DIR)/sorrento_xtc.def flow/sorrento_xtc_pins.tcl \
	  --source "the routed layout of sorrento_xtc in release 1.0 (commit $(BASE_RELEASE))"
	python3 scripts/frozen_pins.py $(BASE_DIR)/xtc_partition.def flow/xtc_partition_pins.tcl \
	  --source "the routed layout of xtc_partition in release 1.0 (commit $(BASE_RELEASE))"

# whole sign-off
# Both levels are built to GDS first, and the partition's run comes ahead
# of the top's, whose check of the levels reads it. The project's own checks
# run in a new make, whose fragments then pick the routed netlists, and a
# failed run stops none of them. The verdict is taken over all at the end.
SIGNOFF_INPUTS = $(PART_NETLIST) $(TOP_NETLIST) $(PART_OUT)/6_final.def $(PART_OUT)/6_final.gds $(PART_FINAL_LEF) \
  $(PART_FINAL_LIBS) $(PART_STANDARD_LIBS) $(TOP_OUT)/6_final.def $(TOP_OUT)/6_final.gds $(BASE_DEFS)
# The same layout of each level is signed off at both grades. The project's
# own checks run once for each grade where the core period enters them.
SIGNOFF_LEVELS := xtc_partition sorrento_xtc xtc_partition_150mhz sorrento_xtc_150mhz
SIGNOFF_SCRIPTS := power-sources scan-shift xprop $(if $(wildcard scripts/flat.mk),flat-grades) route-headroom \
  clip-mutants clip-paths clip-power-estimate spare-lists-check
# Naming make through a variable of its own keeps make -n from starting
# the sign-off runs, which it would do for a recipe line that names it.
SIGNOFF_MAKE = $(MAKE) --no-print-directory
# SIGNOFF_FLAGS=--release runs the release bars, with nothing pending
SIGNOFF_FLAGS ?=

signoff: $(SIGNOFF_INPUTS)
	@failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "signoff: $$level"; \
	  $(PIN) signoff run signoff/$$level.toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed $$level"; \
	done; \
	for check in $(SIGNOFF_SCRIPTS); do \
	  echo "signoff: $$check"; \
	  $(SIGNOFF_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: $(SIGNOFF_LEVELS) $(SIGNOFF_SCRIPTS) passed"

# stage inputs, by content
$(STAMPS)/model-tests: FORCE
	@$(INPUT_HASH) $@ "$(PYTHON_VERSION)" model

$(STAMPS)/case-check: FORCE
	@$(INPUT_HASH) $@ "$(PYTHON_VERSION)" model tests/cases tests/cases_fast

$(STAMPS)/synth-xtc_partition: FORCE
	@$(INPUT_HASH) $@ "$(SYNTH_VERSION)" $(RTL_COMMON) $(RTL_PARTITION) $(SDC_PARTITION) $(SYNTH_SCRIPT)

$(STAMPS)/synth-sorrento_xtc: $(TOP_BLOCK_LEF) $(TOP_BLOCK_LIB) FORCE
	@$(INPUT_HASH) $@ "$(SYNTH_VERSION) $(TOP_BLOCK_LEF) $(TOP_BLOCK_LIB)" $(RTL_COMMON) $(RTL_PARTITION) $(RTL_TOP) \
	  $(SDC_TOP) $(SYNTH_SCRIPT) $(TOP_BLOCK_LEF) $(TOP_BLOCK_LIB)

$(STAMPS)/equiv-xtc_partition: $(PART_PLACED_NETLIST) $(SYNTH_DIR)/xtc_partition/done FORCE
	@$(INPUT_HASH) $@ "$(EQUIV_VERSION) $(SYNTH_VERSION)" $(PART_PLACED_NETLIST) $(PART_NETLIST) \
	  $(RTL_COMMON) $(RTL_PARTITION) $(EQUIV_SCRIPT)

$(addprefix $(STAMPS)/signoff-,$(SIGNOFF_LEVELS)): FORCE
	@$(INPUT_HASH) $@ "$(SIGNOFF_VERSION) $(SIGNOFF_CHECKS)" design.json designs rtl tb tests/cases tests/cases_fast model signoff \
	  constraints flow/settings.tcl

$(STAMPS)/early-xtc_partition: $(PART_PLACED_DEF) FORCE
	@$(INPUT_HASH) $@ "$(SIGNOFF_VERSION)" $(PART_PLACED_DEF) $(SDC_PARTITION) designs signoff

$(STAMPS)/early-sorrento_xtc: $(TOP_EARLY) $(PART_VIEWS) FORCE
	@$(INPUT_HASH) $@ "$(SIGNOFF_VERSION)" $(TOP_EARLY) $(PART_VIEWS) $(SDC_TOP) design.json signoff

$(TOP_NETLIST) $(TOP_SDC): $(SYNTH_DIR)/sorrento_xtc/done

$(PART_NETLIST) $(PART_SDC): $(SYNTH_DIR)/xtc_partition/done

# model and bench cases
# The unit test runner passes when it finds no test at all, so the log
# must also show that some ran.
$(CHECKS)/model-tests.done: $(STAMPS)/model-tests
	@mkdir -p $(@D)
	python3 -m unittest discover -s model/tests > $(CHECKS)/model-tests.log 2>&1 || { tail -30 $(CHECKS)/model-tests.log; exit 1; }
	grep -E '^Ran [1-9][0-9]* tests? ' $(CHECKS)/model-tests.log
	touch $@

$(CHECKS)/case-check.done: $(STAMPS)/case-check
	@mkdir -p $(@D)
	python3 tests/cases/gen_cases.py --check > $(CHECKS)/case-check.log 2>&1 || { tail -30 $(CHECKS)/case-check.log; exit 1; }
	grep '^total ' $(CHECKS)/case-check.log
	python3 tests/cases/gen_cases.py --period-ps 6667 --out tests/cases_fast --check > $(CHECKS)/case-check-fast.log 2>&1 \
	  || { tail -30 $(CHECKS)/case-check-fast.log; exit 1; }
	grep '^total ' $(CHECKS)/case-check-fast.log
	touch $@

# sign-off checks of CI
$(SIGNOFF_CI)/xtc_partition.done $(SIGNOFF_CI)/sorrento_xtc.done: $(SIGNOFF_CI)/%.done: $(STAMPS)/signoff-%
	$(PIN) signoff run signoff/$*.toml -j $(THREADS) --only $(SIGNOFF_CHECKS) --out $(SIGNOFF_CI)/$*
	touch $@

# The fast grade's configurations read the same RTL and bench, so their
# mutant and coverage runs would repeat the standard grade's.
$(SIGNOFF_CI)/xtc_partition_150mhz.done $(SIGNOFF_CI)/sorrento_xtc_150mhz.done: $(SIGNOFF_CI)/%.done: $(STAMPS)/signoff-%
	$(PIN) signoff run signoff/$*.toml -j $(THREADS) --only $(SIGNOFF_FAST_CHECKS) --out $(SIGNOFF_CI)/$*
	touch $@

$(SIGNOFF_CI)/xtc_partition.early.done: $(STAMPS)/early-xtc_partition
	$(PIN) signoff run signoff/xtc_partition_150mhz.toml -j $(THREADS) --early $(PART_PLACED_DEF) --out $(SIGNOFF_CI)/xtc_partition.early
	touch $@

$(SIGNOFF_CI)/sorrento_xtc.early.done: $(STAMPS)/early-sorrento_xtc
	$(PIN) signoff run signoff/sorrento_xtc_150mhz.toml -j $(THREADS) --early $(TOP_EARLY) --out $(SIGNOFF_CI)/sorrento_xtc.early
	touch $@

FORCE:
