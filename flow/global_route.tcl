source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
file mkdir $RESULTS_DIR $REPORTS_DIR

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $cts_db
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
source $PLATFORM_DIR/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers

# routes
# Without -allow_congestion any overflow that the router can't clear stops
# the stage here, so detailed routing only ever starts from a route that
# fits the tracks. The adjustments hold back a share of M2 to M7 for pin
# access and detailed routing, and an edge may dip into that reserve.
foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $REPORTS_DIR/8_congestion.rpt -verbose

# repair on the routes
global_route -start_incremental
estimate_parasitics -global_routing
unset_case_analysis [get_ports $scan_enable]
repair_design
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization

# flavor recovery
# Setup repair reaches for SLVT on any path short of slack, which can take
# the share past its limit. SLVT cells with slack to spare go back to LVT,
# those with most slack first, with the timing updated between rounds, and
# what misses after that is repaired without new SLVT.
set block [ord::get_db_block]
set slvt_share [report_flavors $block $tap_cell]
foreach threshold $slvt_recovery_slack {
    set excess [expr {int(($slvt_share - $slvt_target) / 100.0 * [llength [$block getInsts]])}]
    if {$excess <= 0} {
        break
    }
    set candidates {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL"] {
        set slack [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $cell -filter "direction == output"] {
            get_property $pin slack_max
        }]]
        if {$slack >= $threshold} {
            lappend candidates [list $slack $cell]
        }
    }
    set swapped 0
    foreach candidate [lrange [lsort -real -decreasing -index 0 $candidates] 0 [expr {$excess - 1}]] {
        set cell [lindex $candidate 1]
        replace_cell $cell [regsub {_SL$} [get_property [get_property $cell liberty_cell] name] _L]
        incr swapped
    }
    puts "flavor recovery at $threshold ps: $swapped cells to LVT"
    set slvt_share [report_flavors $block $tap_cell]
    report_worst_slack -max
}
repair_timing -setup -skip_vt_swap -setup_margin $setup_margin -max_utilization $repair_max_utilization

# hold, with a wider margin at the SRAM pins
set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ $sram_master_pattern"] \
    -filter "name == $sram_clock_pin"]
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clocks
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
unset_clock_uncertainty -hold $sram_clocks

# port buffers
# Sign-off wants a buffer or an inverter between every port that switches
# and the logic, and an output must drive nothing else. Repairs leave one at
# most inputs, and the rest, such as the inputs of the reset synchronizers,
# the scan outputs and the outputs whose registers also feed the logic, get
# one here, after the last repair that could take it out again. An output's
# buffer drives the port alone.
set ports [unbuffered_ports $block]
foreach name $ports {
    set bterm [$block findBTerm $name]
    if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell $port_buffer -net [[$bterm getNet] getName] -buffer_name port_buffer -net_name port_net
    } else {
        insert_buffer -buffer_cell $port_buffer -load_pins [get_ports $name] -buffer_name port_buffer -net_name port_net
    }
}
puts "ports buffered: [llength $ports]"
detailed_placement
check_placement
global_route -end_incremental -guide_file $route_guide

write_db $global_route_db

# wires and tracks across the lane seams and the keep-out's north edge
source [file join [file dirname [info script]] cut_counts.tcl]
report_cuts $block $route_guide $REPORTS_DIR/8_global_route_cuts.rpt

# reports
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $REPORTS_DIR/8_global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $REPORTS_DIR/8_global_route_hold.rpt
foreach corner {slow fast} {
    puts [format "%-10s setup %8.1f  hold %8.1f  tns %8.1f ps" $corner [worst_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -max -scene $corner]]
}
report_flavors $block $tap_cell
report_check_types -max_slew -max_capacitance -max_fanout -violators > $REPORTS_DIR/8_global_route_limits.rpt
report_design_area
