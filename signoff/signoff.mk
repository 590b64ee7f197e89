# each speed grade is a level of its own
ifeq ($(GRADE),2)
SIGNOFF_CONFIG := signoff/mce_sg2.toml
SIGNOFF_LEVEL := mce_sg2
else
SIGNOFF_CONFIG := signoff/mce.toml
SIGNOFF_LEVEL := mce
endif
SIGNOFF_OUT := build/signoff
EARLY_DB ?= $(FLOW_OUT)/ci_place.def

.PHONY: signoff signoff-ci early early-synth signoff-validate

# the level from the netlist to GDS and views, every check on it, and the project's own checks
signoff: signoff-full

signoff-ci:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/ci

# constraints on the placed design, and on the synthesized netlist while no placement exists
early:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(EARLY_DB) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/early-$(SIGNOFF_LEVEL)

early-synth: $(SYNTH_OUT)/mce_top.v
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(SYNTH_OUT)/mce_top.v -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/early-synth

signoff-validate:
	$(SIGNOFF) validate $(SIGNOFF_CONFIG)
	$(SIGNOFF) validate signoff/mce.limits.toml
