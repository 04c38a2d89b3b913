source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {message} {
    puts "FAIL ir drop: $message"
    exit 1
}

foreach name {IR_LAYOUT IR_POINTS IR_OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set layout $::env(IR_LAYOUT)
set points_file $::env(IR_POINTS)
set out $::env(IR_OUT)
foreach path [list $layout $points_file] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
file mkdir $out

# limit and SRAM budgets from the specification's limits
set limits_file [file join [file dirname [info script]] .. signoff iolite_svd.limits.toml]
if {[catch {open $limits_file} stream]} {
    fail "cannot read $limits_file"
}
set limits [read $stream]
close $stream
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $limits -> limit_pct]} {
    fail "$limits_file gives no ir_drop_pct"
}
set macro_mw {}
foreach {-> name milliwatts} [regexp -all -inline -line {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $limits] {
    dict set macro_mw $name $milliwatts
}

# The logic is costed at 112 mW, the 70 mW of the one-lane block scaled by
# cell area to two lanes, well above the workload's average, because both
# lanes draw at once during an update.
set logic_mw 112.0
if {[info exists ::env(IR_LOGIC_MW)]} {
    set logic_mw $::env(IR_LOGIC_MW)
}

# threads
set threads 2
if {[info exists ::env(IR_THREADS)]} {
    set threads $::env(IR_THREADS)
}
set_thread_count $threads

# design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
set reader [expr {[file extension $layout] eq ".odb" ? "read_db" : "read_def"}]
if {[catch {$reader $layout} message] || [catch {read_sdc $SDC_FILE} message]} {
    fail "cannot load the design: $message"
}

# The slow corner's supply is used, because the block is closed there and a
# lower supply draws more current for the same power.
set supply 0.63
if {[info exists ::env(IR_SUPPLY)]} {
    set supply $::env(IR_SUPPLY)
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# resistance
# The kit gives M8 and M9 no resistance (PSM-0021), so they take the sheet
# resistance of M7, which has the same pitch.
source $PLATFORM_DIR/setRC.tcl
set tech [ord::get_db_tech]
set sheet [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} {
    [$tech findLayer $layer] setResistance $sheet
}

# instances by kind
set block [ord::get_db_block]
set logic {}
set unplaced 0
set taps {}
set physical {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        if {![dict exists $macro_mw [$master getName]]} {
            fail "no power budget for macro [$master getName]"
        }
        lappend macros $inst
    } elseif {$type eq "CORE_WELLTAP"} {
        lappend taps $inst
    } elseif {[string match CORE_SPACER* $type] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        lappend physical $inst
    } else {
        lappend logic $inst
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
}

# power of each instance
# A placed design shares the logic budget out by each cell's vectorless
# power. Before placement only the taps stand in the rows, so the budget is
# spread evenly over them, which is uniform over the rows.
set weights {}
if {$unplaced == 0 && [llength $logic] > 0 && [info exists ::env(IR_POWER)]} {
    # instance in the first column, watts in the column named total or else the last
    set stream [open $::env(IR_POWER)]
    set column end
    while {[gets $stream line] >= 0} {
        set fields [split $line "\t"]
        set total [lsearch -nocase $fields total]
        if {$total >= 0} {
            set column $total
        }
        set watts [lindex $fields $column]
        if {[string is double -strict $watts]} {
            dict set weights [string map {\\ {}} [lindex $fields 0]] $watts
        }
    }
    close $stream
    set spread "in proportion to $::env(IR_POWER)"
} elseif {$unplaced == 0 && [llength $logic] > 0} {
    set scene [sta::cmd_scene]
    foreach inst $logic {
        dict set weights [string map {\\ {}} [$inst getName]] [lindex [sta::instance_power [sta::db_inst_to_sta $inst] $scene] 3]
    }
    set spread "in proportion to the vectorless power of each cell"
} elseif {$unplaced == [llength $logic] && [llength $taps] > 0} {
    # Taps stand closer together in short rows, so each one is weighted by
    # the length of row around it.
    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getName]]
    }
    set members {}
    foreach inst $taps {
        set box [$inst getBBox]
        set y [$box yMin]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set home ""
        if {[dict exists $segments $y]} {
            foreach segment [dict get $segments $y] {
                if {$centre >= [lindex $segment 0] && $centre <= [lindex $segment 1]} {
                    set home $segment
                }
            }
        }
        if {$home eq ""} {
            fail "tap [$inst getName] stands in no row"
        }
        dict lappend members $home [list $centre [$inst getName]]
    }
    dict for {segment list} $members {
        lassign $segment row_start row_end
        set ordered [lsort -integer -index 0 $list]
        set count [llength $ordered]
        for {set index 0} {$index < $count} {incr index} {
            set left [expr {$index == 0 ? $row_start : ([lindex $ordered $index-1 0] + [lindex $ordered $index 0]) / 2.0}]
            set right [expr {$index == $count - 1 ? $row_end : ([lindex $ordered $index 0] + [lindex $ordered $index+1 0]) / 2.0}]
            dict set weights [string map {\\ {}} [lindex $ordered $index 1]] [expr {$right - $left}]
        }
    }
    set spread "uniform over the rows through their [llength $taps] taps, since no logic cell is placed"
} else {
    fail "$unplaced of [llength $logic] logic cells are unplaced"
}

set total_weight 0.0
set missing 0
foreach inst $logic {
    if {![dict exists $weights [string map {\\ {}} [$inst getName]]]} {
        incr missing
    }
}
foreach inst [concat $logic $taps] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $weights $name]} {
        set total_weight [expr {$total_weight + [dict get $weights $name]}]
    }
}
if {$unplaced == 0 && $missing > 0} {
    fail "the power of $missing logic cells is not known"
}
if {$total_weight <= 0.0} {
    fail "the instances draw no power"
}

set sram_total 0.0
foreach inst $macros {
    set watts [expr {[dict get $macro_mw [[$inst getMaster] getName]] / 1000.0}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set sram_total [expr {$sram_total + $watts}]
}
set scale [expr {$logic_mw / 1000.0 / $total_weight}]
set dbu [$block getDbUnitsPerMicron]
set stream [open [file join $out instance_power.tsv] w]
puts $stream "instance\tx\ty\twatts"
foreach inst [concat $logic $taps $physical] {
    set name [string map {\\ {}} [$inst getName]]
    set watts 0.0
    if {[dict exists $weights $name]} {
        set watts [expr {[dict get $weights $name] * $scale}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    if {$watts > 0.0} {
        set box [$inst getBBox]
        puts $stream [format "%s\t%.3f\t%.3f\t%.4g" $name [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}] $watts]
    }
}
close $stream

set total_mw [expr {$logic_mw + 1000.0 * $sram_total}]
set power_line [format "power: logic %.1f mW %s, SRAMs %.1f mW over %d macros, %.1f mW and %.1f mA at %.2f V" \
    $logic_mw $spread [expr {1000.0 * $sram_total}] [llength $macros] $total_mw [expr {$total_mw / $supply}] $supply]
if {[string match "*vectorless*" $spread]} {
    append power_line [format " (the vectorless total is %.1f mW)" [expr {1000.0 * $total_weight}]]
}

# feed points
set stream [open $points_file]
gets $stream header
set feeds {VDD {} VSS {}}
while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] net layer x y
    if {![dict exists $feeds $net] || $layer ne "M9" || ![string is double -strict $x] || ![string is double -strict $y]} {
        fail "cannot read feed point '$line' of $points_file"
    }
    dict lappend feeds $net [list $x $y]
}
close $stream

# Each feed point stands for the 3 um of strap around it, so the points of
# a pad together cover its footprint.
set point_size 3.0

# drop on each rail
set results {}
set failed 0
foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    if {[llength [dict get $feeds $net]] == 0} {
        fail "$net: no feed point"
    }
    set vsrc [file join $out $net.vsrc]
    set stream [open $vsrc w]
    foreach point [dict get $feeds $net] {
        puts $stream [format "%.3f,%.3f,%.3f,%.4f" {*}$point $point_size $volts]
    }
    close $stream

    set voltages [file join $out $net.voltage.csv]
    file delete $voltages
    if {[catch {analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages \
                    -error_file [file join $out $net.errors.rpt]} message]} {
        fail "analyze_power_grid stopped on $net: $message"
    }

    set stream [open $voltages]
    gets $stream header
    set worst -1.0
    set sum 0.0
    set count 0
    while {[gets $stream line] >= 0} {
        lassign [split $line ","] inst pin layer x y voltage
        set drop [expr {abs($voltage - $volts)}]
        set sum [expr {$sum + $drop}]
        incr count
        if {$drop > $worst} {
            set worst $drop
            set where "$inst ($x, $y)"
        }
    }
    close $stream
    if {$count == 0} {
        fail "$net: no pin voltages in $voltages"
    }

    set pct [expr {100.0 * $worst / $supply}]
    set verdict [expr {$pct <= $limit_pct ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    lappend results [format "%s ir drop %s: %.2f%% of %.2f V, %.1f mV at %s, average %.1f mV over %d pins, fed at %d points (limit %g%%)" \
        $verdict $net $pct $supply [expr {1000.0 * $worst}] $where [expr {1000.0 * $sum / $count}] $count \
        [llength [dict get $feeds $net]] $limit_pct]
}

set stream [open [file join $out ir_drop.txt] w]
puts $stream "layout: $layout"
puts $stream $power_line
puts $power_line
foreach line $results {
    puts $line
    puts $stream $line
}
close $stream
exit $failed
