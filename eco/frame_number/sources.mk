# FRAME NUMBER SOURCES
# The frozen rtl/, tb/ and model/ are copied into build/frame_number/src and patched there, and the design
# description of the copy is written beside it. The copy is redone when the patches, the frozen sources or
# these files change in content.
FRAME_NUMBER = build/frame_number
FRAME_NUMBER_SRC = $(FRAME_NUMBER)/src
FRAME_NUMBER_DESIGN = $(FRAME_NUMBER)/design.json
FRAME_NUMBER_PATCHES = eco/frame_number/rtl.patch eco/frame_number/tb.patch eco/frame_number/model.patch

.PHONY: frame-number-sources

# A patch is applied without fuzz, so that a hunk written against other sources fails instead of landing
# a few lines away
frame-number-sources:
	@for patch in $(FRAME_NUMBER_PATCHES); do \
		test -f $$patch || { echo "frame-number: $$patch is missing"; exit 1; }; \
	done
	@stamp=$$( { find rtl tb model -type f ! -path '*/__pycache__/*' ! -path '*/obj_dir/*'; \
		echo design.json eco/frame_number/sources.mk eco/frame_number/write_design.py $(FRAME_NUMBER_PATCHES); } \
		| tr ' ' '\n' | sort | xargs sha1sum | sha1sum | cut -d' ' -f1); \
	if [ -f $(FRAME_NUMBER_DESIGN) ] && [ "$$(cat $(FRAME_NUMBER)/sources.sha1 2>/dev/null)" = "$$stamp" ]; then \
		echo "frame-number: sources unchanged"; \
	else \
		rm -rf $(FRAME_NUMBER_SRC) $(FRAME_NUMBER_DESIGN) $(FRAME_NUMBER)/sources.sha1 && \
		mkdir -p $(FRAME_NUMBER_SRC) && \
		cp -R rtl tb model $(FRAME_NUMBER_SRC)/ && \
		for patch in $(FRAME_NUMBER_PATCHES); do \
			echo "frame-number: applying $$patch"; \
			patch -d $(FRAME_NUMBER_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch -r - -i $(CURDIR)/$$patch || exit 1; \
		done && \
		$(PYTHON) eco/frame_number/write_design.py design.json $(FRAME_NUMBER_SRC) $(FRAME_NUMBER_DESIGN) && \
		echo $$stamp > $(FRAME_NUMBER)/sources.sha1; \
	fi
