SPARES_DEF ?= $(FLOW_OUT)/final.def
SPARES_CHAINS ?= $(FLOW_OUT)/chains.txt
SPARES_USED_DEF ?= $(RELEASE_1_2_LAYOUT)/final.def
SPARES_USED_CHAINS ?= $(RELEASE_1_2_LAYOUT)/chains.txt
SPARES_CASES_OUT = $(CHECK_CASES_OUT)/spares
SPARES_CHECK = $(OPENROAD) -no_init -exit scripts/check_spares.tcl

.PHONY: spare-list check-spares check-spares-cases

# the list takes the layout as it stands, with no prerequisites, so that it never starts the flow
spare-list:
	mkdir -p $(VIEWS_OUT)
	SPARES_DEF=$(SPARES_DEF) SPARES_LIST=$(VIEWS_OUT)/spare_list.txt $(OPENROAD) -no_init -exit scripts/spare_list.tcl

check-spares:
	SPARES_DEF=$(SPARES_DEF) SPARES_CHAINS=$(SPARES_CHAINS) $(SPARES_CHECK)

# a damaged copy must fail the check (exit 1) on the line named, and a missing layout must stop it (exit 2)
# the cases take the layout's own chain list, or the one named third
spares_case = SPARES_DEF=$(SPARES_CASES_OUT)/$(1).def SPARES_CHAINS=$(or $(3),$(SPARES_CHAINS)) $(SPARES_CHECK) > $(SPARES_CASES_OUT)/$(1).log; \
  status=$$?; grep -v '^\[INFO' $(SPARES_CASES_OUT)/$(1).log; test $$status -eq 1 && grep -q '^FAIL  $(2)' $(SPARES_CASES_OUT)/$(1).log

check-spares-cases:
	mkdir -p $(SPARES_CASES_OUT)
	awk -f tests/cases/spares_output_loaded.awk $(SPARES_DEF) > $(SPARES_CASES_OUT)/output_loaded.def
	! cmp -s $(SPARES_DEF) $(SPARES_CASES_OUT)/output_loaded.def
	$(call spares_case,output_loaded,outputs:)
	sed -f tests/cases/spares_input_floating.sed $(SPARES_DEF) > $(SPARES_CASES_OUT)/input_floating.def
	! cmp -s $(SPARES_DEF) $(SPARES_CASES_OUT)/input_floating.def
	$(call spares_case,input_floating,inputs:)
	awk -f tests/cases/spares_deleted.awk $(SPARES_DEF) > $(SPARES_CASES_OUT)/deleted.def
	! cmp -s $(SPARES_DEF) $(SPARES_CASES_OUT)/deleted.def
	$(call spares_case,deleted,kinds:)
	awk -f tests/cases/spares_chain_si.awk $(SPARES_CHAINS) $(SPARES_DEF) > $(SPARES_CASES_OUT)/chain_si.def
	grep -qF "QN ) ( spare_c00_sdfh_0 SI )" $(SPARES_CASES_OUT)/chain_si.def
	$(call spares_case,chain_si,chains:)
	sed -f tests/cases/spares_slvt.sed $(SPARES_DEF) > $(SPARES_CASES_OUT)/slvt.def
	! cmp -s $(SPARES_DEF) $(SPARES_CASES_OUT)/slvt.def
	$(call spares_case,slvt,vt:)
	SPARES_DEF=$(SPARES_DEF) SPARES_BROKEN=$(SPARES_CASES_OUT)/channel.def $(OPENROAD) -no_init -exit tests/cases/spares_channel.tcl
	$(call spares_case,channel,channels:)
	awk -f tests/cases/spares_used_input_tied.awk $(SPARES_USED_DEF) > $(SPARES_CASES_OUT)/used_input_tied.def
	grep -qF "( spare_c16_tielo_0 L ) ( spare_c16_nand2_0 A )" $(SPARES_CASES_OUT)/used_input_tied.def
	$(call spares_case,used_input_tied,in use:,$(SPARES_USED_CHAINS))
	SPARES_DEF=$(SPARES_CASES_OUT)/no_such_layout.def SPARES_CHAINS=$(SPARES_CHAINS) $(SPARES_CHECK); test $$? -eq 2
