source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_route.tcl]

# one mode and one corner a session, as sign-off times them
set mode [file rootname [file tail $SDC_FILE]]
set corner $::env(SLACK_CORNER)
if {$corner ni {SS TT FF}} {
    error "slack: SLACK_CORNER is $corner, not one of SS TT FF"
}
set layout_def $eco_def
if {[info exists ::env(SLACK_DEF)]} {
    set layout_def $::env(SLACK_DEF)
}
set spef [file join $::env(SLACK_SPEF_DIR) $corner.spef]
set signoff_report {}
if {[info exists ::env(SLACK_REPORT)]} {
    set signoff_report $::env(SLACK_REPORT)
}
set out_dir $::env(SLACK_OUT)
set tsv_file $out_dir/${mode}_$corner.tsv
set report_file $out_dir/${mode}_${corner}_paths.rpt
set near_file $out_dir/${mode}_${corner}_near.tsv
file mkdir $out_dir $out_dir/liberty
file delete $tsv_file $report_file $near_file
foreach input [list $layout_def $spef $SDC_FILE {*}$signoff_report] {
    if {![file isfile $input]} {
        error "slack: $input is missing"
    }
}
set layout_hash [string range [lindex [exec sha256sum $layout_def] 0] 0 7]

# libraries of the corner
# Each clock gate has a falling arc from CLK to GCLK under the condition that
# the gate is open, and the timer then passes no rising edge through a gate
# whose enable is held. The condition is taken off, as sign-off does, so that
# the registers behind such a gate are timed.
set open_gate_arc {(timing_type : combinational_fall;)\n[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";}

set lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set libs {}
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
                error "slack: no clock gate arc with a condition in $lib"
            }
            set lib $out_dir/liberty/[file tail $lib]
            set file [open $lib w]
            puts -nonewline $file $text
            close $file
        }
        lappend libs $lib
    }
}
lappend libs \
    $PLATFORM_DIR/lib/NLDM/fakeram_256x128.lib \
    $PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib
foreach lib $libs {
    read_liberty $lib
}

# layout, parasitics and constraints
# The parasitics come before the constraints, so that the port budgets
# count from the mean arrival of the extracted clock tree.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout_def
read_spef $spef

# Parasitics of another layout leave routed nets without values, and the
# timer then goes on with wrong delays. Only drivers of unrouted nets, such
# as unused adder outputs, may lack them.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "slack: cannot read the parasitic annotation report"
}
set routed_unannotated {}
foreach line [lrange [split $annotation \n] 1 $unannotated] {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        lappend routed_unannotated $name
        continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        lappend routed_unannotated $name
    }
}
if {$partial > 0 || [llength $routed_unannotated]} {
    error "slack: $spef does not fit $layout_def: $partial drivers partly and [llength $routed_unannotated] routed drivers wholly without parasitics ([lrange $routed_unannotated 0 2])"
}
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# registers and SRAMs
set core_clock clk
set register_clock reg_clk
set lane_pattern {^u_update\.gen_lane\[[0-9]+\]\.u_lane\.}
set srams {}
set lane_registers {}
set registers {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[string match $sram_master_pattern [get_property $cell ref_name]]} {
        if {![string match u_banks.* $name]} {
            error "slack: SRAM $name lies outside u_banks"
        }
        lappend srams $cell
        continue
    }
    lappend registers $cell
    if {[regexp $lane_pattern $name]} {
        lappend lane_registers $cell
    }
}
set domain_registers {}
foreach clock [list $core_clock $register_clock] {
    set cells {}
    foreach cell [all_registers -cells -clock $clock] {
        if {![string match $sram_master_pattern [get_property $cell ref_name]]} {
            dict set cells [get_full_name $cell] $cell
        }
    }
    dict set domain_registers $clock $cells
}

# spare registers with their clock still tied belong to no group
set clocked {}
foreach cell $registers {
    set name [get_full_name $cell]
    if {[string match "${spare_prefix}*" $name] && ![dict exists $domain_registers $core_clock $name]
            && ![dict exists $domain_registers $register_clock $name]} {
        continue
    }
    lappend clocked $cell
}
puts "slack: [expr {[llength $registers] - [llength $clocked]}] unused spare registers set aside"
set registers $clocked
set core_registers [dict values [dict get $domain_registers $core_clock]]
set port_registers [dict values [dict get $domain_registers $register_clock]]
foreach {label cells} [list "lane registers" $lane_registers SRAMs $srams "$register_clock registers" $port_registers] {
    if {![llength $cells]} {
        error "slack: the layout has no $label"
    }
}

# The groups below are disjoint only while every register belongs to one
# clock and the lanes to the core clock.
foreach name [dict keys [dict get $domain_registers $core_clock]] {
    if {[dict exists $domain_registers $register_clock $name]} {
        error "slack: $name is clocked by both $core_clock and $register_clock"
    }
}
foreach cell $lane_registers {
    if {![dict exists $domain_registers $core_clock [get_full_name $cell]]} {
        error "slack: lane register [get_full_name $cell] is not on $core_clock"
    }
}
if {[llength $core_registers] + [llength $port_registers] != [llength $registers]} {
    error "slack: [llength $registers] registers, of which [llength $core_registers] on $core_clock and [llength $port_registers] on $register_clock"
}

# ports of each interface
set skipped [concat $asynchronous_inputs [list $scan_enable]]
foreach clock [all_clocks] {
    lappend skipped [get_full_name [lindex [get_property $clock sources] 0]]
}
set interfaces {
    ingress {in_*}
    egress {out_*}
    register {reg_*}
    scan {scan_in* scan_out*}
}
set interface_ports {}
foreach {interface patterns} $interfaces {
    set inputs {}
    set outputs {}
    foreach port [get_ports $patterns] {
        if {[get_full_name $port] in $skipped} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    if {![llength $inputs] || ![llength $outputs]} {
        error "slack: $interface has [llength $inputs] input and [llength $outputs] output ports"
    }
    dict set interface_ports $interface [list $inputs $outputs]
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $skipped} {
        lappend data_inputs $port
    }
}

# endpoints with a check, found before any group is made
set checked {}
foreach side {max min} {
    dict set checked $side {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        dict set checked $side [get_full_name [get_property $end endpoint]] 1
    }
}

# path groups
# Wherever two groups could meet, their start or end sets are disjoint, so
# that every path fits one group at most. What fits none stays in the
# timer's own groups (clk, reg_clk, path delay and the like), which the
# table adds up as other.
group_path -name lane -from $lane_registers -to $lane_registers
group_path -name sram_in -from [concat $registers $data_inputs] -to $srams
group_path -name sram_out -from $srams
set groups {lane sram_in sram_out}
dict for {interface ports} $interface_ports {
    lassign $ports from_ports to_ports
    group_path -name ${interface}_in -from $from_ports -to $registers
    group_path -name ${interface}_out -from $registers -to $to_ports
    lappend groups ${interface}_in ${interface}_out
}
group_path -name crossing -from $core_registers -to $port_registers
group_path -name crossing -from $port_registers -to $core_registers
lappend groups crossing

# worst path of each group at each endpoint
set others {}
foreach group [sta::path_group_names] {
    if {$group ni $groups && $group ne "unconstrained"} {
        lappend others $group
    }
}
set table {}
set endpoint_worst {}
foreach side {max min} {
    foreach group [concat $groups $others] {
        set row [expr {$group in $groups ? $group : "other"}]
        foreach end [find_timing_paths -path_group [list $group] -path_delay $side \
                -group_path_count 100000000 -endpoint_path_count 1] {
            set pin [get_full_name [get_property $end endpoint]]
            set slack [get_property $end slack]
            set start [get_full_name [get_property $end startpoint]]
            if {![dict exists $table $side $row $pin] || $slack < [lindex [dict get $table $side $row $pin] 0]} {
                dict set table $side $row $pin [list $slack $start]
            }
            if {![dict exists $endpoint_worst $side $pin] || $slack < [dict get $endpoint_worst $side $pin]} {
                dict set endpoint_worst $side $pin $slack
            }
        }
    }
}

# every endpoint with a check must lie in a group
foreach side {max min} {
    set missing {}
    dict for {pin _} [dict get $checked $side] {
        if {![dict exists $endpoint_worst $side $pin]} {
            lappend missing $pin
        }
    }
    if {[llength $missing]} {
        error "slack: [llength $missing] endpoints with a $side check lie in no group: [lrange $missing 0 4]"
    }
}

# empty groups
# Each group must hold paths in both checks, except the crossings in hold,
# which the constraints declare false.
set rows [concat $groups other]
foreach side {max min} {
    foreach row $rows {
        if {$row eq "crossing" && $side eq "min"} {
            if {[dict exists $table $side $row]} {
                error "slack: [dict size [dict get $table $side $row]] crossings have a hold check, which the constraints declare false"
            }
            continue
        }
        if {$row ne "other" && ![dict exists $table $side $row]} {
            error "slack: no $side path in group $row"
        }
    }
}

# table
proc summary {paths limit} {
    set worst {}
    set near 0
    dict for {pin found} $paths {
        lassign $found slack start
        if {$slack < $limit} {
            incr near
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $start $pin]
        }
    }
    list {*}$worst $near [dict size $paths]
}

set near_limit 10.0
set block_worst [dict create max [worst_slack -max] min [worst_slack -min]]
set lines {}
set group_worst {}
foreach row [concat $rows block] {
    set fields [list $mode $corner $row]
    set paths {}
    foreach side {max min} {
        if {$row eq "block"} {
            set found [summary [dict map {pin slack} [dict get $endpoint_worst $side] {list $slack {}}] $near_limit]
        } elseif {[dict exists $table $side $row]} {
            set found [summary [dict get $table $side $row] $near_limit]
        } else {
            set found {}
        }
        if {![llength $found]} {
            lappend fields - 0 0
            lappend paths -
            continue
        }
        lassign $found slack start end near count
        lappend fields [format %.3f $slack] $near $count
        lappend paths [expr {$row eq "block" ? "-" : "$start > $end"}]
        if {$row ne "block" && (![dict exists $group_worst $side] || $slack < [dict get $group_worst $side])} {
            dict set group_worst $side $slack
        }
    }
    lappend lines [concat $fields $paths]
}

# The groups together must give the block's own worst slack.
foreach side {max min} {
    if {abs([dict get $group_worst $side] - [dict get $block_worst $side]) > 0.001} {
        error "slack: the worst $side slack of the groups, [dict get $group_worst $side] ps, is not the block's [dict get $block_worst $side] ps"
    }
}

# sign-off's figures of the same mode and corner
if {$signoff_report ne ""} {
    set file [open $signoff_report]
    set text [read $file]
    close $file
    set fields [list $mode $corner signoff]
    foreach {side check} {max setup min hold} {
        set figure ${check}_slack_${mode}_${corner}_ns
        if {![regexp "\"$figure\":\\s*(\[-+0-9.eE\]+)" $text -> value]} {
            error "slack: $signoff_report has no figure $figure"
        }
        set value [expr {1000.0 * $value}]
        set difference [expr {[dict get $block_worst $side] - $value}]
        puts [format "%s %s %s: %.3f ps here, %.3f ps at sign-off, %+.3f ps apart" \
            $mode $corner $check [dict get $block_worst $side] $value $difference]
        if {abs($difference) > 0.5} {
            error "slack: the worst $check slack, [format %.3f [dict get $block_worst $side]] ps, differs from sign-off's $figure ([format %.3f $value] ps) by more than 0.5 ps"
        }
        lappend fields [format %.3f $value] - -
    }
    lappend lines [concat $fields - -]
}

set tsv [open $tsv_file w]
puts $tsv "# written by flow/slack_groups.tcl in OpenROAD: mode $mode, corner $corner, layout $layout_def (sha256 $layout_hash), parasitics $spef"
puts $tsv "# slack in ps, and near is the count of endpoints whose slack is below $near_limit ps"
puts $tsv [join {mode corner group setup_ps setup_near setup_endpoints hold_ps hold_near hold_endpoints setup_path hold_path} \t]
foreach line $lines {
    puts $tsv [join $line \t]
}
close $tsv

# every endpoint under the near limit, with its group and the startpoint of
# its worst path there
set near_out [open $near_file w]
puts $near_out "# written by flow/slack_groups.tcl in OpenROAD: mode $mode, corner $corner, endpoints whose slack in a group is below $near_limit ps, layout sha256 $layout_hash"
puts $near_out [join {mode corner check group slack_ps endpoint startpoint} \t]
foreach {side check} {max setup min hold} {
    foreach row $rows {
        if {![dict exists $table $side $row]} {
            continue
        }
        dict for {pin found} [dict get $table $side $row] {
            lassign $found slack start
            if {$slack < $near_limit} {
                puts $near_out [join [list $mode $corner $check $row [format %.3f $slack] $pin $start] \t]
            }
        }
    }
}
close $near_out

# named paths of a change, each with its worst setup and hold in this mode
if {[info exists ::env(SLACK_PATHS)]} {
    source $::env(SLACK_PATHS)
    set named_file $out_dir/${mode}_${corner}_named.tsv
    set named_out [open $named_file w]
    puts $named_out "# written by flow/slack_groups.tcl in OpenROAD: mode $mode, corner $corner, paths of $::env(SLACK_PATHS), layout sha256 $layout_hash"
    puts $named_out [join {mode corner path setup_ps hold_ps startpoint endpoint} \t]
    foreach {name path_mode selection} $named_paths {
        if {$path_mode ne $mode} {
            continue
        }
        set fields [list $mode $corner $name]
        set ends {}
        set arguments [eval list $selection]
        foreach side {max min} {
            set found [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1]
            if {[llength $found] == 0} {
                error "slack: the path $name has no timed path ($side)"
            }
            set end [lindex $found 0]
            lappend fields [format %.3f [get_property $end slack]]
            set ends [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
            report_checks {*}$arguments -path_delay $side -format full_clock_expanded \
                -fields {slew capacitance fanout} -digits 2 >> $out_dir/${mode}_${corner}_named.rpt
        }
        puts $named_out [join [concat $fields $ends] \t]
    }
    close $named_out
}

# worst path of each group
foreach side {max min} {
    foreach group [concat $groups $others] {
        report_checks -path_group [list $group] -path_delay $side -group_path_count 1 \
            -format full_clock_expanded -fields {slew capacitance fanout} -digits 2 >> $report_file
    }
}
