# PART_OUT, OPENROAD and SCAN_DIR come from the Makefile, flow/layout.mk and
# tools/scan.mk, which must be included first.

SPARE_BAD_DIR := build/spare_bad_input

# A spare flop whose output drives a net is no longer spare, and both the
# scan rules and the floorplan check must then fail: the first on the
# routed netlist, the second on the placed database.
.PHONY: spare-check-bad-input
spare-check-bad-input: $(PART_OUT)/6_final.v $(PART_OUT)/3_place_detail.def $(PART_OUT)/1_floorplan.def \
  $(TOP_OUT)/6_final.v
	@rm -rf $(SPARE_BAD_DIR) && mkdir -p $(SPARE_BAD_DIR)
	@spare=$$(grep -m1 -oE 'sg13g2_sdfrbpq_1 spare_[a-z0-9_]+' $(PART_OUT)/6_final.v | cut -d' ' -f2); \
	test -n "$$spare" || { echo "spare-check-bad-input: no spare flop in $(PART_OUT)/6_final.v"; exit 1; }; \
	sed -e "s/^\( sg13g2_sdfrbpq_1 $$spare (\)/ wire spare_fault_net;\n\1.Q(spare_fault_net),/" \
	  $(PART_OUT)/6_final.v > $(SPARE_BAD_DIR)/xtc_partition.v; \
	awk -v spare=$$spare '/^NETS [0-9]+ ;/ { print "NETS " $$2 + 1 " ;"; print "    - spare_fault_net ( " spare " Q ) + USE SIGNAL ;"; next } { print }' \
	  $(PART_OUT)/3_place_detail.def > $(SPARE_BAD_DIR)/3_place_detail.def; \
	echo "spare-check-bad-input: $$spare/Q drives spare_fault_net"
	@if python3 scripts/scan_rules.py --top $(TOP_OUT)/6_final.v --partition $(SPARE_BAD_DIR)/xtc_partition.v \
	    > $(SPARE_BAD_DIR)/scan_rules.log 2>&1; then \
	  echo "spare-check-bad-input: the scan rules passed the bad netlist"; exit 1; fi
	@grep -E '^FAIL xtc_partition spare flops' $(SPARE_BAD_DIR)/scan_rules.log | cut -c 1-160 \
	  || { echo "spare-check-bad-input: the scan rules failed, but not on the spare"; tail -5 $(SPARE_BAD_DIR)/scan_rules.log; exit 1; }
	@if env LEVEL=xtc_partition PLACEMENT=detailed DEF=$(SPARE_BAD_DIR)/3_place_detail.def \
	    FLOORPLAN_DEF=$(PART_OUT)/1_floorplan.def $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl \
	    < /dev/null > $(SPARE_BAD_DIR)/check_floorplan.log 2>&1; then \
	  echo "spare-check-bad-input: the floorplan check passed the bad placement"; exit 1; fi
	@grep -E '^FAIL scan_flops: spare' $(SPARE_BAD_DIR)/check_floorplan.log | cut -c 1-160 \
	  || { echo "spare-check-bad-input: the floorplan check failed, but not on the spare"; \
	       grep -E '^FAIL' $(SPARE_BAD_DIR)/check_floorplan.log; exit 1; }
	@echo "spare-check-bad-input: both checks failed on the used spare, as expected"
