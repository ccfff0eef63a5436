# PIN, THREADS and the level folders PART_OUT and TOP_OUT come from the
# Makefile and tools/tools.mk; the defaults below serve a run on its own.

PIN ?= taskset -c 0-7
THREADS ?= 8
PART_OUT ?= build/partition
TOP_OUT ?= build/top
STA ?= sta
OPENROAD ?= openroad
PYTHON ?= python3

FLAT_DIR ?= build/flat
FLAT_PART_DIR ?= $(PART_OUT)
FLAT_TOP_DIR ?= $(TOP_OUT)
FLAT_GRADES := standard fast
FLAT_MODES := func shift
FLAT_CORNERS := slow typ fast
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
# flat_summaries: grade
flat_summaries = $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(1)/$(session)/summary.txt)
FLAT_SUMMARIES := $(foreach grade,$(FLAT_GRADES),$(call flat_summaries,$(grade)))
FLAT_KIT ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
FLAT_TECH_LEF ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
FLAT_PART_LEF ?= $(firstword $(wildcard $(FLAT_PART_DIR)/final/xtc_partition.lef $(FLAT_PART_DIR)/xtc_partition.lef))

# top: routed views, or the placed top with estimated parasitics until then
ifneq ($(wildcard $(FLAT_TOP_DIR)/6_final.v),)
FLAT_TOP_NETLIST := $(FLAT_TOP_DIR)/6_final.v
flat_top_spef = $(FLAT_TOP_DIR)/6_final.$(1).spef
FLAT_TOP_DEF := $(FLAT_TOP_DIR)/6_final.def
FLAT_TOP_INPUTS := $(foreach corner,$(FLAT_CORNERS),$(call flat_top_spef,$(corner)))
FLAT_NOTE := top and partition extracted from their routed layouts
else
FLAT_TOP_NETLIST := $(FLAT_DIR)/placed/sorrento_xtc.v
flat_top_spef = $(FLAT_DIR)/placed/sorrento_xtc.spef
FLAT_TOP_DEF := $(FLAT_TOP_DIR)/3_place_detail.def
FLAT_TOP_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_DIR)/placed/sorrento_xtc.spef
FLAT_NOTE := top estimated from its detailed placement, without a clock tree, partition extracted from its routed layout
endif

$(FLAT_DIR)/placed/sorrento_xtc.spef $(FLAT_DIR)/placed/sorrento_xtc.v &: $(FLAT_TOP_DIR)/3_place_detail.def
	@mkdir -p $(@D)
	env STAGE=estimate DEF=$< BLOCK_LEF=$(FLAT_PART_LEF) OUT_DIR=$(@D) \
	  $(PIN) $(OPENROAD) -no_splash -exit scripts/flat_timing.tcl < /dev/null > $(FLAT_DIR)/placed.log 2>&1 \
	  || { tail -5 $(FLAT_DIR)/placed.log; exit 1; }

# the top's stand-alone constraints of each grade, mode and corner, from
# the hand-off, once the top is routed
FLAT_TOP_SDC_DIR ?= build/handoff_sdc/sorrento_xtc
# flat_top_sdc: grade, session
flat_top_sdc = $(if $(wildcard $(FLAT_TOP_DIR)/6_final.v),$(FLAT_TOP_SDC_DIR)/$(1)/sorrento_xtc.$(subst _,.,$(2)).sdc)

# one session for each grade, mode and corner
# The stem is GRADE/MODE_CORNER. A session that misses still leaves its
# summary, so that every session runs and the verdict is taken over all of
# them.
.SECONDEXPANSION:
$(FLAT_SUMMARIES): $(FLAT_DIR)/%/summary.txt: $(FLAT_TOP_INPUTS) \
  $(foreach corner,$(FLAT_CORNERS),$(FLAT_PART_DIR)/6_final.$(corner).spef) \
  $$(call flat_top_sdc,$$(*D),$$(*F)) FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@env GRADE=$(*D) MODE=$(firstword $(subst _, ,$(*F))) CORNER=$(lastword $(subst _, ,$(*F))) \
	  OUT_DIR=$(@D) THREADS=$(THREADS) \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(call flat_top_spef,$(lastword $(subst _, ,$*))) \
	  TOP_SDC=$(call flat_top_sdc,$(*D),$(*F)) \
	  PART_NETLIST=$(FLAT_PART_DIR)/6_final.v PART_SPEF=$(FLAT_PART_DIR)/6_final.$(lastword $(subst _, ,$*)).spef \
	  PARASITICS_NOTE="$(FLAT_NOTE)" \
	  $(PIN) $(STA) -no_splash -exit scripts/flat_timing.tcl < /dev/null > $(FLAT_DIR)/$*.log 2>&1; \
	if [ ! -s $@ ]; then \
	  echo "FAIL flat timing $(*D) $(subst _, ,$(*F)): the session stopped, see $(FLAT_DIR)/$*.log" > $@; \
	  grep -h 'FLAT FAIL' $(FLAT_DIR)/$*.log >> $@; \
	fi

# checks of each grade
# Each check of a grade is a target of its own, such as flat-timing-fast,
# and the plain names run both grades.
FLAT_CHECKS := flat-timing bus-plan port-skew
FLAT_BAD_INPUTS := bus-plan-bad-input port-skew-bad-input
FLAT_GRADE_TARGETS := $(foreach check,$(FLAT_CHECKS) $(FLAT_BAD_INPUTS),$(addprefix $(check)-,$(FLAT_GRADES)))

.PHONY: $(FLAT_CHECKS) $(FLAT_BAD_INPUTS) $(FLAT_GRADE_TARGETS)
$(foreach check,$(FLAT_CHECKS) $(FLAT_BAD_INPUTS),$(eval $(check): $(addprefix $(check)-,$(FLAT_GRADES))))

$(addprefix flat-timing-,$(FLAT_GRADES)): flat-timing-%: $$(call flat_summaries,%)
	@cat $(call flat_summaries,$*) > $(FLAT_DIR)/$*/flat_timing.txt
	@grep -h -E '^(setup wns|PASS|FAIL|FLAT FAIL)' $(call flat_summaries,$*)
	@grep 'MISSED' $(call flat_summaries,$*) | sed 's|^$(FLAT_DIR)/$*/\([a-z]*\)_\([a-z]*\)/summary.txt:|$* \1 \2|' || true
	@! grep -q -E '^(FAIL|FLAT FAIL)' $(call flat_summaries,$*)

# bus plan
BUS_PLAN_ARGS = --def $(FLAT_TOP_DEF) --lef $(FLAT_TECH_LEF) \
  --lef $(FLAT_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef --lef $(FLAT_PART_LEF) \
  --settings flow/settings.tcl $(addprefix --route-settings ,$(wildcard flow/route_settings.tcl)) \
  --sdc constraints/sorrento_xtc.func.sdc --sdc constraints/sorrento_xtc.sdc

$(addprefix bus-plan-,$(FLAT_GRADES)): bus-plan-%: $(FLAT_DIR)/%/func_slow/summary.txt
	$(PYTHON) scripts/bus_plan_check.py $(BUS_PLAN_ARGS) --grade $* --slack $(FLAT_DIR)/$*/func_slow/net_slack.tsv \
	  --timing-source "func mode, slow corner, $* grade" --report $(FLAT_DIR)/$*/bus_plan.txt > $(FLAT_DIR)/$*/bus_plan.log 2>&1 \
	  || { if grep -q '^FAIL' $(FLAT_DIR)/$*/bus_plan.log; then sed -n '/^buses/,/^$$/p;/^FAIL/,$$p' $(FLAT_DIR)/$*/bus_plan.log; \
	       else tail -5 $(FLAT_DIR)/$*/bus_plan.log; fi; exit 1; }
	@sed -n '/^buses/,/^$$/p;/^PASS/p' $(FLAT_DIR)/$*/bus_plan.txt

# The check must refuse a layout whose buses keep too little slack: here
# every setup slack of the flat timing is lowered by 5 ns.
$(addprefix bus-plan-bad-input-,$(FLAT_GRADES)): bus-plan-bad-input-%: $(FLAT_DIR)/%/func_slow/summary.txt
	awk -F '\t' 'BEGIN { OFS = "\t" } NR > 1 && $$2 != "none" { $$2 = $$2 - 5.0 } { print }' \
	  $(FLAT_DIR)/$*/func_slow/net_slack.tsv > $(FLAT_DIR)/$*/net_slack_lowered.tsv
	if $(PYTHON) scripts/bus_plan_check.py $(BUS_PLAN_ARGS) --grade $* --slack $(FLAT_DIR)/$*/net_slack_lowered.tsv \
	    --report $(FLAT_DIR)/$*/bus_plan_lowered.txt > $(FLAT_DIR)/$*/bus_plan_lowered.log 2>&1; then \
	  echo "bus plan check passed on lowered slack at the $* grade"; exit 1; fi
	@grep -q '^FAIL bus plan' $(FLAT_DIR)/$*/bus_plan_lowered.txt
	@grep -c 'slack .* under' $(FLAT_DIR)/$*/bus_plan_lowered.txt \
	  | sed 's/$$/ slack faults found on lowered slack at the $* grade, as expected/'

# clock skew across the partitions' pins, and at each level's port registers
PORT_SKEW_SESSIONS := func_slow func_fast
# port_skew_args: grade
port_skew_args = --grade $(1) --sdc constraints/sorrento_xtc.func.sdc --sdc constraints/sorrento_xtc.sdc \
  $(foreach session,$(PORT_SKEW_SESSIONS),$(session)=$(FLAT_DIR)/$(1)/$(session)/port_skew.tsv)

$(addprefix port-skew-,$(FLAT_GRADES)): port-skew-%: $$(foreach session,$(PORT_SKEW_SESSIONS),$(FLAT_DIR)/%/$$(session)/summary.txt)
	$(PYTHON) scripts/port_skew_check.py --report $(FLAT_DIR)/$*/port_skew.txt $(call port_skew_args,$*) \
	  > $(FLAT_DIR)/$*/port_skew.log 2>&1 || { grep -E 'MISSED|FAIL|port_skew_check' $(FLAT_DIR)/$*/port_skew.log; exit 1; }
	@tail -1 $(FLAT_DIR)/$*/port_skew.txt

# The check must refuse a partition clocked 0.3 ns late against the top.
$(addprefix port-skew-bad-input-,$(FLAT_GRADES)): port-skew-bad-input-%: \
  $$(foreach session,$(PORT_SKEW_SESSIONS),$(FLAT_DIR)/%/$$(session)/summary.txt)
	if $(PYTHON) scripts/port_skew_check.py --shift u_part3:0.3 --report $(FLAT_DIR)/$*/port_skew_shifted.txt \
	    $(call port_skew_args,$*) > /dev/null 2>&1; then \
	  echo "port skew check passed with u_part3 clocked 0.3 ns late at the $* grade"; exit 1; fi
	@grep -c MISSED $(FLAT_DIR)/$*/port_skew_shifted.txt \
	  | sed 's/$$/ skew faults found with u_part3 clocked late at the $* grade, as expected/'

FORCE:
