# proofs that draws of the sign-off mutant check change no output of their unit, where that check's own proof on
# the whole design stops before it decides (runs/mutants.rst, section Proof time)
MUTANT_OUT := build/mutants

.PHONY: mutant-proof mutant-proof-cases

# one line of a table: name, top, unit, change and expected exit; the change must edit exactly one line of the unit
# (exit 7 otherwise), and the unit proof's exit must be the one expected
define mutant_table
	@mkdir -p $(MUTANT_OUT)
	@failed=0; \
	while read -r name top unit change expected; do \
	  case "$$name" in ''|\#*) continue ;; esac; \
	  sed -f $$change $$unit > $(MUTANT_OUT)/$$name.sv; \
	  edited=$$(diff $$unit $(MUTANT_OUT)/$$name.sv | grep -c '^>'); \
	  if [ "$$edited" -ne 1 ]; then \
	    echo "$$name: $$change edits $$edited lines of $$unit, not one"; status=7; \
	  else \
	    $(UNIT_EQUIV_RUN) $$top $$unit $(MUTANT_OUT)/$$name.sv $(MUTANT_OUT)/$$name $(EQUIV_THREADS) < /dev/null; status=$$?; \
	  fi; \
	  if [ "$$status" -eq "$$expected" ]; then echo "$$name: exit $$status as expected"; \
	  else echo "$$name: exit $$status, expected $$expected"; failed=$$((failed + 1)); fi; \
	done < $(1); \
	test $$failed -eq 0
endef

mutant-proof:
	$(call mutant_table,tests/mutants/proofs.txt)

mutant-proof-cases:
	$(call mutant_table,tests/mutants/cases.txt)
