LINES_BUILD := build/lines
LINES_PROGRAM := $(LINES_BUILD)/obj/tb_lines
LINES_RTL := rtl/mce_pkg.sv rtl/mce_clock_gate.sv rtl/mce_sram_256x256.sv rtl/mce_line_fifo.sv \
	rtl/mce_line_arbiter.sv rtl/mce_line_window.sv rtl/mce_line_reader.sv rtl/mce_pyr_level.sv \
	rtl/mce_pyramid.sv rtl/mce_recon.sv
LINES_MODELS := tb/models/fakeram7_256x256.sv tb/models/ICGx1_ASAP7_75t_R.sv
LINES_CHECK := python3 tests/unit/lines/check_lines.py $(LINES_PROGRAM)

$(LINES_PROGRAM): $(LINES_RTL) tests/unit/lines/tb_lines.sv
	@mkdir -p $(LINES_BUILD)
	verilator --binary --timing --top-module tb_lines -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-j 3 --build-jobs 3 --Mdir $(LINES_BUILD)/obj -o tb_lines \
		$(LINES_RTL) $(LINES_MODELS) tests/unit/lines/tb_lines.sv > $(LINES_BUILD)/build.log 2>&1 \
		|| { grep -m 20 '%Error' $(LINES_BUILD)/build.log; exit 1; }

# smallest frames, odd tile sizes, a mid width with stalls, and the widest frames back to back
.PHONY: test-lines
test-lines: $(LINES_PROGRAM)
	$(LINES_CHECK) --width 128 --height 64 --frames 2 --work $(LINES_BUILD)/small
	$(LINES_CHECK) --width 160 --height 96 --frames 2 --kind extreme --work $(LINES_BUILD)/odd
	$(LINES_CHECK) --width 544 --height 96 --kind ramp --work $(LINES_BUILD)/mid --plusargs sink=1 gaps=1
	$(LINES_CHECK) --width 1024 --height 64 --frames 2 --work $(LINES_BUILD)/wide --plusargs sink=1 gaps=1 mapstall=1
