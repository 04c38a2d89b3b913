# The kit's scan flip-flops have pins that their plain twins lack, so the
# master cannot be swapped in place: each flip-flop is made anew under its
# own name.
proc swap_scan_flops {block scan_twins scan_enable} {
    set db [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    set left {}

    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master -> base flavor]} {
            continue
        }
        if {![dict exists $scan_twins $base]} {
            if {[regexp {^(DFF|DHL|DLL)} $base]} {
                lappend left "[$inst getName] $master"
            }
            continue
        }
        set twin [$db findMaster "[dict get $scan_twins $base]_$flavor"]
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $pins {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
    }

    if {[llength $left] > 0} {
        error "registers without a scan twin: [join [lrange $left 0 9] {, }]"
    }
    return $swapped
}

# Follows a pin's net back through buffers and inverters to a port or to the
# flip-flop that drives it.
proc driving_source {iterm} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {[regexp {^SDF} [[$inst getMaster] getName]]} {
            return [list register $inst]
        }
        set inputs {}
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} {
                lappend inputs $candidate
            }
        }
        if {[llength $inputs] != 1} {
            return {}
        }
        set iterm [lindex $inputs 0]
    }
    return {}
}

# A chain must not end on the first stage of a synchronizer, which would
# put an asynchronous capture on a scan output. Stages are known by name, or
# by a data input straight from another domain.
proc synchronizer_first_stage {inst domain asynchronous_inputs name_pattern} {
    if {[regexp $name_pattern [string map {\\ {}} [$inst getName]]]} {
        return 1
    }
    set source [driving_source [$inst findITerm D]]
    if {[llength $source] == 0} {
        return 0
    }
    lassign $source kind object
    if {$kind eq "port"} {
        return [expr {$object in $asynchronous_inputs}]
    }
    return [expr {[dict get $domain $object] ne [dict get $domain $inst]}]
}

# Orders one chain's flip-flops up the west half of their strip and back
# down the east half, so that it starts and ends at the south edge.
proc serpentine {flops} {
    set by_x [lsort -real -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -real -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
    set order {}
    foreach entry [concat $west $east] {
        lappend order [lindex $entry 0]
    }
    return $order
}

proc stitch_scan_chains {block chain_count register_chain register_clock asynchronous_inputs name_pattern spare_prefix} {
    set register_flops {}
    foreach cell [all_registers -clock [get_clocks $register_clock] -cells] {
        dict set register_flops [sta::sta_to_db_inst $cell] 1
    }

    set core {}
    set register {}
    set domain {}
    # spare flip-flops stay off the chains, with their inputs tied
    foreach inst [$block getInsts] {
        if {![regexp {^SDF} [[$inst getMaster] getName]] || [string match "${spare_prefix}*" [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[dict exists $register_flops $inst]} {
            lappend register $entry
            dict set domain $inst $register_clock
        } else {
            lappend core $entry
            dict set domain $inst core
        }
    }

    # strips of equal count from west to east
    set core [lsort -real -index 1 $core]
    set core_chains [expr {$chain_count - 1}]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set end [expr {(($chain + 1) * [llength $core]) / $core_chains}]
        lappend chains [serpentine [lrange $core $start [expr {$end - 1}]]]
        set start $end
    }
    set chains [linsert $chains $register_chain [serpentine $register]]

    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set order [lindex $chains $chain]

        # the last flip-flop that is no synchronizer stage goes to the end
        set index [expr {[llength $order] - 1}]
        while {$index >= 0 && [synchronizer_first_stage [lindex $order $index] $domain $asynchronous_inputs $name_pattern]} {
            incr index -1
        }
        if {$index < 0} {
            error "scan chain $chain holds only first stages of synchronizers"
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain_${chain}_[llength $lengths]_[$inst getId]"]
                $output connect $previous
            }
        }

        # the scan output's old driver is a tie cell, removed once it drives nothing
        set port [$block findBTerm "scan_out\[$chain\]"]
        set old [$port getNet]
        $port disconnect
        $port connect $previous
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            set loads 0
            foreach iterm [$old getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0} {
                foreach iterm [$old getITerms] {
                    set tie [$iterm getInst]
                    if {[regexp {^TIE} [[$tie getMaster] getName]]} {
                        odb::dbInst_destroy $tie
                    }
                }
                odb::dbNet_destroy $old
            }
        }
        lappend lengths [llength $order]
    }
    return $lengths
}
