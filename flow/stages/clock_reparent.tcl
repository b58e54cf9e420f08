# coastline clock sinks moved up the tree

# The timing ECO's clock pass (balance_routed_clock in flow/stages/routed_fixes.tcl) can only slow a subtree down
# or take a balancing delay cell out above it. A subtree that is late with no delay cell above it stays late: in
# rel-3, the ECO's slew buffers u_clock_slew_529024 and u_clock_slew_629025 of lane 5 (buf_16 for registers far
# from their leaf clkbuf_leaf_38) put 7 registers 0.345 to 0.355 ns after the register mean at the slow corner,
# outside scripts/check_clock.py's 0.3 ns window, on sign-off's parasitics. This stage moves such a node's clock
# input one level up, from the net of the buffer that drives it to that buffer's input net, which takes the
# buffer's own delay out of its path (0.20 ns slow and 0.08 ns fast at clkbuf_leaf_38). It reads the ECO's
# extraction of its last database, moves what it can, routes the changed nets, and times the result on a new
# extraction. The registers keep their cells and places, so only clock nets are routed again.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] late.tcl]
source [file join [file dirname [info script]] special.tcl]
source [file join [file dirname [info script]] routed_fixes.tcl]
load_two_corners $build_dir/5_3_eco.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_dont_use $late_dont_use
set block [ord::get_db_block]

# Leave out the divided clocks' hold checks, as the ECO's counts do: with two corners in one session their
# latency mixes the corners, and sign-off times them one corner at a time.
set forwarded [get_clocks -quiet {out_clk_div out_clk_data out_clk}]
if {[llength $forwarded] > 0} {
  set_false_path -hold -to $forwarded
}

# Find the ECO round whose database 5_3_eco.odb is, and read that round's extraction at both corners.
proc eco_extraction {} {
  global build_dir
  set tags {}
  foreach path [glob -nocomplain $build_dir/5_3_eco_round*.odb] {
    if {[regexp {5_3_eco_round(\d+)\.odb$} $path -> round]} {
      lappend tags [list $round round$round $path]
    }
  }
  lappend tags [list 0 before $build_dir/5_2_route.odb]
  foreach entry [lsort -integer -decreasing -index 0 $tags] {
    lassign $entry round tag path
    if {[catch {exec cmp -s $path $build_dir/5_3_eco.odb}]} continue
    foreach corner {slow fast} {
      if {![file exists $build_dir/5_3_eco_${tag}_$corner.spef]} {
        error "5_3_eco.odb is [file tail $path], whose extraction 5_3_eco_${tag}_$corner.spef is missing"
      }
      read_spef -corner $corner $build_dir/5_3_eco_${tag}_$corner.spef
    }
    puts "coastline: 5_3_eco.odb is [file tail $path]; its extraction (5_3_eco_${tag}) read at both corners"
    ::est::set_parasitics_src placement
    return
  }
  error "5_3_eco.odb equals no database of the ECO's rounds"
}

# Extract the saved database in a session of its own (extract.tcl) and read it, scaled to each sign-off corner.
proc read_new_extraction {odb} {
  global build_dir
  set spef $build_dir/5_4_clock.spef
  set script [file join $::env(PROJECT_DIR) flow stages extract.tcl]
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef openroad -exit -no_init -threads $::env(NUM_CORES) $script \
    > $build_dir/5_4_clock_extract.log 2>@ stderr
  if {![file exists $spef] || [catch {exec grep -q "^coastline: wrote" $build_dir/5_4_clock_extract.log}]} {
    error "the extraction of $odb wrote no SPEF (see 5_4_clock_extract.log)"
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $build_dir/5_4_clock_$corner.spef
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $build_dir/5_4_clock_$corner.spef}]} {
      error "the capacitance unit of $spef was not scaled for the $corner corner"
    }
    read_spef -corner $corner $build_dir/5_4_clock_$corner.spef
  }
}

# The cell that drives a net, or NULL.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The buffer or delay cell that drives a node's clock net, and that cell's input pin, where a buffer drives that
# input as well, else {}. A clock gate's output takes no more load, since the kit's gates come in one strength.
proc clock_parent {key} {
  set parent [clock_driver [[dict get $::clock_iterm $key] getNet]]
  if {$parent eq "NULL" || ![regexp {^sg13g2_(buf_|dlygate)} [[$parent getMaster] getName]]} {
    return {}
  }
  set input [$parent findITerm A]
  set upper [clock_driver [$input getNet]]
  if {$upper eq "NULL" || ![regexp {^sg13g2_buf_} [[$upper getMaster] getName]]} {
    return {}
  }
  return [list $parent $input]
}

# Clock loads of a net, leaving out antenna diodes.
proc clock_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr loads
    }
  }
  return $loads
}

eco_extraction
write_corner_report $build_dir/5_4_clock_before.corners.rpt
set outside_before [clock_measure]

# Candidates: nodes with a register further from the mean than ::clock_act, whose parent is a buffer or a delay
# cell on a free net, the furthest first and, among equals, the one with the most registers, so that a group
# moves with its buffer and not one register at a time. A move is kept where taking the parent's delay out brings the registers below nearer the
# mean by 0.05 ns or more. The new wire from the parent's input net is taken as long as the one from the parent's
# output that it replaces. The kit's fanout limit of 8 holds on the net that takes the node.
set candidates {}
dict for {key kind} $::clock_kind {
  if {$kind eq "macro"} continue
  set span [clock_span $key]
  if {[lindex $span 4] == 0} continue
  set now [clock_cost $span 0 0]
  if {$now > $::clock_act} {
    lappend candidates [list $key $now [lindex $span 4]]
  }
}
set candidates [lsort -real -decreasing -index 1 [lsort -integer -decreasing -index 2 $candidates]]
set moved {}
set nets {}
foreach candidate $candidates {
  set key [lindex $candidate 0]
  set parent [clock_parent $key]
  if {$parent eq ""} continue
  lassign $parent parent_inst parent_input
  set upper [$parent_input getNet]
  if {$upper eq "NULL" || [$upper isSpecial] || [$upper isDoNotTouch] || [$parent_inst isDoNotTouch]} continue
  if {[clock_loads $upper] >= 8} {
    puts "coastline:   [$parent_inst getName]'s input net [$upper getName] has 8 loads; $key stays"
    continue
  }
  set in [clock_arrival [clock_sta_pin $parent_input]]
  set out [clock_arrival [clock_sta_pin [$parent_inst findITerm X]]]
  if {$in eq "" || $out eq ""} continue
  set gain_s [expr {[lindex $out 0] - [lindex $in 0]}]
  set gain_f [expr {[lindex $out 1] - [lindex $in 1]}]
  set span [clock_span $key]
  set now [clock_cost $span 0 0]
  set after [clock_cost $span [expr {-$gain_s}] [expr {-$gain_f}]]
  if {$now <= $::clock_act || $after >= $now - 0.05} continue

  # Move the node's clock pin and the antenna diodes within 30 um of it.
  set iterm [dict get $::clock_iterm $key]
  set lower [$iterm getNet]
  set pin [clock_sta_pin $iterm]
  set diodes [routed_diodes [get_nets -of_objects $pin] [list $pin] 30]
  puts [format "coastline:   %s from %s to %s (%s, %.3f ns slow, %.3f ns fast), registers at %+.2f to %+.2f ns slow, %+.2f to %+.2f ns fast (%d), %d diodes" \
    $key [$lower getName] [$upper getName] [$parent_inst getName] $gain_s $gain_f {*}$span [llength $diodes]]
  $iterm disconnect
  $iterm connect $upper
  foreach diode $diodes {
    set diode_iterm [[$block findInst [routed_db_name [get_cells -of_objects $diode]]] findITerm A]
    $diode_iterm disconnect
    $diode_iterm connect $upper
  }
  clock_shift $key [expr {-$gain_s}] [expr {-$gain_f}]
  lappend moved $key
  dict set nets [$lower getName] $lower
  dict set nets [$upper getName] $upper
}
lassign [clock_outside] left_registers left_macros
puts "coastline: [llength $moved] clock nodes moved up; estimated $left_registers registers and $left_macros SRAM clock pins left outside the windows"

if {[llength $moved] == 0} {
  save_stage $build_dir/5_4_clock.odb
  exit
}

# Route the changed nets again: global routing keeps every other net's wire, and detailed routing routes the nets
# without one. Then repair the antennas that the new routes break, as the ECO does.
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "coastline: [dict size $nets] clock nets to route again: [dict keys $nets]"
global_route -allow_congestion -congestion_report_file $build_dir/5_4_clock_global.rpt
detailed_route -output_drc $build_dir/5_4_clock.drc.rpt -verbose 1
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion
  detailed_placement
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  detailed_route -output_drc $build_dir/5_4_clock.drc.rpt -verbose 1
  incr antenna_rounds
}
check_antennas -report_file $build_dir/5_4_clock_antenna.rpt
check_supplies
save_stage $build_dir/5_4_clock.odb

# Time the routed result on its own extraction.
read_new_extraction $build_dir/5_4_clock.odb
write_timing_reports $build_dir/5_4_clock
write_corner_report $build_dir/5_4_clock.corners.rpt
set outside_after [clock_measure]
puts "coastline: clock pins outside the windows: $outside_before before the moves, $outside_after after routing"
