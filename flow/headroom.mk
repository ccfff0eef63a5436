# PNR and THREADS come from tools/tools.mk, the level folders and their
# environments from flow/route.mk.

HEADROOM_DIR ?= build/headroom
HEADROOM_REPORT ?= $(HEADROOM_DIR)/route_headroom.rst
SPARES_PARTITION ?= runs/spare_cells_xtc_partition.csv
SPARES_TOP ?= runs/spare_cells_sorrento_xtc.csv
PART_GCELLS := $(PART_OUT)/reports/5_1_global_route_gcells.txt
TOP_GCELLS := $(TOP_OUT)/reports/5_1_global_route_gcells.txt

# gcell capacity and usage of each level's global route
# The dumps read the routed layout that build/ holds and never start the
# layout stages, whose keys count THREADS, so a run with other threads
# would otherwise route both levels again. A dump is redone when its
# database or script is newer.
# headroom_dump: level folder, environment
define headroom_dump
	@odb=$(1)/5_1_global_route.odb; dump=$(1)/reports/5_1_global_route_gcells.txt; \
	test -f $$odb || { echo "route_headroom: $$odb is missing, run make route"; exit 1; }; \
	if [ ! $$dump -nt $$odb ] || [ ! $$dump -nt flow/route_headroom.tcl ]; then \
	  echo "route: $(1) 5_1_global_route_gcells"; \
	  env $(2) $(PNR) -threads $(THREADS) flow/route_headroom.tcl < /dev/null > $(1)/5_1_global_route_gcells.log 2>&1 \
	    && [ -s $$dump ] || { tail -n 5 $(1)/5_1_global_route_gcells.log; rm -f $$dump; \
	    echo "route_headroom: the dump of $(1) failed"; exit 1; }; \
	fi
endef

$(PART_GCELLS): FORCE
	$(call headroom_dump,$(PART_OUT),$(PART_ROUTE_ENV))
$(TOP_GCELLS): FORCE
	$(call headroom_dump,$(TOP_OUT),$(TOP_ROUTE_ENV))

HEADROOM_ARGS = --dump xtc_partition=$(PART_GCELLS) --dump sorrento_xtc=$(TOP_GCELLS)

# The spare lists are inputs like the dumps, so the report is written on
# every call.
.PHONY: route-headroom
route-headroom: $(PART_GCELLS) $(TOP_GCELLS)
	@mkdir -p $(HEADROOM_DIR)
	python3 scripts/route_headroom.py $(HEADROOM_ARGS) --spares xtc_partition=$(SPARES_PARTITION) \
	  --spares sorrento_xtc=$(SPARES_TOP) --report $(HEADROOM_REPORT) > $(HEADROOM_DIR)/route_headroom.log 2>&1 \
	  || { grep -E '^route_headroom' $(HEADROOM_DIR)/route_headroom.log || tail -5 $(HEADROOM_DIR)/route_headroom.log; \
	       rm -f $(HEADROOM_REPORT); exit 1; }
	@grep '^route_headroom' $(HEADROOM_DIR)/route_headroom.log
	@echo "route_headroom: written to $(HEADROOM_REPORT)"
