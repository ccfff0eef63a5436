SHELL := /bin/bash
.DELETE_ON_ERROR:

# folders
SYNTH_DIR := build/synth
STAMPS := build/stamps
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

# The layout's own rules make the partition's netlist and DEF after global
# placement. The top's early check reads its synthesised netlist until the
# top is placed, and the top is synthesised with the partition as a black
# box until TOP_BLOCK_LEF and TOP_BLOCK_LIB name the partition's views.
PART_PLACED_NETLIST ?= $(PART_OUT)/xtc_partition_place_global.v
PART_PLACED_DEF ?= $(PART_OUT)/2_place_global.def
TOP_EARLY ?= $(TOP_NETLIST)
TOP_BLOCK_LEF ?=
TOP_BLOCK_LIB ?=
FLOORPLAN_CHECK ?= floorplan-check

SIGNOFF_VERSION := $(shell signoff --version 2>&1 | head -1)

.PHONY: all synth equivalence early ci signoff-ci FORCE
all: synth

include tools/tools.mk
-include flow/layout.mk

synth: $(SYNTH_DIR)/xtc_partition/done $(SYNTH_DIR)/sorrento_xtc/done

equivalence: $(EQUIV_DIR)/done

early: $(SIGNOFF_CI)/xtc_partition.early.done $(SIGNOFF_CI)/sorrento_xtc.early.done

signoff-ci: $(SIGNOFF_CI)/xtc_partition.done $(SIGNOFF_CI)/sorrento_xtc.done

ci: signoff-ci synth $(PART_PLACED_NETLIST) equivalence early $(FLOORPLAN_CHECK)

# stage inputs, by content
$(STAMPS)/synth-xtc_partition: FORCE
	@$(INPUT_HASH) $@ "$(SYNTH_VERSION)" $(RTL_COMMON) $(RTL_PARTITION) $(SDC_PARTITION) $(SYNTH_SCRIPT)

$(STAMPS)/synth-sorrento_xtc: FORCE
	@$(INPUT_HASH) $@ "$(SYNTH_VERSION) $(TOP_BLOCK_LEF) $(TOP_BLOCK_LIB)" $(RTL_COMMON) $(RTL_PARTITION) $(RTL_TOP) \
	  $(SDC_TOP) $(SYNTH_SCRIPT) $(TOP_BLOCK_LEF) $(TOP_BLOCK_LIB)

$(STAMPS)/equiv-xtc_partition: $(PART_PLACED_NETLIST) $(SYNTH_DIR)/xtc_partition/done FORCE
	@$(INPUT_HASH) $@ "$(EQUIV_VERSION) $(SYNTH_VERSION)" $(PART_PLACED_NETLIST) $(PART_NETLIST) \
	  $(RTL_COMMON) $(RTL_PARTITION) $(EQUIV_SCRIPT)

$(STAMPS)/signoff-xtc_partition $(STAMPS)/signoff-sorrento_xtc: FORCE
	@$(INPUT_HASH) $@ "$(SIGNOFF_VERSION)" design.json designs rtl tb tests/cases signoff

$(STAMPS)/early-xtc_partition: $(PART_PLACED_DEF) FORCE
	@$(INPUT_HASH) $@ "$(SIGNOFF_VERSION)" $(PART_PLACED_DEF) $(SDC_PARTITION) designs signoff

$(STAMPS)/early-sorrento_xtc: $(TOP_EARLY) FORCE
	@$(INPUT_HASH) $@ "$(SIGNOFF_VERSION)" $(TOP_EARLY) $(SDC_TOP) design.json signoff \
	  $(wildcard $(PART_OUT)/xtc_partition.lef $(PART_OUT)/xtc_partition.*.lib)

$(TOP_NETLIST): $(SYNTH_DIR)/sorrento_xtc/done

$(PART_NETLIST) $(PART_SDC): $(SYNTH_DIR)/xtc_partition/done

# sign-off checks of CI
$(SIGNOFF_CI)/xtc_partition.done $(SIGNOFF_CI)/sorrento_xtc.done: $(SIGNOFF_CI)/%.done: $(STAMPS)/signoff-%
	$(PIN) signoff run signoff/$*.toml -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_CI)/$*
	touch $@

$(SIGNOFF_CI)/xtc_partition.early.done: $(STAMPS)/early-xtc_partition
	$(PIN) signoff run signoff/xtc_partition.toml -j $(THREADS) --early $(PART_PLACED_DEF) --out $(SIGNOFF_CI)/xtc_partition.early
	touch $@

$(SIGNOFF_CI)/sorrento_xtc.early.done: $(STAMPS)/early-sorrento_xtc
	$(PIN) signoff run signoff/sorrento_xtc.toml -j $(THREADS) --early $(TOP_EARLY) --out $(SIGNOFF_CI)/sorrento_xtc.early
	touch $@

FORCE:
