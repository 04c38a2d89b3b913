# The settings set a thread count of their own, so the one given on the
# command line is restored after them.
set threads [thread_count]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
set_thread_count $threads

# one corner a session: setup at SS, hold at FF
set mode [file rootname [file tail $SDC_FILE]]
set corner $::env(ROTATION_CORNER)
set corner_checks {SS max FF min}
if {![dict exists $corner_checks $corner]} {
    error "rotation: ROTATION_CORNER is $corner, not SS or FF"
}
set side [dict get $corner_checks $corner]
set layout_def $::env(ROTATION_DEF)
set spef [file join $::env(ROTATION_SPEF_DIR) $corner.spef]
set out_dir $::env(ROTATION_OUT)
set tsv_file $out_dir/${mode}_$corner.tsv
set report_file $out_dir/${mode}_${corner}_paths.rpt
file mkdir $out_dir $out_dir/liberty
file delete $tsv_file $report_file
foreach input [list $layout_def $spef $SDC_FILE] {
    if {![file isfile $input]} {
        error "rotation: $input is missing"
    }
}
set layout_hash [string range [lindex [exec sha256sum $layout_def] 0] 0 7]

# libraries of the corner
# The write rotation's words sit behind clock gates. The condition on the
# gates' falling CLK to GCLK arc is taken off, as in the slack tables, or
# the timer passes no rising edge to those registers.
set open_gate_arc {(timing_type : combinational_fall;)\n[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";}
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {LVT SLVT RVT} {
    dict for {group date} $lib_dates {
        set lib $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
        if {![file exists $lib]} {
            append lib .gz
        }
        if {$group eq "SEQ"} {
            set file [open $lib]
            set arcs [regsub -all $open_gate_arc [read $file] {\1} text]
            close $file
            if {$arcs == 0} {
                error "rotation: no clock gate arc with a condition in $lib"
            }
            set lib $out_dir/liberty/[file tail $lib]
            set file [open $lib w]
            puts -nonewline $file $text
            close $file
        }
        read_liberty $lib
    }
}
read_liberty $PLATFORM_DIR/lib/NLDM/fakeram_256x128.lib
read_liberty $PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib

# layout and parasitics
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout_def
read_spef $spef

# Only drivers of unrouted nets may lack parasitics. Any other gap means
# that the SPEF belongs to another layout.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "rotation: cannot read the parasitic annotation report"
}
set routed_unannotated 0
foreach line [lrange [split $annotation \n] 1 $unannotated] {
    set pin [get_pins -quiet [string trim $line]]
    if {![llength $pin]} {
        incr routed_unannotated
        continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        incr routed_unannotated
    }
}
if {$partial > 0 || $routed_unannotated > 0} {
    error "rotation: $spef does not fit $layout_def: $partial drivers partly and $routed_unannotated routed drivers wholly without parasitics"
}

# constraints
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# rotation and lane registers
set rotation_pattern {^(u_banks\.u_[a-z0-9]+\.rdata\[|u_update\.u_(read|write)_rotation\.)}
set lane_pattern {^u_update\.gen_lane\[([0-9]+)\]\.u_lane\.}
set rotation_registers {}
set lane_registers {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp $rotation_pattern $name]} {
        lappend rotation_registers $cell
    } elseif {[regexp $lane_pattern $name -> lane]} {
        dict lappend lane_registers $lane $cell
    }
}
if {![llength $rotation_registers]} {
    error "rotation: the layout has no rotation registers"
}
set lanes [lsort -integer [dict keys $lane_registers]]
if {[llength $lanes] < 2} {
    error "rotation: the layout has registers of lanes [join $lanes {, }] only"
}
puts "rotation: [llength $rotation_registers] rotation registers, lanes [join $lanes {, }] with [join [lmap lane $lanes {llength [dict get $lane_registers $lane]}] {, }] registers"

# worst path of each direction and lane
# A scan input is timed in the functional mode too, and the chains hop
# between neighbouring rotation and lane registers, so the paths into SI
# are kept apart from the data paths.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set near_limit 10.0
set lines {}
set reported {}
foreach lane $lanes {
    set directions [list \
        "rotation to lane" $rotation_registers [dict get $lane_registers $lane] \
        "lane to rotation" [dict get $lane_registers $lane] $rotation_registers]
    foreach {direction from to} $directions {
        set found {}
        foreach end [find_timing_paths -from $from -to $to -path_delay $side \
                -group_path_count 100000000 -endpoint_path_count 1] {
            set pin [get_full_name [get_property $end endpoint]]
            set kind [expr {[string match */SI $pin] ? "scan" : "data"}]
            set slack [get_property $end slack]
            if {![dict exists $found $kind $pin] || $slack < [dict get $found $kind $pin]} {
                dict set found $kind $pin $slack
            }
            if {![dict exists $found $kind worst] || $slack < [get_property [dict get $found $kind worst] slack]} {
                dict set found $kind worst $end
            }
        }
        if {![dict exists $found data]} {
            error "rotation: no $side data path for $direction $lane"
        }

        # Reading a pin's arrival clears the paths found before it, so
        # every figure of the paths is read first.
        set worst_paths {}
        foreach kind {data scan} {
            if {![dict exists $found $kind]} {
                continue
            }
            set worst [dict get $found $kind worst]
            set endpoint_slack [dict remove [dict get $found $kind] worst]
            set near 0
            dict for {pin slack} $endpoint_slack {
                if {$slack < $near_limit} {
                    incr near
                }
            }
            set start_pin [get_property $worst startpoint]
            set end_pin [get_property $worst endpoint]
            set points [get_property $worst points]
            set last [get_full_name [get_property [lindex $points end] pin]]
            if {$last ne [get_full_name $end_pin]} {
                error "rotation: the worst path for $direction $lane ends at $last, not at $end_pin"
            }
            dict set worst_paths $kind [list [get_property $worst slack] $near [dict size $endpoint_slack] \
                $start_pin $end_pin [get_property [lindex $points end] arrival]]
        }

        dict for {kind figures} $worst_paths {
            lassign $figures slack near count start_pin end_pin arrival

            # clock arrivals and the data delay from the launching clock pin
            # Setup launches on the late clock and captures on the early one,
            # hold the other way round.
            set arrivals {}
            foreach pin [list $start_pin $end_pin] early_late [dict get {max {max min} min {min max}} $side] {
                set clock_pin {}
                foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
                    if {[get_property $candidate is_register_clock]} {
                        set clock_pin $candidate
                    }
                }
                if {$clock_pin eq ""} {
                    error "rotation: no clock pin beside [get_full_name $pin]"
                }
                lappend arrivals [get_property $clock_pin arrival_${early_late}_rise]
            }
            lassign $arrivals launch_clock capture_clock
            set data_delay [expr {$arrival - $launch_clock}]

            # distance between the two registers, center to center
            set centers {}
            foreach pin [list $start_pin $end_pin] {
                set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
                lappend centers [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
            }
            lassign $centers start_x start_y end_x end_y
            set distance [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]

            lappend lines [list $mode $corner $side $lane $direction $kind \
                [format %.3f $slack] $near $count \
                [get_full_name $start_pin] [get_full_name $end_pin] \
                [format %.1f $start_x] [format %.1f $start_y] [format %.1f $end_x] [format %.1f $end_y] \
                [format %.1f $distance] [format %.3f $data_delay] \
                [format %.3f $launch_clock] [format %.3f $capture_clock]]
            lappend reported [list $start_pin $end_pin]
        }
    }
}

# A report clears the paths found before it, so the worst paths are
# reported last.
foreach pins $reported {
    lassign $pins start_pin end_pin
    report_checks -from $start_pin -to $end_pin -path_delay $side \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 2 >> $report_file
}

set tsv [open $tsv_file w]
puts $tsv "# written by flow/rotation_paths.tcl in OpenROAD: mode $mode, corner $corner, layout $layout_def (sha256 $layout_hash), parasitics $spef"
puts $tsv "# slack, delay and clock arrivals in ps, positions and distance in um, near is the count of endpoints whose slack is below $near_limit ps"
puts $tsv [join {mode corner check lane direction kind slack_ps near endpoints startpoint endpoint start_x start_y end_x end_y distance_um data_delay_ps launch_clock_ps capture_clock_ps} \t]
foreach line $lines {
    puts $tsv [join $line \t]
}
close $tsv
