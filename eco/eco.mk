# ECO 1 on the release 1.1 layout, included by the Makefile. The frozen design's RTL, bench and scripts stay as they
# are. Make applies the patches in eco/ to a copy, synthesizes it with the frozen script and settings, and runs the
# ECO stage on the database that the frozen flow rebuilds.
ECO_DESIGN = homer_ame_eco1
ECO_RESULTS = build/$(ECO_DESIGN)
ECO_SOURCE = $(ECO_RESULTS)/src
ECO_PATCHES = $(wildcard eco/*.patch)
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

# Release 1.1's routed DEF, as sign-off r5 signed it off
ECO_START ?= $(RESULTS)/final.def
ECO_START_SHA256 = 1018a1ed70670bef1b455c3b141506ad6191d54f594b6481867c9e7b89d5a636

.PHONY: eco-source eco-start eco-synth eco eco-gds eco-signoff

# Patched copy of the RTL, bench and model. Files are replaced only where their content changes.
eco-source:
	rm -rf $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new $(ECO_SOURCE)
	cp -r rtl tb model $(ECO_SOURCE).new/
	for patch in $(ECO_PATCHES); do \
	    patch --quiet --batch --forward --no-backup-if-mismatch -p1 -d $(ECO_SOURCE).new < $$patch \
	        || { echo "eco-source: $$patch does not apply"; exit 1; }; \
	done
	rsync -rc --delete $(ECO_SOURCE).new/ $(ECO_SOURCE)/
	rm -rf $(ECO_SOURCE).new

# The start database must be the one that release 1.1 signed off
eco-start: $(ECO_START)
	@sum=$$(sha256sum $(ECO_START) | cut -d' ' -f1); \
	    if [ "$$sum" != "$(ECO_START_SHA256)" ]; then \
	        echo "FAIL eco start: $(ECO_START) has SHA-256 $$sum, release 1.1's routed DEF has $(ECO_START_SHA256)"; \
	        exit 1; \
	    fi; \
	    echo "PASS eco start: $(ECO_START) is release 1.1's routed DEF"

eco-synth: eco-source
	$(MAKE) RESULTS=$(ECO_RESULTS) RTL_FILES='$(ECO_RTL_FILES)' synth
