# STAMPS, INPUT_HASH, PYTHON_VERSION, FORCE and the ECO_ folders come from
# the Makefile, and route_key, route_run and extract_run from flow/route.mk.

# The functional change of release 1.4 is kept as patches in eco/, which
# are applied to a copy of the frozen sources in build/. The unchanged RTL
# of the partition and of the common wrappers is read where it stands.
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_COPIED := rtl model tb tests/cases constraints

$(STAMPS)/eco-sources: FORCE
	@$(INPUT_HASH) $@ "$(PYTHON_VERSION)" $(ECO_PATCHES) $(ECO_COPIED)

# The cases of the patched bench are written by the patched generator from
# the patched model, so none of them is committed.
$(ECO_SRC)/done: $(STAMPS)/eco-sources
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb constraints $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -f --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	cd $(ECO_SRC) && python3 -m unittest discover -s model/tests > model_tests.log 2>&1 || { tail -30 model_tests.log; exit 1; }
	grep -E '^Ran [1-9][0-9]* tests? ' $(ECO_SRC)/model_tests.log
	cd $(ECO_SRC) && python3 tests/cases/gen_cases.py > gen_cases.log 2>&1 || { tail -30 gen_cases.log; exit 1; }
	grep '^total ' $(ECO_SRC)/gen_cases.log
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/done

# metal-only change of the routed top
# The stage starts from release 1.3's routed top and uses a spare cell of
# the shot control's group. The sign-off's [frozen] check holds its cells
# and places to the start.
ECO_START := $(TOP_OUT)/6_final.odb
ECO_TOP_ENV = DESIGN=sorrento_xtc SDC=$(TOP_SDC) OUT_DIR=$(ECO_TOP) ROUTE_HOOKS=$(ROUTE_HOOKS) \
  BLOCKS="$(PART_FINAL_LEF) $(PART_FINAL)/xtc_partition.slow.lib" BLOCK_GDS=xtc_partition=$(PART_OUT)/6_final.gds

$(ECO_TOP)/6_final.key: route-keys $(TOP_OUT)/6_final.key
	$(call route_key,$(TOP_OUT)/6_final.key $(ROUTE_COMMON) flow/eco_metal.tcl)

$(ECO_TOP)/6_final.odb: $(ECO_TOP)/6_final.key | $(ECO_START) $(PART_OUT)/6_final.gds
	$(call route_run,$(ECO_TOP)/6_final.log,$(ECO_TOP_ENV) STAGE=6_final ECO_FROM=$(ECO_START),flow/eco_metal.tcl)
$(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.v $(ECO_TOP)/6_final_spares.csv: $(ECO_TOP)/6_final.odb ;
$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.odb $(PART_OUT)/6_final.gds scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py @$(ECO_TOP)/6_final.gds_args > $(ECO_TOP)/6_final_gds.log 2>&1 \
	  || { tail -5 $(ECO_TOP)/6_final_gds.log; rm -f $@; exit 1; }

ECO_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(ECO_TOP)/6_final.$(corner).spef)
$(ECO_SPEFS) &: $(ECO_TOP)/6_final.odb flow/extract.tcl $(PART_FINAL_LEF)
	$(call extract_run,$(ECO_TOP)/6_final_extract.log,$(ECO_TOP)/6_final,$(ECO_TOP_ENV))

.PHONY: eco-final
eco-final: $(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.gds $(ECO_SPEFS)

# the changed top's spare list, with the used spare marked
.PHONY: eco-spare-lists
eco-spare-lists: $(ECO_TOP)/6_final.def $(PART_OUT)/6_final.def
	python3 scripts/spare_list.py xtc_partition $(PART_OUT)/6_final.def runs/spare_cells_xtc_partition.csv
	python3 scripts/spare_list.py sorrento_xtc $(ECO_TOP)/6_final.def runs/spare_cells_sorrento_xtc.csv \
	  --source "release 1.4, after the metal-only change"

# routing headroom of the changed top: release 1.3's global route with the
# rerouted nets' tracks moved
ECO_GCELLS := $(ECO_DIR)/headroom/top/5_1_global_route_gcells.txt
$(ECO_GCELLS): $(TOP_GCELLS) $(TOP_OUT)/6_final.def $(ECO_TOP)/6_final.def scripts/eco_gcells.py
	python3 scripts/eco_gcells.py --dump $(TOP_GCELLS) --start $(TOP_OUT)/6_final.def --changed $(ECO_TOP)/6_final.def \
	  --out $@

# the project's own checks on the changed top
# Each runs the check of release 1.3 with the changed netlist, layout or
# RTL in place of the old, into folders of its own.
ECO_RTL_FILES := $(shell sed -n 's|^+++ b/\(rtl/.*\)|\1|p' eco/rtl.patch)
ECO_CHECK_MAKE = $(MAKE) --no-print-directory

.PHONY: eco-scan-shift eco-xprop eco-flat eco-route-headroom eco-power-sources
eco-scan-shift: $(ECO_TOP)/6_final.v
	$(ECO_CHECK_MAKE) scan-shift SCAN_TOP_NETLIST=$(ECO_TOP)/6_final.v SCAN_DIR=$(ECO_DIR)/scan

eco-xprop: $(ECO_SRC)/done
	$(ECO_CHECK_MAKE) xprop XPROP_DIR=$(ECO_DIR)/xprop XPROP_ARGS="$(addprefix --replace $(ECO_SRC)/,$(ECO_RTL_FILES))"

# The three flat checks share their timing sessions, which a new make would
# run again, so they go in one call that goes on past a failure.
eco-flat: $(ECO_SPEFS) $(ECO_TOP)/6_final.v
	$(ECO_CHECK_MAKE) -k flat-timing bus-plan port-skew FLAT_TOP_DIR=$(ECO_TOP) FLAT_DIR=$(ECO_DIR)/flat \
	  FLAT_TOP_SDC_DIR=$(ECO_HANDOFF_SDC)

eco-route-headroom: $(ECO_GCELLS)
	$(ECO_CHECK_MAKE) route-headroom HEADROOM_TOP_DUMP=$(ECO_GCELLS) HEADROOM_DIR=$(ECO_DIR)/headroom

eco-power-sources: $(ECO_TOP)/6_final.def
	python3 scripts/power_sources.py sorrento_xtc $(ECO_TOP)/6_final.def signoff/sorrento_xtc_eco1.toml --check

# hand-off of the changed top
# Its views are written as release 1.3's are, from the changed database.
# The partition's hand-off and the top's LEF must stay those of release
# 1.3, which runs/handoff_1.3_sums.txt records from its release run.
ECO_FINAL := $(ECO_TOP)/final
ECO_FINAL_LEF := $(ECO_FINAL)/sorrento_xtc.lef
ECO_FINAL_LIBS := $(foreach corner,$(VIEW_CORNERS),$(ECO_FINAL)/sorrento_xtc.$(corner).lib)
ECO_HANDOFF := $(HANDOFF_DIR)/sorrento_xtc_$(ECO_NAME)
ECO_HANDOFF_SDC := $(HANDOFF_SDC_DIR)/sorrento_xtc_$(ECO_NAME)
ECO_HANDOFF_FILES := $(addprefix $(ECO_HANDOFF)/sorrento_xtc.,gds lef $(VIEW_CORNERS:=.lib) v $(VIEW_CORNERS:=.spef)) \
  $(addprefix $(ECO_HANDOFF)/,$(call handoff_sdc_names,sorrento_xtc))
ECO_HANDOFF_SOURCES := $(ECO_TOP)/6_final.gds $(ECO_FINAL_LEF) $(ECO_FINAL_LIBS) $(ECO_TOP)/6_final.v $(ECO_SPEFS) \
  $(addprefix $(ECO_HANDOFF_SDC)/,$(call handoff_sdc_names,sorrento_xtc))

$(ECO_TOP)/7_views.key: route-keys $(ECO_TOP)/6_final.key
	$(call route_key,$(ECO_TOP)/6_final.key $(ROUTE_COMMON) flow/extract.tcl flow/top_views.tcl)
$(ECO_FINAL_LEF): $(ECO_TOP)/7_views.key | $(ECO_TOP)/6_final.odb
	$(call route_run,$(ECO_TOP)/7_view_lef.log,$(ECO_TOP_ENV) VIEW=lef VIEW_DIR=$(ECO_FINAL),flow/top_views.tcl)
$(ECO_FINAL_LIBS): $(ECO_FINAL)/sorrento_xtc.%.lib: $(ECO_TOP)/7_views.key $(ECO_TOP)/6_final.%.spef \
  | $(ECO_TOP)/6_final.odb
	$(call route_run,$(ECO_TOP)/7_view_$*.log,$(ECO_TOP_ENV) VIEW=$* VIEW_DIR=$(ECO_FINAL),flow/top_views.tcl)

$(STAMPS)/handoff-sdc-$(ECO_NAME): handoff-keys $(ECO_TOP)/6_final.v $(ECO_SPEFS) $(SDC_TOP) signoff/sorrento_xtc.toml \
  $(PART_FINAL_LEF) $(PART_FINAL_LIBS) $(HANDOFF_SDC_SCRIPTS)
	@sh $(INPUT_HASH) $@ "$(SIGNOFF_VERSION) $(VIEW_CORNERS) $(HANDOFF_MODES)" $(filter-out handoff-keys,$^)
$(ECO_HANDOFF_SDC)/sorrento_xtc.%.sdc: $(STAMPS)/handoff-sdc-$(ECO_NAME)
	$(call handoff_sdc_run,sorrento_xtc,$(ECO_TOP),PARTITION_LEF=$(PART_FINAL_LEF) \
	  PARTITION_LIB=$(PART_FINAL)/xtc_partition.$(word 2,$(subst ., ,$*)).lib)

$(STAMPS)/handoff-$(ECO_NAME): handoff-keys $(ECO_HANDOFF_SOURCES)
	@sh $(INPUT_HASH) $@ "$(VIEW_CORNERS) $(HANDOFF_MODES) sdc per corner" $(ECO_HANDOFF_SOURCES)

$(ECO_HANDOFF_FILES) &: $(STAMPS)/handoff-$(ECO_NAME)
	@rm -rf $(ECO_HANDOFF) && mkdir -p $(ECO_HANDOFF)
	cp $(ECO_TOP)/6_final.gds $(ECO_HANDOFF)/sorrento_xtc.gds
	cp $(ECO_FINAL_LEF) $(ECO_FINAL_LIBS) $(ECO_HANDOFF)/
	cp $(ECO_TOP)/6_final.v $(ECO_HANDOFF)/sorrento_xtc.v
	for corner in $(VIEW_CORNERS); do cp $(ECO_TOP)/6_final.$$corner.spef $(ECO_HANDOFF)/sorrento_xtc.$$corner.spef || exit 1; done
	cp $(addprefix $(ECO_HANDOFF_SDC)/,$(call handoff_sdc_names,sorrento_xtc)) $(ECO_HANDOFF)/
	cd $(ECO_HANDOFF) && sha256sum $(notdir $(ECO_HANDOFF_FILES)) > sha256sums.txt

$(HANDOFF_READ_DIR)/sorrento_xtc_$(ECO_NAME)/done: $(ECO_HANDOFF_FILES) $(filter %.lib,$(call handoff_files,xtc_partition)) \
  $(HANDOFF_READ_SCRIPTS) $(wildcard $(SIGNOFF_DIR)/sorrento_xtc_$(ECO_NAME)/report.json)
	@rm -f $@
	env $(HANDOFF_READ_ENV) SIGNOFF_REPORT=$(SIGNOFF_DIR)/sorrento_xtc_$(ECO_NAME)/report.json \
	  SIGNOFF_NAME=sorrento_xtc_$(ECO_NAME) sh scripts/read_views.sh \
	  sorrento_xtc $(ECO_HANDOFF) $(@D)/scratch $(ECO_HANDOFF)/read_views.txt $(HANDOFF_DIR)/xtc_partition
	@touch $@

# release 1.3 rebuilt from main, and the views that release 1.4 keeps
.PHONY: eco-handoff release-1.3-check
release-1.3-check: $(call handoff_files,xtc_partition) $(call handoff_files,sorrento_xtc) $(ECO_HANDOFF_FILES)
	python3 scripts/handoff_sums.py $(HANDOFF_DIR)/xtc_partition $(HANDOFF_DIR)/sorrento_xtc \
	  --check runs/handoff_1.3_sums.txt > $(HANDOFF_DIR)/release_1.3_check.txt || { grep FAIL $(HANDOFF_DIR)/release_1.3_check.txt; exit 1; }
	tail -1 $(HANDOFF_DIR)/release_1.3_check.txt
	cmp $(ECO_HANDOFF)/sorrento_xtc.lef $(HANDOFF_DIR)/sorrento_xtc/sorrento_xtc.lef
	@echo "release 1.3: the changed top's LEF equals release 1.3's"

eco-handoff: $(ECO_HANDOFF_FILES) $(HANDOFF_READ_DIR)/sorrento_xtc_$(ECO_NAME)/done release-1.3-check
handoff: eco-handoff

# timing of the changed paths at each corner, by the hand-off constraints
ECO_PATH_REPORTS := $(foreach corner,$(VIEW_CORNERS),$(ECO_TOP)/reports/eco_path_$(corner).txt)
$(ECO_PATH_REPORTS): $(ECO_TOP)/reports/eco_path_%.txt: $(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.%.spef \
  $(ECO_HANDOFF_SDC)/sorrento_xtc.func.%.sdc scripts/eco_path.tcl $(ECO_TOP)/6_final_spares.csv
	env CORNER=$* NETLIST=$(ECO_TOP)/6_final.v SPEF=$(ECO_TOP)/6_final.$*.spef SDC=$(ECO_HANDOFF_SDC)/sorrento_xtc.func.$*.sdc \
	  PARTITION_LIB=$(PART_FINAL)/xtc_partition.$*.lib OUT=$@ \
	  THROUGH=$$(awk -F, '$$4 == "Y" { print $$1 "/Y" }' $(ECO_TOP)/6_final_spares.csv) \
	  $(PIN) sta -no_splash -exit scripts/eco_path.tcl < /dev/null > $(@:.txt=.log) 2>&1 \
	  || { tail -5 $(@:.txt=.log); rm -f $@; exit 1; }
	@grep -E '^$* (setup|hold) ' $@

.PHONY: eco-path
eco-path: $(ECO_PATH_REPORTS)

# the patched bench against hand-made mutants of the changed RTL
.PHONY: eco-mutants
eco-mutants: $(ECO_SRC)/done
	scripts/eco_mutants.sh

# picture of the change: the cells it touched filled, its wires by layer
# and the wires they replaced dashed
ECO_PICTURE_CELLS := spare_commit_6 _4362_ u_shot_ctrl.adapt_current$$_DFFE_PP0P_ u_shot_ctrl.start_event$$_DFF_PP0_ \
  u_shot_ctrl.long_event$$_DFF_PP0_
$(ECO_TOP)/sorrento_xtc_eco1.png: $(TOP_OUT)/6_final.def $(ECO_TOP)/6_final.def scripts/eco_picture.py
	python3 scripts/eco_picture.py --start $(TOP_OUT)/6_final.def --changed $(ECO_TOP)/6_final.def \
	  --lef $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  $(foreach cell,$(ECO_PICTURE_CELLS),--mark '$(cell)') --width 600 --out $@

.PHONY: eco-picture
eco-picture: $(ECO_TOP)/sorrento_xtc_eco1.png
	mkdir -p doc/images
	cp $< doc/images/sorrento_xtc_eco1.png
