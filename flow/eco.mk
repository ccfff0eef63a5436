# Release 2.1: the functional change of the partition (clipped bins leave
# the zone statistics), made on release 2.0's routed partition.
# STAMPS, INPUT_HASH, PYTHON_VERSION, FORCE and the ECO_ folders come from
# the Makefile; route_key, route_run and extract_run from flow/route.mk.

# The change is kept as patches in eco/, which are applied to a copy of
# the frozen sources in build/. Release 2.0's sources stay as they are, so
# that make still builds release 2.0 from them.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl model tb tests/cases tests/cases_fast constraints scripts/grade_design.py

$(STAMPS)/eco-sources: FORCE
	@$(INPUT_HASH) $@ "$(PYTHON_VERSION)" $(ECO_PATCHES) $(ECO_COPIED) design.json designs scripts/eco_design.py

# The cases of the patched bench are written by the patched generator from
# the patched model, at both grades, so none of them is committed.
$(ECO_SRC)/done: $(STAMPS)/eco-sources
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests $(ECO_SRC)/scripts
	cp -r rtl model tb constraints $(ECO_SRC)/
	cp scripts/grade_design.py $(ECO_SRC)/scripts/
	cp -r tests/cases tests/cases_fast $(ECO_SRC)/tests/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -f --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	cd $(ECO_SRC) && python3 -m unittest discover -s model/tests > model_tests.log 2>&1 || { tail -30 model_tests.log; exit 1; }
	grep -E '^Ran [1-9][0-9]* tests? ' $(ECO_SRC)/model_tests.log
	cd $(ECO_SRC) && python3 tests/cases/gen_cases.py > gen_cases.log 2>&1 || { tail -30 gen_cases.log; exit 1; }
	grep '^total ' $(ECO_SRC)/gen_cases.log
	cd $(ECO_SRC) && python3 tests/cases/gen_cases.py --period-ps 6667 --out tests/cases_fast > gen_cases_fast.log 2>&1 \
	  || { tail -30 gen_cases_fast.log; exit 1; }
	grep '^total ' $(ECO_SRC)/gen_cases_fast.log
	python3 scripts/eco_design.py
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/done

# The patched bench must pass on the patched RTL and fail on release 2.0's
# files and on every hand-made mutant of the change.
.PHONY: eco-mutants
eco-mutants: $(ECO_SRC)/done scripts/eco_mutants.sh tb/run_bench.sh
	scripts/eco_mutants.sh

# the change on release 2.0's routed partition
# The stage reads release 2.0's final database, adds the change's cells
# beside the registers they serve, and routes only the nets it touched.
# The views of both grades are then written from it as from a final stage.
ECO_PART_ENV = DESIGN=xtc_partition SDC=$(PART_SDC) OUT_DIR=$(ECO_PART) ROUTE_HOOKS=$(ROUTE_HOOKS)
ECO_PART_FINAL := $(ECO_PART)/final
ECO_PART_STANDARD := $(ECO_PART)/final_standard
ECO_PART_LEF := $(ECO_PART_FINAL)/xtc_partition.lef
ECO_PART_LIBS := $(foreach corner,$(VIEW_CORNERS),$(ECO_PART_FINAL)/xtc_partition.$(corner).lib)
ECO_PART_STANDARD_LIBS := $(foreach corner,$(VIEW_CORNERS),$(ECO_PART_STANDARD)/xtc_partition.$(corner).lib)
ECO_PART_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(ECO_PART)/6_final.$(corner).spef)

$(ECO_PART)/6_final.key: route-keys $(PART_OUT)/6_final.key
	$(call route_key,$(PART_OUT)/6_final.key $(ROUTE_COMMON) flow/eco_partition.tcl)
$(ECO_PART)/6_final.odb: $(ECO_PART)/6_final.key | $(PART_OUT)/6_final.odb
	$(call route_run,$(ECO_PART)/6_final.log,$(ECO_PART_ENV) STAGE=6_final ECO_FROM=$(PART_OUT)/6_final.odb,flow/eco_partition.tcl)
$(ECO_PART)/6_final.def $(ECO_PART)/6_final.v: $(ECO_PART)/6_final.odb ;
$(ECO_PART)/6_final.gds: $(ECO_PART)/6_final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py @$(ECO_PART)/6_final.gds_args > $(ECO_PART)/6_final_gds.log 2>&1 \
	  || { tail -5 $(ECO_PART)/6_final_gds.log; rm -f $@; exit 1; }
$(ECO_PART_SPEFS) &: $(ECO_PART)/6_final.odb flow/extract.tcl
	$(call extract_run,$(ECO_PART)/6_final_extract.log,$(ECO_PART)/6_final,$(ECO_PART_ENV))

$(ECO_PART)/7_views.key: route-keys $(ECO_PART)/6_final.key
	$(call route_key,$(ECO_PART)/6_final.key $(ROUTE_COMMON) flow/extract.tcl flow/final_views.tcl)
$(ECO_PART_LEF): $(ECO_PART)/7_views.key | $(ECO_PART)/6_final.odb
	$(call route_run,$(ECO_PART)/7_view_lef.log,$(ECO_PART_ENV) VIEW=lef VIEW_DIR=$(ECO_PART_FINAL),flow/final_views.tcl)
$(ECO_PART_LIBS): $(ECO_PART_FINAL)/xtc_partition.%.lib: $(ECO_PART)/7_views.key $(ECO_PART)/6_final.%.spef \
  | $(ECO_PART)/6_final.odb
	$(call route_run,$(ECO_PART)/7_view_$*.log,$(ECO_PART_ENV) VIEW=$* VIEW_DIR=$(ECO_PART_FINAL),flow/final_views.tcl)
$(ECO_PART_STANDARD_LIBS): $(ECO_PART_STANDARD)/xtc_partition.%.lib: $(ECO_PART)/7_views.key $(ECO_PART)/6_final.%.spef \
  | $(ECO_PART)/6_final.odb
	$(call route_run,$(ECO_PART)/7_view_standard_$*.log,$(ECO_PART_ENV) GRADE=standard VIEW=$* \
	  VIEW_DIR=$(ECO_PART_STANDARD),flow/final_views.tcl)

# the top with the changed partition
# The top's database is release 2.0's. Only its merged GDS takes the
# changed partition's layout.
ECO_TOP := $(ECO_DIR)/top
$(ECO_TOP)/6_final.gds: $(TOP_OUT)/6_final.odb $(ECO_PART)/6_final.gds $(ECO_PART_LEF) scripts/merge_gds.py
	@mkdir -p $(@D)
	sed 's|^xtc_partition=$(PART_OUT)/6_final.gds$$|xtc_partition=$(ECO_PART)/6_final.gds|; s|^$(PART_FINAL_LEF)$$|$(ECO_PART_LEF)|; s|^$(TOP_OUT)/6_final.gds$$|$@|' \
	  $(TOP_OUT)/6_final.gds_args > $(ECO_TOP)/6_final.gds_args
	grep -qx 'xtc_partition=$(ECO_PART)/6_final.gds' $(ECO_TOP)/6_final.gds_args || { echo "eco: the top's merge names no partition layout"; exit 1; }
	grep -qx '$(ECO_PART_LEF)' $(ECO_TOP)/6_final.gds_args || { echo "eco: the top's merge names no partition view"; exit 1; }
	$(PYTHON_EXE) scripts/merge_gds.py @$(ECO_TOP)/6_final.gds_args > $(ECO_TOP)/6_final_gds.log 2>&1 \
	  || { tail -5 $(ECO_TOP)/6_final_gds.log; rm -f $@; exit 1; }

.PHONY: eco-partition eco-views eco-final
eco-partition: $(ECO_PART)/6_final.odb $(ECO_PART)/6_final.gds $(ECO_PART_SPEFS)
eco-views: $(ECO_PART_LEF) $(ECO_PART_LIBS) $(ECO_PART_STANDARD_LIBS)
eco-final: eco-partition eco-views $(ECO_TOP)/6_final.gds

# the change's paths at each grade, mode and corner, timed by the hand-off
# constraints of the changed partition
ECO_HANDOFF_SDC_DIR ?= $(HANDOFF_SDC_DIR)/$(ECO_NAME)
ECO_PATHS := $(ECO_PART)/paths
ECO_PATH_REPORTS :=
# eco_path_rule: grade, mode, corner
define eco_path_rule
$(ECO_PATHS)/$(1).$(2).$(3).txt: $(ECO_PART)/6_final.v $(ECO_PART)/6_final.$(3).spef \
  $(ECO_HANDOFF_SDC_DIR)/xtc_partition/$(1)/xtc_partition.$(2).$(3).sdc scripts/eco_paths.tcl flow/common.tcl
	@mkdir -p $$(@D)
	env CORNER=$(3) MODE=$(2) GRADE=$(1) NETLIST=$(ECO_PART)/6_final.v SPEF=$(ECO_PART)/6_final.$(3).spef \
	  SDC=$(ECO_HANDOFF_SDC_DIR)/xtc_partition/$(1)/xtc_partition.$(2).$(3).sdc \
	  CELLS=$(ECO_PART)/reports/6_final_cells.csv OUT=$$@.part \
	  $$(PIN) $$(STA) -no_splash -exit scripts/eco_paths.tcl < /dev/null > $$(@:.txt=.log) 2>&1 \
	  || { grep -h 'ECO PATHS FAIL' $$(@:.txt=.log); tail -3 $$(@:.txt=.log); cat $$@.part 2>/dev/null; rm -f $$@.part; exit 1; }
	mv $$@.part $$@
ECO_PATH_REPORTS += $(ECO_PATHS)/$(1).$(2).$(3).txt
endef
$(foreach grade,standard fast,$(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call eco_path_rule,$(grade),$(mode),$(corner))))))

.PHONY: eco-paths
eco-paths: $(ECO_PATH_REPORTS)
	@cat $(ECO_PATH_REPORTS) > $(ECO_PATHS)/paths.txt
	@cat $(ECO_PATHS)/paths.txt

# power of the change, estimated from its cells and release 2.0's workload
# The headroom is release 2.0's at each grade: 18.56 - 18.493 mW and
# 20.88 - 20.791 mW.
ECO_POWER_HEADROOM_MW := 0.067 0.089
ECO_POWER_TABLE ?= $(SIGNOFF_DIR)/xtc_partition/power/instances.tsv
.PHONY: eco-power-estimate
eco-power-estimate: $(ECO_PART)/reports/6_final_cells.csv scripts/eco_power_estimate.py
	python3 scripts/eco_power_estimate.py --instances $(ECO_POWER_TABLE) --cells $(ECO_PART)/reports/6_final_cells.csv \
	  --headroom-mw $(ECO_POWER_HEADROOM_MW) --report $(ECO_PART)/reports/power_estimate.txt
$(ECO_PART)/reports/6_final_cells.csv: $(ECO_PART)/6_final.odb ;

# picture of the changed partition
$(ECO_PART)/xtc_partition_routed.png: $(ECO_PART)/6_final.def flow/picture.tcl
	env DEF=$< IMAGE=$@ IMAGE_WIDTH=560 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl < /dev/null > $(ECO_PART)/picture_routed.log 2>&1

.PHONY: eco-picture
eco-picture: $(ECO_PART)/xtc_partition_routed.png
	mkdir -p $(LAYOUT_IMAGES)
	magick $< -colors 16 PNG8:$(LAYOUT_IMAGES)/xtc_partition_routed.png
