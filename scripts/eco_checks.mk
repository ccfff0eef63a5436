# project checks of release 2.1
# The ECO_ folders come from flow/eco.mk, the change's top and hand-off
# constraints from flow/eco_handoff.mk, and each check's own variables from
# its fragment. Every check runs release 2.0's with the changed partition in
# place of the old, into a folder of its own under $(ECO_DIR).

ECO_CHECK_MAKE = $(MAKE) --no-print-directory
ECO_CELLS := $(ECO_PART)/reports/6_final_cells.csv

# flat timing, bus plan and port skew at both grades
# The top is release 2.0's, read with the change's hand-off constraints.
ECO_FLAT_VARS = FLAT_DIR=$(ECO_DIR)/flat FLAT_PART_DIR=$(ECO_PART) FLAT_PART_LEF=$(ECO_PART_LEF) \
  FLAT_TOP_DIR=$(ECO_TOP) FLAT_TOP_SDC_DIR=$(ECO_HANDOFF_SDC)/sorrento_xtc

.PHONY: eco-flat-grades
eco-flat-grades: $(ECO_TOP_BASE) $(ECO_PART)/6_final.v $(ECO_PART_SPEFS) $(ECO_PART_LEF) $(call eco_sdc_files,sorrento_xtc)
	@$(ECO_CHECK_MAKE) -k $(FLAT_GRADE_CHECKS) $(ECO_FLAT_VARS) || { echo "eco-flat-grades: a check failed, see above"; exit 1; }
	@echo "eco-flat-grades: $(FLAT_GRADE_CHECKS) passed"

# scan shift
# The change's flag registers are spare flops, now on the clk chain. Their
# names come from the change's cell list and reach the rule check through
# SCAN_USED_SPARES, because the shift script passes no options of its own.
# Every other spare flop stays under the rule that it is tied and off the
# chains. The partition's chain record is the change's own stage log.
ECO_SCAN_DIR := $(ECO_DIR)/scan
ECO_SCAN_VARS = SCAN_PART_NETLIST=$(ECO_PART)/6_final.v SCAN_TOP_NETLIST=$(ECO_TOP)/6_final.v SCAN_DIR=$(ECO_SCAN_DIR) \
  SCAN_LAYOUT_LOGS="$(ECO_PART)/6_final.log $(TOP_OUT)/2_place_global.log"
eco_used_flops = awk -F, 'NR > 1 && $$3 == "spare" && $$2 ~ /^sg13g2_sdf/ { print $$1 }' $(ECO_CELLS)

.PHONY: eco-scan-shift eco-scan-bad-input
eco-scan-shift: $(ECO_PART)/6_final.odb $(ECO_PART)/6_final.v $(ECO_TOP)/6_final.v
	@test -s $(ECO_CELLS) || { echo "eco-scan-shift: $(ECO_CELLS) is missing"; exit 1; }
	@spares="$$($(eco_used_flops))"; \
	test -n "$$spares" || { echo "eco-scan-shift: $(ECO_CELLS) names no used spare flop"; exit 1; }; \
	echo "eco-scan-shift: used spare flops" $$spares; \
	SCAN_USED_SPARES="$$spares" $(ECO_CHECK_MAKE) scan-shift $(ECO_SCAN_VARS)

# The rule check must refuse the changed netlist when a used spare flop is
# not named, when only one of the two is named, and when a named spare is
# not in the netlist.
ECO_SCAN_BAD := $(ECO_SCAN_DIR)/bad_input
eco-scan-bad-input: $(ECO_PART)/6_final.odb $(ECO_PART)/6_final.v $(ECO_TOP)/6_final.v
	@rm -rf $(ECO_SCAN_BAD) && mkdir -p $(ECO_SCAN_BAD)
	@spares="$$($(eco_used_flops))"; \
	set -- $$spares; \
	test $$# -ge 2 || { echo "eco-scan-bad-input: $(ECO_CELLS) names fewer than two used spare flops"; exit 1; }; \
	status=0; \
	for case in none:"" first:"--used-spare $$1" stranger:"$$(printf -- '--used-spare %s ' $$spares)--used-spare spare_none_0"; do \
	  name=$${case%%:*}; \
	  if env -u SCAN_USED_SPARES python3 scripts/scan_rules.py --top $(ECO_TOP)/6_final.v --partition $(ECO_PART)/6_final.v \
	      --layout-log $(ECO_PART)/6_final.log $(TOP_OUT)/2_place_global.log $${case#*:} \
	      > $(ECO_SCAN_BAD)/$$name.log 2>&1; then \
	    echo "eco-scan-bad-input: the rules passed with case $$name"; status=1; \
	  else \
	    echo "$$name: $$(grep -c '^FAIL' $(ECO_SCAN_BAD)/$$name.log) rules failed"; \
	    grep '^FAIL' $(ECO_SCAN_BAD)/$$name.log | cut -c 1-200 | sed 's/^/  /'; \
	  fi; \
	done; \
	none=$$(grep '^FAIL xtc_partition spare flops: ' $(ECO_SCAN_BAD)/none.log); \
	first=$$(grep '^FAIL xtc_partition spare flops: ' $(ECO_SCAN_BAD)/first.log); \
	case "$$none" in *"$$1/Q is connected"*"$$2/Q is connected"*|*"$$2/Q is connected"*"$$1/Q is connected"*) ;; \
	  *) echo "eco-scan-bad-input: with no spare named, the spare flop rule did not name both"; status=1 ;; esac; \
	case "$$first" in *"$$1/"*) echo "eco-scan-bad-input: the named spare $$1 was still held as a free spare"; status=1 ;; \
	  *"$$2/Q is connected"*) ;; *) echo "eco-scan-bad-input: with $$1 named, the spare flop rule did not name $$2"; status=1 ;; esac; \
	grep -q '^FAIL used spares: spare_none_0 is no spare flop' $(ECO_SCAN_BAD)/stranger.log \
	  || { echo "eco-scan-bad-input: the spare that is not in the netlist went unnamed"; status=1; }; \
	exit $$status
	@echo "eco-scan-bad-input: every case failed on its spare, as expected"

# four-state check of the patched RTL
# Every file of the patched copy takes the place of the file of its name.
.PHONY: eco-xprop
eco-xprop: $(ECO_SRC)/done
	@files=$$(find $(ECO_SRC)/rtl -name '*.v' | sort); \
	test -n "$$files" || { echo "eco-xprop: no RTL in $(ECO_SRC)/rtl"; exit 1; }; \
	echo "eco-xprop: $$(echo "$$files" | wc -l) files of $(ECO_SRC)/rtl," \
	  "changed: $$(for file in $$files; do cmp -s $$file $${file#$(ECO_SRC)/} || echo $${file#$(ECO_SRC)/}; done | tr '\n' ' ')"; \
	$(ECO_CHECK_MAKE) xprop XPROP_DIR=$(ECO_DIR)/xprop XPROP_ARGS="$$(printf -- '--replace %s ' $$files)"

# spare lists
# The spares that the partition's list finds in use must be exactly those
# that the change's cell list names. The top's list is written again from
# release 2.0's top for the headroom, because the committed one was taken
# from an earlier layout of the top.
ECO_SPARES := $(ECO_DIR)/spares/spare_cells_xtc_partition.csv
ECO_TOP_SPARES := $(ECO_DIR)/spares/spare_cells_sorrento_xtc.csv

$(ECO_TOP_SPARES): $(ECO_TOP)/6_final.def scripts/spare_list.py
	@mkdir -p $(@D)
	python3 scripts/spare_list.py sorrento_xtc $(ECO_TOP)/6_final.def $@ --source "release 2.0, unchanged in release 2.1"

$(ECO_SPARES): $(ECO_PART)/6_final.def $(ECO_PART)/6_final.odb scripts/spare_list.py
	@mkdir -p $(@D)
	python3 scripts/spare_list.py xtc_partition $(ECO_PART)/6_final.def $@ \
	  --source "release 2.1, after the change of the clipped bins, with the spares it uses marked used"
	@test -s $(ECO_CELLS) || { echo "eco-spare-lists: $(ECO_CELLS) is missing"; rm -f $@; exit 1; }
	@awk -F, '$$6 == "used" { print $$1 }' $@ | sort > $(@D)/used.txt
	@awk -F, 'NR > 1 && $$3 == "spare" { print $$1 }' $(ECO_CELLS) | sort > $(@D)/taken.txt
	@test -s $(@D)/taken.txt && cmp -s $(@D)/used.txt $(@D)/taken.txt \
	  || { echo "eco-spare-lists: the spares in use differ from those of $(ECO_CELLS)"; \
	       diff $(@D)/used.txt $(@D)/taken.txt; rm -f $@; exit 1; }
	@echo "eco-spare-lists: used $$(tr '\n' ' ' < $(@D)/used.txt)"

.PHONY: eco-spare-lists
eco-spare-lists: $(ECO_SPARES)
	cp $(ECO_SPARES) runs/spare_cells_xtc_partition.csv

# routing headroom
# The routed database keeps the gcell usage of release 2.0's global route,
# which the change's incremental route leaves as it was. The partition's
# dump is therefore release 2.0's, with every net that differs between the
# two routed layouts moved by release 1.4's scripts/eco_gcells.py: the old
# wires give back one track of their layer in each gcell they run through,
# and the new ones take one. The top is unchanged.
ECO_HEADROOM_DIR := $(ECO_DIR)/headroom
ECO_GCELLS := $(ECO_HEADROOM_DIR)/xtc_partition/5_1_global_route_gcells.txt
ECO_GCELLS_SCRIPT := scripts/eco_gcells.py

$(STAMPS)/$(ECO_NAME)-gcells-base: FORCE | $(PART_GCELLS) $(PART_OUT)/6_final.def
	@sh $(INPUT_HASH) $@ "" $(ECO_GCELLS_SCRIPT) $(PART_GCELLS) $(PART_OUT)/reports/5_1_global_route_route.txt \
	  $(PART_OUT)/6_final.def

$(ECO_GCELLS): $(STAMPS)/$(ECO_NAME)-gcells-base $(ECO_PART)/6_final.def
	@mkdir -p $(@D)
	python3 $(ECO_GCELLS_SCRIPT) --dump $(PART_GCELLS) --start $(PART_OUT)/6_final.def \
	  --changed $(ECO_PART)/6_final.def --out $@ > $(ECO_HEADROOM_DIR)/eco_gcells.log 2>&1 \
	  || { cat $(ECO_HEADROOM_DIR)/eco_gcells.log; rm -f $@; exit 1; }
	@sed 's/ (.*)//' $(ECO_HEADROOM_DIR)/eco_gcells.log

.PHONY: eco-route-headroom
eco-route-headroom: $(ECO_GCELLS) $(ECO_SPARES) $(ECO_TOP_SPARES) $(TOP_GCELLS)
	python3 scripts/route_headroom.py --dump xtc_partition=$(ECO_GCELLS) --dump sorrento_xtc=$(TOP_GCELLS) \
	  --spares xtc_partition=$(ECO_SPARES) --spares sorrento_xtc=$(ECO_TOP_SPARES) \
	  --report $(ECO_HEADROOM_DIR)/route_headroom.rst > $(ECO_HEADROOM_DIR)/route_headroom.log 2>&1 \
	  || { grep -E '^route_headroom' $(ECO_HEADROOM_DIR)/route_headroom.log || tail -5 $(ECO_HEADROOM_DIR)/route_headroom.log; \
	       rm -f $(ECO_HEADROOM_DIR)/route_headroom.rst; exit 1; }
	@grep '^route_headroom' $(ECO_HEADROOM_DIR)/route_headroom.log
	@awk '$$1 == "gcell" && $$6 > $$5 { count++; over = $$6 - $$5; if (over > most) most = over } \
	  END { printf "eco-route-headroom: %d gcells of the changed partition over capacity, by %d tracks at most\n", count, most }' $(ECO_GCELLS)
	@echo "eco-route-headroom: written to $(ECO_HEADROOM_DIR)/route_headroom.rst"

# feed points of the static IR drop
.PHONY: eco-power-sources
eco-power-sources: $(ECO_PART)/6_final.def
	python3 scripts/power_sources.py xtc_partition $(ECO_PART)/6_final.def signoff/xtc_partition.common.toml --check

# all of them
# One make with -k runs every check, so that a failed check stops none of
# the others.
ECO_CHECKS := eco-flat-grades eco-scan-shift eco-xprop eco-route-headroom eco-power-sources eco-spare-lists

.PHONY: eco-checks
eco-checks:
	@$(ECO_CHECK_MAKE) -k $(ECO_CHECKS) || { echo "eco-checks: a check failed, see above"; exit 1; }
	@echo "eco-checks: $(ECO_CHECKS) passed"
