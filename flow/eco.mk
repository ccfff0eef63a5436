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
$(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.v: $(ECO_TOP)/6_final.odb ;
$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.odb $(PART_OUT)/6_final.gds scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py @$(ECO_TOP)/6_final.gds_args > $(ECO_TOP)/6_final_gds.log 2>&1 \
	  || { tail -5 $(ECO_TOP)/6_final_gds.log; rm -f $@; exit 1; }

ECO_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(ECO_TOP)/6_final.$(corner).spef)
$(ECO_SPEFS) &: $(ECO_TOP)/6_final.odb flow/extract.tcl $(PART_FINAL_LEF)
	$(call extract_run,$(ECO_TOP)/6_final_extract.log,$(ECO_TOP)/6_final,$(ECO_TOP_ENV))

.PHONY: eco-final
eco-final: $(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.gds $(ECO_SPEFS)
