# PART_OUT, TOP_OUT, STAMPS, INPUT_HASH, SDC_PARTITION, SDC_TOP and
# SIGNOFF_VERSION come from the Makefile, PIN from tools/tools.mk, OPENROAD
# from flow/layout.mk, and VIEW_CORNERS, ROUTE_COMMON, TOP_ROUTE_ENV,
# PART_FINAL, PART_FINAL_LEF, PART_FINAL_LIBS, PART_STANDARD,
# PART_STANDARD_LIBS, PART_SPEFS, TOP_SPEFS, route_key and route_run from
# flow/route.mk, which must be included first.

HANDOFF_DIR ?= build/handoff
HANDOFF_MODES := func shift
TOP_FINAL := $(TOP_OUT)/final
TOP_FINAL_LEF := $(TOP_FINAL)/sorrento_xtc.lef
TOP_FINAL_LIBS := $(foreach corner,$(VIEW_CORNERS),$(TOP_FINAL)/sorrento_xtc.$(corner).lib)
TOP_STANDARD := $(TOP_OUT)/final_standard
TOP_STANDARD_LIBS := $(foreach corner,$(VIEW_CORNERS),$(TOP_STANDARD)/sorrento_xtc.$(corner).lib)

# grades
# One layout of each level is signed off at both grades of the core clock.
# The LEF, netlist, GDS and parasitics serve both, and each grade has its
# own Liberty views, configuration and stand-alone constraints.
HANDOFF_GRADES := standard fast
config_standard = $(1)
config_fast = $(1)_150mhz
views_xtc_partition_standard := $(PART_STANDARD)
views_xtc_partition_fast := $(PART_FINAL)
views_sorrento_xtc_standard := $(TOP_STANDARD)
views_sorrento_xtc_fast := $(TOP_FINAL)

# top views
$(TOP_OUT)/7_views.key: route-keys $(TOP_OUT)/6_final.key
	$(call route_key,$(TOP_OUT)/6_final.key $(ROUTE_COMMON) flow/extract.tcl flow/top_views.tcl)

$(TOP_FINAL_LEF): $(TOP_OUT)/7_views.key | $(TOP_OUT)/6_final.odb
	$(call route_run,$(TOP_OUT)/7_view_lef.log,$(TOP_ROUTE_ENV) VIEW=lef VIEW_DIR=$(TOP_FINAL),flow/top_views.tcl)
$(TOP_FINAL_LIBS): $(TOP_FINAL)/sorrento_xtc.%.lib: $(TOP_OUT)/7_views.key $(TOP_OUT)/6_final.%.spef \
  | $(TOP_OUT)/6_final.odb
	$(call route_run,$(TOP_OUT)/7_view_$*.log,$(TOP_ROUTE_ENV) VIEW=$* VIEW_DIR=$(TOP_FINAL),flow/top_views.tcl)

# The standard grade's views read the partition's standard views, which
# replace the fast ones that the layout names in BLOCKS.
$(TOP_STANDARD_LIBS): $(TOP_STANDARD)/sorrento_xtc.%.lib: $(TOP_OUT)/7_views.key $(TOP_OUT)/6_final.%.spef \
  $(PART_STANDARD)/xtc_partition.%.lib | $(TOP_OUT)/6_final.odb
	$(call route_run,$(TOP_OUT)/7_view_standard_$*.log,$(TOP_ROUTE_ENV) GRADE=standard \
	  BLOCKS="$(PART_FINAL_LEF) $(PART_STANDARD)/xtc_partition.slow.lib" VIEW=$* VIEW_DIR=$(TOP_STANDARD),flow/top_views.tcl)

.PHONY: top-views
top-views: $(TOP_FINAL_LEF) $(TOP_FINAL_LIBS) $(TOP_STANDARD_LIBS)

# hand-off folders
# The level's own views stand in its folder, and the Liberty views and
# constraints of each grade in a folder of the grade below it.
# handoff_sdc_names: level
handoff_sdc_names = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(1).$(mode).$(corner).sdc))

# handoff_grade_names: level, grade
handoff_grade_names = $(addprefix $(2)/,$(foreach corner,$(VIEW_CORNERS),$(1).$(corner).lib) \
  $(call handoff_sdc_names,$(1)))

# handoff_names: level
handoff_names = $(addprefix $(1).,gds lef v $(VIEW_CORNERS:=.spef)) \
  $(foreach grade,$(HANDOFF_GRADES),$(call handoff_grade_names,$(1),$(grade)))

# handoff_files: level
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/,$(call handoff_names,$(1)))

# handoff_sources: level, stage folder
handoff_sources = $(2)/6_final.gds $(views_$(1)_fast)/$(1).lef $(2)/6_final.v \
  $(foreach corner,$(VIEW_CORNERS),$(2)/6_final.$(corner).spef) \
  $(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(VIEW_CORNERS),$(views_$(1)_$(grade))/$(1).$(corner).lib) \
    $(addprefix $(HANDOFF_SDC_DIR)/$(1)/$(grade)/,$(call handoff_sdc_names,$(1))))

# handoff_copy: level, stage folder
define handoff_copy
	@rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(addprefix $(HANDOFF_DIR)/$(1)/,$(HANDOFF_GRADES))
	cp $(2)/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(views_$(1)_fast)/$(1).lef $(HANDOFF_DIR)/$(1)/
	cp $(2)/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v
	for corner in $(VIEW_CORNERS); do cp $(2)/6_final.$$corner.spef $(HANDOFF_DIR)/$(1)/$(1).$$corner.spef || exit 1; done
	$(foreach grade,$(HANDOFF_GRADES),cp $(foreach corner,$(VIEW_CORNERS),$(views_$(1)_$(grade))/$(1).$(corner).lib) \
	  $(addprefix $(HANDOFF_SDC_DIR)/$(1)/$(grade)/,$(call handoff_sdc_names,$(1))) $(HANDOFF_DIR)/$(1)/$(grade)/ && ) true
	cd $(HANDOFF_DIR)/$(1) && sha256sum $(call handoff_names,$(1)) > sha256sums.txt
endef

# hand-off constraints
# Each mode and corner of a grade is written from the committed constraints
# as that grade's sign-off reads them, with its configuration's variables of
# the mode, on the routed netlist and the corner's parasitics, and every
# port delay that counts from a register's clock arrival gets that arrival
# as a number. The top's constraints read the partition's views of the
# same grade.
HANDOFF_SDC_DIR ?= build/handoff_sdc
HANDOFF_SDC_SCRIPTS := scripts/handoff_sdc.tcl scripts/mode_vars.py flow/settings.tcl

# handoff_sdc_run: level, grade, stage folder, extra environment
define handoff_sdc_run
	@mkdir -p $(@D)
	@rm -f $@
	vars=$$(python3 scripts/mode_vars.py signoff/$(call config_$(2),$(1)).toml $(word 1,$(subst ., ,$*))) || exit 1; \
	env LEVEL=$(1) MODE=$(word 1,$(subst ., ,$*)) CORNER=$(word 2,$(subst ., ,$*)) MODE_VARS="$$vars" OUT=$@ \
	  NETLIST=$(3)/6_final.v SPEF=$(3)/6_final.$(word 2,$(subst ., ,$*)).spef $(4) \
	  $(PIN) $(OPENROAD) -no_splash -exit scripts/handoff_sdc.tcl < /dev/null > $(@:.sdc=.log) 2>&1 \
	  || { tail -5 $(@:.sdc=.log); rm -f $@; exit 1; }
	@test -s $@ || { echo "handoff_sdc: $@ was not written"; exit 1; }
endef

# handoff_sdc_rules: grade
define handoff_sdc_rules
$(STAMPS)/handoff-sdc-xtc_partition-$(1): handoff-keys $(PART_OUT)/6_final.v $(PART_SPEFS) $(SDC_PARTITION) \
  signoff/$(call config_$(1),xtc_partition).toml $(HANDOFF_SDC_SCRIPTS)
	@sh $(INPUT_HASH) $$@ "$(SIGNOFF_VERSION) $(VIEW_CORNERS) $(HANDOFF_MODES) $(1)" $$(filter-out handoff-keys,$$^)
$(STAMPS)/handoff-sdc-sorrento_xtc-$(1): handoff-keys $(TOP_OUT)/6_final.v $(TOP_SPEFS) $(SDC_TOP) \
  signoff/$(call config_$(1),sorrento_xtc).toml $(PART_FINAL_LEF) \
  $(foreach corner,$(VIEW_CORNERS),$(views_xtc_partition_$(1))/xtc_partition.$(corner).lib) $(HANDOFF_SDC_SCRIPTS)
	@sh $(INPUT_HASH) $$@ "$(SIGNOFF_VERSION) $(VIEW_CORNERS) $(HANDOFF_MODES) $(1)" $$(filter-out handoff-keys,$$^)

$(HANDOFF_SDC_DIR)/xtc_partition/$(1)/xtc_partition.%.sdc: $(STAMPS)/handoff-sdc-xtc_partition-$(1)
	$$(call handoff_sdc_run,xtc_partition,$(1),$(PART_OUT))
$(HANDOFF_SDC_DIR)/sorrento_xtc/$(1)/sorrento_xtc.%.sdc: $(STAMPS)/handoff-sdc-sorrento_xtc-$(1)
	$$(call handoff_sdc_run,sorrento_xtc,$(1),$(TOP_OUT),PARTITION_LEF=$(PART_FINAL_LEF) \
	  PARTITION_LIB=$(views_xtc_partition_$(1))/xtc_partition.$$(word 2,$$(subst ., ,$$*)).lib)
endef
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_sdc_rules,$(grade))))

.PHONY: handoff-keys handoff-sdc
handoff-keys:

handoff-sdc: $(foreach level,xtc_partition sorrento_xtc,$(foreach grade,$(HANDOFF_GRADES), \
  $(addprefix $(HANDOFF_SDC_DIR)/$(level)/$(grade)/,$(call handoff_sdc_names,$(level)))))

$(STAMPS)/handoff-xtc_partition: handoff-keys $(call handoff_sources,xtc_partition,$(PART_OUT))
	@sh $(INPUT_HASH) $@ "$(VIEW_CORNERS) $(HANDOFF_MODES) $(HANDOFF_GRADES) sdc per grade and corner" \
	  $(call handoff_sources,xtc_partition,$(PART_OUT))
$(STAMPS)/handoff-sorrento_xtc: handoff-keys $(call handoff_sources,sorrento_xtc,$(TOP_OUT))
	@sh $(INPUT_HASH) $@ "$(VIEW_CORNERS) $(HANDOFF_MODES) $(HANDOFF_GRADES) sdc per grade and corner" \
	  $(call handoff_sources,sorrento_xtc,$(TOP_OUT))

$(call handoff_files,xtc_partition) &: $(STAMPS)/handoff-xtc_partition
	$(call handoff_copy,xtc_partition,$(PART_OUT))
$(call handoff_files,sorrento_xtc) &: $(STAMPS)/handoff-sorrento_xtc
	$(call handoff_copy,sorrento_xtc,$(TOP_OUT))

HANDOFF_FILES := $(call handoff_files,xtc_partition) $(call handoff_files,sorrento_xtc)
