# paths of release 2.2's change that make slack names, by mode: the
# arguments of find_timing_paths, with the spares that the change stage
# chose in release 2.1's layout (runs change-1 and signoff-9)
source [file join [file dirname [info script]] ingress_paths.tcl]
lappend named_paths {*}{
    held_off_capture func {-from [get_ports in_valid] -to [get_pins spare_b00_3_00/D]}
    started_to_held_off func {-from [get_pins spare_c1_1_00/CLK] -to [get_pins spare_b00_3_00/D]}
    flag_set func {-from [get_pins spare_b00_3_00/CLK] -to [get_pins spare_reg_file_00/D]}
    flag_clear func {-from [get_pins {u_reg_port.access_*/CLK}] -to [get_pins spare_reg_file_00/D]}
    flag_reset func {-from [get_pins {u_core_reset.rst*/CLK}] -to [get_pins {spare_reg_file_00/D spare_c1_1_00/D}]}
    flag_read func {-from [get_pins spare_reg_file_00/CLK] -to [get_pins {u_reg_port.read_data[8]$_DFFE_PP_/D}]}
    hop_into_held_off shift {-to [get_pins spare_b00_3_00/SI]}
    hop_out_of_held_off shift {-from [get_pins spare_b00_3_00/CLK] -to [get_pins {u_ingress.beat_data[27]$_DFF_P_/SI}]}
    hop_into_started shift {-to [get_pins spare_c1_1_00/SI]}
    hop_out_of_started shift {-from [get_pins spare_c1_1_00/CLK] -to [get_pins {u_banks.u_tr1.pin_wdata[6]$_SDFF_PP0_/SI}]}
    hop_into_stalled shift {-to [get_pins spare_reg_file_00/SI]}
    hop_out_of_stalled shift {-from [get_pins spare_reg_file_00/CLK] -to [get_pins {u_banks.u_u1.pin_wdata[96]$_DFF_P_/SI}]}
}
