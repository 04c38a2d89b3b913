# sticky copy of status bit 3 from the spares beside the register file
# The registers have only an inverted output, so status, clear and reset
# arrive inverted. The next state is (status | sticky) & ~(clear | reset).
set trial_island reg_file
set trial_net_prefix status3_sticky_

# existing nets, each named by a register pin on it
set trial_sources {
    status {u_reg_file.status_q[3]$_DFF_P_} QN
    clear {u_reg_file.control_write$_DFF_P_} QN
    reset {u_core_reset.rst[5]$_DFF_P_} QN
    clock {u_reg_file.status_q[3]$_DFF_P_} CLK
}

# spares by role: master, then each pin with a source or a new net
set trial_cells {
    flop SDFHx1_ASAP7_75t_L {CLK clock D next QN held_n}
    either NAND2x1_ASAP7_75t_L {A status B held_n Y set}
    neither INVx1_ASAP7_75t_L {A set Y set_n}
    cleared NAND2x1_ASAP7_75t_L {A clear B reset Y clear_or_reset}
    merge NOR2x1_ASAP7_75t_L {A set_n B clear_or_reset Y next}
}
