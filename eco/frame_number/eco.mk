# FRAME NUMBER ECO
# The patched copy of the RTL is synthesized with 1.0's settings, and its changed registers are copied into
# 1.0's final routed database, which then takes the two repair passes of 1.0's ECO. Each step is redone
# when its input digest changes, and every later step with it.
FN_WORK = build/frame_number
FN_DESIGN = $(FN_WORK)/design.json
FN_SYNTH_WORK = $(FN_WORK)/flow
FN_SYNTH_RESULTS = $(FN_SYNTH_WORK)/results/ihp-sg13g2/aer_top/base
FN_NETLIST = $(FN_SYNTH_RESULTS)/1_2_yosys.v
FN_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/aer_top/frame_number
FN_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/aer_top/frame_number
FN_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/aer_top/frame_number
ORFS_FN_SYNTH = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FN_SYNTH_WORK) NUM_CORES=4
ORFS_FN = $(ORFS_ROUTE) FLOW_VARIANT=frame_number

FN_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
FN_EDIT_INPUTS = eco/frame_number/eco.mk eco/frame_number/netlist_diff.py eco/frame_number/eco_edit.tcl \
	flow/trunk_spacing.py flow/fastroute.tcl flow/global_route.tcl
FN_PASS_INPUTS = $(ECO_INPUTS)

.PHONY: frame-number-synth flow-frame-number frame-number-edit frame-number-pass frame-number-final

# SYNTHESIS
frame-number-synth: frame-number-sources
	@files=$$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(FN_DESIGN)) && \
	test -n "$$files" && \
	stamp=$$(cat $(FN_DESIGN) $$files flow/config.mk constraints/aer_top_func.sdc | sha1sum | cut -d' ' -f1); \
	if [ -f $(FN_NETLIST) ] && [ "$$(cat $(FN_SYNTH_RESULTS)/synth.inputs.sha1 2>/dev/null)" = "$$stamp" ]; then \
		echo "frame number: synthesis inputs unchanged"; \
	else \
		rm -rf $(FN_SYNTH_WORK) && \
		$(ORFS_FN_SYNTH) RTL_FILES="$$(printf "$(CURDIR)/%s " $$files)" synth && \
		echo $$stamp > $(FN_SYNTH_RESULTS)/synth.inputs.sha1; \
	fi

# ROUTED ECO
# Step NAME of the chain, after step PREVIOUS, with its own input files, redone by make target TARGET
define fn_step
	@stamp=$$( { cat $(FN_RESULTS)/$(2).inputs.sha1 /dev/null $(3); } | sha1sum | cut -d' ' -f1) && \
	if [ -f $(FN_RESULTS)/$(4) ] && [ "$$(cat $(FN_RESULTS)/$(1).inputs.sha1 2>/dev/null)" = "$$stamp" ]; then \
		echo "frame number: $(1) inputs unchanged"; \
	else \
		rm -f $(foreach later,$(5),$(FN_RESULTS)/$(later).inputs.sha1) && \
		start=$$(date +%s) && $(MAKE) --no-print-directory $(6) && \
		echo "frame number: $(1) took $$(( ($$(date +%s) - start) / 60 )) min" && \
		echo $$stamp > $(FN_RESULTS)/$(1).inputs.sha1; \
	fi
endef

flow-frame-number: flow-eco frame-number-synth
	@mkdir -p $(FN_RESULTS)
	@cat $(ECO_RESULTS)/eco.inputs.sha1 $(FN_NETLIST) | sha1sum | cut -d' ' -f1 > $(FN_RESULTS)/start.inputs.sha1
	$(call fn_step,edit,start,$(FN_EDIT_INPUTS),6_0_edit.odb,edit pass1 pass2 final,frame-number-edit)
	$(call fn_step,pass1,edit,$(FN_PASS_INPUTS),eco_pass1.odb,pass1 pass2 final,frame-number-pass ECO_PASS=1 \
		ECO_SOURCE=$(CURDIR)/$(FN_RESULTS)/6_0_edit)
	$(call fn_step,pass2,pass1,$(FN_PASS_INPUTS),6_1_fill.odb,pass2 final,frame-number-pass ECO_PASS=2 \
		ECO_SOURCE=$(CURDIR)/$(FN_RESULTS)/eco_pass1)
	$(call fn_step,final,pass2,,6_final.gds,final,frame-number-final)

# Functional edit from 1.0's final database to 6_0_edit.odb
frame-number-edit:
	mkdir -p $(FN_RESULTS) $(FN_REPORTS)
	python3 eco/frame_number/netlist_diff.py $(FLOW_RESULTS)/1_2_yosys.v $(FN_NETLIST) \
		$(FN_RESULTS)/edit_list.txt $(FN_REPORTS)/netlist_diff.txt $(FN_LIBERTY)
	$(ORFS_FN) run RUN_SCRIPT=$(CURDIR)/eco/frame_number/eco_edit.tcl RUN_LOG_NAME_STEM=6_0_edit \
		ECO_SOURCE_DB=$(CURDIR)/$(ECO_RESULTS)/6_final.odb ECO_SOURCE_SDC=$(CURDIR)/$(ECO_RESULTS)/6_final.sdc \
		ECO_EDIT_LIST=$(CURDIR)/$(FN_RESULTS)/edit_list.txt
	python3 eco/frame_number/netlist_diff.py --check $(FN_RESULTS)/6_0_edit.v $(FN_NETLIST) \
		$(FN_REPORTS)/edit_check.txt $(FN_LIBERTY)

# One repair pass of 1.0's ECO from ECO_SOURCE. Broken wires are restored from 1.0's final DEF, so only
# nets whose cells are 1.0's can take them.
frame-number-pass:
	rm -f $(FN_RESULTS)/6_1_fill.odb
	$(ORFS_FN) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_$(ECO_PASS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		ECO_ROUTE=$(ECO_ROUTE) ECO_SOURCE_DB=$(ECO_SOURCE).odb ECO_SOURCE_SDC=$(ECO_SOURCE).sdc
	test -f $(FN_RESULTS)/6_1_fill.odb
	$(ORFS_FN) run RUN_SCRIPT=$(CURDIR)/flow/eco_finish.tcl RUN_LOG_NAME_STEM=6_0_eco_finish_$(ECO_PASS) \
		ECO_SOURCE_DEF=$(CURDIR)/$(ECO_RESULTS)/6_final.def
	mkdir -p $(FN_REPORTS)/pass$(ECO_PASS)
	cp $(FN_REPORTS)/eco_* $(FN_LOGS)/6_0_eco_extract.log $(FN_REPORTS)/pass$(ECO_PASS)/
	if [ $(ECO_PASS) -lt $(ECO_PASSES) ]; then \
		mv $(FN_RESULTS)/6_1_fill.odb $(FN_RESULTS)/eco_pass$(ECO_PASS).odb && \
		mv $(FN_RESULTS)/6_1_fill.sdc $(FN_RESULTS)/eco_pass$(ECO_PASS).sdc; \
	fi

# Final report and GDS of the last pass's database, whose netlist must still match the new synthesis
frame-number-final:
	cp $(FN_RESULTS)/6_1_fill.sdc $(FN_RESULTS)/6_final.sdc
	$(ORFS_FN) do-6_report do-gds
	python3 eco/frame_number/netlist_diff.py --check $(FN_RESULTS)/6_final.v $(FN_NETLIST) \
		$(FN_REPORTS)/final_check.txt $(FN_LIBERTY)
