# unknown outputs after reset, in four states and from random two-state starts
XPROP_DIR ?= build/xprop
XPROP_SEEDS ?= 1 2 3
XPROP_ARGS ?=

.PHONY: xprop
xprop:
	SIM="$(SIM)" tools/xprop.sh --out $(XPROP_DIR) $(addprefix --two-state ,$(XPROP_SEEDS)) $(XPROP_ARGS)
