# paths of release 2.3's change that make slack names: release 2.2's, and
# those through the NAND2 of each lane and group that the change stage chose
# in release 2.1's layout (runs change-2 and signoff-11)
source [file join [file dirname [info script]] stall_paths.tcl]
lappend named_paths {*}{
    sigma_floor_lane0_a func {-through [get_pins spare_b02_1_02/Y]}
    sigma_floor_lane0_b func {-through [get_pins spare_b02_1_03/Y]}
    sigma_floor_lane1_a func {-through [get_pins spare_b07_1_02/Y]}
    sigma_floor_lane1_b func {-through [get_pins spare_b07_1_03/Y]}
}
