# stage databases in RESULTS_DIR
set cts_db $RESULTS_DIR/7_cts.odb
set global_route_db $RESULTS_DIR/8_global_route.odb
set route_guide $RESULTS_DIR/8_global_route.guide
set routed_db $RESULTS_DIR/9_routed.odb
set final_db $RESULTS_DIR/10_final.odb
set final_def $RESULTS_DIR/final.def
set final_netlist $RESULTS_DIR/final.v
set final_spef $RESULTS_DIR/final.spef
set eco_db $RESULTS_DIR/11_eco.odb
set eco_def $RESULTS_DIR/eco.def
set eco_netlist $RESULTS_DIR/eco.v
set eco_spef $RESULTS_DIR/eco.spef

# corners
# Every stage from the tree on times both corners, so the fast libraries
# are read beside the slow ones of the floorplan.
set fast_libs {}
foreach vt {LVT SLVT RVT} {
    lappend fast_libs \
        $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
        $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
        $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
        $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
        $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
lappend fast_libs \
    $PLATFORM_DIR/lib/NLDM/fakeram_256x128.lib \
    $PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib
set rc_rules $PLATFORM_DIR/rcx_patterns.rules

# modes
# The layout is repaired in the functional mode. The final report and the
# ECO also time the shift mode, whose scan paths carry the hold risk.
set shift_sdc [file join [file dirname $SDC_FILE] shift.sdc]
set scenes {slow fast shift_slow shift_fast}

# ports
# The scan enable is held by case analysis in both modes, which hides its
# buffer tree from the slew and load repairs, so those repairs and the
# final checks take it free.
set scan_enable scan_en
set port_buffer BUFx2_ASAP7_75t_L

# clock tree, times in ps
# The platform's clock wire estimate (51 ohm/um) is far above the M5 that
# the tree is routed on, so the estimate is taken from M5 instead.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 55
set small_clock_buffer BUFx6f_ASAP7_75t_L
set small_clock_sinks 10
set sram_master_pattern fakeram_*
set sram_clock_pin clk

# repair, times in ps
# Routes in the SRAM channels cost the early paths into the macros several
# ps after global routing, so the hold at their pins is repaired there with
# this uncertainty in place of the constraints' 8 ps.
set setup_margin 5
set hold_margin 10
set sram_hold_uncertainty 20
set repair_max_utilization 80

# routing
set route_layer_adjustment {M2 0.3 M3 0.2 M4 0.1 M5 0.1 M6 0.1 M7 0.1}

# detailed routing: repair passes over what the route leaves, each taking up
# the nets of every cell within the margin (um) of a violation
set route_repair_passes 3
set route_repair_margin 1.5

# fill
# Each gap takes a filler of the flavor beside it, so every flavor in use
# needs its own.
set filler_cells {}
foreach flavor {L SL R} {
    lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# reports
# Port registers on each edge must arrive this close to their clock's
# mean, in ps.
set port_skew_limit 30.0

# SLVT may take at most this share of the cells, in percent. Routing aims
# below it, so that the last repairs have room, and gives SLVT cells with
# this much setup slack (ps) back to LVT.
set slvt_limit 32.0
set slvt_target 29.0
set slvt_recovery_slack {150 100 70 50 35 25}

# Prints the share of each threshold voltage flavor among the cells, fillers
# and taps left out, and returns that of SLVT.
proc report_flavors {block skip} {
    set counts {L 0 SL 0 R 0}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $skip && [regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavor]} {
            dict incr counts $flavor
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    dict for {flavor count} $counts {
        puts [format "cells %-2s %7d %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
    }
    return [expr {100.0 * [dict get $counts SL] / $total}]
}

# Runs the router's own checker over the whole die and returns the count of
# violations, which it keeps as markers of the category DRC.
proc route_violations {report} {
    drt::check_drc -output_file $report
    foreach category [[ord::get_db_block] getMarkerCategories] {
        if {[$category getName] eq "DRC"} {
            return [$category getMarkerCount]
        }
    }
    error "the route check left no markers to count"
}

# Ports whose net meets a gate or a register with no buffer or inverter
# between, counting the loads of an input and the driver of an output, and
# outputs that share their net with another port or with a load. A timing
# model gives such an output the worst load of the other sinks, and the
# top's load on it would slow the block's own paths. Clock ports and the
# scan enable, which is constant in every mode, are left out.
proc unbuffered_ports {block} {
    set skip [list $::scan_enable]
    foreach clock [all_clocks] {
        lappend skip [get_full_name [lindex [get_property $clock sources] 0]]
    }
    set found {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $skip} {
            continue
        }
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        if {!$input && [llength [$net getBTerms]] > 1} {
            lappend found [$bterm getName]
            continue
        }
        foreach iterm [$net getITerms] {
            if {!$input && [$iterm isInputSignal]} {
                lappend found [$bterm getName]
                break
            }
            if {[$iterm isOutputSignal] == $input} {
                continue
            }
            set cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
            if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
                lappend found [$bterm getName]
                break
            }
        }
    }
    return $found
}
