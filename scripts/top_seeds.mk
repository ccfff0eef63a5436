# The top's placement seeds, each taken through the final stage in a folder
# of its own on the partition's final views, timed by the flow at both
# grades and flat at both grades (setup, hold, port skew).
#
#   make top-seeds [SEEDS="1 2 3 4"]
#
# The flat sessions of the seeds share the hand-off stamps, so the seeds are
# taken one after the other, and the table goes to SEED_TABLE.

SEEDS ?= 1 2 3 4
SEED_ROOT ?= build
SEED_TABLE ?= $(SEED_ROOT)/top_seeds.txt

# seed_run: seed
define seed_run
	$(MAKE) --no-print-directory top-final $(SEED_ROOT)/top_seed$(1)/reports/6_final_func_timing.txt \
	  TOP_OUT=$(SEED_ROOT)/top_seed$(1) TOP_PLACE_SEED=$(1) THREADS=$(THREADS) CPUS=$(CPUS) > $(SEED_ROOT)/top_seed$(1).log 2>&1 \
	  || { tail -20 $(SEED_ROOT)/top_seed$(1).log; exit 1; }
	env DESIGN=sorrento_xtc MODE=func GRADE=standard OUT_DIR=$(SEED_ROOT)/top_seed$(1) ROUTE_HOOKS=$(ROUTE_HOOKS) \
	  BLOCKS="$(PART_FINAL_LEF) $(PART_STANDARD)/xtc_partition.slow.lib" \
	  $(PNR) -threads $(THREADS) flow/final_timing.tcl < /dev/null > $(SEED_ROOT)/top_seed$(1)/6_final_func_standard.log 2>&1 \
	  || { tail -20 $(SEED_ROOT)/top_seed$(1)/6_final_func_standard.log; exit 1; }
	-$(MAKE) --no-print-directory -k flat-timing port-skew TOP_OUT=$(SEED_ROOT)/top_seed$(1) FLAT_DIR=$(SEED_ROOT)/top_seed$(1)/flat \
	  HANDOFF_SDC_DIR=$(SEED_ROOT)/top_seed$(1)/handoff_sdc \
	  FLAT_TOP_SDC_DIR=$(SEED_ROOT)/top_seed$(1)/handoff_sdc/sorrento_xtc THREADS=$(THREADS) CPUS=$(CPUS) > $(SEED_ROOT)/top_seed$(1)/flat.log 2>&1

endef

.PHONY: top-seeds
top-seeds: $(PART_FINAL_LIBS) $(PART_STANDARD_LIBS)
	@mkdir -p $(SEED_ROOT)
	$(foreach seed,$(SEEDS),$(call seed_run,$(seed)))
	python3 scripts/top_seeds.py $(addprefix $(SEED_ROOT)/top_seed,$(SEEDS)) > $(SEED_TABLE)
	@cat $(SEED_TABLE)

# The table must refuse a seed whose top misses its setup bar: here seed
# $(firstword $(SEEDS))'s fast-grade setup is taken down to 0.5 ns in a copy.
SEED_BAD := $(SEED_ROOT)/top_seed_bad
.PHONY: top-seeds-bad-input
top-seeds-bad-input:
	rm -rf $(SEED_BAD) && mkdir -p $(SEED_BAD)/reports
	cp -r $(SEED_ROOT)/top_seed$(firstword $(SEEDS))/flat $(SEED_BAD)/
	cp $(SEED_ROOT)/top_seed$(firstword $(SEEDS))/5_3_clock_eco.log $(SEED_BAD)/
	cp $(SEED_ROOT)/top_seed$(firstword $(SEEDS))/reports/5_1_global_route_route.txt \
	  $(SEED_ROOT)/top_seed$(firstword $(SEEDS))/reports/6_final_func_standard_timing.txt $(SEED_BAD)/reports/
	sed -E 's/ slow setup_ws [-0-9.]+/ slow setup_ws 0.500/' \
	  $(SEED_ROOT)/top_seed$(firstword $(SEEDS))/reports/6_final_func_timing.txt > $(SEED_BAD)/reports/6_final_func_timing.txt
	if python3 scripts/top_seeds.py $(SEED_BAD) > $(SEED_BAD)/table.txt; then \
	  echo "top seeds table passed a top setup of 0.5 ns"; exit 1; fi
	@grep MISSED $(SEED_BAD)/table.txt
