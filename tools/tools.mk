# tool commands, pinned to CPUS with at most THREADS threads
CPUS ?= 0-7
THREADS ?= 8
PIN := taskset -c $(CPUS)
export THREADS

SYNTH := $(PIN) gatesyn
PNR := $(PIN) laypnr -exit
SIM := $(PIN) poppy
EQUIV := $(PIN) eqcheck

# versions, which count among the inputs of the stages that they run
SYNTH_VERSION := $(shell gatesyn --version 2>&1)
PNR_VERSION := $(shell laypnr -version 2>&1)
EQUIV_VERSION := $(shell eqcheck --version 2>&1)

# synthesis
SYNTH_SCRIPT := tools/synth.tcl

$(SYNTH_DIR)/xtc_partition/done: $(STAMPS)/synth-xtc_partition
	rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTH) $(SYNTH_SCRIPT) xtc_partition $(@D) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep '\[FLOW-040\]' $(@D)/synth.log
	touch $@

$(SYNTH_DIR)/sorrento_xtc/done: $(STAMPS)/synth-sorrento_xtc
	rm -rf $(@D) && mkdir -p $(@D)
	BLOCK_LEF=$(TOP_BLOCK_LEF) BLOCK_LIB=$(TOP_BLOCK_LIB) \
	  $(SYNTH) $(SYNTH_SCRIPT) sorrento_xtc $(@D) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep '\[FLOW-040\]' $(@D)/synth.log
	touch $@

# NUM_LAGS trials of the partition, beside the flow
LAG_TRIALS := 2 3 4 5 6

.PHONY: lag-trials
lag-trials:
	for lags in $(LAG_TRIALS); do \
	  folder=$(SYNTH_DIR)/trials/lags$$lags; rm -rf $$folder && mkdir -p $$folder && \
	  $(SYNTH) $(SYNTH_SCRIPT) xtc_partition $$folder NUM_LAGS=$$lags > $$folder/synth.log 2>&1 || exit 1; \
	  echo "NUM_LAGS $$lags: $$(grep '\[FLOW-040\]' $$folder/synth.log)"; \
	done

# equivalence of the partition's last netlist in CI
EQUIV_DIR := build/eqcheck/xtc_partition
EQUIV_SCRIPT := tools/eqcheck_job.tcl

$(EQUIV_DIR)/done: $(STAMPS)/equiv-xtc_partition
	rm -rf $(@D) && mkdir -p $(@D)
	tclsh $(EQUIV_SCRIPT) $(PART_PLACED_NETLIST) $(@D) $(SYNTH_DIR)/xtc_partition/stages \
	  $(RTL_COMMON) $(RTL_PARTITION) > $(@D)/job.log 2>&1 || { tail -20 $(@D)/job.log; exit 1; }
	cd $$(readlink -f $(@D)) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	grep Verdict $(@D)/run.log
	touch $@

.PHONY: eqcheck
eqcheck: $(EQUIV_DIR)/done
