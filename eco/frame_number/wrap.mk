# FRAME NUMBER WRAP
# The formatter alone takes 65,537 frame ends in each mode, which the top bench cannot reach. A folder
# named on the command line is simulated as it is, without making the patched copy again, so that a
# damaged copy stays damaged.
FRAME_NUMBER_WRAP_RTL ?= build/frame_number/src/rtl
FRAME_NUMBER_WRAP = build/frame_number/wrap
FRAME_NUMBER_WRAP_SOURCES = $(FRAME_NUMBER_WRAP_RTL)/aer_pkg.sv $(FRAME_NUMBER_WRAP_RTL)/aer_formatter.sv \
	eco/frame_number/wrap/aer_formatter_wrap_tb.sv

.PHONY: frame-number-wrap

frame-number-wrap: $(if $(filter command line,$(origin FRAME_NUMBER_WRAP_RTL)),,frame-number-sources)
	rm -rf $(FRAME_NUMBER_WRAP)
	mkdir -p $(FRAME_NUMBER_WRAP)
	verilator --binary --timing -j 4 -Wno-fatal --top-module aer_formatter_wrap_tb -Mdir $(FRAME_NUMBER_WRAP)/obj \
		-o wrap $(FRAME_NUMBER_WRAP_SOURCES) > $(FRAME_NUMBER_WRAP)/build.log 2>&1 \
		|| { tail -20 $(FRAME_NUMBER_WRAP)/build.log; exit 1; }
	status=0; timeout 300 $(FRAME_NUMBER_WRAP)/obj/wrap > $(FRAME_NUMBER_WRAP)/wrap.log 2>&1 || status=$$?; \
	grep -v '^- ' $(FRAME_NUMBER_WRAP)/wrap.log; \
	test $$status -eq 0 && grep -q '^WRAP PASS' $(FRAME_NUMBER_WRAP)/wrap.log
