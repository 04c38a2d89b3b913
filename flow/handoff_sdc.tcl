source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_route.tcl]

# One mode at one corner per session, since the clock arrivals that the
# port delays count from differ between the corners.
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
if {$corner ni {slow fast}} {
    error "HANDOFF_CORNER is $corner, not slow or fast"
}
set flow_sdcs [dict create func $SDC_FILE shift $shift_sdc]
if {![dict exists $flow_sdcs $mode]} {
    error "HANDOFF_MODE is $mode, not one of [dict keys $flow_sdcs]"
}
set flow_sdc [dict get $flow_sdcs $mode]
set suffix [dict get {slow ss fast ff} $corner]
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
set sdc_out $handoff_dir/${mode}_$suffix.sdc

# routed layout, parasitics ahead of the constraints as in sign-off
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $eco_db
read_spef $eco_spef
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# clock arrival at the register that a clock's port budgets count from
proc reference_arrival {clock} {
    global references
    if {[dict exists $references $clock]} {
        return [dict get $references $clock]
    }
    if {[info commands at_mean_arrival] eq ""} {
        error "the flow SDC asks for the mean arrival of $clock, but the procedures that measure it were not loaded"
    }
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "at_mean_arrival $clock gave '$words', with no reference pin: the clock tree is not propagated"
    }
    set pin [lindex $words $at+1]
    set name [get_full_name $pin]
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head "($clock ^) r "
    set start [string first $head $text]
    if {$start < 0 || [scan [string range $text $start+[string length $head] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock at $name"
    }
    dict set references $clock [dict create pin $name early $early late $late]
    return [dict get $references $clock]
}
set references {}

# Tcl words of a command line: rendered object queries stay as they are,
# everything else is quoted as a list element.
proc render_words {words} {
    global queries
    set rendered {}
    foreach word $words {
        if {[dict exists $queries $word]} {
            lappend rendered $word
        } elseif {[string match {*\[get_*} $word] || [string match {*\[all_*} $word]} {
            error "'$word' mixes object queries with other words, which the generator cannot write out"
        } else {
            lappend rendered [list $word]
        }
    }
    return [join $rendered " "]
}

# A pattern list is written in one pair of braces, so that bit-selects
# read as names.
proc render_query {name args} {
    global queries
    set words [list $name]
    foreach word $args {
        if {[string index $word 0] eq "-" || [llength $word] <= 1 && [string is wordchar -strict [string map {* "" / "" . ""} $word]]} {
            lappend words $word
        } else {
            lappend words "{[join $word " "]}"
        }
    }
    set text "\[[join $words " "]\]"
    dict set queries $text 1
    return $text
}
set queries {}

proc emit {line} {
    lappend ::emitted $line
}

proc emit_command {name args} {
    emit "$name [render_words $args]"
}

# Port delays that name the reference register of the mean arrival get its
# arrival as a number, late for the setup side and early for the hold side
# of an input, and the other way round for an output, whose delay is
# subtracted.
proc emit_port_delay {name args} {
    set clock ""
    set reference ""
    set sides {}
    set kept {}
    set values {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -exact -- $word {
            -clock {
                set clock [lindex $args [incr index]]
                lappend kept -clock $clock
            }
            -reference_pin {
                set reference [lindex $args [incr index]]
            }
            -max - -min {
                lappend sides [string range $word 1 end]
            }
            default {
                lappend values $word
            }
        }
    }
    if {$reference eq ""} {
        emit_command $name {*}$args
        return
    }
    if {$reference ne "@$clock"} {
        error "$name names the reference pin $reference, not the mean arrival of its own clock"
    }
    set delay [lindex $values end-1]
    set objects [lindex $values end]
    set flags [lrange $values 0 end-2]
    if {![string is double -strict $delay]} {
        error "$name has the delay '$delay', not a number"
    }
    if {![llength $sides]} {
        set sides {max min}
    }
    set arrival [reference_arrival $clock]
    foreach side $sides {
        set edge [expr {($side eq "max") == ($name eq "set_input_delay") ? "late" : "early"}]
        set offset [dict get $arrival $edge]
        set value [expr {$name eq "set_input_delay" ? $delay + $offset : $delay - $offset}]
        emit "$name [render_words [concat $kept -$side $flags]] [format %.3f $value] [render_words [list $objects]]"
    }
}

proc mean_arrival_words {clock} {
    reference_arrival $clock
    return [list -clock $clock -reference_pin @$clock]
}

# Only the file that measures the mean arrival may be sourced, and its
# procedure gives way to the numbers of this layout.
proc source_arrival_file {child file} {
    if {[file tail $file] ne "sdc.tcl"} {
        error "the flow SDC sources $file, which has no place in a hand-off SDC"
    }
    interp alias $child at_mean_arrival {} mean_arrival_words
}

# flow SDC in a safe interpreter, whose SDC commands only write themselves out
set child [interp create -safe]
set commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_clock_groups set_clock_gating_check set_propagated_clock set_timing_derate set_case_analysis
    set_driving_cell set_drive set_input_transition set_load set_max_transition set_max_capacitance
    set_max_fanout set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
    group_path set_ideal_network set_units
}
foreach command $commands {
    interp alias $child $command {} emit_command $command
}
foreach command {set_input_delay set_output_delay} {
    interp alias $child $command {} emit_port_delay $command
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs all_clocks all_registers} {
    interp alias $child $query {} render_query $query
}
interp alias $child source {} source_arrival_file $child

# Each command of the flow SDC is run on its own, so that the comments and
# blank lines around it keep their place.
set source_file [open $flow_sdc]
set lines [split [read $source_file] "\n"]
close $source_file
set body {}
set chunk {}
set chunk_comments {}
foreach line $lines {
    set trimmed [string trim $line]
    if {$chunk eq "" && $trimmed eq ""} {
        lappend body ""
        continue
    }
    if {$chunk eq "" && [string index $trimmed 0] eq "#"} {
        lappend body $trimmed
        continue
    }
    append chunk $line "\n"
    if {[string index $trimmed 0] eq "#"} {
        lappend chunk_comments $trimmed
    }
    if {![info complete $chunk]} {
        continue
    }
    set emitted {}
    if {[catch {interp eval $child $chunk} message]} {
        error "$flow_sdc: $message, in: [string trim $chunk]"
    }
    lappend body {*}$chunk_comments {*}$emitted
    set chunk {}
    set chunk_comments {}
}
if {$chunk ne ""} {
    error "$flow_sdc ends inside a command"
}
interp delete $child

# Clocks are propagated after their group, since every port delay counts
# from the routed tree.
set last_clock [lsearch -all -regexp $body {^create_(generated_)?clock }]
if {![llength $last_clock]} {
    error "$flow_sdc creates no clock"
}
set group_end [lsearch -exact -start [lindex $last_clock end] $body ""]
if {$group_end < 0} {
    set group_end [llength $body]
}
set body [linsert $body $group_end \
    "# The port delays count from the routed tree, so the clocks are propagated." \
    "set_propagated_clock \[all_clocks\]"]

# Blank lines stand once between groups. A comment whose commands wrote
# nothing, such as a variable, joins the group after it.
set text {}
set previous ""
foreach line $body {
    if {$line eq "" && ($previous eq "" || [string index $previous 0] eq "#")} {
        continue
    }
    lappend text $line
    set previous $line
}
if {[lindex $text end] eq ""} {
    set text [lrange $text 0 end-1]
}

# provenance and the arrivals taken for each clock
set layout_hash [string range [lindex [exec sha256sum $eco_def] 0] 0 15]
set header [list \
    "# generated by handoff_sdc.tcl from [file tail $flow_sdc], mode $mode, [dict get {slow SS fast FF} $corner] corner only" \
    "# layout [file tail $eco_def] sha256 $layout_hash, parasitics [file tail $eco_spef]" \
    "# Port delays count from the clock edge at the clock port. Each is the budget of" \
    "# the flow SDC plus or minus the propagated arrival at the register that the" \
    "# budgets count from, late for setup and early for hold at the inputs and the" \
    "# other way round at the outputs (ps):"]
dict for {clock arrival} $references {
    lappend header [format "#   %-8s early %9.3f  late %9.3f  at %s" $clock \
        [dict get $arrival early] [dict get $arrival late] [dict get $arrival pin]]
}
lappend header ""

set output [open $sdc_out w]
puts $output [join [concat $header $text] "\n"]
close $output
puts "handoff sdc: $mode at the $corner corner written to $sdc_out"
dict for {clock arrival} $references {
    puts [format "handoff sdc: %s early %.3f late %.3f ps at %s" $clock \
        [dict get $arrival early] [dict get $arrival late] [dict get $arrival pin]]
}
