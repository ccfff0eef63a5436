# Power of the partition after its clock stage, on the activity that a
# sign-off run recorded, against the same figure of a reference layout.
#
#   make stage-power POWER_REFERENCE=DIR POWER_ACTIVITY=FILE
#
# POWER_ACTIVITY is a sign-off run's activity/activity.tcl of the partition
# at the grade in question, and POWER_REFERENCE the partition folder of the
# layout that run signed off. The estimate is that run's measured power plus
# the difference of the two stages, by component.

POWER_STAGE ?= 4_cts
POWER_GRADE ?= standard
POWER_DIR ?= build/stage_power
POWER_REFERENCE ?=
POWER_ACTIVITY ?=
# the partition's target less 0.05 mW at each grade
POWER_LIMIT_standard := 18.70
POWER_LIMIT_fast := 21.04

.PHONY: stage-power
stage-power: $(PART_OUT)/$(POWER_STAGE).odb
	@test -n "$(POWER_REFERENCE)" -a -n "$(POWER_ACTIVITY)" \
	  || { echo "stage-power: POWER_REFERENCE and POWER_ACTIVITY must name a sign-off run's layout and activity"; exit 1; }
	@mkdir -p $(POWER_DIR)
	env DESIGN=xtc_partition OUT_DIR=$(POWER_REFERENCE) STAGE=$(POWER_STAGE) ACTIVITY=$(POWER_ACTIVITY) GRADE=$(POWER_GRADE) \
	  REPORT=$(POWER_DIR)/reference_$(POWER_GRADE).txt $(PNR) -threads $(THREADS) scripts/stage_power.tcl \
	  < /dev/null > $(POWER_DIR)/reference_$(POWER_GRADE).log 2>&1 || { tail -5 $(POWER_DIR)/reference_$(POWER_GRADE).log; exit 1; }
	env DESIGN=xtc_partition OUT_DIR=$(PART_OUT) STAGE=$(POWER_STAGE) ACTIVITY=$(POWER_ACTIVITY) GRADE=$(POWER_GRADE) \
	  REPORT=$(POWER_DIR)/layout_$(POWER_GRADE).txt $(PNR) -threads $(THREADS) scripts/stage_power.tcl \
	  < /dev/null > $(POWER_DIR)/layout_$(POWER_GRADE).log 2>&1 || { tail -5 $(POWER_DIR)/layout_$(POWER_GRADE).log; exit 1; }
	set -o pipefail; python3 scripts/stage_power_compare.py $(POWER_DIR)/reference_$(POWER_GRADE).txt $(POWER_DIR)/layout_$(POWER_GRADE).txt \
	  $(dir $(POWER_ACTIVITY))../report.json --limit $(POWER_LIMIT_$(POWER_GRADE)) | tee $(POWER_DIR)/estimate_$(POWER_GRADE).txt

# The comparison must refuse an estimate over its limit.
.PHONY: stage-power-bad-input
stage-power-bad-input:
	@test -s $(POWER_DIR)/layout_$(POWER_GRADE).txt || { echo "stage-power-bad-input: run make stage-power first"; exit 1; }
	if python3 scripts/stage_power_compare.py $(POWER_DIR)/reference_$(POWER_GRADE).txt $(POWER_DIR)/layout_$(POWER_GRADE).txt \
	    $(dir $(POWER_ACTIVITY))../report.json --limit 10.0 > $(POWER_DIR)/bad_input.txt 2>&1; then \
	  echo "stage power comparison passed an estimate over a limit of 10 mW"; exit 1; fi
	@tail -1 $(POWER_DIR)/bad_input.txt
