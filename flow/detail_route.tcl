source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
source $::env(LAYOUT_HOOKS)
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
read_db $global_route_db
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
source $PLATFORM_DIR/setRC.tcl
set_dont_use $dont_use_cells

# wires
# M1 is left to the ways into pins, so signals run on M2 to M7.
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -output_drc $REPORTS_DIR/9_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# route check
set violations [route_violations $REPORTS_DIR/9_route_check.rpt]
puts "router violations: $violations"

# repair passes
# A few shorts can stay where the pins of a register column crowd M2 and M4.
# The wires of every net with a pin on a cell near each violation are taken
# out and those nets routed again first, while every other wire stays in
# place unless it must make way.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($route_repair_margin * $dbu)}]
for {set pass 1} {$violations > 0 && $pass <= $route_repair_passes} {incr pass} {
    set report [open $REPORTS_DIR/9_route_check.rpt]
    set text [read $report]
    close $report
    set names [lmap source [regexp -all -inline {net:\S+} $text] {string range $source 4 end}]
    foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
        set left [expr {round($x0 * $dbu) - $margin}]
        set bottom [expr {round($y0 * $dbu) - $margin}]
        set right [expr {round($x1 * $dbu) + $margin}]
        set top [expr {round($y1 * $dbu) + $margin}]
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} {
                continue
            }
            if {[[$inst getMaster] getType] ne "CORE"} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
                    lappend names [$net getName]
                }
            }
        }
    }
    set repaired {}
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend repaired $name
    }
    if {$repaired eq {}} {
        error "$violations router violations name no signal net, see $REPORTS_DIR/9_route_check.rpt"
    }
    puts "repair pass $pass: [llength $repaired] nets routed again"
    detailed_route -output_drc $REPORTS_DIR/9_route_drc_repair_$pass.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -first_nets $repaired
    set violations [route_violations $REPORTS_DIR/9_route_check.rpt]
    puts "router violations after repair pass $pass: $violations"
}

# rings
# The router's own check passes a net whose wires close a ring, which the
# wiring check of the fill stage fails, so such a net is routed again alone.
for {set pass 1} {$violations == 0 && $pass <= $route_repair_passes} {incr pass} {
    set faulty [wiring_fault_nets]
    if {$faulty eq {}} {
        break
    }
    foreach name $faulty {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "wiring pass $pass: [llength $faulty] nets routed again, [join [lrange $faulty 0 9] { }]"
    detailed_route -output_drc $REPORTS_DIR/9_route_drc_wiring_$pass.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -first_nets $faulty
    set violations [route_violations $REPORTS_DIR/9_route_check.rpt]
    puts "router violations after wiring pass $pass: $violations"
}

write_db $routed_db

if {$violations > 0} {
    error "$violations router violations remain, see $REPORTS_DIR/9_route_check.rpt"
}

# timing on extracted wires
extract_parasitics -ext_model_file $rc_rules -for_timing
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $REPORTS_DIR/9_routed_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $REPORTS_DIR/9_routed_hold.rpt
foreach corner {slow fast} {
    puts [format "%-10s setup %8.1f  hold %8.1f  tns %8.1f ps" $corner [worst_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -max -scene $corner]]
}
