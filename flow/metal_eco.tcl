source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
source [file join [file dirname [info script]] metal_trial.tcl]
source $::env(LAYOUT_HOOKS)

set trial_dir $::env(METAL_TRIAL_DIR)
set base_db $trial_dir/base/11_eco.odb
set base_spares $trial_dir/base/3_1_spares.tsv
set trial_reports $trial_dir/reports
file mkdir $trial_reports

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
read_db $base_db
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
source $PLATFORM_DIR/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers

set block [ord::get_db_block]

# Names hold escaped brackets in the database, as in the DEF.
proc find_inst {block name} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc places {block} {
    set found {}
    foreach inst [$block getInsts] {
        dict set found [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $found
}

# every wire and via of each routed net, as text
proc wiring {block} {
    set found {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set text {}
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
            } else {
                set name [[$shape getTechLayer] getName]
            }
            append text "$name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax];"
        }
        dict set found [$net getName] $text
    }
    return $found
}

set places_before [places $block]
set wiring_before [wiring $block]

# spares of the island, in the order of the spare table
set tie_pattern "${spare_prefix}${trial_island}_tie*_low"
set free {}
set table [open $base_spares]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] name island master
    if {$island ne $trial_island || [string match *_tie* $name]} {
        continue
    }
    set inst [find_inst $block $name]
    set unused 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match $tie_pattern [$net getName]])} {
            set unused 0
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set unused 0
        }
    }
    if {$unused} {
        dict lappend free $master $inst
    }
}
close $table

set chosen {}
foreach {role master pins} $trial_cells {
    if {![dict exists $free $master] || [dict get $free $master] eq {}} {
        error "island $trial_island has no free $master for $role"
    }
    set inst [lindex [dict get $free $master] 0]
    dict set free $master [lrange [dict get $free $master] 1 end]
    dict set chosen $role $inst
    puts "metal trial: $role is [$inst getName] ($master)"
}

# nets of the change
set nets {}
foreach {source name pin} $trial_sources {
    set iterm [[find_inst $block $name] findITerm $pin]
    dict set nets $source [$iterm getNet]
}

global_route -start_incremental

# connections
# Pins not named keep their ties, so SE and SI stay low. Each tie net that
# loses a pin is rerouted too. The tie nets are dont_touch like the spares,
# and odb refuses to take a pin off them until that is cleared.
set touched {}
set held {}
foreach {role master pins} $trial_cells {
    set inst [dict get $chosen $role]
    $inst setDoNotTouch 0
    foreach {pin name} $pins {
        if {![dict exists $nets $name]} {
            set net [odb::dbNet_create $block $trial_net_prefix$name]
            $net setSigType SIGNAL
            dict set nets $name $net
        }
        set net [dict get $nets $name]
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            if {[$old isDoNotTouch]} {
                $old setDoNotTouch 0
                dict set held [$old getName] $old
            }
            dict set touched [$old getName] $old
            $iterm disconnect
        }
        $iterm connect $net
        dict set touched [$net getName] $net
    }
}

# the spares' new connections, for the check of the spares after routing
set listing [open $trial_dir/used_spares.tsv w]
puts $listing "instance\tpin\tnet"
foreach {role master pins} $trial_cells {
    set inst [dict get $chosen $role]
    foreach {pin name} $pins {
        puts $listing "[$inst getName]\t$pin\t[[dict get $nets $name] getName]"
    }
}
close $listing

foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

foreach object [concat [dict values $chosen] [dict values $held]] {
    $object setDoNotTouch 1
}

lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -output_drc $trial_reports/metal_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# checks
set opens [wiring_faults]
set violations [route_violations $trial_reports/metal_route_check.rpt]
puts "metal trial: wiring faults $opens, router violations $violations"

set moved {}
set places_after [places $block]
dict for {name place} $places_before {
    if {![dict exists $places_after $name]} {
        lappend moved "$name removed"
    } elseif {[dict get $places_after $name] ne $place} {
        lappend moved "$name was $place, is [dict get $places_after $name]"
    }
}
foreach name [dict keys $places_after] {
    if {![dict exists $places_before $name]} {
        lappend moved "$name added"
    }
}
puts "metal trial: [dict size $places_after] cells, [llength $moved] moved, added or removed"

set wiring_after [wiring $block]
set rerouted {}
foreach name [lsort -unique [concat [dict keys $wiring_before] [dict keys $wiring_after]]] {
    set was [expr {[dict exists $wiring_before $name] ? [dict get $wiring_before $name] : ""}]
    set now [expr {[dict exists $wiring_after $name] ? [dict get $wiring_after $name] : ""}]
    if {$was ne $now} {
        lappend rerouted $name
    }
}
set others {}
foreach name $rerouted {
    if {![dict exists $touched $name]} {
        lappend others $name
    }
}
puts "metal trial: [llength $rerouted] nets rerouted, [dict size $touched] of the change and [llength $others] others"
set listing [open $trial_reports/metal_rerouted.txt w]
foreach name $rerouted {
    puts $listing "$name\t[expr {[dict exists $touched $name] ? "change" : "other"}]"
}
close $listing

write_db $trial_dir/trial.odb
write_def $trial_dir/trial.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $trial_dir/trial.v

# timing of the new register
extract_parasitics -ext_model_file $rc_rules -for_timing
set flop [[dict get $chosen flop] getName]
foreach corner {slow fast} {
    puts [format "%-5s setup %8.1f  hold %8.1f ps" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
report_checks -path_delay min_max -to [get_pins $flop/D] -fields {slew capacitance fanout} > $trial_reports/metal_sticky.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $trial_reports/metal_limits.rpt

if {[llength $moved] > 0} {
    error "[llength $moved] cells moved, added or removed, first [lrange $moved 0 4]"
}
if {$opens > 0 || $violations > 0} {
    error "the change left $opens wiring faults and $violations router violations"
}
