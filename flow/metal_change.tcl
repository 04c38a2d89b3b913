source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
source $::env(LAYOUT_HOOKS)

# the changes, each a data file in CHANGE_DATA applied in order
# Roles, sources and new nets of each file take its net prefix, so that
# names of two changes never meet.
set data_islands {}
set data_sources {}
set data_cells {}
set data_rewired {}
foreach data $::env(CHANGE_DATA) {
    set change_islands {}
    set change_sources {}
    set change_cells {}
    set change_rewired {}
    source $data
    set prefix $change_net_prefix
    foreach {role query} $change_islands {
        if {[lindex $query 0] eq "midway"} {
            lset query 1 $prefix[lindex $query 1]
            lset query 2 $prefix[lindex $query 2]
        }
        lappend data_islands $prefix$role $query
    }
    foreach {source query} $change_sources {
        lappend data_sources $prefix$source $query
    }
    foreach {role island_role master pins} $change_cells {
        if {[string match near:* $island_role]} {
            set island_role near:$prefix[string range $island_role 5 end]
        } else {
            set island_role $prefix$island_role
        }
        set named {}
        foreach {pin name} $pins {
            lappend named $pin $prefix$name
        }
        lappend data_cells $prefix$role $island_role $master $named
    }
    foreach {query pin name} $change_rewired {
        lappend data_rewired $query $pin $prefix$name
    }
}
set change_islands $data_islands
set change_sources $data_sources
set change_cells $data_cells
set change_rewired $data_rewired

set change_dir $::env(CHANGE_DIR)
set base_db $change_dir/base/11_eco.odb
set base_spares $change_dir/base/3_1_spares.tsv
set change_reports $change_dir/reports
file mkdir $change_reports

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
read_sdc -mode func $SDC_FILE
read_sdc -mode shift $shift_sdc
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# a net from a port (the output of the port's first cell) or a register
# pin, then back through drivers by input pin
proc net_of_query {block query} {
    lassign $query kind anchor pin steps
    if {$kind eq "port"} {
        set net [[$block findBTerm $anchor] getNet]
        set first {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend first $iterm
            }
        }
        if {[llength $first] != 1} {
            error "port $anchor has [llength $first] cells on its net, not one"
        }
        set net [[driver_of_inst [[lindex $first 0] getInst]] getNet]
        set steps $pin
    } else {
        set net [[[find_inst $block $anchor] findITerm $pin] getNet]
    }
    foreach step $steps {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "query $query: net [$net getName] has no driver"
        }
        set net [[[$driver getInst] findITerm $step] getNet]
    }
    return $net
}

proc driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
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

# the clock port above a clock net, and whether a clock gate stands between
proc clock_root {block net} {
    set gated 0
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gated]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list {} $gated]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set net [[$inst findITerm CLK] getNet]
        } else {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] != 1} {
                return [list {} $gated]
            }
            set net [[lindex $inputs 0] getNet]
        }
    }
    return [list {} $gated]
}

# scan chains, each from its scan_out back to its scan_in: the registers in
# shift order and the inversions on the way
proc scan_chains {block} {
    set chains {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
            continue
        }
        set net [$bterm getNet]
        set flops {}
        set inversions 0
        while {1} {
            set ended 0
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "INPUT"} {
                    set ended 1
                }
            }
            if {$ended} {
                break
            }
            set driver [driver_of $net]
            if {$driver eq "NULL"} {
                error "chain $chain: net [$net getName] has no driver"
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master]} {
                set flops [linsert $flops 0 $inst]
                incr inversions
                set net [[$inst findITerm SI] getNet]
            } elseif {[string match INV* $master] || [string match BUF* $master] || [string match HB* $master]} {
                if {[string match INV* $master]} {
                    incr inversions
                }
                set net [[$inst findITerm A] getNet]
            } else {
                error "chain $chain: [$inst getName] ($master) stands in the chain"
            }
        }
        dict set chains $chain [list $flops $inversions]
    }
    return $chains
}

set places_before [places $block]
set wiring_before [wiring $block]

# islands and their free spares, in the order of the spare table
set island_centers {}
set free {}
set table [open $base_spares]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] name island master x y orient island_x island_y
    set micron [$block getDbUnitsPerMicron]
    dict set island_centers $island [list [expr {$island_x * $micron}] [expr {$island_y * $micron}]]
    if {[string match *_tie* $name]} {
        continue
    }
    set inst [find_inst $block $name]
    set unused 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match "${spare_prefix}${island}_tie*_low" [$net getName]])} {
            set unused 0
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set unused 0
        }
    }
    if {$unused} {
        dict lappend free "$island $master" $inst
    }
}
close $table

set islands {}
foreach {role query} $change_islands {
    lassign $query kind anchor
    if {$kind eq "name"} {
        set island $anchor
    } elseif {$kind eq "midway"} {
        lassign $query kind first second rank
        set a [dict get $island_centers [dict get $islands $first]]
        set b [dict get $island_centers [dict get $islands $second]]
        set middle [list [expr {([lindex $a 0] + [lindex $b 0]) / 2.0}] [expr {([lindex $a 1] + [lindex $b 1]) / 2.0}]]
        set ranked {}
        dict for {name center} $island_centers {
            if {$name ni [list [dict get $islands $first] [dict get $islands $second]]} {
                lappend ranked [list [distance $center $middle] $name]
            }
        }
        set island [lindex [lsort -real -index 0 $ranked] [expr {$rank - 1}] 1]
    } else {
        set pin [[lindex [[$block findBTerm $anchor] getBPins] 0] getBBox]
        set place [list [expr {([$pin xMin] + [$pin xMax]) / 2.0}] [expr {([$pin yMin] + [$pin yMax]) / 2.0}]]
        set island {}
        dict for {name center} $island_centers {
            if {$island eq {} || [distance $center $place] < [distance [dict get $island_centers $island] $place]} {
                set island $name
            }
        }
    }
    dict set islands $role $island
    puts "metal change: island $role is $island"
}

# existing nets of the change
set nets {}
foreach {source query} $change_sources {
    set net [net_of_query $block [lrange $query 0 end-1]]
    set driver [driver_of $net]
    set master [expr {$driver eq "NULL" ? "none" : [[[$driver getInst] getMaster] getName]}]
    if {$master ne [lindex $query end]} {
        error "source $source: net [$net getName] is driven by $master, not [lindex $query end]"
    }
    dict set nets $source $net
    puts "metal change: $source is [$net getName]"
}

proc take_spare {island master role} {
    upvar free free chosen chosen
    set key "$island $master"
    if {![dict exists $free $key] || [dict get $free $key] eq {}} {
        error "island $island has no free $master for $role"
    }
    set inst [lindex [dict get $free $key] 0]
    dict set free $key [lrange [dict get $free $key] 1 end]
    dict set chosen $role $inst
    puts "metal change: $role is [$inst getName] ($master) in island $island"
}

# spares by role
# A role whose island reads near:ROLE takes a register of the island that
# lies nearest both that role's island and a scan hop, chosen below.
set chosen {}
foreach {role island_role master pins} $change_cells {
    if {![string match near:* $island_role]} {
        take_spare [dict get $islands $island_role] $master $role
    }
}

# scan hops
# Each new register goes into its own clk chain below the longest, between
# two registers on one clock leaf that no clock gate stops. It takes that
# leaf and the scan enable of the register after it. The registers and
# chains are paired so that the hops lie nearest in all.
set chains [scan_chains $block]
set longest 0
dict for {chain found} $chains {
    set longest [expr {max($longest, [llength [lindex $found 0]])}]
}
set roots {}
set hop_list {}
dict for {chain found} $chains {
    set flops [lindex $found 0]
    if {[llength $flops] >= $longest} {
        continue
    }
    for {set index 1} {$index < [llength $flops]} {incr index} {
        set before [lindex $flops [expr {$index - 1}]]
        set after [lindex $flops $index]
        set leaf [[$after findITerm CLK] getNet]
        if {[[$before findITerm CLK] getNet] ne $leaf} {
            continue
        }
        if {![dict exists $roots [$leaf getName]]} {
            dict set roots [$leaf getName] [clock_root $block $leaf]
        }
        if {[dict get $roots [$leaf getName]] ne {clk 0}} {
            continue
        }
        lappend hop_list [list $chain $before $after $leaf [center_of $before] [center_of $after]]
    }
}

# the cheapest hop of each chain for each register, with the island of a
# register placed near another role's island
# A hop costs three wires (clock, scan in and scan out) against the one
# data wire to the other island, so its distance counts three times.
set hop_weight 3.0
set spare_islands {}
foreach key [dict keys $free] {
    lassign $key island master
    if {[string match SDF* $master] && [dict get $free $key] ne {}} {
        lappend spare_islands $island
    }
}
set offers {}
set registers {}
foreach {role island_role master pins} $change_cells {
    if {![string match SDF* $master]} {
        continue
    }
    lappend registers $role
    if {[string match near:* $island_role]} {
        set anchor [dict get $island_centers [dict get $islands [string range $island_role 5 end]]]
        set candidates {}
        foreach island $spare_islands {
            lappend candidates $island [dict get $island_centers $island] [distance [dict get $island_centers $island] $anchor]
        }
    } else {
        set candidates [list {} [center_of [dict get $chosen $role]] 0]
    }
    foreach hop $hop_list {
        lassign $hop chain before after leaf near_before near_after
        foreach {island center extra} $candidates {
            set cost [expr {$hop_weight * ([distance $center $near_before] + [distance $center $near_after]) / 2.0 + $extra}]
            if {![dict exists $offers $role $chain] || $cost < [lindex [dict get $offers $role $chain] 0]} {
                dict set offers $role $chain [list $cost $island $hop]
            }
        }
    }
}

proc assignments {roles chains} {
    if {$roles eq {}} {
        return [list {}]
    }
    set found {}
    foreach chain $chains {
        set rest [lsearch -all -inline -not -exact $chains $chain]
        foreach tail [assignments [lrange $roles 1 end] $rest] {
            lappend found [concat [list $chain] $tail]
        }
    }
    return $found
}

set eligible [lsort -unique [lmap hop $hop_list {lindex $hop 0}]]
set best {}
foreach pick [assignments $registers $eligible] {
    set cost 0.0
    foreach role $registers chain $pick {
        if {![dict exists $offers $role $chain]} {
            set cost {}
            break
        }
        set cost [expr {$cost + [lindex [dict get $offers $role $chain] 0]}]
    }
    if {$cost ne {} && ($best eq {} || $cost < [lindex $best 0])} {
        set best [list $cost $pick]
    }
}
if {$best eq {}} {
    error "no scan hops for the registers $registers in the chains $eligible"
}
set micron [$block getDbUnitsPerMicron]
set hops {}
foreach role $registers chain [lindex $best 1] {
    lassign [dict get $offers $role $chain] cost island hop
    if {$island ne {}} {
        foreach {other island_role master pins} $change_cells {
            if {$other eq $role} {
                take_spare $island $master $role
            }
        }
    }
    lassign $hop chain before after leaf
    dict set hops $role [list $chain $before $after $leaf]
    puts [format "metal change: %s joins chain %s between %s and %s on %s, cost %.1f um" $role $chain \
        [$before getName] [$after getName] [$leaf getName] [expr {$cost / $micron}]]
}

global_route -start_incremental

# connections
# Pins not named keep their ties. Each tie net that loses a pin is rerouted
# too. The tie nets are dont_touch like the spares, and odb refuses to take
# a pin off them until that is cleared.
set touched {}
set held {}
proc attach {inst pin net} {
    upvar touched touched held held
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

foreach {role island_role master pins} $change_cells {
    set inst [dict get $chosen $role]
    $inst setDoNotTouch 0
    foreach {pin name} $pins {
        if {![dict exists $nets $name]} {
            set net [odb::dbNet_create $block $name]
            $net setSigType SIGNAL
            dict set nets $name $net
        }
        attach $inst $pin [dict get $nets $name]
    }
}

foreach {query pin name} $change_rewired {
    set inst [[driver_of [net_of_query $block $query]] getInst]
    attach $inst $pin [dict get $nets $name]
    puts "metal change: [$inst getName]/$pin now on [[dict get $nets $name] getName]"
}

dict for {role hop} $hops {
    lassign $hop chain before after leaf
    set inst [dict get $chosen $role]
    set chain_net [[$after findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    attach $inst CLK $leaf
    attach $inst SE [[$after findITerm SE] getNet]
    attach $inst SI $chain_net
    attach $after SI $output
}

# the spares' new connections, for the check of the spares after routing
set listing [open $change_dir/used_spares.tsv w]
puts $listing "instance\tpin\tnet"
foreach {role island_role master pins} $change_cells {
    set inst [dict get $chosen $role]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} && ![string match "${spare_prefix}*_tie*_low" [$net getName]]} {
            puts $listing "[$inst getName]\t[[$iterm getMTerm] getName]\t[$net getName]"
        }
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

# Wires of other nets near the change are held: the router moves a routed
# net to make way, but never a special wire, so each such net is made
# special for the route, with a copy of its wires and vias as special
# wires, and becomes an ordinary net again afterwards with its own wires.
set hold_margin_um 5.0
set margin [expr {round($hold_margin_um * [$block getDbUnitsPerMicron])}]
set regions {}
foreach net [dict values $touched] {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {$xs ne {}} {
        lappend regions [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
            [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    }
}

proc in_regions {regions x1 y1 x2 y2} {
    foreach region $regions {
        lassign $region rx1 ry1 rx2 ry2
        if {$x1 <= $rx2 && $x2 >= $rx1 && $y1 <= $ry2 && $y2 >= $ry1} {
            return 1
        }
    }
    return 0
}

set holding {}
set held_shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set boxes {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        if {![in_regions $regions $x1 $y1 $x2 $y2]} {
            continue
        }
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                error "net [$net getName] has a generated via near the change"
            }
            set origin [$via getBBox]
            lappend boxes [list via $via [expr {$x1 - [$origin xMin]}] [expr {$y1 - [$origin yMin]}]]
        } else {
            lappend boxes [list wire [$shape getTechLayer] $x1 $y1 $x2 $y2]
        }
    }
    if {$boxes eq {}} {
        continue
    }
    $net setSpecial
    set swire [odb::dbSWire_create $net FIXED]
    foreach box $boxes {
        if {[lindex $box 0] eq "via"} {
            lassign $box kind via x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            lassign $box kind layer x1 y1 x2 y2
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
        }
        incr held_shapes
    }
    lappend holding $net $swire
}
puts "metal change: [expr {[llength $holding] / 2}] nets near the change held with $held_shapes shapes"

lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -output_drc $change_reports/change_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

foreach {net swire} $holding {
    odb::dbSWire_destroy $swire
    $net clearSpecial
}

# checks
set opens [wiring_faults]
set violations [route_violations $change_reports/change_route_check.rpt]
puts "metal change: wiring faults $opens, router violations $violations"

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
puts "metal change: [dict size $places_after] cells, [llength $moved] moved, added or removed"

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
puts "metal change: [llength $rerouted] nets rerouted, [dict size $touched] nets in the change and [llength $others] others"
set listing [open $change_dir/change_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $listing "$name\t[expr {$name in $rerouted ? "rerouted" : "unrouted"}]"
}
close $listing

# chains as the tester sees them
set listing [open $change_dir/chains.tsv w]
puts $listing "chain\tclock\tflops\toutput"
set chains_after [scan_chains $block]
foreach chain [lsort -integer [dict keys $chains_after]] {
    lassign [dict get $chains_after $chain] flops inversions
    set clock [lindex [clock_root $block [[[lindex $flops 0] findITerm CLK] getNet]] 0]
    puts $listing "$chain\t$clock\t[llength $flops]\t[expr {$inversions % 2 ? "inverted" : "as shifted in"}]"
}
close $listing

write_db $change_dir/11_eco.odb
write_def $change_dir/eco.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $change_dir/eco.v

# timing of the new registers and the paths that they join
extract_parasitics -ext_model_file $rc_rules -for_timing
write_spef $change_dir/eco.spef
foreach scene $scenes {
    puts [format "metal change: %-10s setup %8.1f  hold %8.1f ps" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
set report $change_reports/change_paths.rpt
file delete $report
foreach {role island_role master pins} $change_cells {
    if {[string match SDF* $master]} {
        set flop [[dict get $chosen $role] getName]
        foreach scene $scenes {
            report_checks -path_delay min_max -scene $scene -to [get_pins $flop/D] \
                -fields {slew capacitance fanout} >> $report
            report_checks -path_delay min_max -scene $scene -from [get_pins $flop/CLK] \
                -fields {slew capacitance fanout} >> $report
        }
    }
}
foreach {query pin name} $change_rewired {
    set rewired [[[driver_of [net_of_query $block $query]] getInst] getName]
    foreach scene {slow fast} {
        report_checks -path_delay min_max -scene $scene -through [get_pins $rewired/$pin] \
            -fields {slew capacitance fanout} >> $report
    }
}
foreach scene {slow fast} {
    report_checks -path_delay max -scene $scene -from [get_ports in_valid] -fields {slew capacitance fanout} >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $change_reports/change_limits.rpt
foreach scene $scenes {
    report_checks -path_delay max -scene $scene -group_path_count 5 -fields {slew capacitance fanout} \
        > $change_reports/change_worst_setup_$scene.rpt
    report_checks -path_delay min -scene $scene -group_path_count 5 -fields {slew capacitance fanout} \
        > $change_reports/change_worst_hold_$scene.rpt
}

if {[llength $moved] > 0} {
    error "[llength $moved] cells moved, added or removed, first [lrange $moved 0 4]"
}
if {[llength $others] > 0} {
    error "[llength $others] nets outside the change were rerouted, first [lrange $others 0 4]"
}
if {$opens > 0 || $violations > 0} {
    error "the change left $opens wiring faults and $violations router violations"
}
