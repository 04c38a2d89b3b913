source [file join [file dirname [info script]] settings.tcl]
file mkdir $RESULTS_DIR $REPORTS_DIR

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $global_place_db
read_sdc $SDC_FILE
source $PLATFORM_DIR/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# design repair
# scan_en is held by case analysis in this mode, which would leave it
# unbuffered, so its tree is built here with the other repairs.
estimate_parasitics -placement
repair_design -case_ports

detailed_placement
check_placement -verbose

write_db $place_db
write_def $place_def

# timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} \
    > $REPORTS_DIR/3_place_setup.rpt
report_checks -path_delay max -format end -group_path_count 1000 -sort_by_slack \
    > $REPORTS_DIR/3_place_endpoints.rpt
report_worst_slack -max
report_tns
report_design_area

# congestion
global_route -allow_congestion -verbose -guide_file $REPORTS_DIR/3_place_route.guide \
    -congestion_report_file $REPORTS_DIR/3_place_congestion.rpt

# wires and tracks across the lane seams and the keep-out's north edge
source [file join [file dirname [info script]] cut_counts.tcl]
report_cuts $block $REPORTS_DIR/3_place_route.guide $REPORTS_DIR/3_place_cuts.rpt

