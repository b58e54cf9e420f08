# coastline final database and netlist

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] special.tcl]
load_stage $build_dir/5_3_eco.odb

# Draw the clock trunk as plain wiring, so that extraction sees it.
set trunk [clock_trunk_nets]
puts "coastline: [special_to_wire $trunk] clock trunk nets drawn as plain wiring: [join $trunk {, }]"

global_connect
check_supplies
check_placement -verbose
check_macros
save_stage $build_dir/6_final.odb

# netlist and DEF for the GDS, the scan shift simulation and hand-off
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pwr.v
write_def $build_dir/6_final.def
