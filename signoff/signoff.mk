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

# release 1.2's layout S8, whose outline, pins and pin order the frozen tables keep and whose chains the scan hold cases
# read; it is the clamp flag's metal-only change on release 1.1's layout, and this checkout's RTL, with the stream ports
# gated in reset, no longer builds release 1.1, so it is built in a work tree at the last commit that builds it
RELEASE_1_2_COMMIT := e29bd67
RELEASE_1_2_TREE := build/reference/tree
RELEASE_1_2_LAYOUT := $(RELEASE_1_2_TREE)/build/eco/clamp
.PHONY: release-1-2-reference
release-1-2-reference: $(RELEASE_1_2_LAYOUT)/final.def

$(RELEASE_1_2_LAYOUT)/final.def:
	test -d $(RELEASE_1_2_TREE) || git worktree add --detach $(RELEASE_1_2_TREE) $(RELEASE_1_2_COMMIT)
	test "$$(git -C $(RELEASE_1_2_TREE) rev-parse --short=7 HEAD)" = $(RELEASE_1_2_COMMIT)
	cd $(RELEASE_1_2_TREE) && env -u MCE_PERIOD_PS $(MAKE) --no-print-directory GRADE=1 LOW_POWER=0 eco-clamp
	sha256sum $@ | grep -q '^3f10782f' || { echo "$@ is not layout S8's final DEF"; exit 1; }
