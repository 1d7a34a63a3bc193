# HAND-OFF VIEWS
# Written from the final routed database, the eco variant, into build/handoff. HANDOFF_RESULTS may name
# another routed results folder.
HANDOFF = build/handoff
HANDOFF_RESULTS ?= $(ECO_RESULTS)
HANDOFF_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
HANDOFF_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
HANDOFF_SLOW_LIBS = $(HANDOFF_CELLS)_slow_1p08V_125C.lib $(HANDOFF_SRAM)_slow_1p08V_125C.lib
HANDOFF_FAST_LIBS = $(HANDOFF_CELLS)_fast_1p32V_m40C.lib $(HANDOFF_SRAM)_fast_1p32V_m55C.lib
HANDOFF_SESSION = HANDOFF_DB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_RESULTS)/6_final.spef \
	HANDOFF_DIR=$(HANDOFF) HANDOFF_SLOW_LIBS="$(HANDOFF_SLOW_LIBS)" HANDOFF_FAST_LIBS="$(HANDOFF_FAST_LIBS)" \
	openroad -no_init -no_splash -threads 4 -exit
HANDOFF_LOG = $(HANDOFF)/logs

# The model is timed in a top of its own, which needs no technology, so plain sta serves
HANDOFF_STA = HANDOFF_DIR=$(HANDOFF) sta -no_init -no_splash -threads 4 -exit

# A session's log is shown only when it fails
define handoff_run
	$(1) > $(HANDOFF_LOG)/$(2).log 2>&1 || { tail -20 $(HANDOFF_LOG)/$(2).log; exit 1; }
endef

.PHONY: handoff handoff-views handoff-models handoff-model-check

handoff: flow-eco
	$(MAKE) --no-print-directory handoff-views

handoff-views:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_LOG)
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/aer_top.gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF)/aer_top.v
	cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF)/aer_top.spef
	$(call handoff_run,$(HANDOFF_SESSION) scripts/handoff/write_views.tcl,views)
	$(PYTHON) scripts/handoff/check_lef.py $(HANDOFF)/aer_top.lef $(HANDOFF)/aer_top.pins
	$(call handoff_run,HANDOFF_MODE=func $(HANDOFF_SESSION) scripts/handoff/write_sdc.tcl,sdc_func)
	$(call handoff_run,HANDOFF_MODE=shift $(HANDOFF_SESSION) scripts/handoff/write_sdc.tcl,sdc_shift)
	$(PYTHON) scripts/handoff/write_setup.py $(HANDOFF)/aer_top_setup.tcl
	$(MAKE) --no-print-directory handoff-models handoff-model-check

# Each corner in a session of its own, so that the fast model does not take the slow clock-to-output.
# write_timing_model leaves the derates out, so each model then takes the block's graded timing, outputs
# at two loads, with the late clock-to-output in one file and the early one in another.
handoff-models:
	$(call handoff_run,HANDOFF_CORNER=slow HANDOFF_GRADE=slow_1p08V_125C HANDOFF_LIBS="$(HANDOFF_SLOW_LIBS)" \
		$(HANDOFF_SESSION) scripts/handoff/write_model.tcl,model_slow)
	$(call handoff_run,HANDOFF_CORNER=slow HANDOFF_GRADE=slow_1p08V_125C HANDOFF_LIBS="$(HANDOFF_SLOW_LIBS)" \
		HANDOFF_LOAD=0.100 $(HANDOFF_SESSION) scripts/handoff/graded_load.tcl,graded_slow_far)
	$(call handoff_run,HANDOFF_CORNER=fast HANDOFF_GRADE=fast_1p32V_m40C HANDOFF_LIBS="$(HANDOFF_FAST_LIBS)" \
		$(HANDOFF_SESSION) scripts/handoff/write_model.tcl,model_fast)
	$(call handoff_run,HANDOFF_CORNER=fast HANDOFF_GRADE=fast_1p32V_m40C HANDOFF_LIBS="$(HANDOFF_FAST_LIBS)" \
		HANDOFF_LOAD=0.100 $(HANDOFF_SESSION) scripts/handoff/graded_load.tcl,graded_fast_far)
	for corner in slow fast; do \
		$(PYTHON) scripts/handoff/grade_model.py $$corner $(HANDOFF_LOG)/aer_top_$$corner.nominal.lib \
			$(HANDOFF_LOG)/graded_$$corner.tsv $(HANDOFF_LOG)/graded_$${corner}_far.tsv \
			$(HANDOFF)/aer_top_$$corner.lib $(HANDOFF)/aer_top_$${corner}_early.lib || exit 1; \
	done

# The model's arcs against the routed block's own timing, for a few ports of each interface
handoff-model-check:
	$(call handoff_run,HANDOFF_CORNER=slow HANDOFF_GRADE=slow_1p08V_125C HANDOFF_LIBS="$(HANDOFF_SLOW_LIBS)" \
		$(HANDOFF_SESSION) scripts/handoff/block_arcs.tcl,block_arcs_slow)
	$(call handoff_run,HANDOFF_CORNER=fast HANDOFF_GRADE=fast_1p32V_m40C HANDOFF_LIBS="$(HANDOFF_FAST_LIBS)" \
		$(HANDOFF_SESSION) scripts/handoff/block_arcs.tcl,block_arcs_fast)
	$(call handoff_run,HANDOFF_CORNER=slow $(HANDOFF_STA) scripts/handoff/model_arcs.tcl,model_arcs_slow)
	$(call handoff_run,HANDOFF_CORNER=fast $(HANDOFF_STA) scripts/handoff/model_arcs.tcl,model_arcs_fast)
	status=0; \
	for corner in slow fast; do \
		$(PYTHON) scripts/handoff/compare_arcs.py $$corner $(HANDOFF_LOG)/block_arcs_$$corner.tsv \
			$(HANDOFF_LOG)/model_arcs_$$corner.tsv || status=1; \
	done > $(HANDOFF)/model_check.txt; \
	cat $(HANDOFF)/model_check.txt; \
	exit $$status
