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
read_db $spares_db
read_sdc $SDC_FILE
source $PLATFORM_DIR/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers

set block [ord::get_db_block]

# first placement, then chains by location, then placement again with the chains
global_placement -timing_driven -density $place_density

set lengths [stitch_scan_chains $block $scan_chains $scan_register_chain reg_clk \
    $asynchronous_inputs $synchronizer_first_stage $spare_prefix]
puts "scan chain lengths: [join $lengths { }]"

global_placement -incremental -timing_driven -density $place_density

write_db $global_place_db
