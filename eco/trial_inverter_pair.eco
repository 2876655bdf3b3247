# Trial of the metal-only ECO: configuration bit cfg_pt_coinc_window[2] reaches its functional
# loads through two spare inverters in series, so the function is unchanged. The pair takes
# over the net that carries those loads, behind any hold buffer that repair put after the
# register, and the register's chain load stays where it is.
use inverter_first INV near u_axi_regs.cfg_pt_coinc_window[2]$_SDFFE_PP0P_
use inverter_second INV near u_axi_regs.cfg_pt_coinc_window[2]$_SDFFE_PP0P_
net register_out after u_axi_regs.cfg_pt_coinc_window[2]$_SDFFE_PP0P_/QN
loads register_loads of register_out
net eco_trial_inverted
net eco_trial_restored

# FUNCTIONAL LOADS OFF THE REGISTER
disconnect register_loads from register_out

# INVERTER PAIR
connect inverter_first/A register_out
connect inverter_first/Y eco_trial_inverted
connect inverter_second/A eco_trial_inverted
connect inverter_second/Y eco_trial_restored

# LOADS BEHIND THE PAIR
connect register_loads eco_trial_restored
