# ==============================================================================
# gate_sims.mk
# Gate-level checks on the netlists of both levels
# ==============================================================================

GATE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(GATE_ROOT)/tools/gate_sims.mk

GATE_DIR    ?= $(or $(BUILD),build)/gatesim
GATE_SCRIPTS = $(GATE_ROOT)/scripts/gate_sims
GATE_MODELS  = $(GATE_DIR)/models/models.txt

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# The top's flow variant whose final netlist is checked
GATE_CORE_VARIANT ?= eco

GATE_FLOW_TILE    = $(or $(BUILD),build)/flow/xbar_tile/results/asap7/xbar_tile/base
GATE_FLOW_CORE   ?= $(or $(BUILD),build)/flow_core/results/asap7/xbar_core/$(GATE_CORE_VARIANT)
GATE_TILE_SYNTH  ?= $(or $(BUILD),build)/synth/xbar_tile/synth.v
GATE_TILE_FINAL  ?= $(GATE_FLOW_TILE)/6_final.v
GATE_CORE_SYNTH  ?= $(or $(BUILD),build)/synth/xbar_core/synth.v

# The top's layout netlist is its final one. Until the top is routed, give
# GATE_CORE_STAGE=place to take the stitched netlist of its placed database.
GATE_CORE_STAGE  ?= final
GATE_CORE_LAYOUT  = $(GATE_CORE_LAYOUT_$(GATE_CORE_STAGE))
GATE_CORE_LAYOUT_final = $(GATE_FLOW_CORE)/6_final.v
GATE_CORE_LAYOUT_place = $(GATE_DIR)/netlists/xbar_core_place.v

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

GATE_CLK_PERIOD   := 1.176
GATE_RING_PERIOD  := 10
GATE_SHIFT_PERIOD := 10
GATE_TILE_CHAINS  := 4
GATE_CORE_CHAINS  := 40
GATE_SWITCHED     := u_tile6 u_tile7

# Every flop is a scan flop on a chain but the reset synchronizers', which
# test_mode bypasses (Specification, section Test)
GATE_UNSCANNED  = --unscanned '*u_reset_sync*'
GATE_SHIFT_TILE = --clock clk --hold rst_n=1 --hold test_mode=1 --hold scan_en=1 $(GATE_UNSCANNED)
GATE_SHIFT_CORE = --clock clk --clock ring_clk --hold rst_n=1 --hold ring_rst_n=1 --hold sw_rst_n=1 \
                  --hold iso_req=0 --hold test_mode=1 --hold scan_en=1 --through 'u_clamp*' $(GATE_UNSCANNED)

# Resets held low for their minimum lengths, every input known
GATE_RESET_TILE = --clock clk=$(GATE_CLK_PERIOD) --reset rst_n:48:clk \
                  --hold test_mode=0 --hold scan_en=0 \
                  --check lane_out_valid --check par_err
GATE_RESET_CORE = --clock clk=$(GATE_CLK_PERIOD) --clock ring_clk=$(GATE_RING_PERIOD) \
                  --reset rst_n:48:clk --reset rst_n:4:ring_clk --reset ring_rst_n:4:ring_clk \
                  --reset sw_rst_n:64:clk --hold iso_req=0 --hold test_mode=0 --hold scan_en=0 \
                  --input-clock 'ring_in_*=ring_clk' \
                  --check req_ready --check gnt_valid --check gnt_plane --check 'lane_out_valid_p*' \
                  --check 'lane_out_par_p*' --check ring_out_valid@ring_clk --check ring_out_ack@ring_clk

GATE_POWER = --top xbar_core $(addprefix --switched ,$(GATE_SWITCHED)) --plane 6 --plane 7 \
             --mask-register 'u_sched.u_distribution.mask_effective[{plane}]' --iso-register u_sync_iso.synced

# Faults that each check must find: a chain link stuck at 0, an unknown left
# on a route vector register, the clamp behind one output of u_tile6 made a
# buffer in a copy of the top netlist, and iso_req raised before the drain
GATE_FAULT_SCAN  := 'u_tile3/g_lane_in[0].u_lane_in.data[44]$$_DFF_P_/SI=0'
GATE_FAULT_RESET := 'u_route_vector.select[17]$$_SDFF_PP0_/QN=x'
GATE_FAULT_CLAMP := u_tile6 'lane_out_valid[0]'

.PHONY: gate-tests gate-models gate-sims gate-scan-tile gate-scan-core gate-reset-tile-synth gate-reset-tile-final \
        gate-reset-core-synth gate-reset-core-layout gate-power-core-synth gate-power-core-layout \
        gate-faults gate-fault-scan gate-fault-reset gate-fault-power

gate-sims: gate-scan-tile gate-scan-core gate-reset-tile-synth gate-reset-tile-final gate-reset-core-synth \
           gate-reset-core-layout gate-power-core-layout

gate-faults: gate-fault-scan gate-fault-reset gate-fault-power

# The netlist reader, chain tracer and verdicts on small made-up inputs
gate-tests:
	$(PYTHON) -m unittest discover -s $(GATE_ROOT)/tests/cases -p 'gate_*.py'

# ------------------------------------------------------------------------------
# Cell models and layout netlists
# ------------------------------------------------------------------------------

gate-models: $(GATE_MODELS)

$(GATE_MODELS): $(GATE_SCRIPTS)/cell_models.py
	$(PYTHON) $(GATE_SCRIPTS)/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
	    $(foreach vt,L R SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    --out $(@D)

$(GATE_CORE_LAYOUT_place): $(GATE_FLOW_CORE)/3_place.odb $(GATE_SCRIPTS)/write_netlist.tcl
	@mkdir -p $(@D)
	$(call gate_db_netlist,$(abspath $<),$(abspath $@))

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# gate_scan NAME,NETLISTS,TOP,CHAINS,SETTINGS: traces, shifts and compares
define gate_scan
	$(PYTHON) $(GATE_SCRIPTS)/scan_shift.py prepare $(addprefix --netlist ,$(2)) --top $(3) \
	    --models $(GATE_MODELS) --chains $(4) --period $(GATE_SHIFT_PERIOD) $(5) --out $(GATE_DIR)/$(1)
	$(call gate_sim,$(GATE_DIR)/$(1),sim.log)
	$(PYTHON) $(GATE_SCRIPTS)/scan_shift.py check --out $(GATE_DIR)/$(1) | tee $(GATE_DIR)/$(1)/report.txt
endef

gate-scan-tile: $(GATE_MODELS)
	$(call gate_scan,scan-tile,$(GATE_TILE_FINAL),xbar_tile,$(GATE_TILE_CHAINS),$(GATE_SHIFT_TILE))

# Each tile is its final netlist
gate-scan-core: $(GATE_MODELS) $(if $(filter place,$(GATE_CORE_STAGE)),$(GATE_CORE_LAYOUT_place))
	$(call gate_scan,scan-core,$(GATE_CORE_LAYOUT) $(GATE_TILE_FINAL),xbar_core,$(GATE_CORE_CHAINS),$(GATE_SHIFT_CORE))

# ------------------------------------------------------------------------------
# Reset in four states
# ------------------------------------------------------------------------------

# gate_reset NAME,NETLISTS,TOP,SETTINGS
define gate_reset
	$(PYTHON) $(GATE_SCRIPTS)/reset_check.py prepare $(addprefix --netlist ,$(2)) --top $(3) \
	    --models $(GATE_MODELS) $(4) --out $(GATE_DIR)/$(1)
	$(call gate_sim,$(GATE_DIR)/$(1),sim.log)
	$(PYTHON) $(GATE_SCRIPTS)/reset_check.py check --out $(GATE_DIR)/$(1)
endef

gate-reset-tile-synth: $(GATE_MODELS)
	$(call gate_reset,reset-tile-synth,$(GATE_TILE_SYNTH),xbar_tile,$(GATE_RESET_TILE))

gate-reset-tile-final: $(GATE_MODELS)
	$(call gate_reset,reset-tile-final,$(GATE_TILE_FINAL),xbar_tile,$(GATE_RESET_TILE))

# The top's netlist of each stage runs with the tiles of the same stage
gate-reset-core-synth: $(GATE_MODELS)
	$(call gate_reset,reset-core-synth,$(GATE_CORE_SYNTH) $(GATE_TILE_SYNTH),xbar_core,$(GATE_RESET_CORE))

gate-reset-core-layout: $(GATE_MODELS) $(if $(filter place,$(GATE_CORE_STAGE)),$(GATE_CORE_LAYOUT_place))
	$(call gate_reset,reset-core-$(GATE_CORE_STAGE),$(GATE_CORE_LAYOUT) $(GATE_TILE_FINAL),xbar_core,$(GATE_RESET_CORE))

# ------------------------------------------------------------------------------
# Power cycle of planes 6 and 7
# ------------------------------------------------------------------------------

# gate_power_run NAME,NETLISTS,SCENARIO: writes the bench for the netlists and
# runs one sequence; gate_power also judges it
define gate_power_run
	$(PYTHON) $(GATE_SCRIPTS)/power_cycle.py prepare $(addprefix --netlist ,$(2)) --models $(GATE_MODELS) \
	    $(GATE_POWER) --out $(GATE_DIR)/$(1)
	$(call gate_sim,$(GATE_DIR)/$(1),$(3).log,+scenario=$(3))
endef

define gate_power
	$(call gate_power_run,$(1),$(2),$(3))
	$(PYTHON) $(GATE_SCRIPTS)/power_cycle.py check --out $(GATE_DIR)/$(1) --log $(3).log
endef

# The tiles are their final netlists in every run
gate-power-core-synth: $(GATE_MODELS)
	$(call gate_power,power-core-synth,$(GATE_CORE_SYNTH) $(GATE_TILE_FINAL),ordered)

gate-power-core-layout: $(GATE_MODELS) $(if $(filter place,$(GATE_CORE_STAGE)),$(GATE_CORE_LAYOUT_place))
	$(call gate_power,power-core-$(GATE_CORE_STAGE),$(GATE_CORE_LAYOUT) $(GATE_TILE_FINAL),ordered)

# ------------------------------------------------------------------------------
# Faults each check must find
# ------------------------------------------------------------------------------

gate-fault-scan: $(GATE_MODELS) $(if $(filter place,$(GATE_CORE_STAGE)),$(GATE_CORE_LAYOUT_place))
	$(PYTHON) $(GATE_SCRIPTS)/scan_shift.py prepare $(addprefix --netlist ,$(GATE_CORE_LAYOUT) $(GATE_TILE_FINAL)) \
	    --top xbar_core --models $(GATE_MODELS) --chains $(GATE_CORE_CHAINS) --period $(GATE_SHIFT_PERIOD) \
	    $(GATE_SHIFT_CORE) --force $(GATE_FAULT_SCAN) --out $(GATE_DIR)/fault-scan
	$(call gate_sim,$(GATE_DIR)/fault-scan,sim.log)
	! $(PYTHON) $(GATE_SCRIPTS)/scan_shift.py check --out $(GATE_DIR)/fault-scan > $(GATE_DIR)/fault-scan/report.txt
	grep -E '^ +1[2-5]  u_tile3[.][0-3] .*FAIL$$' $(GATE_DIR)/fault-scan/report.txt
	grep -q '^SCAN SHIFT FAIL 1 of' $(GATE_DIR)/fault-scan/report.txt

gate-fault-reset: $(GATE_MODELS)
	$(PYTHON) $(GATE_SCRIPTS)/reset_check.py prepare --netlist $(GATE_TILE_FINAL) --top xbar_tile \
	    --models $(GATE_MODELS) $(GATE_RESET_TILE) --force $(GATE_FAULT_RESET) --out $(GATE_DIR)/fault-reset
	$(call gate_sim,$(GATE_DIR)/fault-reset,sim.log)
	! $(PYTHON) $(GATE_SCRIPTS)/reset_check.py check --out $(GATE_DIR)/fault-reset
	grep -q 'GATE FAIL [1-9][0-9]* unknown samples' $(GATE_DIR)/fault-reset/sim.log

gate-fault-power: $(GATE_MODELS) $(if $(filter place,$(GATE_CORE_STAGE)),$(GATE_CORE_LAYOUT_place))
	@mkdir -p $(GATE_DIR)/fault-clamp
	$(PYTHON) $(GATE_ROOT)/tests/cases/power_clamp_buffer.py $(addprefix --netlist ,$(GATE_CORE_LAYOUT) $(GATE_TILE_FINAL)) \
	    --models $(GATE_MODELS) --instance $(word 1,$(GATE_FAULT_CLAMP)) --pin $(word 2,$(GATE_FAULT_CLAMP)) \
	    --out $(GATE_DIR)/fault-clamp/xbar_core_clamp_buffer.v
	$(call gate_power_run,fault-clamp,$(GATE_DIR)/fault-clamp/xbar_core_clamp_buffer.v $(GATE_TILE_FINAL),ordered)
	! $(PYTHON) $(GATE_SCRIPTS)/power_cycle.py check --out $(GATE_DIR)/fault-clamp --log ordered.log
	grep -q 'unknown block outputs:.* lane_out_valid_p6' $(GATE_DIR)/fault-clamp/ordered.log
	$(call gate_power_run,fault-early,$(GATE_CORE_LAYOUT) $(GATE_TILE_FINAL),early)
	! $(PYTHON) $(GATE_SCRIPTS)/power_cycle.py check --out $(GATE_DIR)/fault-early --log early.log
	grep -q 'cell [0-9]* lost on plane [67]' $(GATE_DIR)/fault-early/early.log
