# PART_OUT, TOP_OUT, STAMPS and INPUT_HASH come from the Makefile, and
# VIEW_CORNERS, ROUTE_COMMON, TOP_ROUTE_ENV, PART_FINAL, route_key and
# route_run from flow/route.mk, which must be included first.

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
# handoff_files: level
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1).,gds lef $(VIEW_CORNERS:=.lib) v $(VIEW_CORNERS:=.spef) \
  $(HANDOFF_MODES:=.sdc))

# handoff_sources: level, stage folder, views folder
handoff_sources = $(2)/6_final.gds $(3)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(3)/$(1).$(corner).lib) \
  $(2)/6_final.v $(foreach corner,$(VIEW_CORNERS),$(2)/6_final.$(corner).spef) constraints/$(1).sdc \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc)

# Each mode's constraints are written with their common part in line, as
# synthesis hands them to the layout. A source line left behind would name
# a file beside the copy, which is not there, so it stops the copy.
# handoff_copy: level, stage folder, views folder
define handoff_copy
	@rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(2)/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(3)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(3)/$(1).$(corner).lib) $(HANDOFF_DIR)/$(1)/
	cp $(2)/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v
	for corner in $(VIEW_CORNERS); do cp $(2)/6_final.$$corner.spef $(HANDOFF_DIR)/$(1)/$(1).$$corner.spef || exit 1; done
	for mode in $(HANDOFF_MODES); do \
	  sed -e '/^source \[file join \[file dirname \[info script\]\] $(1)\.sdc\]$$/{r constraints/$(1).sdc' -e 'd}' \
	    constraints/$(1).$$mode.sdc > $(HANDOFF_DIR)/$(1)/$(1).$$mode.sdc || exit 1; \
	  if grep -n 'info script' $(HANDOFF_DIR)/$(1)/$(1).$$mode.sdc; then \
	    echo "handoff: constraints/$(1).$$mode.sdc sources a file that was not put in line"; exit 1; fi; \
	done
	cd $(HANDOFF_DIR)/$(1) && sha256sum $(notdir $(call handoff_files,$(1))) > sha256sums.txt
endef

.PHONY: handoff-keys
handoff-keys:

$(STAMPS)/handoff-xtc_partition: handoff-keys $(call handoff_sources,xtc_partition,$(PART_OUT),$(PART_FINAL))
	@sh $(INPUT_HASH) $@ "$(VIEW_CORNERS) $(HANDOFF_MODES)" $(call handoff_sources,xtc_partition,$(PART_OUT),$(PART_FINAL))
$(STAMPS)/handoff-sorrento_xtc: handoff-keys $(call handoff_sources,sorrento_xtc,$(TOP_OUT),$(TOP_FINAL))
	@sh $(INPUT_HASH) $@ "$(VIEW_CORNERS) $(HANDOFF_MODES)" $(call handoff_sources,sorrento_xtc,$(TOP_OUT),$(TOP_FINAL))

$(call handoff_files,xtc_partition) &: $(STAMPS)/handoff-xtc_partition
	$(call handoff_copy,xtc_partition,$(PART_OUT),$(PART_FINAL))
$(call handoff_files,sorrento_xtc) &: $(STAMPS)/handoff-sorrento_xtc
	$(call handoff_copy,sorrento_xtc,$(TOP_OUT),$(TOP_FINAL))

HANDOFF_FILES := $(call handoff_files,xtc_partition) $(call handoff_files,sorrento_xtc)
