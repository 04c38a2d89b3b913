# Steps of the layout scripts that need commands of the layout tool's own.
# The scripts source this file by the path in LAYOUT_HOOKS and call only these
# procedures, so that they keep to OpenROAD's commands elsewhere.

# opens, dead ends, rings and joints of the routed metal, as a count
proc wiring_faults {} {
    return [check_wiring]
}

# names of the nets with such faults, from the check's listing
proc wiring_fault_nets {} {
    tee -variable listing -quiet {check_wiring -verbose}
    set nets {}
    foreach line [split $listing \n] {
        if {[regexp {^[A-Z][a-z]+(?: [a-z]+)* (\S+) (?:M|V)\d+ \(} $line -> net]} {
            lappend nets $net
        }
    }
    return [lsort -unique $nets]
}

# repair of timing and limits on extracted wires, routing each round again
proc repair_on_extracted_wires {setup_margin hold_margin rc_rules bottom_layer top_layer} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rc_rules] \
        -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# clock trees with a bound on skew and on the slew at the registers
proc build_clock_trees {buffers root_buffer max_skew max_slew} {
    clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer \
        -max_skew $max_skew -max_slew $max_slew
}
