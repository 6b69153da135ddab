# PATCHED SOURCES
# The frozen sources stay as release 1.1 left them. build/eco1/src holds a copy of rtl, tb, model and tests/cases
# with every eco/*.patch applied in name order, and is rebuilt whole when the content of any of them changes.
ECO1 := build/eco1
ECO1_SOURCE_DIRS := rtl tb model tests/cases
ECO1_PATCHES = $(sort $(wildcard eco/*.patch))
ECO1_SOURCE_FILES = $(shell find $(ECO1_SOURCE_DIRS) -type f ! -path '*/__pycache__/*' ! -name '*.pyc' | LC_ALL=C sort)

.PHONY: eco-sources synth-eco

$(ECO1)/sources.stamp: FORCE
	@$(STAMP) $@ $(ECO1_SOURCE_FILES) $(ECO1_PATCHES)

# The tree is patched beside the old one and swapped in only when every hunk applied, so a reject never leaves a
# half-patched copy for the benches and synthesis to read.
$(ECO1)/sources.txt: $(ECO1)/sources.stamp
	@echo "patched sources in $(ECO1)/src"
	@rm -rf $(ECO1)/src.new
	@mkdir -p $(ECO1)/src.new
	@tar -cf - --exclude=__pycache__ --exclude='*.pyc' $(ECO1_SOURCE_DIRS) | tar -xf - -C $(ECO1)/src.new
	@for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1)/src.new -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- < $$patch \
	    > $(ECO1)/patch.log 2>&1 || { cat $(ECO1)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	  sed "s|^|$$patch: |" $(ECO1)/patch.log; \
	done
	@rm -rf $(ECO1)/src
	@mv $(ECO1)/src.new $(ECO1)/src
	@printf '%s\n' $(ECO1_PATCHES) | xargs -r sha256sum > $@

eco-sources: $(ECO1)/sources.txt

# SYNTHESIS OF THE PATCHED TOP
# Made as the release 1.1 top is, with the partition as a black box. Sign-off proves the ECO's layout against it.
ECO1_FILES ?= $(call design_files,dbc_top_eco1)

$(eval $(call synth_rule,$(ECO1),$(ECO1_FILES),dbc_top,,dbc_part))

$(ECO1)/synth.stamp: $(ECO1)/sources.txt

synth-eco: $(ECO1)/synth.v
