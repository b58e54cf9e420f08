# coastline setup and load fix on the routed wires

# The timing ECO's last round repairs on placement estimates and has no round after it to see the result routed:
# a buf_1 or buf_2 that its electrical repair puts on a long wire can, once routed, slow a path past its setup
# time or drive up to its pin's load limit. This stage reads the clock stage's database, extracts it, gives each
# slow driver on a setup miss's worst path a buf_8 (repair_routed_setup_wires in flow/stages/routed_fixes.tcl,
# which the ECO runs at the start of each round), and repairs each slow-corner slew or load miss of the extracted
# wires as the ECO does (repair_routed_electrical: a buf_1, buf_2 or buf_4 driver becomes a buf_8, another driver
# gets a buf_8 beside it, an SRAM input a buf_4 at the pin). Only the changed cells are legalized and only their
# nets are routed again, and the result is timed on a new extraction. With no setup, slew or load miss the
# database is saved as it is.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] late.tcl]
source [file join [file dirname [info script]] special.tcl]
source [file join [file dirname [info script]] routed_fixes.tcl]
load_two_corners $build_dir/5_4_clock.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_dont_use $late_dont_use
set_dont_touch [get_nets -of_objects [get_pins u_pad_out_clk/c2p]]
set_dont_touch [get_nets -of_objects $data_registers]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# Leave out the divided clocks' hold checks, as the ECO's counts do: with two corners in one session their
# latency mixes the corners, and sign-off times them one corner at a time.
set forwarded [get_clocks -quiet {out_clk_div out_clk_data out_clk}]
if {[llength $forwarded] > 0} {
  set_false_path -hold -to $forwarded
}

# Extract a saved database in a session of its own (extract.tcl) and read it, scaled to each sign-off corner.
proc read_extraction {odb tag} {
  global build_dir
  set spef $build_dir/5_5_setup_$tag.spef
  set log $build_dir/5_5_setup_${tag}_extract.log
  set script [file join $::env(PROJECT_DIR) flow stages extract.tcl]
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef openroad -exit -no_init -threads $::env(NUM_CORES) $script \
    > $log 2>@ stderr
  if {![file exists $spef] || [catch {exec grep -q "^coastline: wrote" $log}]} {
    error "the extraction of $odb wrote no SPEF (see [file tail $log])"
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $build_dir/5_5_setup_${tag}_$corner.spef
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $build_dir/5_5_setup_${tag}_$corner.spef}]} {
      error "the capacitance unit of $spef was not scaled for the $corner corner"
    }
    read_spef -corner $corner $build_dir/5_5_setup_${tag}_$corner.spef
  }
  ::est::set_parasitics_src placement
}

# Count the setup and hold misses at both corners.
proc count_timing_misses {tag} {
  set counts {}
  foreach corner {slow fast} {
    foreach min_max {max min} {
      lappend counts [llength [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]]
    }
  }
  lassign $counts slow_setup slow_hold fast_setup fast_hold
  puts "coastline: $tag: setup misses $slow_setup slow, $fast_setup fast; hold misses $slow_hold slow, $fast_hold fast"
  return [expr {$slow_setup + $fast_setup}]
}

# Count the slew and load misses at the slow corner, as routed_electrical_misses finds them, and keep the report
# under this stage's name (routed_electrical_misses writes the ECO's file name, which is moved back after it).
proc count_electrical_misses {tag} {
  global build_dir
  set eco_report $build_dir/5_3_eco_routed_electrical.rpt
  set kept [expr {[file exists $eco_report] ? "$eco_report.eco" : ""}]
  if {$kept ne ""} {
    file rename -force $eco_report $kept
  }
  set misses [routed_electrical_misses]
  file rename -force $eco_report $build_dir/5_5_setup_${tag}.electrical.rpt
  if {$kept ne ""} {
    file rename -force $kept $eco_report
  }
  set pins 0
  dict for {net entries} $misses {
    incr pins [llength $entries]
    foreach entry $entries {
      lassign $entry pin kind
      puts "coastline:   $tag: [get_full_name $pin] $kind miss"
    }
  }
  puts "coastline: $tag: $pins slew or load misses on [dict size $misses] nets"
  return $pins
}

read_extraction $build_dir/5_4_clock.odb before
write_corner_report $build_dir/5_5_setup_before.corners.rpt
set setup_misses [count_timing_misses before]
set electrical_misses [count_electrical_misses before]
if {$setup_misses == 0 && $electrical_misses == 0} {
  puts "coastline: no setup, slew or load miss on the routed wires; the database is kept as it is"
  save_stage $build_dir/5_5_setup.odb
  exit
}

# Note every cell's place and master, then upsize or buffer the slow drivers and the overloaded ones.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
if {$setup_misses > 0} {
  repair_routed_setup_wires
}
if {$electrical_misses > 0} {
  set eco_report $build_dir/5_3_eco_routed_electrical.rpt
  if {[file exists $eco_report]} {
    file rename -force $eco_report $eco_report.eco
  }
  repair_routed_electrical
  file delete $eco_report
  if {[file exists $eco_report.eco]} {
    file rename -force $eco_report.eco $eco_report
  }
}

# Legalize the new and resized cells with every other cell held.
remove_fillers
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Route the changed cells' nets again, then repair the antennas that the new routes break, as the ECO does.
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "coastline: [llength $changed] cells new or resized; [dict size $nets] nets to route again"
global_route -allow_congestion -congestion_report_file $build_dir/5_5_setup_global.rpt
detailed_route -output_drc $build_dir/5_5_setup.drc.rpt -verbose 1
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion
  detailed_placement
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  detailed_route -output_drc $build_dir/5_5_setup.drc.rpt -verbose 1
  incr antenna_rounds
}
check_antennas -report_file $build_dir/5_5_setup_antenna.rpt
check_supplies
save_stage $build_dir/5_5_setup.odb

# Time the routed result on its own extraction.
read_extraction $build_dir/5_5_setup.odb after
write_timing_reports $build_dir/5_5_setup
write_corner_report $build_dir/5_5_setup.corners.rpt
count_timing_misses after
count_electrical_misses after
