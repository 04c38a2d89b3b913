source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]
file mkdir $RESULTS_DIR $REPORTS_DIR

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $NETLIST
link_design iolite_svd

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    set row_site [$lib findSite $site]
    if {$row_site ne "NULL"} {
        break
    }
}
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]

# cell and macro areas of the netlist
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> base flavor] && [dict exists $scan_twins $base]} {
        set twin [$db findMaster "[dict get $scan_twins $base]_$flavor"]
        set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
    }
}

# macros by instance name
set macro_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_insts $inst
    }
}
set sram {}
foreach name [concat $sram_row $sram_band] {
    set pattern [format $sram_pattern $name]
    set found {}
    foreach inst $macro_insts {
        if {[regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $name: [llength $found] instances match $pattern"
    }
    dict set sram $name [lindex $found 0]
}
set row_master [[dict get $sram [lindex $sram_row 0]] getMaster]
set sram_width [expr {[$row_master getWidth] / double($dbu)}]
set sram_height [expr {[$row_master getHeight] / double($dbu)}]
set channels [expr {[llength $sram_row] / 2}]

# outline
# The core holds the cells with their allowance, the scan twins' growth and
# the macros at the target utilization. It is widened, if need be, until
# the SRAM row fits with the narrowest channels.
set core_needed [expr {($cell_area * (1.0 + $cell_allowance) + $scan_growth + $macro_area) / $target_utilization}]
if {$core_width ne "" && $core_height ne ""} {
    set width $core_width
    set height $core_height
} else {
    set width [expr {sqrt($core_needed * $aspect_ratio)}]
    set row_least [expr {[llength $sram_row] * $sram_width + $channels * $channel_min}]
    if {$width < $row_least} {
        set width $row_least
    }
    set height [expr {$core_needed / $width}]
    set width [expr {ceil($width / $site_width) * $site_width}]
    set height [expr {ceil($height / $row_height) * $row_height}]
}
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $width}]
set core_uy [expr {$core_margin + $height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
puts [format "outline: cells %.0f um2, scan growth %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $scan_growth $macro_area $width $height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $PLATFORM_DIR/openRoad/make_tracks.tcl

# SRAM row along the north edge
# Each pair faces one channel: the west macro is mirrored so that its pins,
# on the left edge in R0, turn east.
set channel [expr {($width - [llength $sram_row] * $sram_width) / $channels}]
set channel [expr {min($channel_max, floor($channel / $site_width + 1e-6) * $site_width)}]
if {$channel < $channel_min} {
    error "channels of $channel um are below $channel_min um"
}

# macro edges fall on row boundaries and M4 tracks, every 2.16 um
set macro_step [expr {$row_height * 8}]
set row_y [expr {floor(($core_uy - $sram_height) / $macro_step + 1e-6) * $macro_step}]
set x $core_lx
foreach {west east} $sram_row {
    set inst [dict get $sram $west]
    place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation MY -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + $sram_width + $channel}]
    set inst [dict get $sram $east]
    place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + $sram_width}]
}
puts [format "SRAM row: %.2f um with channels of %.3f um" [expr {$x - $core_lx}] $channel]

# S at the east end of the band, pins facing west
set inst [dict get $sram $sram_band]
set band_master [$inst getMaster]
set s_x [expr {$core_ux - [$band_master getWidth] / double($dbu)}]
set s_x [expr {$core_lx + floor(($s_x - $core_lx) / $site_width + 1e-6) * $site_width}]
set s_y [expr {$row_y - 2 * $macro_halo - [$band_master getHeight] / double($dbu)}]
set s_y [expr {floor($s_y / $macro_step + 1e-6) * $macro_step}]
place_macro -macro_name [$inst getName] -location [list $s_x $s_y] -orientation R0 -exact
$inst setPlacementStatus FIRM

# keep-out for the monitor
set die_center [expr {$die_ux / 2.0}]
set keepout_lx [expr {round(($die_center - $keepout_width / 2.0) * $dbu)}]
set keepout_ux [expr {round(($die_center + $keepout_width / 2.0) * $dbu)}]
set keepout_uy [expr {round($keepout_height * $dbu)}]
odb::dbBlockage_create $block $keepout_lx 0 $keepout_ux $keepout_uy
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] $keepout_lx 0 $keepout_ux $keepout_uy
}

# Rows are split around the keep-out by hand, because the tap step cuts them
# around macros only. The M1 and M2 rails then stop at it too.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= 0 || [$box yMin] >= $keepout_uy || [$box xMax] <= $keepout_lx || [$box xMin] >= $keepout_ux} {
        continue
    }
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set step [$row_site getWidth]
    set west_sites [expr {($keepout_lx - [$box xMin]) / $step}]
    set east_x [expr {[$box xMin] + int(ceil(double($keepout_ux - [$box xMin]) / $step)) * $step}]
    set east_sites [expr {([$box xMax] - $east_x) / $step}]
    set y [$box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $row_site [$box xMin] $y $orient HORIZONTAL $west_sites $step
    odb::dbRow_create $block ${name}_east $row_site $east_x $y $orient HORIZONTAL $east_sites $step
}

# taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows in channels under 14 um can come out of the tap step without a tap,
# so each channel row that has none gets one at its west end.
set tap_master [$db findMaster $tap_cell]
set taps_at {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        dict lappend taps_at [[$inst getBBox] yMin] [[$inst getBBox] xMin]
    }
}
set channel_taps 0
foreach {west east} $sram_row {
    set channel_lx [[[dict get $sram $west] getBBox] xMax]
    set channel_ux [[[dict get $sram $east] getBBox] xMin]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] < $channel_lx || [$box xMax] > $channel_ux} {
            continue
        }
        set tapped 0
        if {[dict exists $taps_at [$box yMin]]} {
            foreach tap_x [dict get $taps_at [$box yMin]] {
                if {$tap_x >= [$box xMin] && $tap_x < [$box xMax]} {
                    set tapped 1
                }
            }
        }
        if {!$tapped} {
            set tap [odb::dbInst_create $block $tap_master "channel_tap_${west}_[$row getName]"]
            $tap setOrient [$row getOrient]
            $tap setLocation [$box xMin] [$box yMin]
            $tap setPlacementStatus FIRM
            incr channel_taps
        }
    }
}
puts "channel taps added: $channel_taps"

# pins
# Since the two-lane outline was frozen every pin stands where the first
# layout in it put it, so that later netlists keep the abstract. The frozen
# positions are generated from that layout's LEF, and the placement below
# is what made them.
if {$frozen_pins ne ""} {
    source $frozen_pins
} else {
    # A stretch of the west or east edge beside a macro takes no pins, because
    # the macro blocks M4 there, and the stretch runs on to a corner that the
    # macro nearly reaches. North pins cross the SRAMs on M5 to M7.
    set pin_excludes {}
    foreach inst $macro_insts {
        set box [$inst getBBox]
        set low [expr {[$box yMin] / double($dbu) - $macro_halo}]
        set high [expr {[$box yMax] / double($dbu) + $macro_halo}]
        if {$low - $core_ly < $pin_macro_clearance} {
            set low 0
        }
        if {$core_uy - $high < $pin_macro_clearance} {
            set high $die_uy
        }
        set span [format "%.2f-%.2f" $low $high]
        if {[$box xMin] / double($dbu) - $core_lx < $pin_macro_clearance} {
            lappend pin_excludes -exclude left:$span
        }
        if {$core_ux - [$box xMax] / double($dbu) < $pin_macro_clearance} {
            lappend pin_excludes -exclude right:$span
        }
    }
    set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:*
    set_io_pin_constraint -pin_names [get_ports $east_pins] -region right:*
    set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:*

    # south pins are set in order so that chain N starts and ends under its
    # strip. The chains share the edge on both sides of the keep-out evenly,
    # clear of the clock, reset and scan enable pins beside it.
    set keepout_west [expr {$keepout_lx / double($dbu)}]
    set keepout_east [expr {$keepout_ux / double($dbu)}]
    set clear 3.0
    set west_lx [expr {$core_lx + 2.0}]
    set west_ux [expr {$keepout_west - $clear - 3.0}]
    set east_lx [expr {$keepout_east + $clear + 4.0}]
    set east_ux [expr {$core_ux - 9.0}]
    set edge_length [expr {($west_ux - $west_lx) + ($east_ux - $east_lx)}]
    set chain_pitch [expr {$edge_length / ($scan_chains - 1)}]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        if {$chain == $scan_register_chain} {
            set x [expr {$core_ux - 6.0}]
        } else {
            set index [expr {$chain < $scan_register_chain ? $chain : $chain - 1}]
            set offset [expr {($index + 0.5) * $chain_pitch}]
            if {$offset < $west_ux - $west_lx} {
                set x [expr {$west_lx + $offset}]
            } else {
                set x [expr {$east_lx + $offset - ($west_ux - $west_lx)}]
            }
        }
        place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_vertical -location [list [expr {$x - 0.5}] 0] -force_to_die_boundary
        place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_vertical -location [list [expr {$x + 0.5}] 0] -force_to_die_boundary
    }
    place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$keepout_west - $clear}] 0] -force_to_die_boundary
    place_pin -pin_name scan_en -layer $pin_layer_vertical -location [list [expr {$keepout_east + $clear}] 0] -force_to_die_boundary
    place_pin -pin_name rst_n -layer $pin_layer_vertical -location [list [expr {$keepout_east + $clear + 1.0}] 0] -force_to_die_boundary

    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
        {*}$pin_excludes -exclude bottom:*
}

# scan twins
set swapped [swap_scan_flops $block $scan_twins scan_en]
puts "scan flip-flops: $swapped"

write_db $floorplan_db
