# Power intent of vtc_top: always-on top on VDD, the four slices on VDD_TX
upf_version 2.1

# supply ports and nets
create_supply_port VDD
create_supply_port VDD_TX
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_TX
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_TX -ports VDD_TX
connect_supply_net VSS -ports VSS

# supply sets
create_supply_set SS_VDD -function {power VDD} -function {ground VSS}
create_supply_set SS_VDD_TX -function {power VDD_TX} -function {ground VSS}

# domains
create_power_domain PD_TOP -include_scope -supply {primary SS_VDD}

create_power_domain PD_TX -elements {u_slice0 u_slice1 u_slice2 u_slice3} \
  -supply {primary SS_VDD_TX} \
  -supply {default_isolation SS_VDD}

# There is no power switch on the die. The board regulator switches VDD_TX,
# and the power controller asks for it with tx_pwr_req and tx_pwr_ack.

# isolation
# The clamps are already in the RTL, one AND2 per slice output bit in
# g_boundary[*].u_clamp and in PD_TOP. The strategies describe those cells, so
# the implementation must map them to those cells and insert no second clamp.
# Each slice has its own clamp register, so each has its own strategy. Its
# signal is the clamp module's enable port, ~clamp | scan_en, because
# synthesis keeps that name for the net and drops the top's clamp_open bit.
# scan_en must be 0 while VDD_TX may be off.
set_isolation iso_tx_slice0 -domain PD_TX \
  -elements {u_slice0} \
  -applies_to outputs \
  -location parent \
  -isolation_supply SS_VDD \
  -isolation_signal {g_boundary[0]/u_clamp/open} \
  -isolation_sense low \
  -clamp_value 0

set_isolation iso_tx_slice1 -domain PD_TX \
  -elements {u_slice1} \
  -applies_to outputs \
  -location parent \
  -isolation_supply SS_VDD \
  -isolation_signal {g_boundary[1]/u_clamp/open} \
  -isolation_sense low \
  -clamp_value 0

set_isolation iso_tx_slice2 -domain PD_TX \
  -elements {u_slice2} \
  -applies_to outputs \
  -location parent \
  -isolation_supply SS_VDD \
  -isolation_signal {g_boundary[2]/u_clamp/open} \
  -isolation_sense low \
  -clamp_value 0

set_isolation iso_tx_slice3 -domain PD_TX \
  -elements {u_slice3} \
  -applies_to outputs \
  -location parent \
  -isolation_supply SS_VDD \
  -isolation_signal {g_boundary[3]/u_clamp/open} \
  -isolation_sense low \
  -clamp_value 0

use_interface_cell iso_tx_clamps -strategy {iso_tx_slice0 iso_tx_slice1 iso_tx_slice2 iso_tx_slice3} -domain PD_TX \
  -lib_cells {AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL \
              AND2x4_ASAP7_75t_R AND2x4_ASAP7_75t_L AND2x4_ASAP7_75t_SL \
              AND2x6_ASAP7_75t_R AND2x6_ASAP7_75t_L AND2x6_ASAP7_75t_SL}

# Both rails run at 0.70 V, so no level shifter is needed.

# power states
add_power_state SS_VDD \
  -state {ON -supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.00}} -simstate NORMAL}

add_power_state SS_VDD_TX \
  -state {ON -supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.00}} -simstate NORMAL} \
  -state {OFF -supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.00}} -simstate CORRUPT}

add_power_state PD_TOP \
  -state {ON -logic_expr {SS_VDD == ON}}

add_power_state PD_TX \
  -state {ON -logic_expr {SS_VDD_TX == ON}} \
  -state {OFF -logic_expr {SS_VDD_TX == OFF}}
