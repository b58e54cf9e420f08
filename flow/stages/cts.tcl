# coastline clock tree

source [file join [file dirname [info script]] setup.tcl]

source [file join [file dirname [info script]] late.tcl]
load_two_corners $build_dir/3_place.odb
read_flow_constraints

set_dont_use $late_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Free the out_data clock net, which placement kept whole. It has nine registers, one over the fanout limit,
# and its generated clock stays on the mux output.
unset_dont_touch [get_nets -of_objects $data_registers]

# Build the tree. Liberty gives every cell a fanout limit of 8, clock buffers included, so leaf clusters hold
# at most 8 sinks. Leave the macro clusters at the default size, because -macro_clustering_size 1 leaves a
# macro tree without sinks and the tree builder crashes. Dummy loads are off because the tree builder finds no
# master for them with two corners loaded (CTS-0118).
# Every clock gate starts a tree of its own with the root buffer, and the kit's only gate (lgcp_1) drove a
# buf_16 root with 0.45 ns of slew. A buf_8 root, buf_8 and buf_16 in the tree, buffers every 200 um and
# clusters up to 80 um across took the latest group from 4.88 to 4.32 ns and the tree from 3,636 to 2,819
# buffers (doc/clock_tree.rst).
repair_clock_inverters
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 80 \
  -distance_between_buffers 200 -apply_ndr none -dont_use_dummy_load -repair_clock_nets

# Drive the trunk from a repeater next to the clk pad. The pad alone gave the root buffers a slew of 0.73 ns
# over 1,150 um of wire.
set block [ord::get_db_block]
set pad_box [[$block findInst u_pad_clk] getBBox]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set repeater_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2.0 / $units}]
set repeater_y [expr {[[$block getCoreArea] yMin] / double($units) + 4.0}]
set pad_net [[[$block findInst u_pad_clk] findITerm p2c] getNet]
insert_buffer -buffer_cell sg13g2_buf_16 -net [$pad_net getName] -location [list $repeater_x $repeater_y] \
  -buffer_name u_clk_trunk_repeater -net_name clk_trunk

# Buffer every clock gate's output at the gate. The kit's gates have one strength (lgcp_1, slgcp_1), and the
# tree builder puts a gated tree's root buffer at the middle of its sinks: in fp-6, 18 gates drove 200 to 480 um
# of wire to their roots, and u_gate_coef gave its root a slew of 2.35 ns at the slow corner.
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match "sg13g2_*lgcp_1" [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span < 50 * $units} continue
  set gate_box [$inst getBBox]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] \
    -location [list [expr {[$gate_box xMax] / double($units)}] [expr {[$gate_box yMin] / double($units)}]] \
    -buffer_name u_clock_gate_buffer -net_name clock_gate_buffer
  incr gate_buffers
}
puts "coastline: $gate_buffers clock gate outputs buffered at the gate"

# Keep every clock buffer within the fanout limit of 8.
source [file join [file dirname [info script]] balance.tcl]
set splits [split_clock_fanout sg13g2_buf_8 8]
puts "coastline: $splits buffers split clock nets over the fanout limit"

# Time the built tree.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# Delay the early branches to the latest group's mean arrival, first to within 0.6 ns with the kit's longest
# delay cell (about 0.6 ns at the slow corner), then to within 0.2 ns with its shortest (about 0.22 ns), which
# takes a third of the cells that the short one alone needs.
set clock_root [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set delay_cells [balance_clock $clock_root sg13g2_dlygate4sd3_1 0.6 2]
incr delay_cells [balance_clock $clock_root sg13g2_dlygate4sd1_1 0.2 3]
puts "coastline: $delay_cells delay cells balance the clock gates"

# Bring the scan modes' clk legs of the clock muxes to the same mean.
set mux_delays [balance_clock_muxes $clock_root sg13g2_dlygate4sd3_1 0.3]
puts "coastline: $mux_delays delay cells on the clock muxes' clk legs"

# Then move the SRAM clocks to 0.5 ns ahead of their registers, which keeps some of the early clock for the
# read paths.
set macro_delays [balance_macros [[[$block findInst u_pad_clk] findITerm p2c] getNet] sg13g2_dlygate4sd1_1 0.5]
puts "coastline: $macro_delays delay cells at the SRAM clock pins"

# Legalize the clock buffers, and bring back beside their pins the clock cells that the legalizer put far away.
detailed_placement
place_clock_cells_near_sinks 30
detailed_placement
check_placement -verbose

# Route the trunk from the clk pad to the first fanout point at twice the minimum width and spacing. The
# tree's own rules stay off (-apply_ndr none), because repair_timing is known to stop with ODB-0445 on them.
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set widths {}
set spacings {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {2.0 * [$layer getWidth] / $units}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $units}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
puts "coastline: clock_trunk width {$widths} spacing {$spacings}"

# follow the trunk down single-load nets
set net [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set trunk {}
while {$net ne "NULL"} {
  assign_ndr -ndr clock_trunk -net [$net getName]
  lappend trunk [$net getName]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set net NULL
  if {[llength $loads] == 1} {
    set next [[lindex $loads 0] getInst]
    if {[string match "sg13g2_buf_*" [[$next getMaster] getName]]} {
      foreach iterm [$next getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
  }
}
puts "coastline: clock_trunk on [join $trunk {, }]"

# Pre-route the trunk as fixed wiring at the rule's width, pin access included, which detailed routing would
# otherwise narrow to the minimum width at every pin.
# Where it finds no clear track, leave the trunk to the router with its rule, which scripts/check_clock.py
# then reports as minimum-width pin access.
# Connect the supplies of the repeater and of the delay cells first, because global_connect skips the
# trunk's cells once they are dont_touch.
global_connect
source [file join [file dirname [info script]] trunk.tcl]
if {[catch {route_clock_trunk [[$block findInst u_pad_clk] findITerm p2c]} message]} {
  puts "coastline: the clock trunk is left to the router: $message"
  foreach name $trunk {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net setSpecial 0
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isCore]} {
        $inst setDoNotTouch 0
        $inst setPlacementStatus PLACED
      }
    }
  }
}

# timing before repair
estimate_parasitics -placement
write_timing_reports $build_dir/4_1_tree

# keep the forwarded clock nets out of timing repair
set_dont_touch [get_nets -of_objects [get_pins u_pad_out_clk/c2p]]
set_dont_touch [get_nets -of_objects $data_registers]

# repair setup
repair_timing -setup -setup_margin 0.05 -repair_tns 100

# Repair hold with 30 ps of margin at both corners. Note that in a two-corner session the divided clocks
# take the slow latency up to their divider at the fast corner too, so a few of these buffers may be spare.
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05

# legalize, and again bring the clock cells that the hold buffers displaced back beside their pins
detailed_placement
place_clock_cells_near_sinks 30
detailed_placement
optimize_mirroring
check_placement -verbose

# connect the new buffers
global_connect
check_supplies
save_stage $build_dir/4_cts.odb

# timing at both corners
estimate_parasitics -placement
write_timing_reports $build_dir/4_cts
write_corner_report $build_dir/4_cts.corners.rpt

# skew and insertion delay of the core clock
set report $build_dir/4_cts.clock.rpt
report_clock_skew -setup -scenes slow > $report
report_clock_skew -hold -scenes fast >> $report
report_clock_latency -clocks clk -scenes slow >> $report
report_clock_latency -clocks clk -scenes fast >> $report

# worst clock slew at a register
set worst_slew 0.0
set worst_pin ""
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
set file [open $report a]
puts $file [format "worst clock pin slew %.3f ns at %s" $worst_slew $worst_pin]

# SRAM clock arrivals
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins [$inst getName]/A_CLK]
    puts $file [format "%-60s arrival %.3f to %.3f ns" [$inst getName] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}
puts $file "clock_trunk nets: $trunk"
close $file
puts [exec cat $report]
