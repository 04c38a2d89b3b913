source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_route.tcl]

set route_db $global_route_db
if {[info exists ::env(CONGESTION_DB)]} {
    set route_db $::env(CONGESTION_DB)
}
set table $::env(CONGESTION_TABLE)
file mkdir [file dirname $table]

read_db $route_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "$route_db holds no gcell grid, so it was never routed globally"
}

# The router keeps, for every gcell and layer, the tracks of the layer
# (both directions added) as capacity, and as usage the tracks that routes
# take plus those lost to blockages, the grid and the layer adjustments.
set out [open $table w]
puts $out "# written by flow/congestion_map.tcl from $route_db"
puts $out [join [list design [$block getName] [$block getDbUnitsPerMicron]] \t]
set die [$block getDieArea]
puts $out [join [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \t]
puts $out [join [concat grid_x [$grid getGridX]] \t]
puts $out [join [concat grid_y [$grid getGridY]] \t]

# macros and blockages, to draw over the map
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out [join [list macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts $out [join [list obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $out [join [list blockage placement [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
}

# capacity and usage by gcell, a pair of columns per layer
set layers {}
foreach name $signal_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "no layer $name in the technology of $route_db"
    }
    lappend layers $layer
}
set header {gcells x y}
foreach name $signal_layers {
    lappend header ${name}_capacity ${name}_usage
}
puts $out [join $header \t]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
for {set y 0} {$y < $rows} {incr y} {
    for {set x 0} {$x < $columns} {incr x} {
        set line [list gcell $x $y]
        foreach layer $layers {
            lappend line [$grid getCapacity $layer $x $y] [$grid getUsage $layer $x $y]
        }
        puts $out [join $line \t]
    }
}
close $out
puts "congestion map of $columns x $rows gcells on [llength $layers] layers written to $table"
