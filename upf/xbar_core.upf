# =============================================================================
# xbar_core.upf   Power intent: always-on core and switched planes 6, 7
# =============================================================================

upf_version 2.0
set_design_top xbar_core

# ---- Supply ports and nets -------------------------------------------------------
# VDD_SW is switched on the board, so the block has no power switch of its own.
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD    -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS    -ports VSS

# ---- Power domains -----------------------------------------------------------------
# PD_AON holds the top's own logic, its clamps and repeaters, and u_tile0 to
# u_tile5. PD_SW holds the two switched planes.
create_power_domain PD_AON -include_scope
create_power_domain PD_SW  -elements {u_tile6 u_tile7}

set_domain_supply_net PD_AON -primary_power_net VDD    -primary_ground_net VSS
set_domain_supply_net PD_SW  -primary_power_net VDD_SW -primary_ground_net VSS

# ---- Isolation ----------------------------------------------------------------------
# Every output of u_tile6 and u_tile7 is clamped to 0 while iso_req is high.
# The clamps are already in the RTL as AND gates in the parent (u_clamp6,
# u_clamp7) whose second input is iso_req through u_iso_inverter, so nothing
# is inserted and the strategy only describes them.
set_isolation iso_planes_sw \
  -domain PD_SW \
  -applies_to outputs \
  -clamp_value 0 \
  -isolation_power_net VDD \
  -isolation_ground_net VSS

set_isolation_control iso_planes_sw \
  -domain PD_SW \
  -isolation_signal iso_req \
  -isolation_sense high \
  -location parent

map_isolation_cell iso_planes_sw -domain PD_SW -lib_cells {AND2x2_ASAP7_75t_R}

# Both rails run at the same voltage, so no level shifters are needed.

# ---- Supply states ------------------------------------------------------------------
add_port_state VDD    -state {ON 0.63}
add_port_state VDD_SW -state {ON 0.63} -state {OFF off}
add_port_state VSS    -state {GND 0.0}

create_pst xbar_core_pst -supplies {VDD VDD_SW VSS}
add_pst_state ALL_ON         -pst xbar_core_pst -state {ON ON  GND}
add_pst_state PLANES_6_7_OFF -pst xbar_core_pst -state {ON OFF GND}
