# tool commands and their threads

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
OPENROAD := openroad
SIGNOFF := signoff
TCLSH := tclsh

SYNTH_THREADS := 4
PNR_THREADS := 4
SIM_THREADS := 4
EQUIV_THREADS := 4
SIGNOFF_THREADS := 4

# synthesis: design description, output folder, threads
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# equivalence check: rtl and the design description, or netlist and a golden netlist; then the netlist, output folder, threads and hints folder
EQUIV_RUN = $(TCLSH) tools/equiv.tcl

.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV) $(OPENROAD) $(SIGNOFF) $(TCLSH); do \
	  command -v $$tool >/dev/null || { echo "not installed: $$tool"; exit 1; }; \
	done
	@$(SYNTH) --version | head -1
	@$(PNR) -version | head -1
	@$(SIM) --version | head -1
	@$(EQUIV) --version | head -1

# four-state simulation: the caller adds -f LIST
SIM_RUN = $(SIM) sim --threads $(SIM_THREADS)

# equivalence of two versions of one combinational unit: top, golden RTL, candidate RTL, output folder, threads
UNIT_EQUIV_RUN = $(TCLSH) tools/unit_equiv.tcl
