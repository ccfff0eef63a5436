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


# synthesis of the patched sources of release 2.1's change, in their copy;
# the top is synthesised against the partition's placed views, as above
ECO_SYNTH_PART := $(ECO_SYNTH)/xtc_partition/xtc_partition.v
ECO_SYNTH_TOP := $(ECO_SYNTH)/sorrento_xtc/sorrento_xtc.v

$(STAMPS)/eco-synth-xtc_partition: $(ECO_SRC)/done FORCE
	@$(INPUT_HASH) $@ "$(SYNTH_VERSION)" $(ECO_SRC)/rtl $(SDC_PARTITION) $(SYNTH_SCRIPT)
$(STAMPS)/eco-synth-sorrento_xtc: $(ECO_SRC)/done $(TOP_BLOCK_LEF) $(TOP_BLOCK_LIB) FORCE
	@$(INPUT_HASH) $@ "$(SYNTH_VERSION) $(TOP_BLOCK_LEF) $(TOP_BLOCK_LIB)" $(ECO_SRC)/rtl $(SDC_TOP) $(SYNTH_SCRIPT) \
	  $(TOP_BLOCK_LEF) $(TOP_BLOCK_LIB)

$(ECO_SYNTH)/xtc_partition/done: $(STAMPS)/eco-synth-xtc_partition
	rm -rf $(@D) && mkdir -p $(@D)
	cd $(ECO_SRC) && $(SYNTH) $(abspath $(SYNTH_SCRIPT)) xtc_partition $(abspath $(@D)) > $(abspath $(@D))/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep '\[FLOW-040\]' $(@D)/synth.log
	touch $@
$(ECO_SYNTH)/sorrento_xtc/done: $(STAMPS)/eco-synth-sorrento_xtc
	rm -rf $(@D) && mkdir -p $(@D)
	cd $(ECO_SRC) && BLOCK_LEF=$(abspath $(TOP_BLOCK_LEF)) BLOCK_LIB=$(abspath $(TOP_BLOCK_LIB)) \
	  $(SYNTH) $(abspath $(SYNTH_SCRIPT)) sorrento_xtc $(abspath $(@D)) > $(abspath $(@D))/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep '\[FLOW-040\]' $(@D)/synth.log
	touch $@
$(ECO_SYNTH_PART): $(ECO_SYNTH)/xtc_partition/done ;
$(ECO_SYNTH_TOP): $(ECO_SYNTH)/sorrento_xtc/done ;

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/xtc_partition/done $(ECO_SYNTH)/sorrento_xtc/done
