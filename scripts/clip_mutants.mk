# hand-made mutants of the clipped-bin rules
# The bench must pass on main's RTL at both grades and fail on every mutant.
CLIP_MUTANT_OUT ?= build/clip_mutants

.PHONY: clip-mutants clip-mutants-comment
clip-mutants: scripts/clip_mutants.sh tb/run_bench.sh
	CLIP_MUTANT_OUT=$(CLIP_MUTANT_OUT) scripts/clip_mutants.sh

# The script must fail on a mutant that changes a comment only, and for
# that reason alone, so the target checks the script's last line as well.
CLIP_COMMENT_OUT := $(CLIP_MUTANT_OUT)_comment
CLIP_COMMENT_LINE := clip mutants: mutants that pass every run: comment_only

clip-mutants-comment: scripts/clip_mutants.sh tb/run_bench.sh
	@if CLIP_MUTANT_OUT=$(CLIP_COMMENT_OUT) CLIP_MUTANT_COMMENT=1 CLIP_MUTANT_NAMES=comment_only \
	    scripts/clip_mutants.sh; then \
	  echo "clip-mutants-comment: the script passed with a comment-only mutant"; exit 1; \
	fi; \
	last=$$(tail -n 1 $(CLIP_COMMENT_OUT)/summary.log 2>/dev/null || true); \
	if [ "$$last" != "$(CLIP_COMMENT_LINE)" ]; then \
	  echo "clip-mutants-comment: the script failed, but not on the comment-only mutant alone: $$last"; exit 1; \
	fi
	@echo "clip-mutants-comment: the script failed on the comment-only mutant, as it must"
