# ==============================================================================
# eco.mk
# Patched copy of the sources for the functional ECO
# ==============================================================================

# The patches apply to a copy of rtl/, tb/ and model/ in the build folder, so
# that the sources of release 1.3 stay as they are. The copy is rebuilt when
# the content of a source or a patch changes. Inside a work tree, git apply
# takes a patch's paths from the tree's top and skips those outside the
# current folder without an error, so the search for a repository stops above
# the copy, and every file that a patch names must differ from the file it
# patched.
ECO_SOURCES  := $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*.f tb/*.txt tb/*.mk model/*.py))

# Copy of the sources with patches applied in order: folder, patches
define eco_copy
$(1)/.done-$(shell cat $(ECO_SOURCES) $(2) | sha256sum | cut -c1-16): $(ECO_SOURCES) $(2)
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb model $(1)/
	for patch in $(2); do \
	  cp -r $(1) $(1).before; \
	  (cd $(1) && GIT_CEILING_DIRECTORIES=$(abspath $(1)/..) git apply -p1 $(CURDIR)/$$$$patch) \
	    || { echo "$$$$patch does not apply"; rm -rf $(1).before; exit 1; }; \
	  for file in $$$$(sed -n 's|^+++ b/||p' $$$$patch); do \
	    ! cmp -s $(1).before/$$$$file $(1)/$$$$file || { echo "$$$$patch left $$$$file unchanged in the copy"; rm -rf $(1).before; exit 1; }; \
	  done; \
	  rm -rf $(1).before; \
	done
	touch $$@
endef

# Release 1.4: the token ECO on release 1.3
ECO_SRC      := $(BUILD)/eco/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_SRC_HASH := $(shell cat $(ECO_SOURCES) $(ECO_PATCHES) | sha256sum | cut -c1-16)

# Release 1.5: the error port ECO on release 1.4
ECO15_SRC      := $(BUILD)/eco15/src
ECO15_PATCHES  := $(ECO_PATCHES) $(sort $(wildcard eco/r15/*.patch))
ECO15_SRC_HASH := $(shell cat $(ECO_SOURCES) $(ECO15_PATCHES) | sha256sum | cut -c1-16)

.PHONY: eco-src eco15-src

eco-src: $(ECO_SRC)/.done-$(ECO_SRC_HASH)
eco15-src: $(ECO15_SRC)/.done-$(ECO15_SRC_HASH)

$(eval $(call eco_copy,$(ECO_SRC),$(ECO_PATCHES)))
$(eval $(call eco_copy,$(ECO15_SRC),$(ECO15_PATCHES)))

# ------------------------------------------------------------------------------
# Bench runs on the patched copy
# ------------------------------------------------------------------------------

ECO_DESIGN      := designs/xbar_core_eco.json
ECO_CORE_FILES   = $(call design_list,xbar_core_eco,files)
ECO_BENCH_FILES  = $(call design_list,xbar_core_eco,bench-files)
ECO_SIM_DIR     := $(BUILD)/eco/sim
ECO_TOKEN_RUNS  ?= $(TOKEN_RUNS) +test=token_bound
ECO_TOKEN_FILES  = $(addprefix $(ECO_SRC)/,$(TOKEN_FILES))

.PHONY: sim-eco sim-eco-verilator sim-eco-simulator sim-eco-token

sim-eco: sim-eco-verilator sim-eco-simulator sim-eco-token

sim-eco-verilator: eco-src
	@mkdir -p $(ECO_SIM_DIR)/verilator
	$(VERILATOR_BENCH) --top-module $(BENCH_TOP) -Mdir $(ECO_SIM_DIR)/verilator/obj -o bench \
	    $(KIT_MODEL_ARGS) $(ECO_CORE_FILES) $(ECO_BENCH_FILES) > $(ECO_SIM_DIR)/verilator/build.log 2>&1 \
	    || { tail -30 $(ECO_SIM_DIR)/verilator/build.log; exit 1; }
	$(PYTHON) scripts/design_files.py $(ECO_DESIGN) plusargs \
	    | scripts/bench_runs.sh $(ECO_SIM_DIR)/verilator +period_ns=$(BENCH_PERIOD) -- $(ECO_SIM_DIR)/verilator/obj/bench

sim-eco-simulator: eco-src
	@mkdir -p $(ECO_SIM_DIR)/simulator
	$(PYTHON) scripts/design_files.py $(ECO_DESIGN) plusargs \
	    | scripts/bench_runs.sh $(ECO_SIM_DIR)/simulator +period_ns=$(BENCH_PERIOD) -- \
	        $(SIM_RUN) --top $(BENCH_TOP) $(ECO_CORE_FILES) $(ECO_BENCH_FILES)

sim-eco-token: eco-src
	@mkdir -p $(ECO_SIM_DIR)/token
	$(VERILATOR_BENCH) --top-module $(TOKEN_TOP) -Mdir $(ECO_SIM_DIR)/token/obj -o bench \
	    $(KIT_MODEL_ARGS) $(ECO_TOKEN_FILES) > $(ECO_SIM_DIR)/token/build.log 2>&1 \
	    || { tail -30 $(ECO_SIM_DIR)/token/build.log; exit 1; }
	printf '%s\n' $(ECO_TOKEN_RUNS) | scripts/bench_runs.sh $(ECO_SIM_DIR)/token/verilator -- $(ECO_SIM_DIR)/token/obj/bench
	printf '%s\n' $(ECO_TOKEN_RUNS) | scripts/bench_runs.sh $(ECO_SIM_DIR)/token/simulator -- \
	    $(SIM_RUN) --top $(TOKEN_TOP) $(ECO_TOKEN_FILES)

# Release 1.5's bench runs on its own copy
ECO15_DESIGN      := designs/xbar_core_eco15.json
ECO15_CORE_FILES   = $(call design_list,xbar_core_eco15,files)
ECO15_BENCH_FILES  = $(call design_list,xbar_core_eco15,bench-files)
ECO15_SIM_DIR     := $(BUILD)/eco15/sim

.PHONY: sim-eco15 sim-eco15-verilator sim-eco15-simulator

sim-eco15: sim-eco15-verilator sim-eco15-simulator

sim-eco15-verilator: eco15-src
	@mkdir -p $(ECO15_SIM_DIR)/verilator
	$(VERILATOR_BENCH) --top-module $(BENCH_TOP) -Mdir $(ECO15_SIM_DIR)/verilator/obj -o bench \
	    $(KIT_MODEL_ARGS) $(ECO15_CORE_FILES) $(ECO15_BENCH_FILES) > $(ECO15_SIM_DIR)/verilator/build.log 2>&1 \
	    || { tail -30 $(ECO15_SIM_DIR)/verilator/build.log; exit 1; }
	$(PYTHON) scripts/design_files.py $(ECO15_DESIGN) plusargs \
	    | scripts/bench_runs.sh $(ECO15_SIM_DIR)/verilator +period_ns=$(BENCH_PERIOD) -- $(ECO15_SIM_DIR)/verilator/obj/bench

sim-eco15-simulator: eco15-src
	@mkdir -p $(ECO15_SIM_DIR)/simulator
	$(PYTHON) scripts/design_files.py $(ECO15_DESIGN) plusargs \
	    | scripts/bench_runs.sh $(ECO15_SIM_DIR)/simulator +period_ns=$(BENCH_PERIOD) -- \
	        $(SIM_RUN) --top $(BENCH_TOP) $(ECO15_CORE_FILES) $(ECO15_BENCH_FILES)

# ------------------------------------------------------------------------------
# Frozen table of the ECO configuration
# ------------------------------------------------------------------------------

# Written from the cell comparison of the last ECO stage, and committed
.PHONY: frozen-except
frozen-except:
	$(PYTHON) scripts/frozen_except.py $(FECO_REPORTS)/cells_start.txt $(FECO_REPORTS)/cells_final.txt \
	  > signoff/xbar_core_eco_frozen.toml.new
	mv signoff/xbar_core_eco_frozen.toml.new signoff/xbar_core_eco_frozen.toml
