LINES_BUILD := build/lines
LINES_PROGRAM := $(LINES_BUILD)/obj/tb_lines
LINES_RTL := rtl/mce_pkg.sv rtl/mce_clock_gate.sv rtl/mce_sram_256x256.sv rtl/mce_line_fifo.sv \
	rtl/mce_line_arbiter.sv rtl/mce_line_window.sv rtl/mce_line_reader.sv rtl/mce_pyr_level.sv \
	rtl/mce_pyramid.sv rtl/mce_recon.sv
LINES_MODELS := tb/models/fakeram7_256x256.sv tb/models/ICGx1_ASAP7_75t_R.sv

$(LINES_PROGRAM): $(LINES_RTL) tests/unit/lines/tb_lines.sv
	@mkdir -p $(LINES_BUILD)
	verilator --binary --timing --top-module tb_lines -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-j 3 --build-jobs 3 --Mdir $(LINES_BUILD)/obj -o tb_lines \
		$(LINES_RTL) $(LINES_MODELS) tests/unit/lines/tb_lines.sv > $(LINES_BUILD)/build.log 2>&1 \
		|| { grep -m 20 '%Error' $(LINES_BUILD)/build.log; exit 1; }

.PHONY: test-lines
test-lines: $(LINES_PROGRAM)
	python3 tests/unit/lines/check_lines.py $(LINES_PROGRAM) --width 128 --height 64 --work $(LINES_BUILD)/small
	python3 tests/unit/lines/check_lines.py $(LINES_PROGRAM) --width 160 --height 96 --kind extreme --work $(LINES_BUILD)/odd
	python3 tests/unit/lines/check_lines.py $(LINES_PROGRAM) --width 1024 --height 64 --work $(LINES_BUILD)/wide --plusargs sink=1 gaps=1 mapstall=1
