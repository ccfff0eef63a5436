# PNR and THREADS come from tools/tools.mk, the level folders and their
# environments from flow/route.mk.

HEADROOM_DIR ?= build/headroom
HEADROOM_REPORT ?= $(HEADROOM_DIR)/route_headroom.rst
SPARES_PARTITION ?= runs/spare_cells_xtc_partition.csv
SPARES_TOP ?= runs/spare_cells_sorrento_xtc.csv
PART_GCELLS := $(PART_OUT)/reports/5_1_global_route_gcells.txt
TOP_GCELLS := $(TOP_OUT)/reports/5_1_global_route_gcells.txt

# gcell capacity and usage of each level's global route, keyed on that
# stage like the stages themselves
$(PART_OUT)/5_1_gcells.key: route-keys $(PART_OUT)/5_1_global_route.key
	$(call route_key,$(PART_OUT)/5_1_global_route.key $(ROUTE_COMMON) flow/route_headroom.tcl)
$(TOP_OUT)/5_1_gcells.key: route-keys $(TOP_OUT)/5_1_global_route.key
	$(call route_key,$(TOP_OUT)/5_1_global_route.key $(ROUTE_COMMON) flow/route_headroom.tcl)

$(PART_GCELLS): $(PART_OUT)/5_1_gcells.key | $(PART_OUT)/5_1_global_route.odb
	$(call route_run,$(PART_OUT)/5_1_global_route_gcells.log,$(PART_ROUTE_ENV),flow/route_headroom.tcl)
$(TOP_GCELLS): $(TOP_OUT)/5_1_gcells.key | $(TOP_OUT)/5_1_global_route.odb
	$(call route_run,$(TOP_OUT)/5_1_global_route_gcells.log,$(TOP_ROUTE_ENV),flow/route_headroom.tcl)

# A changed top gives its own dump in place of the global route's.
HEADROOM_TOP_DUMP ?= $(TOP_GCELLS)
HEADROOM_ARGS = --dump xtc_partition=$(PART_GCELLS) --dump sorrento_xtc=$(HEADROOM_TOP_DUMP)

# The spare lists are inputs like the dumps, so the report is written on
# every call.
.PHONY: route-headroom route-headroom-bad-input
route-headroom: $(PART_GCELLS) $(HEADROOM_TOP_DUMP)
	@mkdir -p $(HEADROOM_DIR)
	python3 scripts/route_headroom.py $(HEADROOM_ARGS) --spares xtc_partition=$(SPARES_PARTITION) \
	  --spares sorrento_xtc=$(SPARES_TOP) --report $(HEADROOM_REPORT) > $(HEADROOM_DIR)/route_headroom.log 2>&1 \
	  || { grep -E '^route_headroom' $(HEADROOM_DIR)/route_headroom.log || tail -5 $(HEADROOM_DIR)/route_headroom.log; \
	       rm -f $(HEADROOM_REPORT); exit 1; }
	@grep '^route_headroom' $(HEADROOM_DIR)/route_headroom.log
	@echo "route_headroom: written to $(HEADROOM_REPORT)"

# Each bad input must fail the report: a cut or garbled dump, a layer
# without capacity, an overflow that the dump does not show, a missing or
# empty spare list, a row without a group and a cell off the library.
HEADROOM_BAD := $(HEADROOM_DIR)/bad
route-headroom-bad-input: $(PART_GCELLS) $(TOP_GCELLS)
	@rm -rf $(HEADROOM_BAD) && mkdir -p $(HEADROOM_BAD)/part $(HEADROOM_BAD)/cut $(HEADROOM_BAD)/garbled $(HEADROOM_BAD)/empty_layer \
	  $(HEADROOM_BAD)/over
	@for folder in part cut garbled empty_layer over; do cp $(PART_OUT)/reports/5_1_global_route_route.txt \
	  $(wildcard $(PART_OUT)/reports/5_1_global_route_congestion.rpt) $(HEADROOM_BAD)/$$folder/; done
	@head -n -1 $(PART_GCELLS) > $(HEADROOM_BAD)/cut/gcells.txt
	@sed '0,/^gcell Metal3 /s/^gcell Metal3 \([0-9]*\) \([0-9]*\) .*/gcell Metal3 \1 \2 fifteen 3/' $(PART_GCELLS) \
	  > $(HEADROOM_BAD)/garbled/gcells.txt
	@awk '$$1 == "gcell" && $$2 == "Metal4" { $$5 = 0; $$6 = 0 } { print }' $(PART_GCELLS) > $(HEADROOM_BAD)/empty_layer/gcells.txt
	@cp $(PART_GCELLS) $(HEADROOM_BAD)/part/gcells.txt
	@awk '$$1 == "gcell" && $$3 == 1 && $$4 == 1 { $$6 = 0 } { print }' $(PART_GCELLS) > $(HEADROOM_BAD)/over/gcells.txt
	@echo "5_1_global_route overflow_first 1 overflow 1 antennas 0" > $(HEADROOM_BAD)/over/5_1_global_route_route.txt
	@awk '$$1 == "grid_x" { x1 = $$3; x2 = $$4 } $$1 == "grid_y" { y1 = $$3; y2 = $$4 } END { \
	  printf "violation type: Vertical congestion\n\tsrcs: net:spare\n\tcomment: capacity:1 usage:2 congestion:1\n"; \
	  printf "\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer -\n", x1, y1, x2, y2 }' \
	  $(PART_GCELLS) > $(HEADROOM_BAD)/over/5_1_global_route_congestion.rpt
	@printf 'instance,cell,x_um,y_um,group\n' > $(HEADROOM_BAD)/empty.csv
	@printf 'instance,cell,x_um,y_um,group\nspare_0,sg13g2_buf_1,300.0,300.0,\n' > $(HEADROOM_BAD)/no_group.csv
	@printf 'instance,cell,x_um,y_um,group\nspare_0,sg13g2_nocell_1,300.0,300.0,g0\n' > $(HEADROOM_BAD)/no_cell.csv
	@printf 'instance,cell,x_um,y_um,group\nspare_0,sg13g2_buf_1,300.0,300.0,g0\n' > $(HEADROOM_BAD)/good.csv
	@printf 'instance,cell,x_um,y_um,group\nspare_0,sg13g2_buf_1,40.0,300.0,g0\n' > $(HEADROOM_BAD)/good_top.csv
	@status=0; \
	for case in cut/gcells.txt:good.csv garbled/gcells.txt:good.csv empty_layer/gcells.txt:good.csv over/gcells.txt:good.csv \
	    part/gcells.txt:missing.csv part/gcells.txt:empty.csv part/gcells.txt:no_group.csv \
	    part/gcells.txt:no_cell.csv; do \
	  dump=$(HEADROOM_BAD)/$${case%%:*}; spares=$(HEADROOM_BAD)/$${case##*:}; \
	  if python3 scripts/route_headroom.py --dump xtc_partition=$$dump --dump sorrento_xtc=$(TOP_GCELLS) \
	      --spares xtc_partition=$$spares --spares sorrento_xtc=$(HEADROOM_BAD)/good_top.csv \
	      --report $(HEADROOM_BAD)/report.rst > $(HEADROOM_BAD)/run.log 2>&1; then \
	    echo "route_headroom passed on $$case"; status=1; \
	  else \
	    echo "$$case: $$(grep -h '^route_headroom: FAIL' $(HEADROOM_BAD)/run.log || tail -1 $(HEADROOM_BAD)/run.log)"; \
	  fi; \
	done; \
	if python3 scripts/route_headroom.py --dump xtc_partition=$(HEADROOM_BAD)/part/gcells.txt \
	    --dump sorrento_xtc=$(TOP_GCELLS) --spares xtc_partition=$(HEADROOM_BAD)/good.csv \
	    --spares sorrento_xtc=$(HEADROOM_BAD)/good_top.csv --report $(HEADROOM_BAD)/report.rst > $(HEADROOM_BAD)/run.log 2>&1; then \
	  echo "good input passes"; else echo "route_headroom failed on good input"; tail -3 $(HEADROOM_BAD)/run.log; status=1; fi; \
	exit $$status
