# HANDOFF_DIR, HANDOFF_GRADES, handoff_names and handoff_files come from
# flow/handoff.mk, and PIN and THREADS from tools/tools.mk; the defaults
# below serve a run on its own.

PIN ?= taskset -c 0-7
THREADS ?= 8
HANDOFF_DIR ?= build/handoff
HANDOFF_READ_DIR ?= build/handoff_read
STA ?= sta
OPENROAD ?= openroad
PYTHON_EXE ?= python3
HANDOFF_READ_SCRIPTS := scripts/read_views.sh scripts/read_views.tcl scripts/read_gds.py scripts/wrapper_netlist.py \
  scripts/read_views_summary.py scripts/handoff_sdc_compare.py flow/settings.tcl
SIGNOFF_DIR ?= build/signoff
HANDOFF_READ_ENV = PIN="$(PIN)" STA=$(STA) OPENROAD=$(OPENROAD) PYTHON_EXE=$(PYTHON_EXE) THREADS=$(THREADS)

# Each level's report stays in its hand-off folder beside the views, with
# the slack of each grade against its sign-off in the grade's folder, and
# the logs of the reading go to a scratch folder of their own. A missing
# sign-off report is no prerequisite, so that the comparison runs and fails
# on it.
# grade_configs: level
grade_configs = standard:$(1) fast:$(1)_150mhz
signoff_reports = $(foreach pair,$(call grade_configs,$(1)),$(SIGNOFF_DIR)/$(lastword $(subst :, ,$(pair)))/report.json)

$(HANDOFF_READ_DIR)/xtc_partition/done: $(call handoff_files,xtc_partition) $(HANDOFF_READ_SCRIPTS) \
  $(wildcard $(call signoff_reports,xtc_partition))
	@rm -f $@
	env $(HANDOFF_READ_ENV) GRADE_CONFIGS="$(call grade_configs,xtc_partition)" SIGNOFF_DIR=$(SIGNOFF_DIR) \
	  sh scripts/read_views.sh xtc_partition $(HANDOFF_DIR)/xtc_partition $(@D)/scratch \
	  $(HANDOFF_DIR)/xtc_partition/read_views.txt
	@touch $@

$(HANDOFF_READ_DIR)/sorrento_xtc/done: $(call handoff_files,sorrento_xtc) $(filter %.lib,$(call handoff_files,xtc_partition)) \
  $(HANDOFF_READ_SCRIPTS) $(wildcard $(call signoff_reports,sorrento_xtc))
	@rm -f $@
	env $(HANDOFF_READ_ENV) GRADE_CONFIGS="$(call grade_configs,sorrento_xtc)" SIGNOFF_DIR=$(SIGNOFF_DIR) \
	  sh scripts/read_views.sh sorrento_xtc $(HANDOFF_DIR)/sorrento_xtc $(@D)/scratch \
	  $(HANDOFF_DIR)/sorrento_xtc/read_views.txt $(HANDOFF_DIR)/xtc_partition
	@touch $@

.PHONY: handoff-read handoff-read-bad-input handoff-sdc-bad-input
handoff-read: $(HANDOFF_READ_DIR)/xtc_partition/done $(HANDOFF_READ_DIR)/sorrento_xtc/done

# The bad inputs are read at the fast grade alone, whose configuration the
# layout closes at.
BAD_GRADE_CONFIGS := fast:xtc_partition_150mhz

# bad_views: folder, views to leave out
define bad_views
	rm -rf $(1) && mkdir -p $(addprefix $(1)/views/,$(HANDOFF_GRADES))
	for file in $(filter-out $(2),$(call handoff_names,xtc_partition) sha256sums.txt); do \
	  ln -s $(abspath $(HANDOFF_DIR)/xtc_partition)/$$file $(1)/views/$$file || exit 1; \
	done
endef

# The reading must refuse the partition's views with the slow SPEF cut in
# half and the LEF pin scan_en renamed, and name exactly those two views
# besides the checksums.
HANDOFF_BAD_DIR := $(HANDOFF_READ_DIR)/bad_input
handoff-read-bad-input: $(call handoff_files,xtc_partition) $(HANDOFF_READ_SCRIPTS)
	$(call bad_views,$(HANDOFF_BAD_DIR),xtc_partition.slow.spef xtc_partition.lef sha256sums.txt)
	size=$$(stat -c %s $(HANDOFF_DIR)/xtc_partition/xtc_partition.slow.spef); \
	  head -c $$((size / 2)) $(HANDOFF_DIR)/xtc_partition/xtc_partition.slow.spef > $(HANDOFF_BAD_DIR)/views/xtc_partition.slow.spef
	sed -e 's/^  PIN scan_en$$/  PIN scan_enable/' -e 's/^  END scan_en$$/  END scan_enable/' \
	  $(HANDOFF_DIR)/xtc_partition/xtc_partition.lef > $(HANDOFF_BAD_DIR)/views/xtc_partition.lef
	! cmp -s $(HANDOFF_DIR)/xtc_partition/xtc_partition.lef $(HANDOFF_BAD_DIR)/views/xtc_partition.lef
	if env $(HANDOFF_READ_ENV) GRADE_CONFIGS="$(BAD_GRADE_CONFIGS)" SIGNOFF_DIR=$(SIGNOFF_DIR) sh scripts/read_views.sh \
	    xtc_partition $(HANDOFF_BAD_DIR)/views $(HANDOFF_BAD_DIR)/scratch $(HANDOFF_BAD_DIR)/read_views.txt \
	    > $(HANDOFF_BAD_DIR)/read.log 2>&1; then \
	  echo "handoff-read-bad-input: the bad views were read without fault"; exit 1; fi
	@sed -n '/^summary/,$$p' $(HANDOFF_BAD_DIR)/read_views.txt
	@failed=$$(sed -n '/^summary/,$$p' $(HANDOFF_BAD_DIR)/read_views.txt \
	  | grep -E '^FAIL ([a-z]+/)?(xtc_partition|sha256sums)\.' | sort | tr '\n' ' '); \
	if [ "$$failed" != "FAIL sha256sums.txt FAIL xtc_partition.lef FAIL xtc_partition.slow.spef " ]; then \
	  echo "handoff-read-bad-input: expected the LEF, the slow SPEF and the checksums to fail, got: $$failed"; exit 1; fi
	@echo "handoff-read-bad-input: the cut SPEF and the renamed LEF pin failed, as expected"

# The reading must refuse three of the partition's SDC files of the fast
# grade, which source a file by an absolute path, by a path through .. and
# by a name that is not in the folder, read none of them, fail the slack
# comparison on their modes and corners, and name exactly those three files
# besides the checksums.
HANDOFF_SDC_BAD_DIR := $(HANDOFF_READ_DIR)/sdc_bad_input
HANDOFF_SDC_BAD := func.slow:/opt/signoff/sdc.tcl shift.typ:../xtc_partition.shift.sdc \
  shift.fast:xtc_partition.common.sdc
handoff-sdc-bad-input: $(call handoff_files,xtc_partition) $(HANDOFF_READ_SCRIPTS)
	$(call bad_views,$(HANDOFF_SDC_BAD_DIR),$(foreach bad,$(HANDOFF_SDC_BAD),fast/xtc_partition.$(firstword $(subst :, ,$(bad))).sdc))
	for bad in $(HANDOFF_SDC_BAD); do \
	  name=fast/xtc_partition.$${bad%%:*}.sdc; \
	  sed "1a source $${bad#*:}" $(HANDOFF_DIR)/xtc_partition/$$name > $(HANDOFF_SDC_BAD_DIR)/views/$$name || exit 1; \
	done
	if env $(HANDOFF_READ_ENV) GRADE_CONFIGS="$(BAD_GRADE_CONFIGS)" SIGNOFF_DIR=$(SIGNOFF_DIR) sh scripts/read_views.sh \
	    xtc_partition $(HANDOFF_SDC_BAD_DIR)/views $(HANDOFF_SDC_BAD_DIR)/scratch $(HANDOFF_SDC_BAD_DIR)/read_views.txt \
	    > $(HANDOFF_SDC_BAD_DIR)/read.log 2>&1; then \
	  echo "handoff-sdc-bad-input: the bad constraints were read without fault"; exit 1; fi
	@grep -h 'fault in fast/xtc_partition\..*\.sdc' $(HANDOFF_SDC_BAD_DIR)/read_views.txt
	@sed -n '/^summary/,$$p' $(HANDOFF_SDC_BAD_DIR)/read_views.txt
	@failed=$$(sed -n '/^summary/,$$p' $(HANDOFF_SDC_BAD_DIR)/read_views.txt \
	  | grep -E '^FAIL ([a-z]+/)?(xtc_partition|sha256sums)\.' | sort | tr '\n' ' '); \
	expected="FAIL fast/xtc_partition.func.slow.sdc FAIL fast/xtc_partition.shift.fast.sdc"; \
	expected="$$expected FAIL fast/xtc_partition.shift.typ.sdc FAIL sha256sums.txt "; \
	if [ "$$failed" != "$$expected" ]; then \
	  echo "handoff-sdc-bad-input: expected the three SDC files and the checksums to fail, got: $$failed"; exit 1; fi
	@for pair in func.slow shift.typ shift.fast; do \
	  grep -q "^  fault: $${pair%.*} $${pair#*.}: the hand-off constraints did not read cleanly" \
	    $(HANDOFF_SDC_BAD_DIR)/fast/sdc_slack.txt || { echo "handoff-sdc-bad-input: the slack comparison took $$pair"; exit 1; }; \
	done
	@grep -q '^FAIL fast/sdc_slack.txt' $(HANDOFF_SDC_BAD_DIR)/fast/sdc_slack.txt
	@test $$(grep -c 'sources a file' $(HANDOFF_SDC_BAD_DIR)/read_views.txt) -eq 3 \
	  && test $$(grep -c 'names a path outside the hand-off folder' $(HANDOFF_SDC_BAD_DIR)/read_views.txt) -eq 2 \
	  && test $$(grep -c 'names a file that is not in the hand-off folder' $(HANDOFF_SDC_BAD_DIR)/read_views.txt) -eq 1 \
	  || { echo "handoff-sdc-bad-input: not every bad line was named"; exit 1; }
	@echo "handoff-sdc-bad-input: the three sourcing SDC files failed and went unread, as expected"
