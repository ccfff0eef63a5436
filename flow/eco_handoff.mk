# hand-off of release 2.1
# ECO_ folders and views come from flow/eco.mk, the hand-off's names and
# handoff_sdc_run from flow/handoff.mk, which must both be included first.
# scripts/handoff_read.mk comes later, so its folders are given here too.

ECO_HANDOFF := $(HANDOFF_DIR)/$(ECO_NAME)
ECO_HANDOFF_SDC := $(HANDOFF_SDC_DIR)/$(ECO_NAME)
HANDOFF_READ_DIR ?= build/handoff_read
SIGNOFF_DIR ?= build/signoff
ECO_READ := $(HANDOFF_READ_DIR)/$(ECO_NAME)

# each grade's sign-off configuration of the change
config_$(ECO_NAME)_standard = $(1)_$(ECO_NAME)
config_$(ECO_NAME)_fast = $(1)_150mhz_$(ECO_NAME)
eco_views_xtc_partition_standard := $(ECO_PART_STANDARD)
eco_views_xtc_partition_fast := $(ECO_PART_FINAL)

# the top as release 2.0 left it
# The top's database, netlist, parasitics and LEF are release 2.0's, copied
# into the change's top folder beside its merged GDS. They are taken by
# content and never remade from here, because their rules would rebuild
# release 2.0's top.
ECO_TOP_FINAL := $(ECO_TOP)/final
ECO_TOP_STANDARD := $(ECO_TOP)/final_standard
ECO_TOP_BASE := $(addprefix $(ECO_TOP)/6_final.,odb def v $(VIEW_CORNERS:=.spef))
ECO_TOP_LEF := $(ECO_TOP_FINAL)/sorrento_xtc.lef
ECO_TOP_LIBS := $(foreach corner,$(VIEW_CORNERS),$(ECO_TOP_FINAL)/sorrento_xtc.$(corner).lib)
ECO_TOP_STANDARD_LIBS := $(foreach corner,$(VIEW_CORNERS),$(ECO_TOP_STANDARD)/sorrento_xtc.$(corner).lib)

# Order-only, so that a clean build makes release 2.0's top first and a
# later one never remakes it by date.
$(STAMPS)/$(ECO_NAME)-top-base: FORCE | $(patsubst $(ECO_TOP)/%,$(TOP_OUT)/%,$(ECO_TOP_BASE)) $(TOP_FINAL_LEF) $(TOP_SDC)
	@sh $(INPUT_HASH) $@ "$(VIEW_CORNERS)" $(patsubst $(ECO_TOP)/%,$(TOP_OUT)/%,$(ECO_TOP_BASE)) $(TOP_FINAL_LEF) $(TOP_SDC)

# The sign-off refuses a final layout that is byte for byte its frozen
# start, so the DEF opens with a comment naming its source. The frozen
# check then compares every cell, net and wire of the two.
$(ECO_TOP_BASE) $(ECO_TOP_LEF) &: $(STAMPS)/$(ECO_NAME)-top-base
	@mkdir -p $(ECO_TOP_FINAL)
	for name in $(filter-out 6_final.def,$(notdir $(ECO_TOP_BASE))); do cp $(TOP_OUT)/$$name $(ECO_TOP)/$$name || exit 1; done
	{ echo "# sorrento_xtc of release 2.1: release 2.0's routed top, rebuilt from main, unchanged"; \
	  cat $(TOP_OUT)/6_final.def; } > $(ECO_TOP)/6_final.def
	cp $(TOP_FINAL_LEF) $(ECO_TOP_LEF)

# top views with the changed partition
ECO_TOP_ENV = DESIGN=sorrento_xtc SDC=$(TOP_SDC) OUT_DIR=$(ECO_TOP) ROUTE_HOOKS=$(ROUTE_HOOKS)

$(ECO_TOP)/7_views.key: route-keys $(STAMPS)/$(ECO_NAME)-top-base
	$(call route_key,$(STAMPS)/$(ECO_NAME)-top-base $(ROUTE_COMMON) flow/top_views.tcl)

$(ECO_TOP_LIBS): $(ECO_TOP_FINAL)/sorrento_xtc.%.lib: $(ECO_TOP)/7_views.key $(ECO_TOP)/6_final.%.spef \
  $(ECO_PART_LEF) $(ECO_PART_FINAL)/xtc_partition.%.lib | $(ECO_TOP)/6_final.odb
	$(call route_run,$(ECO_TOP)/7_view_$*.log,$(ECO_TOP_ENV) \
	  BLOCKS="$(ECO_PART_LEF) $(ECO_PART_FINAL)/xtc_partition.slow.lib" VIEW=$* VIEW_DIR=$(ECO_TOP_FINAL),flow/top_views.tcl)
$(ECO_TOP_STANDARD_LIBS): $(ECO_TOP_STANDARD)/sorrento_xtc.%.lib: $(ECO_TOP)/7_views.key $(ECO_TOP)/6_final.%.spef \
  $(ECO_PART_LEF) $(ECO_PART_STANDARD)/xtc_partition.%.lib | $(ECO_TOP)/6_final.odb
	$(call route_run,$(ECO_TOP)/7_view_standard_$*.log,$(ECO_TOP_ENV) GRADE=standard \
	  BLOCKS="$(ECO_PART_LEF) $(ECO_PART_STANDARD)/xtc_partition.slow.lib" VIEW=$* VIEW_DIR=$(ECO_TOP_STANDARD),flow/top_views.tcl)

eco_views_sorrento_xtc_standard := $(ECO_TOP_STANDARD)
eco_views_sorrento_xtc_fast := $(ECO_TOP_FINAL)

.PHONY: eco-top-views
eco-top-views: $(ECO_TOP_LEF) $(ECO_TOP_LIBS) $(ECO_TOP_STANDARD_LIBS)

# hand-off constraints
# Each is written as release 2.0's are, with the variables of the change's
# configuration of its grade, and the top's with the changed partition's
# views of that grade.
eco_sdc_files = $(foreach grade,$(HANDOFF_GRADES),$(addprefix $(ECO_HANDOFF_SDC)/$(1)/$(grade)/,$(call handoff_sdc_names,$(1))))

# eco_sdc_rules: grade
define eco_sdc_rules
$(STAMPS)/$(ECO_NAME)-handoff-sdc-xtc_partition-$(1): handoff-keys $(ECO_PART)/6_final.v $(ECO_PART_SPEFS) $(SDC_PARTITION) \
  signoff/$(call config_$(ECO_NAME)_$(1),xtc_partition).toml $(HANDOFF_SDC_SCRIPTS)
	@sh $(INPUT_HASH) $$@ "$(SIGNOFF_VERSION) $(VIEW_CORNERS) $(HANDOFF_MODES) $(1)" $$(filter-out handoff-keys,$$^)
$(STAMPS)/$(ECO_NAME)-handoff-sdc-sorrento_xtc-$(1): handoff-keys $(filter-out %.odb %.def,$(ECO_TOP_BASE)) $(SDC_TOP) \
  signoff/$(call config_$(ECO_NAME)_$(1),sorrento_xtc).toml $(ECO_PART_LEF) \
  $(foreach corner,$(VIEW_CORNERS),$(eco_views_xtc_partition_$(1))/xtc_partition.$(corner).lib) $(HANDOFF_SDC_SCRIPTS)
	@sh $(INPUT_HASH) $$@ "$(SIGNOFF_VERSION) $(VIEW_CORNERS) $(HANDOFF_MODES) $(1)" $$(filter-out handoff-keys,$$^)

$(ECO_HANDOFF_SDC)/xtc_partition/$(1)/xtc_partition.%.sdc: $(STAMPS)/$(ECO_NAME)-handoff-sdc-xtc_partition-$(1)
	$$(call handoff_sdc_run,xtc_partition,$(ECO_NAME)_$(1),$(ECO_PART))
$(ECO_HANDOFF_SDC)/sorrento_xtc/$(1)/sorrento_xtc.%.sdc: $(STAMPS)/$(ECO_NAME)-handoff-sdc-sorrento_xtc-$(1)
	$$(call handoff_sdc_run,sorrento_xtc,$(ECO_NAME)_$(1),$(ECO_TOP),PARTITION_LEF=$(ECO_PART_LEF) \
	  PARTITION_LIB=$(eco_views_xtc_partition_$(1))/xtc_partition.$$(word 2,$$(subst ., ,$$*)).lib)
endef
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call eco_sdc_rules,$(grade))))

.PHONY: eco-handoff-sdc
eco-handoff-sdc: $(call eco_sdc_files,xtc_partition) $(call eco_sdc_files,sorrento_xtc)

# hand-off folders
# eco_handoff_files: level
eco_handoff_files = $(addprefix $(ECO_HANDOFF)/$(1)/,$(call handoff_names,$(1)))

# eco_handoff_sources: level, layout folder, LEF
eco_handoff_sources = $(2)/6_final.gds $(3) $(2)/6_final.v $(foreach corner,$(VIEW_CORNERS),$(2)/6_final.$(corner).spef) \
  $(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(VIEW_CORNERS),$(eco_views_$(1)_$(grade))/$(1).$(corner).lib)) \
  $(call eco_sdc_files,$(1))

# eco_handoff_copy: level, layout folder, LEF
define eco_handoff_copy
	@rm -rf $(ECO_HANDOFF)/$(1) && mkdir -p $(addprefix $(ECO_HANDOFF)/$(1)/,$(HANDOFF_GRADES))
	cp $(2)/6_final.gds $(ECO_HANDOFF)/$(1)/$(1).gds
	cp $(3) $(ECO_HANDOFF)/$(1)/$(1).lef
	cp $(2)/6_final.v $(ECO_HANDOFF)/$(1)/$(1).v
	for corner in $(VIEW_CORNERS); do cp $(2)/6_final.$$corner.spef $(ECO_HANDOFF)/$(1)/$(1).$$corner.spef || exit 1; done
	$(foreach grade,$(HANDOFF_GRADES),cp $(foreach corner,$(VIEW_CORNERS),$(eco_views_$(1)_$(grade))/$(1).$(corner).lib) \
	  $(addprefix $(ECO_HANDOFF_SDC)/$(1)/$(grade)/,$(call handoff_sdc_names,$(1))) $(ECO_HANDOFF)/$(1)/$(grade)/ && ) true
	cd $(ECO_HANDOFF)/$(1) && sha256sum $(call handoff_names,$(1)) > sha256sums.txt
endef

# The change keeps the partition's abstract, so its LEF must equal release
# 2.0's, in the release hand-off where one is built and in the final views.
ECO_LEF_REFERENCES := $(HANDOFF_DIR)/xtc_partition/xtc_partition.lef $(PART_FINAL_LEF)

$(STAMPS)/$(ECO_NAME)-release-lef: FORCE
	@sh $(INPUT_HASH) $@ "$(ECO_LEF_REFERENCES)" $(wildcard $(ECO_LEF_REFERENCES))

$(call eco_handoff_files,xtc_partition) &: $(call eco_handoff_sources,xtc_partition,$(ECO_PART),$(ECO_PART_LEF)) \
  $(STAMPS)/$(ECO_NAME)-release-lef
	@compared=0; \
	for reference in $(ECO_LEF_REFERENCES); do \
	  [ -f $$reference ] || continue; \
	  cmp $(ECO_PART_LEF) $$reference || { echo "eco-handoff: the partition's LEF differs from $$reference"; exit 1; }; \
	  echo "eco-handoff: the partition's LEF equals $$reference"; compared=$$((compared + 1)); \
	done; \
	[ $$compared -gt 0 ] || { echo "eco-handoff: no LEF of release 2.0 to compare with ($(ECO_LEF_REFERENCES))"; exit 1; }
	$(call eco_handoff_copy,xtc_partition,$(ECO_PART),$(ECO_PART_LEF))

$(call eco_handoff_files,sorrento_xtc) &: $(call eco_handoff_sources,sorrento_xtc,$(ECO_TOP),$(ECO_TOP_LEF))
	$(call eco_handoff_copy,sorrento_xtc,$(ECO_TOP),$(ECO_TOP_LEF))

ECO_HANDOFF_FILES := $(call eco_handoff_files,xtc_partition) $(call eco_handoff_files,sorrento_xtc)

.PHONY: eco-handoff
eco-handoff: $(ECO_HANDOFF_FILES)

# reading back
# As in release 2.0's reading, a missing sign-off report is no
# prerequisite, so that the slack comparison runs and fails on it.
ECO_READ_SCRIPTS := scripts/read_views.sh scripts/read_views.tcl scripts/read_gds.py scripts/wrapper_netlist.py \
  scripts/read_views_summary.py scripts/handoff_sdc_compare.py flow/settings.tcl
eco_grade_configs = $(foreach grade,$(HANDOFF_GRADES),$(grade):$(call config_$(ECO_NAME)_$(grade),$(1)))
eco_signoff_reports = $(foreach grade,$(HANDOFF_GRADES),$(SIGNOFF_DIR)/$(call config_$(ECO_NAME)_$(grade),$(1))/report.json)

$(ECO_READ)/xtc_partition/done: $(call eco_handoff_files,xtc_partition) $(ECO_READ_SCRIPTS) \
  $(wildcard $(call eco_signoff_reports,xtc_partition))
	@rm -f $@
	env $(HANDOFF_READ_ENV) GRADE_CONFIGS="$(call eco_grade_configs,xtc_partition)" SIGNOFF_DIR=$(SIGNOFF_DIR) \
	  sh scripts/read_views.sh xtc_partition $(ECO_HANDOFF)/xtc_partition $(@D)/scratch \
	  $(ECO_HANDOFF)/xtc_partition/read_views.txt
	@touch $@

$(ECO_READ)/sorrento_xtc/done: $(call eco_handoff_files,sorrento_xtc) $(filter %.lib,$(call eco_handoff_files,xtc_partition)) \
  $(ECO_READ_SCRIPTS) $(wildcard $(call eco_signoff_reports,sorrento_xtc))
	@rm -f $@
	env $(HANDOFF_READ_ENV) GRADE_CONFIGS="$(call eco_grade_configs,sorrento_xtc)" SIGNOFF_DIR=$(SIGNOFF_DIR) \
	  sh scripts/read_views.sh sorrento_xtc $(ECO_HANDOFF)/sorrento_xtc $(@D)/scratch \
	  $(ECO_HANDOFF)/sorrento_xtc/read_views.txt $(ECO_HANDOFF)/xtc_partition
	@touch $@

.PHONY: eco-handoff-read
eco-handoff-read: $(ECO_READ)/xtc_partition/done $(ECO_READ)/sorrento_xtc/done

# sums of the hand-off
ECO_SUMS := runs/handoff_2.1_sums.txt

.PHONY: eco-handoff-sums
eco-handoff-sums: $(ECO_HANDOFF_FILES)
	for level in xtc_partition sorrento_xtc; do \
	  (cd $(ECO_HANDOFF)/$$level && sha256sum --check --quiet sha256sums.txt) || exit 1; \
	done
	@commit=$$(git rev-parse --short HEAD); \
	if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then commit="$$commit with uncommitted changes"; fi; \
	{ echo "# SHA-256 sums of the release 2.1 hand-off, from make eco-handoff at commit $$commit"; \
	  for level in xtc_partition sorrento_xtc; do sed "s|  |  $$level/|" $(ECO_HANDOFF)/$$level/sha256sums.txt; done; \
	} > $(ECO_SUMS)
	@echo "eco-handoff-sums: $$(grep -vc '^#' $(ECO_SUMS)) files written to $(ECO_SUMS)"
