# PNR (the router's command line, ending in -exit), THREADS and PNR_VERSION
# come from tools/tools.mk, INPUT_HASH from the Makefile, and PART_OUT,
# TOP_OUT, PART_SDC and TOP_SDC from the Makefile or flow/layout.mk, which
# also build each level's 3_place_detail.odb. PYTHON_EXE names a Python with
# KLayout's module.

PYTHON_EXE ?= python3
ROUTE_HOOKS ?= tools/hooks/route.tcl
ROUTE_RECORD ?= $(TOP_OUT)/route_record.txt
ROUTE_COMMON := flow/settings.tcl flow/common.tcl flow/checks.tcl flow/scan.tcl \
  flow/route_settings.tcl flow/route_common.tcl $(wildcard $(ROUTE_HOOKS))
ROUTE_SETTINGS = $(THREADS) $(PNR_VERSION)
VIEW_CORNERS := slow typ fast

PART_FINAL := $(PART_OUT)/final
PART_FINAL_LEF := $(PART_FINAL)/xtc_partition.lef
PART_FINAL_LIBS := $(foreach corner,$(VIEW_CORNERS),$(PART_FINAL)/xtc_partition.$(corner).lib)
# The layout closes at the fast grade, and final/ holds its views. The
# standard grade's views come from the same database with its constraints.
PART_STANDARD := $(PART_OUT)/final_standard
PART_STANDARD_LIBS := $(foreach corner,$(VIEW_CORNERS),$(PART_STANDARD)/xtc_partition.$(corner).lib)
PART_ROUTE_ENV = DESIGN=xtc_partition SDC=$(PART_SDC) OUT_DIR=$(PART_OUT) ROUTE_HOOKS=$(ROUTE_HOOKS)
TOP_ROUTE_ENV = DESIGN=sorrento_xtc SDC=$(TOP_SDC) OUT_DIR=$(TOP_OUT) ROUTE_HOOKS=$(ROUTE_HOOKS) \
  BLOCKS="$(PART_FINAL_LEF) $(PART_FINAL)/xtc_partition.slow.lib" BLOCK_GDS=xtc_partition=$(PART_OUT)/6_final.gds

# route_run: log, environment, script
define route_run
	@mkdir -p $(dir $(1))
	@echo "route: $(notdir $(basename $(1)))"
	@start=$$(date +%s); \
	if env $(2) $(PNR) -threads $(THREADS) $(3) < /dev/null > $(1) 2>&1 && [ -s $@ ]; then \
	  echo "route: $(notdir $(basename $(1))) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(1); rm -f $@; echo "route: $(notdir $(basename $(1))) failed, see $(1)"; exit 1; \
	fi
endef

# A stage's key is a hash of its inputs and of the key before it, as in
# the placement stages.
define route_key
	@sh $(INPUT_HASH) $@ "$(ROUTE_SETTINGS)" $(1)
endef

.PHONY: route-keys
route-keys:

# partition
$(PART_OUT)/4_cts.key: route-keys $(PART_OUT)/3_place_detail.odb
	$(call route_key,$(PART_OUT)/3_place_detail.odb $(PART_SDC) $(ROUTE_COMMON) flow/mesh_openings.tcl flow/cts.tcl)
$(PART_OUT)/5_1_global_route.key: route-keys $(PART_OUT)/4_cts.key
	$(call route_key,$(PART_OUT)/4_cts.key $(ROUTE_COMMON) flow/global_route.tcl)
$(PART_OUT)/5_2_route.key: route-keys $(PART_OUT)/5_1_global_route.key
	$(call route_key,$(PART_OUT)/5_1_global_route.key $(ROUTE_COMMON) flow/route.tcl)
$(PART_OUT)/5_4_shift_eco.key: route-keys $(PART_OUT)/5_2_route.key
	$(call route_key,$(PART_OUT)/5_2_route.key $(ROUTE_COMMON) $(wildcard constraints/xtc_partition*.sdc) \
	  flow/extract.tcl flow/mode_eco.tcl)
$(PART_OUT)/5_5_func_eco.key: route-keys $(PART_OUT)/5_4_shift_eco.key
	$(call route_key,$(PART_OUT)/5_4_shift_eco.key $(ROUTE_COMMON) flow/extract.tcl flow/mode_eco.tcl)
$(PART_OUT)/6_final.key: route-keys $(PART_OUT)/5_5_func_eco.key
	$(call route_key,$(PART_OUT)/5_5_func_eco.key $(ROUTE_COMMON) flow/finish.tcl)
$(PART_OUT)/7_views.key: route-keys $(PART_OUT)/6_final.key
	$(call route_key,$(PART_OUT)/6_final.key $(ROUTE_COMMON) flow/extract.tcl flow/final_views.tcl)

$(PART_OUT)/4_cts.odb: $(PART_OUT)/4_cts.key
	$(call route_run,$(PART_OUT)/4_cts.log,$(PART_ROUTE_ENV),flow/cts.tcl)
$(PART_OUT)/5_1_global_route.odb: $(PART_OUT)/5_1_global_route.key | $(PART_OUT)/4_cts.odb
	$(call route_run,$(PART_OUT)/5_1_global_route.log,$(PART_ROUTE_ENV),flow/global_route.tcl)
$(PART_OUT)/5_2_route.odb: $(PART_OUT)/5_2_route.key | $(PART_OUT)/5_1_global_route.odb
	$(call route_run,$(PART_OUT)/5_2_route.log,$(PART_ROUTE_ENV),flow/route.tcl)
$(PART_OUT)/5_2_route.def: $(PART_OUT)/5_2_route.odb ;
PART_ROUTED_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(PART_OUT)/5_2_route.$(corner).spef)
$(PART_ROUTED_SPEFS) &: $(PART_OUT)/5_2_route.odb flow/extract.tcl
	$(call extract_run,$(PART_OUT)/5_2_route_extract.log,$(PART_OUT)/5_2_route,$(PART_ROUTE_ENV))

# Hold is repaired on the routed layout, in an ECO stage for each sign-off
# mode, shift first with its setup, then func, whose round also steps down
# hold cells that cost func setup.
$(PART_OUT)/5_4_shift_eco.odb: $(PART_OUT)/5_4_shift_eco.key $(PART_ROUTED_SPEFS) | $(PART_OUT)/5_2_route.odb
	$(call route_run,$(PART_OUT)/5_4_shift_eco.log,$(PART_ROUTE_ENV) MODE=shift STAGE=5_4_shift_eco \
	  ECO_FROM=5_2_route,flow/mode_eco.tcl)
$(PART_OUT)/5_4_shift_eco.def: $(PART_OUT)/5_4_shift_eco.odb ;
PART_SHIFT_ECO_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(PART_OUT)/5_4_shift_eco.$(corner).spef)
$(PART_SHIFT_ECO_SPEFS) &: $(PART_OUT)/5_4_shift_eco.odb flow/extract.tcl
	$(call extract_run,$(PART_OUT)/5_4_shift_eco_extract.log,$(PART_OUT)/5_4_shift_eco,$(PART_ROUTE_ENV))
$(PART_OUT)/5_5_func_eco.odb: $(PART_OUT)/5_5_func_eco.key $(PART_SHIFT_ECO_SPEFS) | $(PART_OUT)/5_4_shift_eco.odb
	$(call route_run,$(PART_OUT)/5_5_func_eco.log,$(PART_ROUTE_ENV) MODE=func STAGE=5_5_func_eco \
	  ECO_FROM=5_4_shift_eco,flow/mode_eco.tcl)
$(PART_OUT)/6_final.odb: $(PART_OUT)/6_final.key | $(PART_OUT)/5_5_func_eco.odb
	$(call route_run,$(PART_OUT)/6_final.log,$(PART_ROUTE_ENV) FINAL_FROM=5_5_func_eco,flow/finish.tcl)
$(PART_OUT)/6_final.gds: $(PART_OUT)/6_final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py @$(PART_OUT)/6_final.gds_args > $(PART_OUT)/6_final_gds.log 2>&1 \
	  || { tail -5 $(PART_OUT)/6_final_gds.log; rm -f $@; exit 1; }
$(PART_FINAL_LEF): $(PART_OUT)/7_views.key | $(PART_OUT)/6_final.odb
	$(call route_run,$(PART_OUT)/7_view_lef.log,$(PART_ROUTE_ENV) VIEW=lef VIEW_DIR=$(PART_FINAL),flow/final_views.tcl)
$(PART_FINAL_LIBS): $(PART_FINAL)/xtc_partition.%.lib: $(PART_OUT)/7_views.key $(PART_OUT)/6_final.%.spef \
  | $(PART_OUT)/6_final.odb
	$(call route_run,$(PART_OUT)/7_view_$*.log,$(PART_ROUTE_ENV) VIEW=$* VIEW_DIR=$(PART_FINAL),flow/final_views.tcl)
$(PART_STANDARD_LIBS): $(PART_STANDARD)/xtc_partition.%.lib: $(PART_OUT)/7_views.key $(PART_OUT)/6_final.%.spef \
  | $(PART_OUT)/6_final.odb
	$(call route_run,$(PART_OUT)/7_view_standard_$*.log,$(PART_ROUTE_ENV) GRADE=standard VIEW=$* \
	  VIEW_DIR=$(PART_STANDARD),flow/final_views.tcl)

# written beside the final database
$(PART_OUT)/6_final.def $(PART_OUT)/6_final.v $(PART_OUT)/6_final.sdc: $(PART_OUT)/6_final.odb ;

# parasitics of each corner, extracted from a routed DEF
# extract_run: log, stem, environment
define extract_run
	@echo "route: $(notdir $(1))"
	@env $(3) DEF=$(2).def SPEF_STEM=$(2) $(PIN) $(OPENROAD) -no_splash -exit flow/extract.tcl < /dev/null > $(1) 2>&1 \
	  || { tail -n 30 $(1); rm -f $(foreach corner,$(VIEW_CORNERS),$(2).$(corner).spef); \
	       echo "route: $(notdir $(1)) failed, see $(1)"; exit 1; }
endef

PART_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(PART_OUT)/6_final.$(corner).spef)
$(PART_SPEFS) &: $(PART_OUT)/6_final.odb flow/extract.tcl
	$(call extract_run,$(PART_OUT)/6_final_extract.log,$(PART_OUT)/6_final,$(PART_ROUTE_ENV))

.PHONY: partition-cts partition-global-route partition-route partition-eco partition-final partition-views
partition-cts: $(PART_OUT)/4_cts.odb
partition-global-route: $(PART_OUT)/5_1_global_route.odb
partition-route: $(PART_OUT)/5_2_route.odb
partition-eco: $(PART_OUT)/5_5_func_eco.odb
partition-final: $(PART_OUT)/6_final.odb $(PART_OUT)/6_final.gds $(PART_SPEFS)
partition-views: $(PART_FINAL_LEF) $(PART_FINAL_LIBS) $(PART_STANDARD_LIBS)

# top
$(TOP_OUT)/4_cts.key: route-keys $(TOP_OUT)/3_place_detail.odb $(PART_OUT)/7_views.key
	$(call route_key,$(TOP_OUT)/3_place_detail.odb $(PART_OUT)/7_views.key $(TOP_SDC) $(ROUTE_COMMON) \
	  flow/mesh_openings.tcl flow/cts.tcl)
$(TOP_OUT)/5_1_global_route.key: route-keys $(TOP_OUT)/4_cts.key
	$(call route_key,$(TOP_OUT)/4_cts.key $(ROUTE_COMMON) flow/global_route.tcl)
$(TOP_OUT)/5_2_route.key: route-keys $(TOP_OUT)/5_1_global_route.key
	$(call route_key,$(TOP_OUT)/5_1_global_route.key $(ROUTE_COMMON) flow/route.tcl)
$(TOP_OUT)/5_3_clock_eco.key: route-keys $(TOP_OUT)/5_2_route.key
	$(call route_key,$(TOP_OUT)/5_2_route.key $(ROUTE_COMMON) flow/extract.tcl flow/clock_eco.tcl)
$(TOP_OUT)/5_4_shift_eco.key: route-keys $(TOP_OUT)/5_3_clock_eco.key
	$(call route_key,$(TOP_OUT)/5_3_clock_eco.key $(ROUTE_COMMON) $(wildcard constraints/sorrento_xtc*.sdc) \
	  flow/extract.tcl flow/mode_eco.tcl)
$(TOP_OUT)/5_5_func_eco.key: route-keys $(TOP_OUT)/5_4_shift_eco.key
	$(call route_key,$(TOP_OUT)/5_4_shift_eco.key $(ROUTE_COMMON) flow/extract.tcl flow/mode_eco.tcl)
$(TOP_OUT)/6_final.key: route-keys $(TOP_OUT)/5_5_func_eco.key
	$(call route_key,$(TOP_OUT)/5_5_func_eco.key $(ROUTE_COMMON) flow/finish.tcl)

$(TOP_OUT)/4_cts.odb: $(TOP_OUT)/4_cts.key | $(PART_FINAL_LEF) $(PART_FINAL_LIBS)
	$(call route_run,$(TOP_OUT)/4_cts.log,$(TOP_ROUTE_ENV),flow/cts.tcl)
$(TOP_OUT)/5_1_global_route.odb: $(TOP_OUT)/5_1_global_route.key | $(TOP_OUT)/4_cts.odb
	$(call route_run,$(TOP_OUT)/5_1_global_route.log,$(TOP_ROUTE_ENV),flow/global_route.tcl)
$(TOP_OUT)/5_2_route.odb: $(TOP_OUT)/5_2_route.key | $(TOP_OUT)/5_1_global_route.odb
	$(call route_run,$(TOP_OUT)/5_2_route.log,$(TOP_ROUTE_ENV),flow/route.tcl)
$(TOP_OUT)/5_2_route.def: $(TOP_OUT)/5_2_route.odb ;
TOP_ROUTED_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(TOP_OUT)/5_2_route.$(corner).spef)
$(TOP_ROUTED_SPEFS) &: $(TOP_OUT)/5_2_route.odb flow/extract.tcl $(PART_FINAL_LEF)
	$(call extract_run,$(TOP_OUT)/5_2_route_extract.log,$(TOP_OUT)/5_2_route,$(TOP_ROUTE_ENV))

# The partitions' clock pins are aligned with the top's registers on the
# routed top, as an ECO stage of its own, which the final stage reads.
$(TOP_OUT)/5_3_clock_eco.odb: $(TOP_OUT)/5_3_clock_eco.key $(TOP_ROUTED_SPEFS) | $(TOP_OUT)/5_2_route.odb
	$(call route_run,$(TOP_OUT)/5_3_clock_eco.log,$(TOP_ROUTE_ENV),flow/clock_eco.tcl)
$(TOP_OUT)/5_3_clock_eco.def: $(TOP_OUT)/5_3_clock_eco.odb ;
TOP_ECO_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(TOP_OUT)/5_3_clock_eco.$(corner).spef)
$(TOP_ECO_SPEFS) &: $(TOP_OUT)/5_3_clock_eco.odb flow/extract.tcl $(PART_FINAL_LEF)
	$(call extract_run,$(TOP_OUT)/5_3_clock_eco_extract.log,$(TOP_OUT)/5_3_clock_eco,$(TOP_ROUTE_ENV))
$(TOP_OUT)/5_4_shift_eco.odb: $(TOP_OUT)/5_4_shift_eco.key $(TOP_ECO_SPEFS) | $(TOP_OUT)/5_3_clock_eco.odb
	$(call route_run,$(TOP_OUT)/5_4_shift_eco.log,$(TOP_ROUTE_ENV) MODE=shift STAGE=5_4_shift_eco \
	  ECO_FROM=5_3_clock_eco,flow/mode_eco.tcl)
$(TOP_OUT)/5_4_shift_eco.def: $(TOP_OUT)/5_4_shift_eco.odb ;
TOP_SHIFT_ECO_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(TOP_OUT)/5_4_shift_eco.$(corner).spef)
$(TOP_SHIFT_ECO_SPEFS) &: $(TOP_OUT)/5_4_shift_eco.odb flow/extract.tcl $(PART_FINAL_LEF)
	$(call extract_run,$(TOP_OUT)/5_4_shift_eco_extract.log,$(TOP_OUT)/5_4_shift_eco,$(TOP_ROUTE_ENV))
$(TOP_OUT)/5_5_func_eco.odb: $(TOP_OUT)/5_5_func_eco.key $(TOP_SHIFT_ECO_SPEFS) | $(TOP_OUT)/5_4_shift_eco.odb
	$(call route_run,$(TOP_OUT)/5_5_func_eco.log,$(TOP_ROUTE_ENV) MODE=func STAGE=5_5_func_eco \
	  ECO_FROM=5_4_shift_eco,flow/mode_eco.tcl)
$(TOP_OUT)/6_final.odb: $(TOP_OUT)/6_final.key | $(TOP_OUT)/5_5_func_eco.odb $(PART_OUT)/6_final.gds
	$(call route_run,$(TOP_OUT)/6_final.log,$(TOP_ROUTE_ENV) FINAL_FROM=5_5_func_eco,flow/finish.tcl)
$(TOP_OUT)/6_final.gds: $(TOP_OUT)/6_final.odb $(PART_OUT)/6_final.gds scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py @$(TOP_OUT)/6_final.gds_args > $(TOP_OUT)/6_final_gds.log 2>&1 \
	  || { tail -5 $(TOP_OUT)/6_final_gds.log; rm -f $@; exit 1; }

$(TOP_OUT)/6_final.def $(TOP_OUT)/6_final.v $(TOP_OUT)/6_final.sdc: $(TOP_OUT)/6_final.odb ;

TOP_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(TOP_OUT)/6_final.$(corner).spef)
$(TOP_SPEFS) &: $(TOP_OUT)/6_final.odb flow/extract.tcl $(PART_FINAL_LEF)
	$(call extract_run,$(TOP_OUT)/6_final_extract.log,$(TOP_OUT)/6_final,$(TOP_ROUTE_ENV))

.PHONY: top-cts top-global-route top-route top-clock-eco top-eco top-final
top-cts: $(TOP_OUT)/4_cts.odb
top-global-route: $(TOP_OUT)/5_1_global_route.odb
top-route: $(TOP_OUT)/5_2_route.odb
top-clock-eco: $(TOP_OUT)/5_3_clock_eco.odb
top-eco: $(TOP_OUT)/5_5_func_eco.odb
top-final: $(TOP_OUT)/6_final.odb $(TOP_OUT)/6_final.gds $(TOP_SPEFS)

# one line a stage and corner, for the run record
ROUTE_STAGES := 4_cts 5_1_global_route 5_2_route 5_3_clock_eco 5_4_shift_eco 5_5_func_eco 6_final 6_final_func 6_final_shift

.PHONY: route route-record
route-record:
	@for folder in $(PART_OUT) $(TOP_OUT); do \
	  for stage in $(ROUTE_STAGES); do \
	    cat $$folder/reports/$${stage}_timing.txt $$folder/reports/$${stage}_area.txt \
	      $$folder/reports/$${stage}_route.txt $$folder/reports/$${stage}_checks.txt 2>/dev/null \
	      | grep -E "^$${stage} " | sed "s|^|$$(basename $$folder) |"; \
	  done; \
	done > $(ROUTE_RECORD)
	@cat $(ROUTE_RECORD)

# the flow's own figures of each sign-off mode on the final layout, beside
# the sign-off's
# mode_run: level, mode, environment
define mode_run
	$(call route_run,$(1)/6_final_$(2).log,$(3) MODE=$(2),flow/final_timing.tcl)
endef
$(PART_OUT)/reports/6_final_%_timing.txt: $(PART_OUT)/6_final.key $(PART_SPEFS) flow/final_timing.tcl \
  $(wildcard constraints/xtc_partition*.sdc) | $(PART_OUT)/6_final.odb
	$(call mode_run,$(PART_OUT),$*,$(PART_ROUTE_ENV))
$(TOP_OUT)/reports/6_final_%_timing.txt: $(TOP_OUT)/6_final.key $(TOP_SPEFS) flow/final_timing.tcl \
  $(wildcard constraints/sorrento_xtc*.sdc) | $(TOP_OUT)/6_final.odb
	$(call mode_run,$(TOP_OUT),$*,$(TOP_ROUTE_ENV))
FINAL_MODE_TIMING := $(foreach mode,func shift,$(PART_OUT)/reports/6_final_$(mode)_timing.txt \
  $(TOP_OUT)/reports/6_final_$(mode)_timing.txt)

.PHONY: final-mode-timing
final-mode-timing: $(FINAL_MODE_TIMING)

route: partition-final partition-views top-final final-mode-timing route-record route-pictures

# spare cells of the routed levels, the lists that runs/ keeps
.PHONY: spare-lists
spare-lists: $(PART_OUT)/6_final.def $(TOP_OUT)/6_final.def
	python3 scripts/spare_list.py xtc_partition $(PART_OUT)/6_final.def runs/spare_cells_xtc_partition.csv
	python3 scripts/spare_list.py sorrento_xtc $(TOP_OUT)/6_final.def runs/spare_cells_sorrento_xtc.csv

# pictures of the routed levels
$(PART_OUT)/xtc_partition_routed.png: $(PART_OUT)/6_final.def flow/picture.tcl
	env DEF=$< IMAGE=$@ IMAGE_WIDTH=560 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl < /dev/null > $(PART_OUT)/picture_routed.log 2>&1
$(TOP_OUT)/sorrento_xtc_routed.png: $(TOP_OUT)/6_final.def flow/picture.tcl | $(PART_FINAL_LEF)
	env DEF=$< IMAGE=$@ IMAGE_WIDTH=1000 BLOCKS=$(PART_FINAL_LEF) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl < /dev/null > $(TOP_OUT)/picture_routed.log 2>&1

.PHONY: route-pictures
route-pictures: $(PART_OUT)/xtc_partition_routed.png $(TOP_OUT)/sorrento_xtc_routed.png
	mkdir -p $(LAYOUT_IMAGES)
	magick $(PART_OUT)/xtc_partition_routed.png -colors 16 PNG8:$(LAYOUT_IMAGES)/xtc_partition_routed.png
	magick $(TOP_OUT)/sorrento_xtc_routed.png -colors 16 PNG8:$(LAYOUT_IMAGES)/sorrento_xtc_routed.png

# map of the top's global route overflow after repair; the router writes
# no report where there is none, which its route line must then confirm
$(TOP_OUT)/sorrento_xtc_congestion.png: $(TOP_OUT)/5_1_global_route.odb scripts/congestion_map.py
	@report=$(TOP_OUT)/reports/5_1_global_route_congestion.rpt; \
	if [ ! -f $$report ]; then \
	  grep -q ' overflow 0 ' $(TOP_OUT)/reports/5_1_global_route_route.txt || { echo "congestion map: no report and no zero overflow"; exit 1; }; \
	  report=/dev/null; \
	fi; \
	python3 scripts/congestion_map.py $(TOP_OUT)/5_1_global_route.def $$report $@ --width 800 --block-size 1035.20 933.66

.PHONY: congestion-map
congestion-map: $(TOP_OUT)/sorrento_xtc_congestion.png
	mkdir -p $(LAYOUT_IMAGES)
	cp $< $(LAYOUT_IMAGES)/sorrento_xtc_congestion.png
