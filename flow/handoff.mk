# PART_OUT, TOP_OUT, STAMPS, INPUT_HASH, SDC_PARTITION, SDC_TOP and
# SIGNOFF_VERSION come from the Makefile, PIN from tools/tools.mk, OPENROAD
# from flow/layout.mk, and VIEW_CORNERS, ROUTE_COMMON, TOP_ROUTE_ENV,
# PART_FINAL, PART_FINAL_LEF, PART_FINAL_LIBS, PART_SPEFS, TOP_SPEFS,
# route_key and route_run from flow/route.mk, which must be included first.

HANDOFF_DIR ?= build/handoff
HANDOFF_MODES := func shift
TOP_FINAL := $(TOP_OUT)/final
TOP_FINAL_LEF := $(TOP_FINAL)/sorrento_xtc.lef
TOP_FINAL_LIBS := $(foreach corner,$(VIEW_CORNERS),$(TOP_FINAL)/sorrento_xtc.$(corner).lib)

# top views
$(TOP_OUT)/7_views.key: route-keys $(TOP_OUT)/6_final.key
	$(call route_key,$(TOP_OUT)/6_final.key $(ROUTE_COMMON) flow/extract.tcl flow/top_views.tcl)

$(TOP_FINAL_LEF): $(TOP_OUT)/7_views.key | $(TOP_OUT)/6_final.odb
	$(call route_run,$(TOP_OUT)/7_view_lef.log,$(TOP_ROUTE_ENV) VIEW=lef VIEW_DIR=$(TOP_FINAL),flow/top_views.tcl)
$(TOP_FINAL_LIBS): $(TOP_FINAL)/sorrento_xtc.%.lib: $(TOP_OUT)/7_views.key $(TOP_OUT)/6_final.%.spef \
  | $(TOP_OUT)/6_final.odb
	$(call route_run,$(TOP_OUT)/7_view_$*.log,$(TOP_ROUTE_ENV) VIEW=$* VIEW_DIR=$(TOP_FINAL),flow/top_views.tcl)

.PHONY: top-views
top-views: $(TOP_FINAL_LEF) $(TOP_FINAL_LIBS)

# hand-off folders
# handoff_sdc_names: level
handoff_sdc_names = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(1).$(mode).$(corner).sdc))

# handoff_files: level
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1).,gds lef $(VIEW_CORNERS:=.lib) v $(VIEW_CORNERS:=.spef)) \
  $(addprefix $(HANDOFF_DIR)/$(1)/,$(call handoff_sdc_names,$(1)))

# handoff_sources: level, stage folder, views folder
handoff_sources = $(2)/6_final.gds $(3)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(3)/$(1).$(corner).lib) \
  $(2)/6_final.v $(foreach corner,$(VIEW_CORNERS),$(2)/6_final.$(corner).spef) \
  $(addprefix $(HANDOFF_SDC_DIR)/$(1)/,$(call handoff_sdc_names,$(1)))

# handoff_copy: level, stage folder, views folder
define handoff_copy
	@rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(2)/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(3)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(3)/$(1).$(corner).lib) $(HANDOFF_DIR)/$(1)/
	cp $(2)/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v
	for corner in $(VIEW_CORNERS); do cp $(2)/6_final.$$corner.spef $(HANDOFF_DIR)/$(1)/$(1).$$corner.spef || exit 1; done
	cp $(addprefix $(HANDOFF_SDC_DIR)/$(1)/,$(call handoff_sdc_names,$(1))) $(HANDOFF_DIR)/$(1)/
	cd $(HANDOFF_DIR)/$(1) && sha256sum $(notdir $(call handoff_files,$(1))) > sha256sums.txt
endef

# hand-off constraints
# Each mode and corner is written from the committed constraints as the
# sign-off reads them, with the sign-off's variables of the mode, on the
# routed netlist and the corner's parasitics, and every port delay that
# counts from a register's clock arrival gets that arrival as a number.
HANDOFF_SDC_DIR ?= build/handoff_sdc
HANDOFF_SDC_SCRIPTS := scripts/handoff_sdc.tcl scripts/mode_vars.py flow/settings.tcl

# handoff_sdc_run: level, stage folder, extra environment
define handoff_sdc_run
	@mkdir -p $(@D)
	@rm -f $@
	vars=$$(python3 scripts/mode_vars.py signoff/$(1).toml $(word 1,$(subst ., ,$*))) || exit 1; \
	env LEVEL=$(1) MODE=$(word 1,$(subst ., ,$*)) CORNER=$(word 2,$(subst ., ,$*)) MODE_VARS="$$vars" OUT=$@ \
	  NETLIST=$(2)/6_final.v SPEF=$(2)/6_final.$(word 2,$(subst ., ,$*)).spef $(3) \
	  $(PIN) $(OPENROAD) -no_splash -exit scripts/handoff_sdc.tcl < /dev/null > $(@:.sdc=.log) 2>&1 \
	  || { tail -5 $(@:.sdc=.log); rm -f $@; exit 1; }
	@test -s $@ || { echo "handoff_sdc: $@ was not written"; exit 1; }
endef

$(STAMPS)/handoff-sdc-xtc_partition: handoff-keys $(PART_OUT)/6_final.v $(PART_SPEFS) $(SDC_PARTITION) \
  signoff/xtc_partition.toml $(HANDOFF_SDC_SCRIPTS)
	@sh $(INPUT_HASH) $@ "$(SIGNOFF_VERSION) $(VIEW_CORNERS) $(HANDOFF_MODES)" $(filter-out handoff-keys,$^)
$(STAMPS)/handoff-sdc-sorrento_xtc: handoff-keys $(TOP_OUT)/6_final.v $(TOP_SPEFS) $(SDC_TOP) signoff/sorrento_xtc.toml \
  $(PART_FINAL_LEF) $(PART_FINAL_LIBS) $(HANDOFF_SDC_SCRIPTS)
	@sh $(INPUT_HASH) $@ "$(SIGNOFF_VERSION) $(VIEW_CORNERS) $(HANDOFF_MODES)" $(filter-out handoff-keys,$^)

$(HANDOFF_SDC_DIR)/xtc_partition/xtc_partition.%.sdc: $(STAMPS)/handoff-sdc-xtc_partition
	$(call handoff_sdc_run,xtc_partition,$(PART_OUT))
$(HANDOFF_SDC_DIR)/sorrento_xtc/sorrento_xtc.%.sdc: $(STAMPS)/handoff-sdc-sorrento_xtc
	$(call handoff_sdc_run,sorrento_xtc,$(TOP_OUT),PARTITION_LEF=$(PART_FINAL_LEF) \
	  PARTITION_LIB=$(PART_FINAL)/xtc_partition.$(word 2,$(subst ., ,$*)).lib)

.PHONY: handoff-keys
handoff-keys:

$(STAMPS)/handoff-xtc_partition: handoff-keys $(call handoff_sources,xtc_partition,$(PART_OUT),$(PART_FINAL))
	@sh $(INPUT_HASH) $@ "$(VIEW_CORNERS) $(HANDOFF_MODES) sdc per corner" \
	  $(call handoff_sources,xtc_partition,$(PART_OUT),$(PART_FINAL))
$(STAMPS)/handoff-sorrento_xtc: handoff-keys $(call handoff_sources,sorrento_xtc,$(TOP_OUT),$(TOP_FINAL))
	@sh $(INPUT_HASH) $@ "$(VIEW_CORNERS) $(HANDOFF_MODES) sdc per corner" \
	  $(call handoff_sources,sorrento_xtc,$(TOP_OUT),$(TOP_FINAL))

$(call handoff_files,xtc_partition) &: $(STAMPS)/handoff-xtc_partition
	$(call handoff_copy,xtc_partition,$(PART_OUT),$(PART_FINAL))
$(call handoff_files,sorrento_xtc) &: $(STAMPS)/handoff-sorrento_xtc
	$(call handoff_copy,sorrento_xtc,$(TOP_OUT),$(TOP_FINAL))

HANDOFF_FILES := $(call handoff_files,xtc_partition) $(call handoff_files,sorrento_xtc)
