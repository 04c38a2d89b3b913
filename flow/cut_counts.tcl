# Each cut is moved onto a gcell edge, so that a guide across it is a wire
# across it and not one inside a gcell that the cut divides.
proc report_cuts {block guide_file report_file} {
    global row_macro ingress_width egress_width column_plan
    set dbu [$block getDbUnitsPerMicron]
    set tech [[ord::get_db] getTech]

    # band and keep-out
    set core [$block getCoreArea]
    set band_top [$core yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $row_macro} {
            set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
        }
    }
    set band_bottom [$core yMin]
    set keepout {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box yMin] <= [$core yMin]} {
            set keepout [list [$box xMin] [$box xMax] [$box yMax]]
        }
    }
    if {$keepout eq ""} {
        error "no keep-out on the south edge"
    }
    lassign $keepout keepout_lx keepout_ux keepout_uy

    # cuts on gcell edges
    set plan [open $column_plan]
    set lane_count 0
    gets $plan
    while {[gets $plan line] >= 0} {
        set lane_count [expr {max($lane_count, [lindex [split $line \t] 1] + 1)}]
    }
    close $plan
    set band_lx [expr {[$core xMin] + round($ingress_width * $dbu)}]
    set band_ux [expr {[$core xMax] - round($egress_width * $dbu)}]
    set gcell_grid [$block getGCellGrid]
    set cuts {}
    for {set step 0} {$step <= 2 * $lane_count} {incr step} {
        set x [expr {$band_lx + $step * ($band_ux - $band_lx) / (2 * $lane_count)}]
        lappend cuts [nearest [$gcell_grid getGridX] $x]
    }
    set edge_y [nearest [$gcell_grid getGridY] $keepout_uy]

    # guides across the cuts
    set across_layers {M2 M4 M6}
    set edge_layers {M3 M5 M7}
    set crossings {}
    set guides [open $guide_file]
    while {[gets $guides line] >= 0} {
        if {[llength $line] != 5} {
            continue
        }
        lassign $line lx ly ux uy layer
        if {$layer in $across_layers && $uy > $band_bottom && $ly < $band_top} {
            foreach cut $cuts {
                if {$lx < $cut && $ux > $cut} {
                    dict incr crossings "$cut $layer"
                }
            }
        }
        if {$layer in $edge_layers && $ly < $edge_y && $uy > $edge_y && $ux > $keepout_lx && $lx < $keepout_ux} {
            dict incr crossings "edge $layer"
        }
    }
    close $guides

    # tracks
    set tracks {}
    foreach layer $across_layers {
        set count 0
        foreach y [[$block findTrackGrid [$tech findLayer $layer]] getGridY] {
            if {$y >= $band_bottom && $y < $band_top} {
                incr count
            }
        }
        dict set tracks $layer $count
    }
    foreach layer $edge_layers {
        set count 0
        foreach x [[$block findTrackGrid [$tech findLayer $layer]] getGridX] {
            if {$x >= $keepout_lx && $x < $keepout_ux} {
                incr count
            }
        }
        dict set tracks $layer $count
    }

    set report [open $report_file w]
    puts $report [format "%-16s %-6s %8s %8s %7s" cut_um layer wires tracks use_pct]
    set lines {}
    foreach cut $cuts {
        lappend lines [format "x %.2f" [expr {$cut / double($dbu)}]] $cut $across_layers
    }
    lappend lines [format "keep-out y %.2f" [expr {$edge_y / double($dbu)}]] edge $edge_layers
    foreach {label key layers} $lines {
        set wires 0
        set capacity 0
        foreach layer $layers {
            set count 0
            if {[dict exists $crossings "$key $layer"]} {
                set count [dict get $crossings "$key $layer"]
            }
            set available [dict get $tracks $layer]
            puts $report [format "%-16s %-6s %8d %8d %7.1f" $label $layer $count $available [expr {100.0 * $count / max(1, $available)}]]
            incr wires $count
            incr capacity $available
        }
        puts $report [format "%-16s %-6s %8d %8d %7.1f" $label all $wires $capacity [expr {100.0 * $wires / max(1, $capacity)}]]
    }
    close $report
    puts [exec cat $report_file]
}

proc nearest {values target} {
    set best [lindex $values 0]
    foreach value $values {
        if {abs($value - $target) < abs($best - $target)} {
            set best $value
        }
    }
    return $best
}
