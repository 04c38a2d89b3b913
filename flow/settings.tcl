# inputs and outputs, each replaced by the environment variable of the same name
set PLATFORM_DIR /opt/orfs/flow/platforms/asap7
set NETLIST build/iolite_svd/1_synth.v
set SDC_FILE constraints/func.sdc
set RESULTS_DIR build/iolite_svd
set REPORTS_DIR build/iolite_svd/reports

foreach name {PLATFORM_DIR NETLIST SDC_FILE RESULTS_DIR REPORTS_DIR} {
    if {[info exists ::env($name)]} {
        set $name $::env($name)
    }
}

# stage databases in RESULTS_DIR
set floorplan_db $RESULTS_DIR/2_1_floorplan.odb
set pdn_db $RESULTS_DIR/2_2_pdn.odb
set floorplan_def $RESULTS_DIR/2_floorplan.def
set columns_db $RESULTS_DIR/3_1_columns.odb
set column_plan $RESULTS_DIR/3_1_columns.tsv
set spares_db $RESULTS_DIR/3_1_spares.odb
set spare_table $RESULTS_DIR/3_1_spares.tsv
set global_place_db $RESULTS_DIR/3_2_global_place.odb
set place_db $RESULTS_DIR/3_3_place.odb
set place_def $RESULTS_DIR/3_place.def

# threads
set_thread_count 8

# kit
set tech_lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $PLATFORM_DIR/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs [list \
    $PLATFORM_DIR/lef/fakeram_256x128.lef \
    $PLATFORM_DIR/lef/fakeram_256x64.lef]

set slow_libs {}
foreach vt {LVT SLVT RVT} {
    lappend slow_libs \
        $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs \
    $PLATFORM_DIR/lib/NLDM/fakeram_256x128.lib \
    $PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L

# RVT stays out of repairs; the rest as the kit's platform bars them
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R}

# floorplan: outline
# The outline is frozen with the two-lane RTL. It is the core that 62% and
# 1.8:1 gave from the measured areas of that netlist (115,071 cells), and
# the derivation below serves again only with both sizes cleared.
set core_width 328.374
set core_height 182.520
set target_utilization 0.62
set utilization_tolerance 0.04
set aspect_ratio 1.8
set cell_allowance 0.12
set core_margin 1.08

# floorplan: macros, west to east along the north edge, in mirrored pairs
set sram_row {rx0 rx1 tr0 tr1 u0 v0 u1 v1 u2 v2 u3 v3}
set sram_band s
set sram_pattern {^u_banks[./]u_%s[./]u_macro$}
set row_macro fakeram_256x128
set channel_max 22.0
set channel_min 10.0
set macro_halo 1.08

# floorplan: keep-out for the process and voltage monitor, centered on the south edge
set keepout_width 40.0
set keepout_height 30.0
set keepout_layers {M1 M2 M3}

# floorplan: pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set west_pins {in_*}
set east_pins {out_*}
set north_pins {reg_*}
set south_pins {clk rst_n scan_en scan_in* scan_out*}
set pin_macro_clearance 10.0
set frozen_pins [file join [file dirname [info script]] pins_frozen.tcl]

# floorplan: taps
set tap_distance 25.0
set tap_rule 30.0

# floorplan: scan, every flip-flop swapped for its scan twin
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}
set scan_chains 16
set scan_register_chain 15
set asynchronous_inputs {rst_n reg_rst_n}
set synchronizer_first_stage {[./]meta(\[[0-9]+\])?(\$|$)}

# power grid
# The M5 and M6 straps stand twice as dense as first planned, and M8 four
# times. With the first grid the routed layout dropped 6.8% on VDD, mostly
# between the rails and M6 under dense registers and clock buffers. At two
# lanes the lowest VSS bumps stand 42 um above the south edge, and the M9
# straps under each bump are widened from 1.6 um so that the south strip
# reaches them. Straps closer than about 3 um are dropped by the grid tool.
set rail_width 0.018
set band_m5 {width 0.12 pitch 2.7 offset 1.0}
set sram_m5 {width 0.12 pitch 1.44 offset 0.72}
set grid_m6 {width 0.288 pitch 5.4 offset 2.0}
set grid_m7 {width 0.544 pitch 12.5 offset 3.125}
set grid_m8 {width 2.0 pitch 6.25 offset 1.5}
set grid_m9 {width 2.8 group {-6.0 0.0 6.0}}
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.08
set cut_pitch_m8_m9 0.114
set bump_pitch 50.0
set bump_size 16.0

# columns: the logic band from west to east
set column_words {residual accumulator vector}
set ingress_width 16.0
set egress_width 36.0
set column_top_margin 8.1
set column_keepout_margin 2.7

# spares: islands for metal-only changes
# Each island holds the cells below, all LVT, with one tie cell for every
# sixteen of their inputs, which are all tied low, and their outputs open.
# Two XOR2 give a two-bit compare in one island. A NAND2 or NOR2 with its
# inputs joined stands in for a fourth inverter, so one buffer is enough.
# The extra islands stand at the median place of the cells of the unit
# they serve in release 2.0's layout (run release-2.0), in um from the
# die's south-west corner.
set spare_prefix spare_
set spare_cells {
    SDFHx1_ASAP7_75t_L 2
    NAND2x1_ASAP7_75t_L 4
    NOR2x1_ASAP7_75t_L 4
    INVx1_ASAP7_75t_L 3
    AOI22x1_ASAP7_75t_L 2
    OAI22x1_ASAP7_75t_L 2
    XOR2x1_ASAP7_75t_L 2
    BUFx2_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_loads 16
set spare_pitch 25.0
set spare_channel_islands 3
set spare_extra_islands {
    reg_file 137.0 164.0
    symbol_control 137.0 129.0
    lane0_control 128.0 54.0
    lane1_control 188.0 57.0
    ingress 131.0 115.0
    egress 291.0 93.0
}
set spare_reach 15.0
set spare_padding 1

# placement
set place_density 0.68
set routing_layers M2-M7
set clock_layers M4-M7
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set power_layers {M8 M9}
