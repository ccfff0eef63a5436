# PNR (the router's command line, ending in -exit) and THREADS come from
# tools/tools.mk.

PART_NETLIST ?= build/synth/xtc_partition/xtc_partition.v
PART_SDC ?= build/synth/xtc_partition/xtc_partition.sdc
TOP_NETLIST ?= build/synth/sorrento_xtc/sorrento_xtc.v
TOP_SDC ?= build/synth/sorrento_xtc/sorrento_xtc.sdc
PART_OUT ?= build/partition
TOP_OUT ?= build/top
THREADS ?= 8
OPENROAD ?= openroad
LAYOUT_IMAGES ?= doc/images
INPUT_HASH ?= scripts/input_hash

LAYOUT_COMMON := flow/settings.tcl flow/common.tcl
MODES := func shift
PART_TIMING = $(foreach mode,$(MODES),$(PART_OUT)/reports/3_place_detail_$(mode)_slack.txt)
TOP_TIMING = $(foreach mode,$(MODES),$(TOP_OUT)/reports/3_place_detail_$(mode)_slack.txt)
PART_LEF = $(PART_OUT)/xtc_partition.lef
PART_LIBS = $(foreach corner,slow typ fast,$(PART_OUT)/xtc_partition.$(corner).lib)
PART_VIEWS = $(PART_LEF) $(PART_LIBS)
PART_BLOCK = $(PART_LEF) $(PART_OUT)/xtc_partition.slow.lib
PART_ENV = DESIGN=xtc_partition NETLIST=$(PART_NETLIST) SDC=$(PART_SDC) OUT_DIR=$(PART_OUT)
TOP_ENV = DESIGN=sorrento_xtc NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) OUT_DIR=$(TOP_OUT) BLOCKS="$(PART_BLOCK)"
LAYOUT_SETTINGS = $(THREADS) $(PNR_VERSION)

# run_stage: log, environment, script
define run_stage
	@mkdir -p $(dir $(1))
	@echo "layout: $(notdir $(basename $(1)))"
	@start=$$(date +%s); \
	if env $(2) $(PNR) -threads $(THREADS) $(3) < /dev/null > $(1) 2>&1 && [ -s $@ ]; then \
	  echo "layout: $(notdir $(basename $(1))) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(1); rm -f $@; echo "layout: $(notdir $(basename $(1))) failed, see $(1)"; exit 1; \
	fi
endef

# Each stage has a key, a hash of its inputs' contents and of the key of the
# stage before it. The key file changes only with its hash, so a stage runs
# again only when an input of it or of an earlier stage has changed.
define stage_key
	@sh $(INPUT_HASH) $@ "$(LAYOUT_SETTINGS)" $(1)
endef

.PHONY: layout-keys
layout-keys:

# partition
$(PART_OUT)/1_floorplan.key: layout-keys $(PART_NETLIST) $(PART_SDC)
	$(call stage_key,$(PART_NETLIST) $(PART_SDC) $(LAYOUT_COMMON) flow/scan.tcl \
	  flow/partition_floorplan.tcl flow/xtc_partition_pins.tcl flow/partition_grid.tcl)
$(PART_OUT)/2_place_global.key: layout-keys $(PART_OUT)/1_floorplan.key
	$(call stage_key,$(PART_OUT)/1_floorplan.key $(PART_SDC) $(LAYOUT_COMMON) flow/scan.tcl \
	  flow/checks.tcl flow/place_global.tcl)
$(PART_OUT)/2_1_spares.key: layout-keys $(PART_OUT)/2_place_global.key
	$(call stage_key,$(PART_OUT)/2_place_global.key $(PART_SDC) $(LAYOUT_COMMON) flow/checks.tcl flow/spares.tcl)
$(PART_OUT)/3_place_detail.key: layout-keys $(PART_OUT)/2_1_spares.key
	$(call stage_key,$(PART_OUT)/2_1_spares.key $(PART_SDC) $(LAYOUT_COMMON) flow/checks.tcl \
	  flow/place_detail.tcl)
$(PART_OUT)/4_abstract.key: layout-keys $(PART_OUT)/3_place_detail.key
	$(call stage_key,$(PART_OUT)/3_place_detail.key $(PART_SDC) $(LAYOUT_COMMON) flow/abstract.tcl)

$(PART_OUT)/1_floorplan.odb: $(PART_OUT)/1_floorplan.key
	$(call run_stage,$(PART_OUT)/1_floorplan.log,$(PART_ENV),flow/partition_floorplan.tcl)
$(PART_OUT)/2_place_global.odb: $(PART_OUT)/2_place_global.key | $(PART_OUT)/1_floorplan.odb
	$(call run_stage,$(PART_OUT)/2_place_global.log,$(PART_ENV),flow/place_global.tcl)
$(PART_OUT)/2_1_spares.odb: $(PART_OUT)/2_1_spares.key | $(PART_OUT)/2_place_global.odb
	$(call run_stage,$(PART_OUT)/2_1_spares.log,$(PART_ENV),flow/spares.tcl)
$(PART_OUT)/3_place_detail.odb: $(PART_OUT)/3_place_detail.key | $(PART_OUT)/2_1_spares.odb
	$(call run_stage,$(PART_OUT)/3_place_detail.log,$(PART_ENV),flow/place_detail.tcl)
$(PART_LEF): $(PART_OUT)/4_abstract.key | $(PART_OUT)/3_place_detail.odb
	$(call run_stage,$(PART_OUT)/4_abstract_lef.log,$(PART_ENV) VIEW=lef,flow/abstract.tcl)
$(PART_LIBS): $(PART_OUT)/xtc_partition.%.lib: $(PART_OUT)/4_abstract.key | $(PART_OUT)/3_place_detail.odb
	$(call run_stage,$(PART_OUT)/4_abstract_$*.log,$(PART_ENV) VIEW=$*,flow/abstract.tcl)

# written beside each stage's database
$(PART_OUT)/1_floorplan.def: $(PART_OUT)/1_floorplan.odb ;
$(PART_OUT)/2_place_global.def $(PART_OUT)/xtc_partition_place_global.v: $(PART_OUT)/2_place_global.odb ;
$(PART_OUT)/3_place_detail.def: $(PART_OUT)/3_place_detail.odb ;

$(PART_OUT)/5_timing.key: layout-keys $(PART_OUT)/3_place_detail.key
	$(call stage_key,$(PART_OUT)/3_place_detail.key $(wildcard constraints/xtc_partition*.sdc) $(LAYOUT_COMMON) \
	  flow/mode_timing.tcl)
$(PART_TIMING): $(PART_OUT)/reports/3_place_detail_%_slack.txt: $(PART_OUT)/5_timing.key | $(PART_OUT)/3_place_detail.odb
	$(call run_stage,$(PART_OUT)/5_timing_$*.log,$(PART_ENV) MODE=$*,flow/mode_timing.tcl)

.PHONY: partition-floorplan partition-place-global partition-spares partition-place partition-abstract partition-timing
partition-floorplan: $(PART_OUT)/1_floorplan.odb
partition-place-global: $(PART_OUT)/2_place_global.odb
partition-spares: $(PART_OUT)/2_1_spares.odb
partition-place: $(PART_OUT)/3_place_detail.odb
partition-abstract: $(PART_VIEWS)
partition-timing: $(PART_TIMING)

# top
$(TOP_OUT)/1_floorplan.key: layout-keys $(TOP_NETLIST) $(TOP_SDC) $(PART_BLOCK)
	$(call stage_key,$(TOP_NETLIST) $(TOP_SDC) $(PART_BLOCK) $(LAYOUT_COMMON) flow/scan.tcl \
	  flow/top_floorplan.tcl flow/sorrento_xtc_pins.tcl flow/top_grid.tcl)
$(TOP_OUT)/2_place_global.key: layout-keys $(TOP_OUT)/1_floorplan.key
	$(call stage_key,$(TOP_OUT)/1_floorplan.key $(TOP_SDC) $(LAYOUT_COMMON) flow/scan.tcl flow/checks.tcl \
	  flow/place_global.tcl)
$(TOP_OUT)/2_1_spares.key: layout-keys $(TOP_OUT)/2_place_global.key
	$(call stage_key,$(TOP_OUT)/2_place_global.key $(TOP_SDC) $(LAYOUT_COMMON) flow/checks.tcl flow/spares.tcl)
$(TOP_OUT)/3_place_detail.key: layout-keys $(TOP_OUT)/2_1_spares.key
	$(call stage_key,$(TOP_OUT)/2_1_spares.key $(TOP_SDC) $(LAYOUT_COMMON) flow/checks.tcl \
	  flow/place_detail.tcl)

$(TOP_OUT)/1_floorplan.odb: $(TOP_OUT)/1_floorplan.key
	$(call run_stage,$(TOP_OUT)/1_floorplan.log,$(TOP_ENV),flow/top_floorplan.tcl)
$(TOP_OUT)/2_place_global.odb: $(TOP_OUT)/2_place_global.key | $(TOP_OUT)/1_floorplan.odb
	$(call run_stage,$(TOP_OUT)/2_place_global.log,$(TOP_ENV),flow/place_global.tcl)
$(TOP_OUT)/2_1_spares.odb: $(TOP_OUT)/2_1_spares.key | $(TOP_OUT)/2_place_global.odb
	$(call run_stage,$(TOP_OUT)/2_1_spares.log,$(TOP_ENV),flow/spares.tcl)
$(TOP_OUT)/3_place_detail.odb: $(TOP_OUT)/3_place_detail.key | $(TOP_OUT)/2_1_spares.odb
	$(call run_stage,$(TOP_OUT)/3_place_detail.log,$(TOP_ENV),flow/place_detail.tcl)
$(TOP_OUT)/5_timing.key: layout-keys $(TOP_OUT)/3_place_detail.key
	$(call stage_key,$(TOP_OUT)/3_place_detail.key $(wildcard constraints/sorrento_xtc*.sdc) $(LAYOUT_COMMON) \
	  flow/mode_timing.tcl)
$(TOP_TIMING): $(TOP_OUT)/reports/3_place_detail_%_slack.txt: $(TOP_OUT)/5_timing.key | $(TOP_OUT)/3_place_detail.odb
	$(call run_stage,$(TOP_OUT)/5_timing_$*.log,$(TOP_ENV) MODE=$*,flow/mode_timing.tcl)

# written beside each stage's database
$(TOP_OUT)/2_place_global.def: $(TOP_OUT)/2_place_global.odb ;
$(TOP_OUT)/3_place_detail.def: $(TOP_OUT)/3_place_detail.odb ;

.PHONY: top-floorplan top-place-global top-spares top-place top-timing
top-floorplan: $(TOP_OUT)/1_floorplan.odb
top-place-global: $(TOP_OUT)/2_place_global.odb
top-spares: $(TOP_OUT)/2_1_spares.odb
top-place: $(TOP_OUT)/3_place_detail.odb
top-timing: $(TOP_TIMING)

# floorplan check
# check_level: level, folder, placement, environment
define check_level
	@env LEVEL=$(1) PLACEMENT=$(3) $(4) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl \
	  < /dev/null > $(2)/check_floorplan_$(3).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|     |floorplan check)' $(2)/check_floorplan_$(3).log; \
	if [ $$status -ne 0 ] && ! grep -q '^floorplan check' $(2)/check_floorplan_$(3).log; then \
	  tail -n 5 $(2)/check_floorplan_$(3).log; fi; exit $$status
endef

.PHONY: floorplan-check layout-check
floorplan-check: $(PART_OUT)/2_place_global.def $(PART_OUT)/1_floorplan.def
	$(call check_level,xtc_partition,$(PART_OUT),global,DEF=$(PART_OUT)/2_place_global.def \
	  FLOORPLAN_DEF=$(PART_OUT)/1_floorplan.def)
layout-check: $(PART_OUT)/3_place_detail.def $(PART_OUT)/1_floorplan.def $(TOP_OUT)/3_place_detail.def
	$(call check_level,xtc_partition,$(PART_OUT),detailed,DEF=$(PART_OUT)/3_place_detail.def \
	  FLOORPLAN_DEF=$(PART_OUT)/1_floorplan.def)
	$(call check_level,sorrento_xtc,$(TOP_OUT),detailed,DEF=$(TOP_OUT)/3_place_detail.def \
	  PARTITION_LEF=$(PART_OUT)/xtc_partition.lef)

# pictures
$(PART_OUT)/xtc_partition.png: $(PART_OUT)/3_place_detail.def flow/picture.tcl
	env DEF=$< IMAGE=$@ IMAGE_WIDTH=560 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl < /dev/null > $(PART_OUT)/picture.log 2>&1
$(TOP_OUT)/sorrento_xtc.png: $(TOP_OUT)/3_place_detail.def flow/picture.tcl
	env DEF=$< IMAGE=$@ IMAGE_WIDTH=1000 BLOCKS=$(PART_OUT)/xtc_partition.lef QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl < /dev/null > $(TOP_OUT)/picture.log 2>&1

.PHONY: layout-pictures layout
layout-pictures: $(PART_OUT)/xtc_partition.png $(TOP_OUT)/sorrento_xtc.png
	mkdir -p $(LAYOUT_IMAGES)
	magick $(PART_OUT)/xtc_partition.png -colors 16 PNG8:$(LAYOUT_IMAGES)/xtc_partition_placed.png
	magick $(TOP_OUT)/sorrento_xtc.png -colors 16 PNG8:$(LAYOUT_IMAGES)/sorrento_xtc_placed.png

.PHONY: layout-timing
layout-timing: partition-timing top-timing

layout: partition-abstract top-place layout-timing layout-check layout-pictures
