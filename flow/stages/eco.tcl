# coastline timing ECO on the routed database

# Repair the setup and hold misses that are left after detailed routing, with parasitics extracted from the
# routed wires (OpenRCX and the platform's rules), then reroute only what changed. The stage reads and writes
# databases of its own, so that the routed database stays as it was.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] late.tcl]
load_two_corners $build_dir/5_2_route.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_dont_use $late_dont_use
set_dont_touch [get_nets -of_objects [get_pins u_pad_out_clk/c2p]]
set_dont_touch [get_nets -of_objects $data_registers]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]

# Extract the routed wires and read the result at both corners.
proc read_extracted {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
read_extracted $build_dir/5_3_eco_before.spef
write_timing_reports $build_dir/5_3_eco_before
write_corner_report $build_dir/5_3_eco_before.corners.rpt

# Note where every cell stands and what it is, so that the nets of new, moved and resized cells can be found.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# Upsize the clock buffers whose routed nets give a register clock pin more than 0.2 ns of slew at the slow
# corner, which keeps it under the 150 ps limit at the typical one. repair_design leaves clock nets alone, and
# the tree builder leaves some buffers far from the sinks that they drive.
set clock_slew_limit 0.2
set upsized [dict create]
set left {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  if {[get_property $pin slew_max] <= $clock_slew_limit} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  set cell [get_cells -of_objects $driver]
  set name [get_full_name $cell]
  if {[dict exists $upsized $name]} continue
  if {[string match "sg13g2_buf_*" [get_property $cell ref_name]] && [get_property $cell ref_name] ne "sg13g2_buf_16"} {
    replace_cell $cell sg13g2_buf_16
    dict set upsized $name 1
  } elseif {$name ni $left} {
    lappend left $name
  }
}
puts "coastline: [dict size $upsized] clock buffers upsized for slew, [llength $left] other drivers over the limit: [lrange $left 0 9]"

# Repair the slews and loads of the long routed nets first, then setup and hold in the flow's constraints
# (func with scan_en free, so that the chains' hold is repaired too).
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.03 -repair_tns 100
repair_timing -hold -hold_margin 0.05
write_corner_report $build_dir/5_3_eco_func.corners.rpt

# Repair MBIST, whose constraints are read over the flow's, as in the global-route stage.
read_sdc $::env(PROJECT_DIR)/flow/sdc/mbist.sdc
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin 0.03 -repair_tns 100
repair_timing -hold -hold_margin 0.05
write_corner_report $build_dir/5_3_eco_mbist.corners.rpt

# Repair shift, where rst_n reaches every flop's reset pin within 8.68 ns (-1.75 ns on fp-6 before this
# repair). Its constraints replace the functional clocks, so those are deleted first: the divided
# clocks on the output-port muxes would otherwise stay on registers that shift clocks from clk.
# The shift mode's multicycle paths on the SPI ports stay in the session after it, which only eases this
# stage's own reports of those ports.
proc replace_clocks {sdc} {
  delete_generated_clock [get_clocks -filter "is_generated==1"]
  delete_clock [all_clocks]
  unset_case_analysis [get_ports {test_mode scan_en bist_en}]
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
replace_clocks $::env(PROJECT_DIR)/flow/sdc/shift.sdc
write_corner_report $build_dir/5_3_eco_shift_before.corners.rpt
repair_timing -setup -setup_margin 0.03 -repair_tns 100
repair_timing -hold -hold_margin 0.05
write_corner_report $build_dir/5_3_eco_shift.corners.rpt

# back to the flow's constraints
replace_clocks $::env(PROJECT_DIR)/flow/sdc/flow.sdc

# Legalize only the new and resized cells. Every other cell is held, so that its routed nets stay as they are.
# With all cells free, legalization moved 4,230 cells in a trial on fp-5, among them tie cells and diodes at
# the output FIFO's pins, and the router then stopped on those nets (DRT-1010, a non-orthogonal wire).
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net, and route the whole design again on the global routes. Rerouting only the nets
# of changed cells failed in three trials on fp-5's routed database: the router of this second session read
# the extended path points of 1,842 untouched macro and pad pin connections back as non-orthogonal wires and
# stopped (DRT-1010), and with those nets' wires also taken off its first pass grew to 666,205 violations.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    incr changed
  }
}
set nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  dict set nets [$net getName] $net
}
puts "coastline: $changed cells new, moved or resized; [dict size $nets] nets to route again"

global_route -end_incremental -congestion_report_file $build_dir/5_3_eco_incremental.rpt
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -output_drc $build_dir/5_3_eco.drc.rpt \
  -verbose 1

# Long rerouted nets can break the antenna rule again.
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_placement
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  detailed_route \
    -output_drc $build_dir/5_3_eco.drc.rpt -verbose 1
  incr antenna_rounds
}
check_antennas -report_file $build_dir/5_3_eco_antenna.rpt
check_supplies
save_stage $build_dir/5_3_eco.odb

read_extracted $build_dir/5_3_eco.spef
write_timing_reports $build_dir/5_3_eco
write_corner_report $build_dir/5_3_eco.corners.rpt
