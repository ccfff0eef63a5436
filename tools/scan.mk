# SIM comes from tools/tools.mk, and PART_OUT, TOP_OUT, PART_BLOCK and
# OPENROAD from the Makefile or flow/layout.mk, which must be included
# first, since PART_BLOCK names prerequisites here.

SCAN_DIR ?= build/scan

# The routed netlists are taken once they exist. Before that each level's
# netlist is written from its placed database, which holds the repair
# buffers and the scan enable tree that the netlist after global placement
# lacks.
SCAN_PART_NETLIST ?= $(or $(wildcard $(PART_OUT)/6_final.v),$(SCAN_DIR)/xtc_partition_place_detail.v)
SCAN_TOP_NETLIST ?= $(or $(wildcard $(TOP_OUT)/6_final.v),$(SCAN_DIR)/sorrento_xtc_place_detail.v)
SCAN_LAYOUT_LOGS ?= $(PART_OUT)/2_place_global.log $(TOP_OUT)/2_place_global.log
SCAN_NETLISTS = --top $(SCAN_TOP_NETLIST) --partition $(SCAN_PART_NETLIST)

# netlists of the placed databases
$(SCAN_DIR)/xtc_partition_place_detail.v: $(PART_OUT)/3_place_detail.def scripts/scan_netlist.tcl
	@mkdir -p $(@D)
	env DEF=$< NETLIST=$@ $(OPENROAD) -no_splash -exit scripts/scan_netlist.tcl < /dev/null > $(@:.v=.log) 2>&1 \
	  || { tail -5 $(@:.v=.log); rm -f $@; exit 1; }

$(SCAN_DIR)/sorrento_xtc_place_detail.v: $(TOP_OUT)/3_place_detail.def $(PART_BLOCK) scripts/scan_netlist.tcl
	@mkdir -p $(@D)
	env DEF=$< NETLIST=$@ BLOCKS="$(PART_BLOCK)" $(OPENROAD) -no_splash -exit scripts/scan_netlist.tcl \
	  < /dev/null > $(@:.v=.log) 2>&1 || { tail -5 $(@:.v=.log); rm -f $@; exit 1; }

.PHONY: scan-rules scan-shift scan-faults
scan-rules: $(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST)
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_rules.py $(SCAN_NETLISTS) $(if $(SCAN_LAYOUT_LOGS),--layout-log $(SCAN_LAYOUT_LOGS)) \
	  --record $(SCAN_DIR)/chains.txt

scan-shift: $(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST)
	SIM="$(SIM)" tools/scan_shift.sh $(SCAN_NETLISTS) $(if $(SCAN_LAYOUT_LOGS),--layout-log $(SCAN_LAYOUT_LOGS)) \
	  --out $(SCAN_DIR)/shift

# Each fault must fail both the rule check and the shift simulation.
scan-faults: $(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST)
	SIM="$(SIM)" scripts/scan_faults.sh $(SCAN_NETLISTS) --out $(SCAN_DIR)/faults
