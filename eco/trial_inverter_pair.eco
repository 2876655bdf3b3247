# Trial of the metal-only ECO: configuration bit cfg_pt_coinc_window[2] reaches its four
# functional loads through two spare inverters in series, so the function is unchanged.
# On the layout of release 1.2 the loads hang behind a hold buffer of the register's scan path,
# whose output net is the one that the pair takes over.
use inverter_first INV near u_axi_regs.cfg_pt_coinc_window[2]$_SDFFE_PP0P_
use inverter_second INV near u_axi_regs.cfg_pt_coinc_window[2]$_SDFFE_PP0P_
net register_out of hold13807/Y
net eco_trial_inverted
net eco_trial_restored

# FUNCTIONAL LOADS OFF THE REGISTER
disconnect _085541_/A2 from register_out
disconnect _085540_/B1 from register_out
disconnect _085537_/A1 from register_out
disconnect _064189_/A from register_out

# INVERTER PAIR
connect inverter_first/A register_out
connect inverter_first/Y eco_trial_inverted
connect inverter_second/A eco_trial_inverted
connect inverter_second/Y eco_trial_restored

# LOADS BEHIND THE PAIR
connect _085541_/A2 eco_trial_restored
connect _085540_/B1 eco_trial_restored
connect _085537_/A1 eco_trial_restored
connect _064189_/A eco_trial_restored
