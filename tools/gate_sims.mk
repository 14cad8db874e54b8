# ==============================================================================
# gate_sims.mk
# Simulator and router commands of the gate-level checks
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# Specify blocks are off, so the cells are zero-delay but for the register
# output delay of the run-time models. Poppy starts every register unknown.
GATE_SIM_OPTIONS = --threads $(THREADS) -nospecify

# gate_sim DIR,LOG,PLUSARGS: runs gate_bench of DIR from DIR/sources.txt with
# the cell models of DIR/models.txt, and leaves the exit status in LOG.status
gate_sim = (cd $(1) && $(POPPY) sim $(GATE_SIM_OPTIONS) $$(sed 's/^/-v /' models.txt) $$(cat sources.txt) \
              --top gate_bench $(3) > $(2) 2>&1) && echo 0 > $(1)/$(2).status || echo $$? > $(1)/$(2).status

GATE_SIM_VERSION = $(shell $(POPPY) --version)

# ------------------------------------------------------------------------------
# Netlist of a layout database
# ------------------------------------------------------------------------------

# gate_db_netlist DATABASE,NETLIST: writes the database's netlist in the router
gate_db_netlist = GATE_DATABASE=$(1) GATE_NETLIST=$(2) \
                    $(LAYPNR) -exit -no_init -threads $(THREADS) $(GATE_ROOT)/scripts/gate_sims/write_netlist.tcl \
                    > $(2:.v=.log) 2>&1 || { tail -20 $(2:.v=.log); exit 1; }
