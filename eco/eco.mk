# ==============================================================================
# eco.mk
# Patched copy of the sources for the functional ECO
# ==============================================================================

# The patches apply to a copy of rtl/, tb/ and model/ in the build folder, so
# that the sources of release 1.3 stay as they are. The copy is rebuilt when
# the content of a source or a patch changes. Inside a work tree, git apply
# takes a patch's paths from the tree's top and skips those outside the
# current folder without an error, so the search for a repository stops above
# the copy, and every file that a patch names must differ from its source.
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
	  (cd $(ECO_SRC) && GIT_CEILING_DIRECTORIES=$(abspath $(ECO_SRC)/..) git apply -p1 $(CURDIR)/$$patch) \
	    || { echo "$$patch does not apply"; exit 1; }; \
	  for file in $$(sed -n 's|^+++ b/||p' $$patch); do \
	    ! cmp -s $$file $(ECO_SRC)/$$file || { echo "$$patch left $$file unchanged in the copy"; exit 1; }; \
	  done; \
	done
	touch $@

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

# ------------------------------------------------------------------------------
# Frozen table of the ECO configuration
# ------------------------------------------------------------------------------

# Written from the cell comparison of the last ECO stage, and committed
.PHONY: frozen-except
frozen-except:
	$(PYTHON) scripts/frozen_except.py $(FECO_REPORTS)/cells_start.txt $(FECO_REPORTS)/cells_final.txt \
	  > signoff/xbar_core_eco_frozen.toml.new
	mv signoff/xbar_core_eco_frozen.toml.new signoff/xbar_core_eco_frozen.toml
