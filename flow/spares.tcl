source [file join [file dirname [info script]] settings.tcl]
file mkdir $RESULTS_DIR $REPORTS_DIR

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $columns_db

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]
set reach [expr {round($spare_reach * $dbu)}]
set padding [expr {$spare_padding * $site_width}]

# rows, and what no spare may overlap
# Macros count with their halo, and every fixed cell (taps and the column
# registers) with its own box.
set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set halo [expr {round($macro_halo * $dbu)}]
set obstacles {}
set macros {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set taken {}
dict for {y spans} $rows_at {
    dict set taken $y {}
    foreach box $obstacles {
        lassign $box lx ly ux uy
        if {$ly < $y + $row_height && $uy > $y} {
            dict lappend taken $y [list $lx $ux]
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            if {[dict exists $taken $y]} {
                dict lappend taken $y [list [$box xMin] [$box xMax]]
            }
        }
    }
}

proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box lx ly ux uy
        if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
            return 1
        }
    }
    return 0
}

# island points
# The band's grid starts half a pitch in from the core's south-west corner.
# A point that falls in the keep-out or on a macro is dropped. The channels
# are the gaps between neighbouring macros of the SRAM row.
set pitch [expr {round($spare_pitch * $dbu)}]
set band_top [$core yMax]
foreach macro $macros {
    if {[[[$block findInst [lindex $macro 4]] getMaster] getName] eq $row_macro} {
        set band_top [expr {min($band_top, [lindex $macro 1])}]
    }
}
set islands {}
set column 0
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set row 0
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < $band_top - $halo} {incr y $pitch} {
        if {![inside $x $y $obstacles]} {
            lappend islands [format "b%02d_%d" $column $row] $x $y
        }
        incr row
    }
    incr column
}
set row_macros {}
foreach macro $macros {
    if {[[[$block findInst [lindex $macro 4]] getMaster] getName] eq $row_macro} {
        lappend row_macros $macro
    }
}
set row_macros [lsort -integer -index 0 $row_macros]
set channel 0
for {set index 1} {$index < [llength $row_macros]} {incr index} {
    set west [lindex [lindex $row_macros [expr {$index - 1}]] 2]
    set east [lindex [lindex $row_macros $index] 0]
    if {$east - $west < 2 * $halo + $pitch / 5} {
        continue
    }
    lassign [lindex $row_macros $index] lx ly ux uy
    for {set point 0} {$point < $spare_channel_islands} {incr point} {
        set y [expr {$ly + round(($point + 0.5) * ($uy - $ly) / double($spare_channel_islands))}]
        lappend islands [format "c%d_%d" $channel $point] [expr {($west + $east) / 2}] $y
    }
    incr channel
}
foreach {unit x y} $spare_extra_islands {
    lappend islands $unit [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

# nearest free site to a point, within reach, for a cell of the given width
proc free_site {target_x target_y width} {
    global rows_at taken row_height site_width reach padding
    set best {}
    set best_cost $reach
    foreach y [lsort -integer [dict keys $rows_at]] {
        set dy [expr {abs($y + $row_height / 2 - $target_y)}]
        if {$dy >= $best_cost} {
            continue
        }
        set spans [lsort -integer -index 0 [dict get $taken $y]]
        foreach segment [dict get $rows_at $y] {
            lassign $segment row_lx row_ux orient
            set gap_lx $row_lx
            foreach span [concat $spans [list [list $row_ux $row_ux]]] {
                lassign $span span_lx span_ux
                set gap_ux [expr {min($span_lx, $row_ux)}]
                if {$gap_ux - $gap_lx >= $width} {
                    set x [expr {$target_x - $width / 2}]
                    set x [expr {$row_lx + (($x - $row_lx + $site_width / 2) / $site_width) * $site_width}]
                    set low [expr {$row_lx + (($gap_lx - $row_lx + $site_width - 1) / $site_width) * $site_width}]
                    set high [expr {$row_lx + (($gap_ux - $width - $row_lx) / $site_width) * $site_width}]
                    if {$low <= $high} {
                        set x [expr {min(max($x, $low), $high)}]
                        set cost [expr {$dy + abs($x + $width / 2 - $target_x)}]
                        if {$cost < $best_cost} {
                            set best [list $x $y $orient]
                            set best_cost $cost
                        }
                    }
                }
                set gap_lx [expr {max($gap_lx, $span_ux)}]
            }
        }
    }
    return $best
}

# islands
# The ties stand at the island's point, each spare as close round them as
# the free sites allow, a site apart from its neighbours in the island.
set tie_master [$db findMaster $spare_tie]
set table [open $spare_table w]
puts $table "instance\tisland\tmaster\tx\ty\torient\tisland_x\tisland_y"
set spare_count 0
set tie_count 0
set spare_area 0
foreach {island point_x point_y} $islands {
    set prefix "${spare_prefix}${island}_"
    set cells {}
    foreach {name count} $spare_cells {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spare cell $name is not in the kit"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend cells $master
        }
    }
    set inputs 0
    foreach master $cells {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                incr inputs
            }
        }
    }
    set ties [expr {($inputs + $spare_tie_loads - 1) / $spare_tie_loads}]
    set order {}
    for {set tie 0} {$tie < $ties} {incr tie} {
        lappend order [list $tie_master [format "%stie%d" $prefix $tie]]
    }
    set number 0
    foreach master $cells {
        lappend order [list $master [format "%s%02d" $prefix $number]]
        incr number
    }

    set placed {}
    foreach entry $order {
        lassign $entry master name
        set width [$master getWidth]
        set site [free_site $point_x $point_y [expr {$width + 2 * $padding}]]
        if {$site eq ""} {
            error "island $island: no free site for $name within $spare_reach um"
        }
        lassign $site x y orient
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation [expr {$x + $padding}] $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + $width + 2 * $padding}]]
        lappend placed $inst
        puts $table [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%.3f\t%.3f" $name $island [$master getName] \
            [expr {($x + $padding) / double($dbu)}] [expr {$y / double($dbu)}] $orient \
            [expr {$point_x / double($dbu)}] [expr {$point_y / double($dbu)}]]
        set spare_area [expr {$spare_area + $width * $row_height}]
    }

    # every input low, through the island's ties in turn
    set tie_insts [lrange $placed 0 [expr {$ties - 1}]]
    set nets {}
    foreach tie $tie_insts {
        set net [odb::dbNet_create $block "[$tie getName]_low"]
        $net setSigType SIGNAL
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        lappend nets $net
    }
    set load 0
    foreach inst [lrange $placed $ties end] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [lindex $nets [expr {$load / $spare_tie_loads}]]
                incr load
            }
        }
    }
    # repair and the timing ECO leave them alone
    foreach inst $placed {
        $inst setDoNotTouch 1
    }
    foreach net $nets {
        $net setDoNotTouch 1
    }
    incr spare_count [expr {[llength $placed] - $ties}]
    incr tie_count $ties
}
close $table
global_connect

# utilization with and without the spares
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
        incr macro_area $area
    } else {
        incr cell_area $area
    }
}
set core_area [expr {[$core dx] * [$core dy]}]
puts [format "spare islands: %d, spares: %d, ties: %d, %.1f um2" [expr {[llength $islands] / 3}] \
    $spare_count $tie_count [expr {$spare_area / double($dbu * $dbu)}]]
puts [format "utilization: %.2f%% with the spares, %.2f%% without" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100.0 * ($cell_area + $macro_area - $spare_area) / $core_area}]]

write_db $spares_db
