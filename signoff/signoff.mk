# each speed grade is a level of its own
# releases 1.2 and 1.3 keep configurations of their own for the same levels
ifeq ($(GRADE)$(LOW_POWER),21)
SIGNOFF_CONFIG := signoff/mce_sg2.toml
SIGNOFF_LEVEL := mce_sg2
else ifeq ($(GRADE),2)
SIGNOFF_CONFIG := signoff/mce_sg2_release_1_3.toml
SIGNOFF_LEVEL := mce_sg2
else ifeq ($(LOW_POWER),1)
SIGNOFF_CONFIG := signoff/mce.toml
SIGNOFF_LEVEL := mce
else
SIGNOFF_CONFIG := signoff/mce_release_1_2.toml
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
	$(SIGNOFF) validate signoff/mce_sg2.limits.toml
	$(SIGNOFF) validate signoff/mce.limits.toml
