# ==============================================================================
# eco.mk
# Patched copy of the sources for the functional ECO
# ==============================================================================

# The patches apply to a copy of rtl/, tb/ and model/ in the build folder, so
# that the sources of release 1.3 stay as they are. The copy is rebuilt when
# the content of a source or a patch changes.
ECO_SRC      := $(BUILD)/eco/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_INPUTS   := $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*.f tb/*.txt tb/*.mk model/*.py)) $(ECO_PATCHES)
ECO_SRC_HASH := $(shell cat $(ECO_INPUTS) | sha256sum | cut -c1-16)

.PHONY: eco-src

eco-src: $(ECO_SRC)/.done-$(ECO_SRC_HASH)

$(ECO_SRC)/.done-$(ECO_SRC_HASH): $(ECO_INPUTS)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  (cd $(ECO_SRC) && git apply -p1 $(CURDIR)/$$patch) || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@
