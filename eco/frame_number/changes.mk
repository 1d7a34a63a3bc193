# CHANGE LIST
# The 1.0 cells that the ECO removed, resized or moved, for the run record, and the sign-off's [frozen]
# except list written from them into signoff/, where it is committed
FN_RUN ?= the last run

.PHONY: frame-number-except

frame-number-except:
	openroad -python -no_splash -exit eco/frame_number/eco_changes.py $(ECO_RESULTS)/6_final.odb \
		$(FN_RESULTS)/6_final.odb $(FN_REPORTS)/changes.txt \
		--toml signoff/aer_top_frame_number_except.toml --run "$(FN_RUN)"
