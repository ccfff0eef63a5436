# PART_OUT, TOP_OUT, CHECKS, PIN, SYNTH_DIR, VIEW_CORNERS, PART_FINAL_LEF,
# HANDOFF_DIR, HANDOFF_SDC_DIR and HANDOFF_FILES come from the Makefile,
# tools/tools.mk, flow/route.mk and flow/handoff.mk, which must be included
# first.
STA ?= sta
CLIP_DIR := build/clip

# flag paths at each grade, mode and corner, timed by the partition's
# stand-alone constraints
CLIP_PATH_REPORTS :=
# clip_path_rule: grade, mode, corner
define clip_path_rule
$(CLIP_DIR)/paths/$(1).$(2).$(3).txt: $(PART_OUT)/6_final.v $(PART_OUT)/6_final.$(3).spef \
  $(HANDOFF_SDC_DIR)/xtc_partition/$(1)/xtc_partition.$(2).$(3).sdc scripts/clip_paths.tcl flow/common.tcl
	@mkdir -p $$(@D)
	env CORNER=$(3) MODE=$(2) GRADE=$(1) NETLIST=$(PART_OUT)/6_final.v SPEF=$(PART_OUT)/6_final.$(3).spef \
	  SDC=$(HANDOFF_SDC_DIR)/xtc_partition/$(1)/xtc_partition.$(2).$(3).sdc OUT=$$@.part \
	  $$(PIN) $$(STA) -no_splash -exit scripts/clip_paths.tcl < /dev/null > $$(@:.txt=.log) 2>&1 \
	  || { grep -h 'CLIP PATHS FAIL' $$(@:.txt=.log); tail -3 $$(@:.txt=.log); cat $$@.part 2>/dev/null; rm -f $$@.part; exit 1; }
	mv $$@.part $$@
CLIP_PATH_REPORTS += $(CLIP_DIR)/paths/$(1).$(2).$(3).txt
endef
$(foreach grade,standard fast,$(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call clip_path_rule,$(grade),$(mode),$(corner))))))

.PHONY: clip-paths
clip-paths: $(CLIP_PATH_REPORTS)
	@cat $(CLIP_PATH_REPORTS) > $(CLIP_DIR)/paths.txt
	@cat $(CLIP_DIR)/paths.txt

# power of the rule before layout, from the synthesised partition and the
# workload's power in release 2.1's sign-off run. Release 2.1 measured
# 18.546 and 20.850 mW, with 0.039 mW of it in the spare group that it
# opened for its flags.
CLIP_POWER_ARGS := --prices runs/power_prices_2.1.tsv --base-mw 18.546 20.850 --opened-mw 0.039 --target-mw 18.75 21.09

.PHONY: clip-power-estimate
clip-power-estimate: $(SYNTH_DIR)/xtc_partition/done scripts/clip_power_estimate.py runs/power_prices_2.1.tsv
	@mkdir -p $(CLIP_DIR)
	python3 scripts/clip_power_estimate.py --netlist $(SYNTH_DIR)/xtc_partition/xtc_partition.v $(CLIP_POWER_ARGS) \
	  --report $(CLIP_DIR)/power_estimate.txt

# spare lists
# Every spare of both levels is free, and the committed lists are those of
# the routed layouts.
SPARE_CHECK_DIR := $(CHECKS)/spares
SPARES_FREE := xtc_partition:288 sorrento_xtc:144

.PHONY: spare-lists-check
spare-lists-check: $(PART_OUT)/6_final.def $(TOP_OUT)/6_final.def
	@mkdir -p $(SPARE_CHECK_DIR)
	python3 scripts/spare_list.py xtc_partition $(PART_OUT)/6_final.def $(SPARE_CHECK_DIR)/spare_cells_xtc_partition.csv
	python3 scripts/spare_list.py sorrento_xtc $(TOP_OUT)/6_final.def $(SPARE_CHECK_DIR)/spare_cells_sorrento_xtc.csv
	@for entry in $(SPARES_FREE); do \
	  level=$${entry%%:*}; expected=$${entry#*:}; list=$(SPARE_CHECK_DIR)/spare_cells_$$level.csv; \
	  cmp -s $$list runs/spare_cells_$$level.csv || { echo "spare-lists-check: runs/spare_cells_$$level.csv is not the list of the routed $$level"; exit 1; }; \
	  free=$$(awk -F, '$$6 == "free"' $$list | wc -l); used=$$(awk -F, '!/^#/ && $$1 != "instance" && $$6 != "free"' $$list | wc -l); \
	  [ "$$free" -eq "$$expected" ] && [ "$$used" -eq 0 ] \
	    || { echo "spare-lists-check: $$level has $$free free and $$used other spares, expected $$expected free"; exit 1; }; \
	  echo "spare-lists-check: $$level has its $$free spares free"; \
	done

# the partition's abstract against release 2.0's
LEF_REFERENCE := runs/lef_2.0_xtc_partition.json
LEF_COMPARE_BAD := build/lef_bad_input

.PHONY: lef-compare lef-compare-bad-input
lef-compare: $(PART_FINAL_LEF) $(LEF_REFERENCE) scripts/lef_compare.py
	@mkdir -p $(HANDOFF_DIR)
	python3 scripts/lef_compare.py $(PART_FINAL_LEF) --reference $(LEF_REFERENCE) --report $(HANDOFF_DIR)/lef_compare.txt

# A moved pin must fail the comparison.
lef-compare-bad-input: $(PART_FINAL_LEF) $(LEF_REFERENCE) scripts/lef_compare.py
	@rm -rf $(LEF_COMPARE_BAD) && mkdir -p $(LEF_COMPARE_BAD)
	awk '/^  PIN clk$$/ { pin = 1 } pin && /^ *RECT / && !done { $$2 = $$2 + 0.48; $$4 = $$4 + 0.48; done = 1 } { print }' \
	  $(PART_FINAL_LEF) > $(LEF_COMPARE_BAD)/xtc_partition.lef
	@if python3 scripts/lef_compare.py $(LEF_COMPARE_BAD)/xtc_partition.lef --reference $(LEF_REFERENCE) \
	    --report $(LEF_COMPARE_BAD)/lef_compare.txt > $(LEF_COMPARE_BAD)/lef_compare.log 2>&1; then \
	  echo "lef-compare-bad-input: the comparison passed a moved pin"; exit 1; fi
	@grep -q 'FAIL pin shapes differ' $(LEF_COMPARE_BAD)/lef_compare.txt \
	  || { echo "lef-compare-bad-input: the comparison failed, but not on the pin"; cat $(LEF_COMPARE_BAD)/lef_compare.txt; exit 1; }
	@echo "lef-compare-bad-input: the moved pin failed the comparison, as expected"

# sums of the hand-off
HANDOFF_RELEASE := 3.2
HANDOFF_SUMS := runs/handoff_$(HANDOFF_RELEASE)_sums.txt

.PHONY: handoff-sums
handoff-sums: $(HANDOFF_FILES)
	for level in xtc_partition sorrento_xtc; do \
	  (cd $(HANDOFF_DIR)/$$level && sha256sum --check --quiet sha256sums.txt) || exit 1; \
	done
	@commit=$$(git rev-parse --short HEAD); \
	if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then commit="$$commit with uncommitted changes"; fi; \
	{ echo "# SHA-256 sums of the release $(HANDOFF_RELEASE) hand-off, from make handoff at commit $$commit"; \
	  for level in xtc_partition sorrento_xtc; do sed "s|  |  $$level/|" $(HANDOFF_DIR)/$$level/sha256sums.txt; done; \
	} > $(HANDOFF_SUMS)
	@echo "handoff-sums: $$(grep -vc '^#' $(HANDOFF_SUMS)) files written to $(HANDOFF_SUMS)"
